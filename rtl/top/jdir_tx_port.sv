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
  logic [3:0] credit_kept;
  logic [3:0] credit_sent;

  // Both next counts are ready before the late send picks one
  assign credit_kept = credit + 4'(tx_credit);
  assign credit_sent = credit_kept - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit        <= 4'd0;
      ready         <= 1'b0;
      tx_valid      <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      credit        <= send ? credit_sent : credit_kept;
      ready         <= send ? (credit_sent != 4'd0) : (credit_kept != 4'd0);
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
