// ============================================================================
// jdir_clock_delay.sv : one delay stage of the shift stagger chain
// ============================================================================

// Seven BUFx2 cells in series. Three stages make one stagger step.
module jdir_clock_delay (
  input  logic clk_in,
  output logic clk_out
);

  localparam int CELLS = 7;

  logic [CELLS:0] chain;

  assign chain[0] = clk_in;

  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    BUFx2_ASAP7_75t_R u_buf (
      .Y (chain[i+1]),
      .A (chain[i])
    );
  end

  assign clk_out = chain[CELLS];

endmodule
