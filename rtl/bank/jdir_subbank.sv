// ============================================================================
// jdir_subbank.sv : one directory sub-bank with its stores and queues
// ============================================================================

module jdir_subbank
  import jdir_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        req_valid,
  input  logic [REQ_BITS-1:0]         req_data,
  output logic                        req_credit,

  output logic                        rsp_valid,
  output logic [RSP_BITS-1:0]         rsp_data,
  input  logic                        rsp_credit,

  output logic                        inv_valid,
  output logic [INV_BITS-1:0]         inv_data,
  input  logic                        inv_credit,

  input  logic [INFLIGHT_ENTRIES-1:0] cmp_release,

  input  logic                        inject_arm,
  input  logic                        inject_store,
  input  logic                        inject_double,

  output logic                        sweep_done,
  output logic                        ecc_corrected,
  output logic                        ecc_uncorrectable
);

  localparam int TOKEN_BITS = 4;
  localparam logic [TOKEN_BITS-1:0] RSP_TOKENS = TOKEN_BITS'(RSP_BUFFER_DEPTH + OUTPUT_QUEUE_DEPTH);
  localparam logic [TOKEN_BITS-1:0] INV_TOKENS = TOKEN_BITS'(INV_BUFFER_DEPTH + OUTPUT_QUEUE_DEPTH);

  // ---------------------------------------------------------------- reset sweep
  logic                sweep_active;
  logic [SET_BITS-1:0] sweep_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_done   <= 1'b0;
      sweep_set    <= '0;
    end else if (sweep_active) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == SET_BITS'(SETS - 1)) begin
        sweep_active <= 1'b0;
        sweep_done   <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- request queue
  logic                queue_empty;
  logic                queue_full;
  logic [REQ_BITS-1:0] queue_head;
  logic                new_valid;
  logic [REQ_BITS-1:0] new_request;
  logic                new_take;

  // An empty queue is bypassed, so a new request reaches stage 5 at once
  assign new_valid   = !queue_empty || req_valid;
  assign new_request = queue_empty ? req_data : queue_head;
  assign req_credit  = new_take;

  jdir_fifo #(
    .WIDTH (REQ_BITS),
    .DEPTH (SUBBANK_QUEUE_DEPTH)
  ) u_request_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (req_valid && !(queue_empty && new_take)),
    .push_data (req_data),
    .pop       (!queue_empty && new_take),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (queue_full)
  );

  // ---------------------------------------------------------------- stores
  logic [1:0]                region_enable;
  logic [1:0]                region_write;
  logic [1:0][SET_BITS-1:0]  region_set;
  logic [1:0][127:0]         region_write_data;
  logic [1:0][127:0]         region_read_data;
  logic [1:0]                line_enable;
  logic [1:0]                line_write;
  logic [1:0][SET_BITS-1:0]  line_set;
  logic [1:0][63:0]          line_write_data;
  logic [1:0][63:0]          line_read_data;

  for (genvar m = 0; m < 2; m++) begin : g_store
    jdir_sram_region u_region (
      .clk        (clk),
      .enable     (region_enable[m]),
      .write      (region_write[m]),
      .set        (region_set[m]),
      .write_data (region_write_data[m]),
      .read_data  (region_read_data[m])
    );

    jdir_sram_line u_line (
      .clk        (clk),
      .enable     (line_enable[m]),
      .write      (line_write[m]),
      .set        (line_set[m]),
      .write_data (line_write_data[m]),
      .read_data  (line_read_data[m])
    );
  end

  // ---------------------------------------------------------------- pseudo-LRU
  logic [SET_BITS-1:0] plru_region_read_set;
  logic [2:0]          plru_region_read_tree;
  logic [SET_BITS-1:0] plru_line_read_set;
  logic                plru_line_read_bit;
  logic                plru_region_write;
  logic [SET_BITS-1:0] plru_region_write_set;
  logic [2:0]          plru_region_write_tree;
  logic                plru_line_write;
  logic [SET_BITS-1:0] plru_line_write_set;
  logic                plru_line_write_bit;

  jdir_plru u_plru (
    .clk               (clk),
    .clear             (sweep_active),
    .clear_set         (sweep_set),
    .region_read_set   (plru_region_read_set),
    .region_read_tree  (plru_region_read_tree),
    .line_read_set     (plru_line_read_set),
    .line_read_bit     (plru_line_read_bit),
    .region_write      (plru_region_write),
    .region_write_set  (plru_region_write_set),
    .region_write_tree (plru_region_write_tree),
    .line_write        (plru_line_write),
    .line_write_set    (plru_line_write_set),
    .line_write_bit    (plru_line_write_bit)
  );

  // ---------------------------------------------------------------- in-flight table
  logic                                check_match;
  logic                                free_any;
  logic                                free_two;
  logic [INFLIGHT_BITS-1:0]            free_low;
  logic [INFLIGHT_BITS-1:0]            free_high;
  logic                                alloc_valid;
  logic                                alloc_wait;
  logic                                replay_valid;
  logic [INFLIGHT_BITS-1:0]            replay_index;
  logic [REQ_BITS-1:0]                 replay_request;
  logic                                replay_take;
  logic [1:0]                          kill_valid;
  logic [1:0][INFLIGHT_BITS-1:0]       kill_index;
  logic [INFLIGHT_BITS-1:0]            kill_blocker;
  logic                                chosen_valid;
  logic [REGION_BITS-1:0]              chosen_region;
  logic                                retry_valid;
  logic [INFLIGHT_BITS-1:0]            retry_index;
  logic                                hold_valid;
  logic [INFLIGHT_BITS-1:0]            hold_index;
  logic                                victim_valid;
  logic [LINE_ADDR_BITS-1:0]           victim_address;
  logic [INFLIGHT_BITS-1:0]            victim_index;
  logic [SET_BITS-1:0]                 lock_region_set;
  logic [3:0][REGION_TAG_BITS-1:0]     lock_region_tag;
  logic [3:0]                          lock_line_region_low;
  logic [1:0][LINE_TAG_BITS-1:0]       lock_line_tag;
  logic [3:0]                          region_locked;
  logic [1:0]                          line_locked;
  logic                                unhold_valid;
  logic [INFLIGHT_BITS-1:0]            unhold_index;
  logic                                self_release_valid;
  logic [INFLIGHT_BITS-1:0]            self_release_index;
  logic                                engine_idle_event;

  jdir_inflight_table u_inflight (
    .clk                  (clk),
    .rst_n                (rst_n),
    .check_region_input   (req_data[REQ_ADDR_LSB + 4 +: REGION_BITS]),
    .check_region_queue   (queue_head[REQ_ADDR_LSB + 4 +: REGION_BITS]),
    .check_from_queue     (!queue_empty),
    .check_match          (check_match),
    .free_any             (free_any),
    .free_two             (free_two),
    .free_low             (free_low),
    .free_high            (free_high),
    .alloc_valid          (alloc_valid),
    .alloc_wait           (alloc_wait),
    .alloc_request        (new_request),
    .replay_valid         (replay_valid),
    .replay_index         (replay_index),
    .replay_request       (replay_request),
    .replay_take          (replay_take),
    .kill_valid           (kill_valid),
    .kill_index           (kill_index),
    .kill_blocker         (kill_blocker),
    .chosen_valid         (chosen_valid),
    .chosen_region        (chosen_region),
    .retry_valid          (retry_valid),
    .retry_index          (retry_index),
    .hold_valid           (hold_valid),
    .hold_index           (hold_index),
    .victim_valid         (victim_valid),
    .victim_address       (victim_address),
    .victim_index         (victim_index),
    .unhold_valid         (unhold_valid),
    .unhold_index         (unhold_index),
    .self_release_valid   (self_release_valid),
    .self_release_index   (self_release_index),
    .engine_idle_event    (engine_idle_event),
    .release_entry        (cmp_release),
    .lock_region_set      (lock_region_set),
    .lock_region_tag      (lock_region_tag),
    .lock_line_region_low (lock_line_region_low),
    .lock_line_tag        (lock_line_tag),
    .region_locked        (region_locked),
    .line_locked          (line_locked)
  );

  // ---------------------------------------------------------------- split/merge engine
  logic                      engine_busy;
  logic                      engine_valid;
  logic [2:0]                engine_kind;
  logic [LINE_ADDR_BITS-1:0] engine_address;
  logic [2:0]                engine_state;
  logic [CHIPLETS-1:0]       engine_sharers;
  logic                      engine_taken;
  logic                      start_valid;
  logic [1:0]                start_job;
  logic [REGION_BITS-1:0]    start_region;
  logic [15:0]               start_present;
  logic [3:0]                start_line;
  logic [CHIPLETS-1:0]       start_writer;
  logic [CHIPLETS-1:0]       start_sharers;
  logic [INFLIGHT_BITS-1:0]  start_index;
  logic                      report_valid;
  logic [3:0]                report_line;
  logic                      report_done;
  logic                      report_found;
  logic                      report_exclusive;
  logic [CHIPLETS-1:0]       report_sharers;
  logic [REGION_BITS-1:0]    job_region;
  logic [15:0]               job_present;
  logic [15:0]               job_found;
  logic [CHIPLETS-1:0]       job_union;
  logic [INFLIGHT_BITS-1:0]  job_index;

  jdir_split_merge u_split_merge (
    .clk                (clk),
    .rst_n              (rst_n),
    .start_valid        (start_valid),
    .start_job          (start_job),
    .start_region       (start_region),
    .start_present      (start_present),
    .start_line         (start_line),
    .start_writer       (start_writer),
    .start_sharers      (start_sharers),
    .start_index        (start_index),
    .busy               (engine_busy),
    .op_valid           (engine_valid),
    .op_kind            (engine_kind),
    .op_address         (engine_address),
    .op_state           (engine_state),
    .op_sharers         (engine_sharers),
    .op_taken           (engine_taken),
    .report_valid       (report_valid),
    .report_line        (report_line),
    .report_done        (report_done),
    .report_found       (report_found),
    .report_exclusive   (report_exclusive),
    .report_sharers     (report_sharers),
    .job_region         (job_region),
    .job_present        (job_present),
    .job_found          (job_found),
    .job_union          (job_union),
    .job_index          (job_index),
    .unhold_valid       (unhold_valid),
    .unhold_index       (unhold_index),
    .self_release_valid (self_release_valid),
    .self_release_index (self_release_index),
    .idle_event         (engine_idle_event)
  );

  // ---------------------------------------------------------------- lookup pipeline
  logic                  tokens_ok;
  logic                  issue;
  logic                  pipe_rsp_valid;
  logic [RSP_BITS-1:0]   pipe_rsp_data;
  logic                  pipe_inv_valid;
  logic [INV_BITS-1:0]   pipe_inv_data;
  logic [1:0]            rsp_token_return;
  logic [1:0]            inv_token_return;

  jdir_lookup_pipe u_pipe (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .sweep_active           (sweep_active),
    .sweep_done             (sweep_done),
    .sweep_set              (sweep_set),
    .engine_valid           (engine_valid),
    .engine_kind            (engine_kind),
    .engine_address         (engine_address),
    .engine_state           (engine_state),
    .engine_sharers         (engine_sharers),
    .engine_taken           (engine_taken),
    .replay_valid           (replay_valid),
    .replay_index           (replay_index),
    .replay_request         (replay_request),
    .replay_take            (replay_take),
    .new_valid              (new_valid),
    .new_request            (new_request),
    .new_take               (new_take),
    .tokens_ok              (tokens_ok),
    .issue                  (issue),
    .check_match            (check_match),
    .free_any               (free_any),
    .free_two               (free_two),
    .free_low               (free_low),
    .free_high              (free_high),
    .alloc_valid            (alloc_valid),
    .alloc_wait             (alloc_wait),
    .kill_valid             (kill_valid),
    .kill_index             (kill_index),
    .kill_blocker           (kill_blocker),
    .chosen_valid           (chosen_valid),
    .chosen_region          (chosen_region),
    .retry_valid            (retry_valid),
    .retry_index            (retry_index),
    .hold_valid             (hold_valid),
    .hold_index             (hold_index),
    .victim_valid           (victim_valid),
    .victim_address         (victim_address),
    .victim_index           (victim_index),
    .lock_region_set        (lock_region_set),
    .lock_region_tag        (lock_region_tag),
    .lock_line_region_low   (lock_line_region_low),
    .lock_line_tag          (lock_line_tag),
    .region_locked          (region_locked),
    .line_locked            (line_locked),
    .engine_busy            (engine_busy),
    .start_valid            (start_valid),
    .start_job              (start_job),
    .start_region           (start_region),
    .start_present          (start_present),
    .start_line             (start_line),
    .start_writer           (start_writer),
    .start_sharers          (start_sharers),
    .start_index            (start_index),
    .report_valid           (report_valid),
    .report_line            (report_line),
    .report_done            (report_done),
    .report_found           (report_found),
    .report_exclusive       (report_exclusive),
    .report_sharers         (report_sharers),
    .job_region             (job_region),
    .job_present            (job_present),
    .job_found              (job_found),
    .job_union              (job_union),
    .job_index              (job_index),
    .plru_region_read_set   (plru_region_read_set),
    .plru_region_read_tree  (plru_region_read_tree),
    .plru_line_read_set     (plru_line_read_set),
    .plru_line_read_bit     (plru_line_read_bit),
    .plru_region_write      (plru_region_write),
    .plru_region_write_set  (plru_region_write_set),
    .plru_region_write_tree (plru_region_write_tree),
    .plru_line_write        (plru_line_write),
    .plru_line_write_set    (plru_line_write_set),
    .plru_line_write_bit    (plru_line_write_bit),
    .region_enable          (region_enable),
    .region_write           (region_write),
    .region_set             (region_set),
    .region_write_data      (region_write_data),
    .region_read_data       (region_read_data),
    .line_enable            (line_enable),
    .line_write             (line_write),
    .line_set               (line_set),
    .line_write_data        (line_write_data),
    .line_read_data         (line_read_data),
    .inject_arm             (inject_arm),
    .inject_store           (inject_store),
    .inject_double          (inject_double),
    .rsp_valid              (pipe_rsp_valid),
    .rsp_data               (pipe_rsp_data),
    .inv_valid              (pipe_inv_valid),
    .inv_data               (pipe_inv_data),
    .rsp_token_return       (rsp_token_return),
    .inv_token_return       (inv_token_return),
    .ecc_corrected          (ecc_corrected),
    .ecc_uncorrectable      (ecc_uncorrectable)
  );

  // ---------------------------------------------------------------- output room
  // A lookup takes one token of each channel at issue and gives back the
  // ones it does not use at stage 8. Tokens count the top's buffer credits
  // plus the output queue, so a stage-8 result always has room.
  logic [TOKEN_BITS-1:0] rsp_tokens;
  logic [TOKEN_BITS-1:0] inv_tokens;

  assign tokens_ok = (rsp_tokens != '0) && (inv_tokens != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_tokens <= RSP_TOKENS;
      inv_tokens <= INV_TOKENS;
    end else begin
      rsp_tokens <= rsp_tokens - TOKEN_BITS'(issue) + TOKEN_BITS'(rsp_token_return) + TOKEN_BITS'(rsp_credit);
      inv_tokens <= inv_tokens - TOKEN_BITS'(issue) + TOKEN_BITS'(inv_token_return) + TOKEN_BITS'(inv_credit);
    end
  end

  // ---------------------------------------------------------------- output queues
  logic rsp_overflow;
  logic inv_overflow;

  jdir_output_queue #(
    .WIDTH   (RSP_BITS),
    .DEPTH   (OUTPUT_QUEUE_DEPTH),
    .CREDITS (RSP_BUFFER_DEPTH)
  ) u_rsp_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pipe_rsp_valid),
    .in_data   (pipe_rsp_data),
    .credit    (rsp_credit),
    .out_valid (rsp_valid),
    .out_data  (rsp_data),
    .overflow  (rsp_overflow)
  );

  jdir_output_queue #(
    .WIDTH   (INV_BITS),
    .DEPTH   (OUTPUT_QUEUE_DEPTH),
    .CREDITS (INV_BUFFER_DEPTH)
  ) u_inv_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pipe_inv_valid),
    .in_data   (pipe_inv_data),
    .credit    (inv_credit),
    .out_valid (inv_valid),
    .out_data  (inv_data),
    .overflow  (inv_overflow)
  );

  // ---------------------------------------------------------------- assertions
  // The checks start only after rst_n has been seen low, because the state
  // before the first reset is arbitrary. Reset loads a 16-bit pattern rather
  // than one flag bit, so that a random or all-ones power-up value arms the
  // checks with a chance of 2^-16 at most. The pattern feeds nothing else.
  localparam logic [15:0] CHECKS_ARMED = 16'hA5C3;

  logic [15:0] reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= CHECKS_ARMED;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && (reset_seen == CHECKS_ARMED)) begin
      assert (!(req_valid && queue_full && !new_take))
        else $error("request queue overflow");
      assert (!rsp_overflow)
        else $error("response queue overflow");
      assert (!inv_overflow)
        else $error("invalidation queue overflow");
    end
  end

endmodule
