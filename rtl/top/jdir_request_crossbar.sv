// ============================================================================
// jdir_request_crossbar.sv : ingress queues to sub-banks and configuration
// ============================================================================

module jdir_request_crossbar
  import jdir_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

  input  logic [PORTS-1:0]                             offer_valid,
  input  logic [PORTS-1:0][TOTAL_SUBBANKS:0]           offer_destination,
  input  logic [PORTS-1:0][REQ_BITS-1:0]               offer_data,
  output logic [PORTS-1:0]                             offer_accept,
  output logic [TOTAL_SUBBANKS:0]                      destination_ready,

  // Spine request register
  output logic [TOTAL_SUBBANKS-1:0]                    req_valid,
  output logic [TOTAL_SUBBANKS-1:0][REQ_BITS-1:0]      req_data,
  input  logic [TOTAL_SUBBANKS-1:0]                    req_credit,

  // Configuration unit
  output logic                                         config_valid,
  output logic [REQ_BITS-1:0]                          config_data,
  input  logic                                         config_ready
);

  localparam int DESTS = TOTAL_SUBBANKS + 1;

  logic [DESTS-1:0][PORTS-1:0]    request;
  logic [DESTS-1:0][PORTS-1:0]    grant;
  logic [DESTS-1:0][REQ_BITS-1:0] selected;

  // ------------------------------------------------------------------------
  // Arbitration per destination
  // ------------------------------------------------------------------------

  for (genvar d = 0; d < DESTS; d++) begin : g_destination
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign request[d][p] = offer_valid[p] && offer_destination[p][d] && destination_ready[d];
    end

    jdir_rr_arbiter #(
      .N (PORTS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[d]),
      .advance (1'b1),
      .grant   (grant[d])
    );

    always_comb begin
      selected[d] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (grant[d][p])
          selected[d] = selected[d] | offer_data[p];
      end
    end
  end

  always_comb begin
    offer_accept = '0;
    for (int d = 0; d < DESTS; d++)
      offer_accept |= grant[d];
  end

  // ------------------------------------------------------------------------
  // Sub-bank credits and spine register
  // ------------------------------------------------------------------------

  logic [TOTAL_SUBBANKS-1:0][3:0] credit;
  logic [TOTAL_SUBBANKS-1:0]      subbank_ready;

  for (genvar s = 0; s < TOTAL_SUBBANKS; s++) begin : g_subbank
    logic       sent;
    logic [3:0] credit_kept;
    logic [3:0] credit_sent;

    assign sent = |grant[s];

    // Both next counts are ready before the late grant picks one
    assign credit_kept = credit[s] + 4'(req_credit[s]);
    assign credit_sent = credit_kept - 4'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[s]            <= 4'(SUBBANK_QUEUE_DEPTH);
        subbank_ready[s]     <= 1'b1;
        req_valid[s]         <= 1'b0;
      end else begin
        credit[s]            <= sent ? credit_sent : credit_kept;
        subbank_ready[s]     <= sent ? (credit_sent != 4'd0) : (credit_kept != 4'd0);
        req_valid[s]         <= sent;
      end
    end

    always_ff @(posedge clk) begin
      req_data[s] <= selected[s];
    end
  end

  // ------------------------------------------------------------------------
  // Configuration unit
  // ------------------------------------------------------------------------

  assign destination_ready = {config_ready, subbank_ready};
  assign config_valid                      = |grant[TOTAL_SUBBANKS];
  assign config_data                       = selected[TOTAL_SUBBANKS];

endmodule
