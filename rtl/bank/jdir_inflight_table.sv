// ============================================================================
// jdir_inflight_table.sv : in-flight regions, waiting requests and replays
// ============================================================================

// Requests to one region form a chain. Each waiting entry marks the entry it
// waits for in a one-hot vector, and a new request to the region joins behind the chain's tail
// (the matching entry without a successor). An entry is freed when the top
// releases it and the split/merge engine no longer holds it.
module jdir_inflight_table
  import jdir_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Stage-5 check of a new request
  input  logic [REGION_BITS-1:0]        check_region_input,
  input  logic [REGION_BITS-1:0]        check_region_queue,
  input  logic                          check_from_queue,
  output logic                          check_match,
  output logic                          free_any,
  output logic                          free_two,
  output logic [INFLIGHT_BITS-1:0]      free_low,
  output logic [INFLIGHT_BITS-1:0]      free_high,

  // Stage-5 allocate
  input  logic                          alloc_valid,
  input  logic                          alloc_wait,
  input  logic [REQ_BITS-1:0]           alloc_request,

  // Replay
  output logic                          replay_valid,
  output logic [INFLIGHT_BITS-1:0]      replay_index,
  output logic [REQ_BITS-1:0]           replay_request,
  input  logic                          replay_take,

  // Stage-6 and stage-7 requests that read a new victim region
  input  logic [1:0]                    kill_valid,
  input  logic [1:0][INFLIGHT_BITS-1:0] kill_index,
  input  logic [INFLIGHT_BITS-1:0]      kill_blocker,

  // Victim chosen in the previous cycle
  input  logic                          chosen_valid,
  input  logic [REGION_BITS-1:0]        chosen_region,

  // Stage-8 results
  input  logic                          retry_valid,
  input  logic [INFLIGHT_BITS-1:0]      retry_index,
  input  logic                          hold_valid,
  input  logic [INFLIGHT_BITS-1:0]      hold_index,
  input  logic                          victim_valid,
  input  logic [LINE_ADDR_BITS-1:0]     victim_address,
  input  logic [INFLIGHT_BITS-1:0]      victim_index,

  // Split/merge engine
  input  logic                          unhold_valid,
  input  logic [INFLIGHT_BITS-1:0]      unhold_index,
  input  logic                          self_release_valid,
  input  logic [INFLIGHT_BITS-1:0]      self_release_index,
  input  logic                          engine_idle_event,

  // Releases from the top
  input  logic [INFLIGHT_ENTRIES-1:0]   release_entry,

  // Stage-7 lock compare of the ways read
  input  logic [SET_BITS-1:0]           lock_region_set,
  input  logic [3:0][REGION_TAG_BITS-1:0] lock_region_tag,
  input  logic [3:0]                    lock_line_region_low,
  input  logic [1:0][LINE_TAG_BITS-1:0] lock_line_tag,
  output logic [3:0]                    region_locked,
  output logic [1:0]                    line_locked
);

  localparam int N = INFLIGHT_ENTRIES;

  // ---------------------------------------------------------------- entry states
  localparam logic [2:0] ST_FREE   = 3'd0;
  localparam logic [2:0] ST_ACTIVE = 3'd1;
  localparam logic [2:0] ST_WAIT   = 3'd2;
  localparam logic [2:0] ST_READY  = 3'd3;
  localparam logic [2:0] ST_RETRY  = 3'd4;
  localparam logic [2:0] ST_VICTIM = 3'd5;

  logic [N-1:0][2:0]               state;
  logic [N-1:0][N-1:0]             blocker;
  logic [N-1:0]                    successor;
  logic [N-1:0]                    hold;
  logic [N-1:0]                    released;
  logic [N-1:0][REQ_BITS-1:0]      request;

  logic [N-1:0]                    live;
  logic [N-1:0]                    looked_up;
  logic [N-1:0]                    behind_victim;
  logic [N-1:0]                    free;
  logic [N-1:0]                    freeing;
  logic [N-1:0]                    ready;
  logic [N-1:0][REGION_BITS-1:0]   region;
  logic                            any_freeing;
  logic [1:0]                      wake_delayed;
  logic                            wake;

  // ---------------------------------------------------------------- status
  always_comb begin
    for (int e = 0; e < N; e++) begin
      live[e]      = (state[e] != ST_FREE);
      looked_up[e] = (state[e] == ST_ACTIVE) || (state[e] == ST_VICTIM);
      free[e]      = (state[e] == ST_FREE);
      ready[e]     = (state[e] == ST_READY);
      region[e]    = request[e][REQ_ADDR_LSB + 4 +: REGION_BITS];
      freeing[e]   = 1'b0;
      if ((state[e] == ST_ACTIVE) || (state[e] == ST_VICTIM)) begin
        freeing[e] = (release_entry[e] || released[e])
                     && (!hold[e] || (unhold_valid && (unhold_index == INFLIGHT_BITS'(e))));
      end
      if ((state[e] == ST_VICTIM) && self_release_valid && (self_release_index == INFLIGHT_BITS'(e))) begin
        freeing[e] = 1'b1;
      end
    end
  end

  assign any_freeing = |freeing;

  // A retried lookup waits for a freed entry or an idle engine. Events of the
  // two previous cycles count too, because the retry reaches the table a
  // cycle after the decision and two after the stage-7 lock compare.
  assign wake = any_freeing || engine_idle_event || (|wake_delayed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_delayed <= '0;
    end else begin
      wake_delayed <= {wake_delayed[0], any_freeing || engine_idle_event};
    end
  end

  // ---------------------------------------------------------------- free entries
  always_comb begin
    free_low  = '0;
    free_high = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (free[e]) begin
        free_low = INFLIGHT_BITS'(e);
      end
    end
    for (int e = 0; e < N; e++) begin
      if (free[e]) begin
        free_high = INFLIGHT_BITS'(e);
      end
    end
  end

  assign free_any = |free;
  assign free_two = |(free & (free - 1'b1));

  // ---------------------------------------------------------------- stage-5 check
  // Both candidates, the input register and the queue head, are compared at
  // once, and the queue state only picks the result.
  logic [N-1:0] tail;
  logic [N-1:0] tail_input;
  logic [N-1:0] tail_queue;
  logic         tail_freeing;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      tail_input[e] = live[e] && !successor[e] && (region[e] == check_region_input);
      tail_queue[e] = live[e] && !successor[e] && (region[e] == check_region_queue);
    end
  end

  assign tail = check_from_queue ? tail_queue : tail_input;

  assign check_match = |tail;
  assign tail_freeing = |(tail & freeing);

  // ---------------------------------------------------------------- replay
  always_comb begin
    replay_index = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (ready[e]) begin
        replay_index = INFLIGHT_BITS'(e);
      end
    end
  end

  assign replay_valid   = |ready;
  assign replay_request = request[replay_index];

  // ---------------------------------------------------------------- stage-7 lock compare
  // Only entries that are being or have been looked up lock a way. A request
  // that waits, is ready or is retried has decided nothing yet, and locking
  // on it would let a split install wait for requests that themselves wait
  // for the engine. Such a request is put behind the victim instead.
  always_comb begin
    region_locked = '0;
    line_locked   = '0;
    for (int e = 0; e < N; e++) begin
      for (int w = 0; w < 4; w++) begin
        if (looked_up[e] && (region[e] == {lock_region_tag[w], lock_region_set})) begin
          region_locked[w] = 1'b1;
        end
      end
      for (int w = 0; w < 2; w++) begin
        if (looked_up[e] && (region[e] == {lock_line_tag[w], lock_line_region_low})) begin
          line_locked[w] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- victim's region
  // The head of the victim region's chain, if it has not been looked up,
  // waits for the victim. Replays and new requests are held for this cycle,
  // and the lookups in stages 6 and 7 are killed.
  always_comb begin
    for (int e = 0; e < N; e++) begin
      behind_victim[e] = chosen_valid && (region[e] == chosen_region)
                         && ((state[e] == ST_READY) || (state[e] == ST_RETRY)
                             || ((state[e] == ST_WAIT) && ((freeing & blocker[e]) != '0)));
    end
  end

  // ---------------------------------------------------------------- next state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < N; e++) begin
        state[e]     <= ST_FREE;
        successor[e] <= 1'b0;
        hold[e]      <= 1'b0;
        released[e]  <= 1'b0;
      end
    end else begin
      for (int e = 0; e < N; e++) begin
        if (freeing[e]) begin
          state[e]     <= ST_FREE;
          successor[e] <= 1'b0;
          hold[e]      <= 1'b0;
          released[e]  <= 1'b0;
        end else begin
          // Allocate
          if (alloc_valid && (free_low == INFLIGHT_BITS'(e))) begin
            if (!alloc_wait) begin
              state[e] <= ST_ACTIVE;
            end else if (tail_freeing) begin
              state[e] <= ST_READY;
            end else begin
              state[e] <= ST_WAIT;
            end
          end
          if (victim_valid && (victim_index == INFLIGHT_BITS'(e))) begin
            state[e] <= ST_VICTIM;
          end

          // Chain progress
          if ((state[e] == ST_WAIT) && ((freeing & blocker[e]) != '0)) begin
            state[e] <= ST_READY;
          end
          if (replay_take && (replay_index == INFLIGHT_BITS'(e))) begin
            state[e] <= ST_ACTIVE;
          end
          if ((state[e] == ST_RETRY) && wake) begin
            state[e] <= ST_READY;
          end

          // Lookup results
          for (int k = 0; k < 2; k++) begin
            if (kill_valid[k] && (kill_index[k] == INFLIGHT_BITS'(e))) begin
              state[e] <= freeing[kill_blocker] ? ST_READY : ST_WAIT;
            end
          end
          if (retry_valid && (retry_index == INFLIGHT_BITS'(e))) begin
            state[e] <= wake ? ST_READY : ST_RETRY;
          end
          if (behind_victim[e]) begin
            state[e] <= ST_WAIT;
          end

          // Successor, hold and release flags
          if (alloc_valid && alloc_wait && tail[e]) begin
            successor[e] <= 1'b1;
          end
          if (((|kill_valid) || (|behind_victim)) && (kill_blocker == INFLIGHT_BITS'(e))) begin
            successor[e] <= 1'b1;
          end
          if (hold_valid && (hold_index == INFLIGHT_BITS'(e))) begin
            hold[e] <= 1'b1;
          end
          if (unhold_valid && (unhold_index == INFLIGHT_BITS'(e))) begin
            hold[e] <= 1'b0;
          end
          if (release_entry[e] && live[e]) begin
            released[e] <= 1'b1;
          end
        end
      end
    end
  end

  // Request records and waiting links, not reset. The lowest free entry
  // takes every new request and the highest every victim address, whether
  // or not they are accepted, which keeps the decisions off the enables of
  // these flops. A new request is only accepted with two entries free, so
  // the two never meet in an entry that is then used. The writes are gated
  // by the entry's own free flag because both indices fall back to entry 0
  // when no entry is free, and entry 0 may then be live.
  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (free[e] && (free_high == INFLIGHT_BITS'(e))) begin
        request[e] <= {(REQ_BITS - LINE_ADDR_BITS)'(0), victim_address};
      end else if (free[e] && (free_low == INFLIGHT_BITS'(e))) begin
        request[e] <= alloc_request;
      end
      if (free[e] && (free_low == INFLIGHT_BITS'(e))) begin
        blocker[e] <= tail;
      end
      for (int k = 0; k < 2; k++) begin
        if (kill_valid[k] && (kill_index[k] == INFLIGHT_BITS'(e))) begin
          blocker[e] <= N'(1) << kill_blocker;
        end
      end
      if (behind_victim[e]) begin
        blocker[e] <= N'(1) << kill_blocker;
      end
    end
  end

endmodule
