// ============================================================================
// jdir_split_merge.sv : split, merge and split-victim line walks
// ============================================================================

// One job at a time. Every line operation is issued into stage 5 like a
// lookup and reports back from stage 8. A line bit stays in "pending" until
// its operation has reported, and goes back to "todo" when an install finds
// every way of its line set locked.
module jdir_split_merge
  import jdir_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Job start from stage 8
  input  logic                     start_valid,
  input  logic [1:0]               start_job,
  input  logic [REGION_BITS-1:0]   start_region,
  input  logic [15:0]              start_present,
  input  logic [3:0]               start_line,
  input  logic [CHIPLETS-1:0]      start_writer,
  input  logic [CHIPLETS-1:0]      start_sharers,
  input  logic [INFLIGHT_BITS-1:0] start_index,
  output logic                     busy,

  // Operation into stage 5
  output logic                     op_valid,
  output logic [2:0]               op_kind,
  output logic [LINE_ADDR_BITS-1:0] op_address,
  output logic [2:0]               op_state,
  output logic [CHIPLETS-1:0]      op_sharers,
  input  logic                     op_taken,

  // Report from stage 8
  input  logic                     report_valid,
  input  logic [3:0]               report_line,
  input  logic                     report_done,
  input  logic                     report_found,
  input  logic                     report_exclusive,
  input  logic [CHIPLETS-1:0]      report_sharers,

  // Job data for the final operations
  output logic [REGION_BITS-1:0]   job_region,
  output logic [15:0]              job_present,
  output logic [15:0]              job_found,
  output logic [CHIPLETS-1:0]      job_union,
  output logic [INFLIGHT_BITS-1:0] job_index,

  // In-flight table
  output logic                     unhold_valid,
  output logic [INFLIGHT_BITS-1:0] unhold_index,
  output logic                     self_release_valid,
  output logic [INFLIGHT_BITS-1:0] self_release_index,
  output logic                     idle_event
);

  // ---------------------------------------------------------------- phases
  localparam logic [2:0] PH_IDLE    = 3'd0;
  localparam logic [2:0] PH_INSTALL = 3'd1;
  localparam logic [2:0] PH_CHECK   = 3'd2;
  localparam logic [2:0] PH_DELETE  = 3'd3;
  localparam logic [2:0] PH_MERGE   = 3'd4;
  localparam logic [2:0] PH_FINISH  = 3'd5;

  logic [2:0]          phase;
  logic [1:0]          job;
  logic [15:0]         todo;
  logic [15:0]         pending;
  logic [3:0]          writer_line;
  logic [CHIPLETS-1:0] writer;
  logic [CHIPLETS-1:0] sharers;
  logic                exclusive_seen;

  logic [3:0]          next_line;
  logic [15:0]         next_bit;
  logic [15:0]         report_bit;
  logic                drained;

  assign busy = (phase != PH_IDLE);

  // ---------------------------------------------------------------- next operation
  always_comb begin
    next_line = '0;
    for (int i = 15; i >= 0; i--) begin
      if (todo[i]) begin
        next_line = 4'(i);
      end
    end
  end

  assign next_bit   = 16'(1) << next_line;
  assign report_bit = 16'(1) << report_line;
  assign drained    = (todo == '0) && (pending == '0);

  always_comb begin
    op_valid   = busy && (todo != '0);
    op_address = {job_region, next_line};
    op_state   = LINE_SHARED;
    op_sharers = sharers;
    case (phase)
      PH_INSTALL: op_kind = KIND_INSTALL;
      PH_CHECK:   op_kind = KIND_CHECK;
      PH_DELETE:  op_kind = KIND_DELETE;
      PH_MERGE:   op_kind = KIND_MERGE;
      default:    op_kind = KIND_FINISH;
    endcase
    if (next_line == writer_line && job == JOB_SPLIT) begin
      op_state   = LINE_EXCLUSIVE;
      op_sharers = writer;
    end
  end

  // ---------------------------------------------------------------- control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase              <= PH_IDLE;
      todo               <= '0;
      pending            <= '0;
      unhold_valid       <= 1'b0;
      self_release_valid <= 1'b0;
      idle_event         <= 1'b0;
    end else begin
      unhold_valid       <= 1'b0;
      self_release_valid <= 1'b0;
      idle_event         <= 1'b0;

      // Per-line bookkeeping
      begin
        logic [15:0] todo_next;
        logic [15:0] pending_next;
        todo_next    = todo;
        pending_next = pending;
        if (op_valid && op_taken) begin
          todo_next = todo_next & ~next_bit;
        end
        if (report_valid) begin
          if (report_done) begin
            pending_next = pending_next & ~report_bit;
          end else begin
            todo_next = todo_next | report_bit;
          end
        end
        todo    <= todo_next;
        pending <= pending_next;
      end

      // Phase changes once every issued operation has reported
      if (start_valid && !busy) begin
        todo    <= start_present;
        pending <= start_present;
        case (start_job)
          JOB_SPLIT: phase <= PH_INSTALL;
          JOB_MERGE: phase <= PH_CHECK;
          default:   phase <= PH_DELETE;
        endcase
      end else if (busy && drained) begin
        case (phase)
          PH_CHECK: begin
            if (exclusive_seen) begin
              phase <= PH_IDLE;
            end else if (job_found == '0) begin
              phase   <= PH_MERGE;
              todo    <= 16'd1;
              pending <= 16'd1;
            end else begin
              phase   <= PH_DELETE;
              todo    <= job_found;
              pending <= job_found;
            end
          end
          PH_DELETE: begin
            phase   <= (job == JOB_MERGE) ? PH_MERGE : PH_FINISH;
            todo    <= 16'd1;
            pending <= 16'd1;
          end
          default: begin
            phase <= PH_IDLE;
          end
        endcase
        if ((phase == PH_INSTALL) || (phase == PH_MERGE) || ((phase == PH_CHECK) && exclusive_seen)) begin
          unhold_valid <= 1'b1;
          idle_event   <= 1'b1;
        end
        if (phase == PH_FINISH) begin
          self_release_valid <= (job_union == '0);
          idle_event         <= 1'b1;
        end
      end
    end
  end

  assign unhold_index       = job_index;
  assign self_release_index = job_index;

  // ---------------------------------------------------------------- job data
  always_ff @(posedge clk) begin
    if (start_valid && !busy) begin
      job            <= start_job;
      job_region     <= start_region;
      job_present    <= start_present;
      writer_line    <= start_line;
      writer         <= start_writer;
      sharers        <= start_sharers;
      job_index      <= start_index;
      job_found      <= '0;
      job_union      <= '0;
      exclusive_seen <= 1'b0;
    end else if (report_valid && report_done) begin
      if ((phase == PH_CHECK) || (phase == PH_DELETE && job == JOB_VICTIM)) begin
        job_union <= job_union | report_sharers;
      end
      if (phase == PH_CHECK) begin
        if (report_found) begin
          job_found <= job_found | report_bit;
        end
        if (report_exclusive) begin
          exclusive_seen <= 1'b1;
        end
      end
    end
  end

endmodule
