// ============================================================================
// jdir_clock_delay.sv : one delay stage of the shift stagger chain
// ============================================================================

// BUFx2 cells in series, eight by default. Three stages make one stagger
// step.
module jdir_clock_delay #(
  parameter int CELLS = 8
) (
  input  logic clk_in,
  output logic clk_out
);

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
