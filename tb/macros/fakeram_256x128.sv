// ============================================================================
// fakeram_256x128.sv : simulation model of the 256x128 SRAM macro
// ============================================================================

// Testbench channel. The path resolves from this folder and from every RTL
// folder, because one simulator searches the including file's folder and the
// other only its include folders.
`include "../../tb/jdir_tb_pkg.sv"

// A write replaces the addressed word. Read data changes only on a read cycle
// and holds otherwise, so that nothing downstream may rely on it after a write.
// An upset that the testbench asks for inverts one stored bit at the next
// edge without a write. Nothing else differs while the testbench asks for
// nothing.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  // Testbench records and upsets
  int index = -1;
  int upset_address;
  int upset_position;

  initial
    index = jdir_tb_pkg::enter_macro($sformatf("%m"), "fakeram_256x128");

  always @(clk)
    if (jdir_tb_pkg::record_clocks)
      jdir_tb_pkg::note_clock(index, clk, $realtime);

  // Write port
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      if (jdir_tb_pkg::record_words)
        jdir_tb_pkg::note_write(index, int'(addr_in), 128'(wd_in));
    end else if (jdir_tb_pkg::upsets != 0 && jdir_tb_pkg::take_upset(index, upset_address, upset_position)) begin
      mem[upset_address][upset_position] <= ~mem[upset_address][upset_position];
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
