// ============================================================================
// jdir_lockup_latch.sv : scan lockup latch, transparent while clock low
// ============================================================================

module jdir_lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  DLLx1_ASAP7_75t_R u_cell (
    .Q   (q),
    .D   (d),
    .CLK (clk)
  );

endmodule
