// ============================================================================
// jdir_outstanding_table.sv : invalidation records and acknowledgment counts
// ============================================================================

module jdir_outstanding_table
  import jdir_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Allocation from the fan-out, index parity = slot
  input  logic [1:0]                          alloc_valid,
  input  logic [1:0][OUTSTANDING_BITS-1:0]    alloc_index,
  input  logic [1:0][63:0]                    alloc_record,
  input  logic [1:0][3:0]                     alloc_count,
  input  logic [1:0]                          alloc_grant,

  // Acknowledgment queue heads
  input  logic [PORTS-1:0]                    ack_valid,
  input  logic [PORTS-1:0][7:0]               ack_tag,
  output logic [PORTS-1:0]                    ack_pop,

  // Completed grants
  output logic [1:0]                          done_valid,
  output logic [1:0][2:0]                     done_port,
  output logic [1:0][FLIT_BITS-1:0]           done_flit,
  output logic [1:0][SUBBANK_BITS-1:0]        done_subbank,
  output logic [1:0][INFLIGHT_BITS-1:0]       done_inflight,
  input  logic [1:0]                          done_pop,

  // Victim releases at the last acknowledgment
  output logic [1:0]                          victim_valid,
  output logic [1:0][SUBBANK_BITS-1:0]        victim_subbank,
  output logic [1:0][INFLIGHT_BITS-1:0]       victim_inflight
);

  // Index: {sub-bank / 2, in-flight index, sub-bank parity}
  localparam int USED_BITS   = SUBBANK_BITS + INFLIGHT_BITS;
  localparam int LOCAL_BITS  = USED_BITS - 1;
  localparam int HALF        = 1 << LOCAL_BITS;
  localparam int RECORD_BITS = 4 + 3 + 8 + LINE_ADDR_BITS;
  localparam int DONE_DEPTH  = 4;

  logic [1:0][PORTS-1:0] ack_grant;

  // ------------------------------------------------------------------------
  // Allocation register
  // ------------------------------------------------------------------------

  // Allocation is written one cycle after the first INVALIDATE is loaded. Its
  // acknowledgment reaches the count at least three cycles after that load.
  logic [1:0]                       write_valid;
  logic [1:0][OUTSTANDING_BITS-1:0] write_index;
  logic [1:0][63:0]                 write_record;
  logic [1:0][3:0]                  write_count;
  logic [1:0]                       write_grant;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= '0;
    else
      write_valid <= alloc_valid;
  end

  always_ff @(posedge clk) begin
    write_index  <= alloc_index;
    write_record <= alloc_record;
    write_count  <= alloc_count;
    write_grant  <= alloc_grant;
  end

  always_comb begin
    ack_pop = '0;
    for (int q = 0; q < 2; q++)
      ack_pop |= ack_grant[q];
  end

  for (genvar q = 0; q < 2; q++) begin : g_half

    // ----------------------------------------------------------------------
    // Acknowledgment pick
    // ----------------------------------------------------------------------

    logic [PORTS-1:0]          ack_request;
    logic [PORTS-1:0]          ack_pick;
    logic                      space;
    logic [$clog2(DONE_DEPTH+1)-1:0] done_count;
    logic                      first_valid;
    logic [7:0]                first_tag;
    logic                      second_valid;
    logic [LOCAL_BITS-1:0]     second_local;
    logic [7:0]                picked_tag;

    // Acknowledgments are taken whatever the egress ports do. A grant whose
    // last acknowledgment finds the completed grants full waits in its entry.
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign ack_request[p] = ack_valid[p] && (ack_tag[p][0] == 1'(q));
    end

    jdir_rr_arbiter #(
      .N (PORTS)
    ) u_pick (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (ack_request),
      .advance (1'b1),
      .grant   (ack_pick)
    );

    assign ack_grant[q] = ack_pick;

    always_comb begin
      picked_tag = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (ack_pick[p])
          picked_tag = picked_tag | ack_tag[p];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        first_valid <= 1'b0;
      else
        first_valid <= |ack_request;
    end

    always_ff @(posedge clk) begin
      first_tag <= picked_tag;
    end

    // ----------------------------------------------------------------------
    // Counts
    // ----------------------------------------------------------------------

    logic [HALF-1:0][3:0]  count;
    logic [HALF-1:0]       grant_flag;
    logic [LOCAL_BITS-1:0] first_local;
    logic [LOCAL_BITS-1:0] write_local;
    logic                  in_range;
    logic [3:0]            first_count;
    logic                  first_grant;
    logic                  counted;
    logic                  last;

    logic unused_parity;

    assign unused_parity = first_tag[0];
    assign first_local   = first_tag[USED_BITS-1:1];
    assign write_local = write_index[q][USED_BITS-1:1];

    // A tag outside the used range or of an idle entry is a protocol violation and is dropped
    if (USED_BITS < 8) begin : g_range
      assign in_range = (first_tag[7:USED_BITS] == '0);
    end else begin : g_full
      assign in_range = 1'b1;
    end

    assign first_count = count[first_local];
    assign first_grant = grant_flag[first_local];
    assign counted     = first_valid && in_range && (first_count != 4'd0);
    assign last        = counted && (first_count == 4'd1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        for (int k = 0; k < HALF; k++) begin
          if (write_valid[q] && (write_local == LOCAL_BITS'(k)))
            count[k] <= write_count[q];
          else if (counted && (first_local == LOCAL_BITS'(k)))
            count[k] <= first_count - 4'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < HALF; k++) begin
        if (write_valid[q] && (write_local == LOCAL_BITS'(k)))
          grant_flag[k] <= write_grant[q];
      end
    end

    assign victim_valid[q]    = last && !first_grant;
    assign victim_subbank[q]  = {first_tag[USED_BITS-1:INFLIGHT_BITS+1], 1'(q)};
    assign victim_inflight[q] = first_tag[INFLIGHT_BITS:1];

    // ----------------------------------------------------------------------
    // Grant readout
    // ----------------------------------------------------------------------

    // A completed grant is read at its last acknowledgment while the
    // completed grants have room and none waits. Otherwise it waits in its
    // entry, and waiting grants are read in round-robin order.
    logic [HALF-1:0]       waiting;
    logic [HALF-1:0]       waiting_pick;
    logic                  any_waiting;
    logic                  fresh;
    logic                  read_enable;
    logic                  read_waiting;
    logic                  read_fresh;
    logic [LOCAL_BITS-1:0] waiting_local;
    logic [LOCAL_BITS-1:0] read_local;

    assign space        = (32'(done_count) + 32'(second_valid)) < DONE_DEPTH;
    assign any_waiting  = |waiting;
    assign fresh        = last && first_grant;
    assign read_waiting = space && any_waiting;
    assign read_fresh   = space && !any_waiting && fresh;
    assign read_enable  = read_waiting || read_fresh;
    assign read_local   = any_waiting ? waiting_local : first_local;

    jdir_rr_arbiter #(
      .N (HALF)
    ) u_readout (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (waiting),
      .advance (read_waiting),
      .grant   (waiting_pick)
    );

    always_comb begin
      waiting_local = '0;
      for (int k = 0; k < HALF; k++) begin
        if (waiting_pick[k])
          waiting_local = waiting_local | LOCAL_BITS'(k);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting <= '0;
      end else begin
        for (int k = 0; k < HALF; k++) begin
          if (fresh && !read_fresh && (first_local == LOCAL_BITS'(k)))
            waiting[k] <= 1'b1;
          else if (read_waiting && waiting_pick[k])
            waiting[k] <= 1'b0;
        end
      end
    end

    // ----------------------------------------------------------------------
    // Request records
    // ----------------------------------------------------------------------

    logic [63:0] read_data;

    jdir_sram_outstanding u_records (
      .clk          (clk),
      .read_enable  (read_enable),
      .read_index   (7'(read_local)),
      .read_data    (read_data),
      .write_enable (write_valid[q]),
      .write_index  (7'(write_local)),
      .write_data   (write_record[q])
    );

    always_ff @(posedge clk) begin
      if (!rst_n)
        second_valid <= 1'b0;
      else
        second_valid <= read_enable;
    end

    always_ff @(posedge clk) begin
      second_local <= read_local;
    end

    // ----------------------------------------------------------------------
    // Completed grants
    // ----------------------------------------------------------------------

    // The chiplet field goes on top, where the head selects it for arbitration
    localparam int CHIPLET_LSB = LINE_ADDR_BITS + 8;

    logic [LOCAL_BITS+RECORD_BITS-1:0] done_data;
    logic [3:0]                        record_op;
    logic [CHIPLET_LSB-1:0]            record_rest;
    logic [LOCAL_BITS-1:0]             done_local;
    logic                              unused_read;

    assign unused_read = ^read_data[63:RECORD_BITS];

    jdir_bypass_fifo #(
      .WIDTH        (LOCAL_BITS + RECORD_BITS),
      .DEPTH        (DONE_DEPTH),
      .CONTROL_BITS (3)
    ) u_done (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (second_valid),
      .push_data  ({read_data[CHIPLET_LSB +: 3], second_local, read_data[RECORD_BITS-1:CHIPLET_LSB+3],
                    read_data[CHIPLET_LSB-1:0]}),
      .pop        (done_pop[q]),
      .head_valid (done_valid[q]),
      .head_data  (done_data),
      .count      (done_count)
    );

    assign done_port[q] = done_data[LOCAL_BITS+RECORD_BITS-1 -: 3];
    assign done_local   = done_data[LOCAL_BITS+RECORD_BITS-4 -: LOCAL_BITS];
    assign record_op    = done_data[RECORD_BITS-4:CHIPLET_LSB];
    assign record_rest  = done_data[CHIPLET_LSB-1:0];

    assign done_subbank[q]  = {done_local[LOCAL_BITS-1:INFLIGHT_BITS], 1'(q)};
    assign done_inflight[q] = done_local[INFLIGHT_BITS-1:0];

    always_comb begin
      done_flit[q] = '0;
      done_flit[q][FLIT_OPCODE_LSB +: 4] = record_op;
      done_flit[q][FLIT_TAG_LSB +: 8]    = record_rest[LINE_ADDR_BITS +: 8];
      done_flit[q][FLIT_ADDR_LSB +: LINE_ADDR_BITS] = record_rest[LINE_ADDR_BITS-1:0];
    end
  end

endmodule
