// ============================================================================
// jdir_request_crossbar.sv : ingress queues to sub-banks and configuration
// ============================================================================

module jdir_request_crossbar
  import jdir_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

  input  logic [PORTS-1:0][TOTAL_SUBBANKS:0]           offer_available,
  output logic [PORTS-1:0][TOTAL_SUBBANKS:0]           offer_assign,
  input  logic [PORTS-1:0]                             offer_valid,
  input  logic [PORTS-1:0][TOTAL_SUBBANKS:0]           offer_destination,
  input  logic [PORTS-1:0][REQ_BITS-1:0]               offer_data,
  output logic [PORTS-1:0]                             offer_accept,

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

  logic [DESTS-1:0]               destination_ready;
  logic [DESTS-1:0]               ready_next;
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

    // The match for the next cycle counts no credit returned in this one, to
    // keep the partition's credit pins off its path
    assign ready_next[s] = sent ? (credit[s] > 4'd1) : (credit[s] != 4'd0);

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
  assign ready_next[TOTAL_SUBBANKS] = config_ready;
  assign config_valid                      = |grant[TOTAL_SUBBANKS];
  assign config_data                       = selected[TOTAL_SUBBANKS];

  // ------------------------------------------------------------------------
  // Next offers
  // ------------------------------------------------------------------------

  // Ports choosing their destinations apart leave a sub-bank without an
  // offer in about one cycle in ten at one sub-bank a partition, so the next
  // offers are matched here a cycle ahead. First each sub-bank takes its
  // turn port, which rotates every cycle, so every port reaches every
  // sub-bank within PORTS cycles. Then each destination left grants one of
  // the ports left, by a priority that rotates with the turn, and a port
  // with several grants takes the lowest destination. Every matched offer
  // is accepted unless the configuration unit is busy.
  logic [$clog2(PORTS)-1:0]       turn;
  logic [DESTS-1:0][PORTS-1:0]    available;
  logic [DESTS-1:0][PORTS-1:0]    turn_match;
  logic [DESTS-1:0][PORTS-1:0]    upper;
  logic [PORTS-1:0]               port_matched;
  logic [DESTS-1:0]               destination_matched;
  logic [DESTS-1:0][PORTS-1:0]    second_request;
  logic [DESTS-1:0][PORTS-1:0]    second_grant;
  logic [PORTS-1:0][DESTS-1:0]    granted;
  logic [PORTS-1:0][DESTS-1:0]    second_accept;

  always_ff @(posedge clk) begin
    if (!rst_n)
      turn <= '0;
    else
      turn <= turn + 1'b1;
  end

  always_comb begin
    for (int d = 0; d < DESTS; d++)
      for (int p = 0; p < PORTS; p++) begin
        available[d][p] = offer_available[p][d] && ready_next[d];
        upper[d][p]     = p >= (d + 32'(turn)) % PORTS;
      end
  end

  // Turn ports, one for each sub-bank
  always_comb begin
    turn_match = '0;
    for (int d = 0; d < TOTAL_SUBBANKS; d++)
      for (int p = 0; p < PORTS; p++)
        turn_match[d][p] = available[d][p] && (p == (d + 32'(turn)) % PORTS);
  end

  always_comb begin
    port_matched = '0;
    for (int d = 0; d < DESTS; d++) begin
      port_matched           |= turn_match[d];
      destination_matched[d]  = |turn_match[d];
    end
  end

  // Grants from the ports left, lowest port at or above the rotating start
  always_comb begin
    for (int d = 0; d < DESTS; d++) begin
      logic [PORTS-1:0] masked;
      second_request[d] = destination_matched[d] ? '0 : (available[d] & ~port_matched);
      masked            = second_request[d] & upper[d];
      for (int p = 0; p < PORTS; p++) begin
        if (|masked)
          second_grant[d][p] = masked[p] && !(|(masked & ((PORTS'(1) << p) - PORTS'(1))));
        else
          second_grant[d][p] = second_request[d][p] &&
                               !(|(second_request[d] & ((PORTS'(1) << p) - PORTS'(1))));
      end
    end
  end

  // Each port takes its lowest granted destination
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int d = 0; d < DESTS; d++)
        granted[p][d] = second_grant[d][p];
      for (int d = 0; d < DESTS; d++)
        second_accept[p][d] = granted[p][d] && !(|(granted[p] & ((DESTS'(1) << d) - DESTS'(1))));
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++)
      for (int d = 0; d < DESTS; d++)
        offer_assign[p][d] = turn_match[d][p] || second_accept[p][d];
  end

endmodule
