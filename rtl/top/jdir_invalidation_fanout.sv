// ============================================================================
// jdir_invalidation_fanout.sv : invalidation buffers and INVALIDATE flit fan-out
// ============================================================================

// Each sub-bank owns the outstanding entries whose index is built from its
// global number and the in-flight index, so allocation needs no free list.
// Even sub-banks use even indices and odd sub-banks odd ones, and each parity
// has one fan-out slot, which gives two allocations a cycle.
module jdir_invalidation_fanout
  import jdir_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  input  logic [TOTAL_SUBBANKS-1:0]                   inv_valid,
  input  logic [TOTAL_SUBBANKS-1:0][INV_BITS-1:0]     inv_data,
  output logic [TOTAL_SUBBANKS-1:0]                   inv_credit,

  // INVALIDATE flits, one slot a parity
  output logic [1:0][PORTS-1:0]                       slot_targets,
  output logic [1:0][FLIT_BITS-1:0]                   slot_flit,
  input  logic [1:0][PORTS-1:0]                       slot_granted,

  // Outstanding-table allocation
  output logic [1:0]                                  alloc_valid,
  output logic [1:0][OUTSTANDING_BITS-1:0]            alloc_index,
  output logic [1:0][63:0]                            alloc_record,
  output logic [1:0][3:0]                             alloc_count,
  output logic [1:0]                                  alloc_grant
);

  localparam int GROUP = TOTAL_SUBBANKS / 2;

  // ------------------------------------------------------------------------
  // Invalidation buffers
  // ------------------------------------------------------------------------

  logic [TOTAL_SUBBANKS-1:0]               head_valid;
  logic [TOTAL_SUBBANKS-1:0][INV_BITS-1:0] head_data;
  logic [TOTAL_SUBBANKS-1:0][3:0]          head_count;
  logic [TOTAL_SUBBANKS-1:0]               pop;

  // The targets go on top of each entry, where the head selects them for arbitration
  for (genvar s = 0; s < TOTAL_SUBBANKS; s++) begin : g_buffer
    logic [$clog2(INV_BUFFER_DEPTH+1)-1:0] count;
    logic                                  unused_count;
    logic [INV_BITS-1:0]                   stored;

    assign unused_count = ^count;

    jdir_bypass_fifo #(
      .WIDTH        (INV_BITS),
      .DEPTH        (INV_BUFFER_DEPTH),
      .CONTROL_BITS (PORTS)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (inv_valid[s]),
      .push_data  ({inv_data[s][INV_TARGETS_LSB +: PORTS],
                    inv_data[s][INV_BITS-1:INV_TARGETS_LSB+PORTS],
                    inv_data[s][INV_TARGETS_LSB-1:0]}),
      .pop        (pop[s]),
      .head_valid (head_valid[s]),
      .head_data  (stored),
      .count      (count)
    );

    assign head_data[s] = {stored[INV_BITS-PORTS-1:INV_TARGETS_LSB],
                           stored[INV_BITS-1 -: PORTS],
                           stored[INV_TARGETS_LSB-1:0]};

    // Acknowledgments to expect, counted before the slot picks a member
    always_comb begin
      head_count[s] = '0;
      for (int p = 0; p < PORTS; p++)
        head_count[s] = head_count[s] + 4'(head_data[s][INV_TARGETS_LSB + p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      inv_credit <= '0;
    else
      inv_credit <= pop;
  end

  // ------------------------------------------------------------------------
  // Fan-out slots
  // ------------------------------------------------------------------------

  for (genvar q = 0; q < 2; q++) begin : g_slot
    logic [GROUP-1:0]   member_valid;
    logic [GROUP-1:0]   pick;
    logic [GROUP-1:0]   current;
    logic [GROUP-1:0]   locked_member;
    logic               locked;
    logic [PORTS-1:0]   sent;
    logic               current_valid;
    logic [INV_BITS-1:0] current_data;
    logic [PORTS-1:0]   targets;
    logic [PORTS-1:0]   remaining;
    logic               done;
    logic [SUBBANK_BITS-2:0] member_index;
    logic [LINE_ADDR_BITS-1:0] line_address;
    logic               scope;

    for (genvar i = 0; i < GROUP; i++) begin : g_member
      assign member_valid[i] = head_valid[2*i+q];
      assign pop[2*i+q]      = done && current[i];
    end

    jdir_rr_arbiter #(
      .N (GROUP)
    ) u_pick (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (member_valid),
      .advance (!locked),
      .grant   (pick)
    );

    assign current       = locked ? locked_member : pick;
    assign current_valid = locked || (|member_valid);

    always_comb begin
      current_data = '0;
      member_index = '0;
      for (int i = 0; i < GROUP; i++) begin
        if (current[i]) begin
          current_data = current_data | head_data[2*i+q];
          member_index = member_index | (SUBBANK_BITS-1)'(i);
        end
      end
    end

    assign targets   = current_data[INV_TARGETS_LSB +: PORTS];
    assign remaining = targets & ~(locked ? sent : '0);
    assign done      = current_valid && ((remaining & ~slot_granted[q]) == '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        locked        <= 1'b0;
        locked_member <= '0;
        sent          <= '0;
      end else begin
        locked        <= current_valid && !done;
        locked_member <= current;
        sent          <= (locked ? sent : '0) | slot_granted[q];
      end
    end

    assign slot_targets[q] = current_valid ? remaining : '0;

    // Flit
    assign line_address = current_data[INV_ADDR_LSB +: LINE_ADDR_BITS];
    assign scope        = current_data[INV_SCOPE_BIT];

    always_comb begin
      slot_flit[q] = '0;
      slot_flit[q][FLIT_OPCODE_LSB +: 4] = OP_INVALIDATE;
      slot_flit[q][FLIT_TAG_LSB +: 8]    = alloc_index[q];
      slot_flit[q][FLIT_ADDR_LSB +: LINE_ADDR_BITS] =
          scope ? {line_address[LINE_ADDR_BITS-1:4], 4'd0} : line_address;
      slot_flit[q][FLIT_SCOPE_BIT] = scope;
      slot_flit[q][FLIT_PRESENT_LSB +: 16] =
          scope ? current_data[INV_PRESENT_LSB +: 16] : 16'd0;
    end

    // Allocation
    always_comb begin
      alloc_count[q] = '0;
      for (int i = 0; i < GROUP; i++) begin
        if (current[i])
          alloc_count[q] = alloc_count[q] | head_count[2*i+q];
      end
    end

    assign alloc_valid[q]  = !locked && (|member_valid);
    assign alloc_index[q]  = OUTSTANDING_BITS'({member_index, current_data[INV_INDEX_LSB +: INFLIGHT_BITS],
                                                1'(q)});
    assign alloc_grant[q]  = current_data[INV_GRANT_BIT];
    assign alloc_record[q] = 64'({current_data[INV_OP_LSB +: 4],
                                  current_data[INV_CHIPLET_LSB +: 3],
                                  current_data[INV_TXN_LSB +: 8],
                                  line_address});
  end

endmodule
