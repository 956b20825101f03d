// ============================================================================
// jdir_rx_port.sv : ingress flit register, queues and credits
// ============================================================================

module jdir_rx_port
  import jdir_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    sweep_done,

  input  logic [FLIT_BITS-1:0]    rx_flit,
  input  logic                    rx_valid,
  output logic [1:0]              rx_credit,

  // Request queue to the crossbar, destination TOTAL_SUBBANKS is the configuration unit
  output logic [TOTAL_SUBBANKS:0] offer_available,
  input  logic [TOTAL_SUBBANKS:0] offer_assign,
  output logic                    offer_valid,
  output logic [TOTAL_SUBBANKS:0] offer_destination,
  output logic [REQ_BITS-1:0]     offer_data,
  input  logic                    offer_accept,

  // Acknowledgment queue to the outstanding table
  output logic                    ack_valid,
  output logic [7:0]              ack_tag,
  input  logic                    ack_pop,

  output logic                    protocol_error
);

  localparam int DESTS   = TOTAL_SUBBANKS + 1;
  localparam int ENTRIES = RX_REQUEST_CREDITS;

  // ------------------------------------------------------------------------
  // Stage 1 flit register
  // ------------------------------------------------------------------------

  logic                       flit_valid;
  logic [FLIT_BITS-1:FLIT_ADDR_LSB] flit_head;
  logic [31:0]                flit_data;
  logic                       flit_request;
  logic                       flit_ack;
  logic                       flit_config_address;
  logic [DESTS-1:0]           flit_destination;
  logic [3:0]                 rx_opcode;
  logic                       rx_config;
  logic [SUBBANK_BITS-1:0]    rx_subbank;

  always_ff @(posedge clk) begin
    if (!rst_n)
      flit_valid <= 1'b0;
    else
      flit_valid <= rx_valid && sweep_done;
  end

  // Bits 41:32 carry nothing on ingress
  logic unused_flit;

  assign unused_flit = ^rx_flit[FLIT_ADDR_LSB-1:32];

  // The opcode class and the destination are decoded here to shorten the
  // match of the next offers in stage 2.
  assign rx_opcode = rx_flit[FLIT_OPCODE_LSB +: 4];
  assign rx_config = (rx_opcode == OP_CFG_WRITE) || (rx_opcode == OP_CFG_READ);

  jdir_hash u_hash (
    .region  (rx_flit[FLIT_ADDR_LSB + 4 +: LINE_ADDR_BITS - 4]),
    .subbank (rx_subbank)
  );

  always_ff @(posedge clk) begin
    flit_head           <= rx_flit[FLIT_BITS-1:FLIT_ADDR_LSB];
    flit_data           <= rx_flit[31:0];
    flit_request        <= (rx_opcode >= OP_READ) && (rx_opcode <= OP_CFG_READ);
    flit_ack            <= (rx_opcode == OP_ACK);
    flit_config_address <= rx_config;
    flit_destination    <= rx_config ? DESTS'(1) << TOTAL_SUBBANKS : DESTS'(1) << rx_subbank;
  end

  // ------------------------------------------------------------------------
  // Stage 2 decode
  // ------------------------------------------------------------------------

  logic [3:0]                opcode;
  logic [7:0]                tag;
  logic [LINE_ADDR_BITS-1:0] line_address;
  logic                      is_request;
  logic                      is_ack;
  logic                      bad_opcode;
  logic [DESTS-1:0]          new_destination;
  logic [LINE_ADDR_BITS-1:0] new_address;
  logic                      request_push;

  assign opcode       = flit_head[FLIT_OPCODE_LSB +: 4];
  assign tag          = flit_head[FLIT_TAG_LSB +: 8];
  assign line_address = flit_head[FLIT_ADDR_LSB +: LINE_ADDR_BITS];

  assign is_request = flit_request;
  assign is_ack     = flit_ack;
  assign bad_opcode = flit_valid && !is_request && !is_ack;

  assign new_destination = flit_destination;

  // A configuration entry keeps its register and write data in the address field
  assign new_address = flit_config_address ? {line_address[LINE_ADDR_BITS-1 -: 8], 2'b00, flit_data}
                                           : line_address;

  assign request_push   = flit_valid && is_request;
  assign protocol_error = bad_opcode;

  // ------------------------------------------------------------------------
  // Request queue, shared entries with arrival order per destination
  // ------------------------------------------------------------------------

  logic [ENTRIES-1:0]                     entry_valid;
  logic [ENTRIES-1:0]                     entry_live;
  logic [ENTRIES-1:0][DESTS-1:0]          entry_destination;
  logic [ENTRIES-1:0][2:0]                entry_op;
  logic [ENTRIES-1:0][7:0]                entry_txn;
  logic [ENTRIES-1:0][LINE_ADDR_BITS-1:0] entry_address;
  logic [ENTRIES-1:0][ENTRIES-1:0]        entry_older;
  logic [ENTRIES-1:0]                     free_slot;
  logic [ENTRIES-1:0]                     write_slot;
  logic [ENTRIES-1:0]                     read_slot;

  // Lowest free entry
  always_comb begin
    free_slot = ~entry_valid;
    for (int e = 0; e < ENTRIES; e++)
      write_slot[e] = request_push && free_slot[e] &&
                      !(|(free_slot & ((ENTRIES'(1) << e) - ENTRIES'(1))));
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_slot[e]) begin
        entry_op[e]          <= opcode[2:0];
        entry_txn[e]         <= tag;
        entry_address[e]     <= new_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_slot[e])
        entry_destination[e] <= new_destination;
    end
  end

  // entry_older[e][j] is set while entry j arrived before entry e. The pick
  // reads entry_live, a copy of entry_valid, to keep it off the slot logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_live  <= '0;
      entry_older <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (write_slot[e]) begin
          entry_valid[e] <= 1'b1;
          entry_live[e]  <= 1'b1;
        end else if (read_slot[e] && offer_accept) begin
          entry_valid[e] <= 1'b0;
          entry_live[e]  <= 1'b0;
        end
        for (int j = 0; j < ENTRIES; j++) begin
          if (write_slot[e])
            entry_older[e][j] <= entry_valid[j];
          else if (write_slot[j])
            entry_older[e][j] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Offer register
  // ------------------------------------------------------------------------

  // The crossbar assigns each port the destination of its next offer a cycle
  // ahead, from the destinations that each port can offer then. The offer is
  // held as a pointer to its queue entry. Availability counts the push of
  // this cycle and assumes that the current offer is accepted, and the late
  // accept only decides whether a refused offer is made again.
  logic                          offer_held;
  logic [ENTRIES-1:0]            offer_slot;
  logic [DESTS-1:0]              offer_last;
  logic [DESTS-1:0][ENTRIES-1:0] match;
  logic [DESTS-1:0][ENTRIES-1:0] head;
  logic [DESTS-1:0]              waiting;
  logic [ENTRIES-1:0]            assign_slot;
  logic [ENTRIES-1:0]            same_match;
  logic                          same_push;
  logic                          same_found;
  logic [ENTRIES-1:0]            same_slot;
  logic                          refused;
  logic                          assigned;
  logic                          assign_same;

  // Queue heads, with the push as the youngest entry
  always_comb begin
    for (int d = 0; d < DESTS; d++) begin
      for (int e = 0; e < ENTRIES; e++)
        match[d][e] = entry_live[e] && entry_destination[e][d];
      for (int e = 0; e < ENTRIES; e++)
        head[d][e] = (match[d][e] && !(|(match[d] & entry_older[e]))) ||
                     (!(|match[d]) && write_slot[e] && new_destination[d]);
      waiting[d] = (|match[d]) || (request_push && new_destination[d]);
    end
  end

  // Next head of the current destination once its offer is accepted
  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      same_match[e] = entry_live[e] && !(offer_held && offer_slot[e]) &&
                      (|(entry_destination[e] & offer_last));
    same_push = request_push && (|(new_destination & offer_last));
    for (int e = 0; e < ENTRIES; e++)
      same_slot[e] = (same_match[e] && !(|(same_match & entry_older[e]))) ||
                     (!(|same_match) && write_slot[e] && same_push);
  end

  assign same_found = (|same_match) || same_push;

  always_comb begin
    for (int d = 0; d < DESTS; d++)
      offer_available[d] = (offer_held && offer_last[d]) ? same_found : waiting[d];
  end

  always_comb begin
    assign_slot = '0;
    for (int d = 0; d < DESTS; d++)
      assign_slot |= {ENTRIES{offer_assign[d]}} & head[d];
  end

  assign assigned    = |offer_assign;
  assign assign_same = offer_held && (|(offer_assign & offer_last));
  assign refused     = offer_held && !offer_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_held <= 1'b0;
      offer_slot <= '0;
      offer_last <= DESTS'(1) << TOTAL_SUBBANKS;
    end else begin
      offer_held <= assigned;
      if (assign_same) begin
        if (!refused)
          offer_slot <= same_slot;
      end else if (assigned) begin
        offer_slot <= assign_slot;
        offer_last <= offer_assign;
      end
    end
  end

  assign read_slot = offer_held ? offer_slot : '0;

  always_comb begin
    offer_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (offer_slot[e])
        offer_data = offer_data | {entry_op[e], 3'(PORT), entry_txn[e], entry_address[e]};
    end
  end

  assign offer_valid       = offer_held;
  assign offer_destination = offer_last;

  // ------------------------------------------------------------------------
  // Acknowledgment queue
  // ------------------------------------------------------------------------

  logic [$clog2(RX_ACK_CREDITS+1)-1:0] ack_count;

  jdir_bypass_fifo #(
    .WIDTH        (8),
    .DEPTH        (RX_ACK_CREDITS),
    .CONTROL_BITS (8)
  ) u_ack_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (flit_valid && is_ack),
    .push_data  (tag),
    .pop        (ack_pop),
    .head_valid (ack_valid),
    .head_data  (ack_tag),
    .count      (ack_count)
  );

  // ------------------------------------------------------------------------
  // Credit return
  // ------------------------------------------------------------------------

  logic [3:0] request_owed;
  logic [2:0] ack_owed;
  logic       request_credit_out;
  logic       ack_credit_out;
  logic       request_freed;
  logic       request_taken;
  logic       ack_freed;
  logic [2:0] ack_owed_kept;
  logic [2:0] ack_owed_popped;
  logic       unused_count;

  assign unused_count = ^ack_count;

  // A bad opcode returns the credit of the class named by its bit 3. A taken
  // request is counted a cycle late to keep the accept off the counter path.
  assign request_freed = bad_opcode && !opcode[3];
  assign ack_freed     = bad_opcode && opcode[3];

  assign request_credit_out = sweep_done && (request_owed != '0);
  assign ack_credit_out     = sweep_done && (ack_owed != '0);

  // Both next counts are ready before the late pop picks one
  assign ack_owed_kept   = ack_owed + 3'(ack_freed) - 3'(ack_credit_out);
  assign ack_owed_popped = ack_owed_kept + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_taken <= 1'b0;
      request_owed  <= 4'(RX_REQUEST_CREDITS);
      ack_owed      <= 3'(RX_ACK_CREDITS);
      rx_credit     <= 2'b00;
    end else begin
      request_taken <= offer_valid && offer_accept;
      request_owed  <= request_owed + 4'(request_freed) + 4'(request_taken) - 4'(request_credit_out);
      ack_owed      <= ack_pop ? ack_owed_popped : ack_owed_kept;
      rx_credit     <= {ack_credit_out, request_credit_out};
    end
  end

endmodule
