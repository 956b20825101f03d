// ============================================================================
// jdir_tx_port.sv : egress flit register and credit counter
// ============================================================================

module jdir_tx_port
  import jdir_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     send,
  input  logic [FLIT_BITS-1:0]     send_flit,
  input  logic                     send_release,
  input  logic [SUBBANK_BITS-1:0]  send_subbank,
  input  logic [INFLIGHT_BITS-1:0] send_inflight,
  output logic                     ready,

  output logic [FLIT_BITS-1:0]     tx_flit,
  output logic                     tx_valid,
  input  logic                     tx_credit,

  // In-flight entry to release, one cycle after its flit
  output logic                     release_valid,
  output logic [SUBBANK_BITS-1:0]  release_subbank,
  output logic [INFLIGHT_BITS-1:0] release_inflight
);

  logic [3:0] credit;

  assign ready = (credit != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit        <= 4'd0;
      tx_valid      <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      credit        <= credit + 4'(tx_credit) - 4'(send);
      tx_valid      <= send;
      release_valid <= send && send_release;
    end
  end

  // The flit is loaded every cycle, zero when nothing is sent
  always_ff @(posedge clk) begin
    tx_flit          <= send_flit;
    release_subbank  <= send_subbank;
    release_inflight <= send_inflight;
  end

endmodule
