// ============================================================================
// fakeram_256x128.sv : simulation model of the 256x128 SRAM macro
// ============================================================================

// A write replaces the addressed word. Read data changes only on a read cycle
// and holds otherwise, so that nothing downstream may rely on it after a write.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
