// ============================================================================
// jdir_response_arbiter.sv : egress source arbitration for one port
// ============================================================================

module jdir_response_arbiter
  import jdir_pkg::*;
#(
  parameter int SOURCES = 13
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic [SOURCES-1:0]                     request,
  input  logic [SOURCES-1:0][FLIT_BITS-1:0]      flit,
  input  logic [SOURCES-1:0]                     release_valid,
  input  logic [SOURCES-1:0][SUBBANK_BITS-1:0]   release_subbank,
  input  logic [SOURCES-1:0][INFLIGHT_BITS-1:0]  release_inflight,
  output logic [SOURCES-1:0]                     grant,

  input  logic                                   ready,
  output logic                                   send,
  output logic [FLIT_BITS-1:0]                   send_flit,
  output logic                                   send_release,
  output logic [SUBBANK_BITS-1:0]                send_subbank,
  output logic [INFLIGHT_BITS-1:0]               send_inflight
);

  jdir_rr_arbiter #(
    .N (SOURCES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request & {SOURCES{ready}}),
    .advance (1'b1),
    .grant   (grant)
  );

  assign send = |grant;

  always_comb begin
    send_flit     = '0;
    send_release  = 1'b0;
    send_subbank  = '0;
    send_inflight = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (grant[i]) begin
        send_flit     = send_flit | flit[i];
        send_release  = send_release | release_valid[i];
        send_subbank  = send_subbank | release_subbank[i];
        send_inflight = send_inflight | release_inflight[i];
      end
    end
  end

endmodule
