// ============================================================================
// fakeregfile_128x64.sv : simulation model of the 128x64 register file
// ============================================================================

// Testbench channel. The path resolves from this folder and from every RTL
// folder, because one simulator searches the including file's folder and the
// other only its include folders.
`include "../../tb/jdir_tb_pkg.sv"

// One read and one write port on their own clocks. The write mask selects the
// bits that are written. A read of the row being written returns the old word.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk
);

  logic [63:0] mem [0:127];

  // Testbench record of the read clock
  int index = -1;

  initial
    index = jdir_tb_pkg::enter_macro($sformatf("%m"), "fakeregfile_128x64");

  always @(rclk)
    if (jdir_tb_pkg::record_clocks)
      jdir_tb_pkg::note_clock(index, rclk, $realtime);

  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
