// ============================================================================
// jdir_lookup_pipe.sv : sub-bank lookup and update pipeline, stages 5 to 9
// ============================================================================

// Stage 5 picks an operation (engine, replay, new request in that order) and
// drives the store addresses. Stage 6 is the store access, stage 7 corrects
// and compares, stage 8 decides and stage 9 writes the rows. A row written in
// stage 9 is forwarded to younger lookups at stage 6 (as stored), at stage 7
// and at stage 8 (as corrected entries).
module jdir_lookup_pipe
  import jdir_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          sweep_active,
  input  logic                          sweep_done,
  input  logic [SET_BITS-1:0]           sweep_set,

  // Stage-5 sources
  input  logic                          engine_valid,
  input  logic [2:0]                    engine_kind,
  input  logic [LINE_ADDR_BITS-1:0]     engine_address,
  input  logic [2:0]                    engine_state,
  input  logic [CHIPLETS-1:0]           engine_sharers,
  output logic                          engine_taken,
  input  logic                          replay_valid,
  input  logic [INFLIGHT_BITS-1:0]      replay_index,
  input  logic [REQ_BITS-1:0]           replay_request,
  output logic                          replay_take,
  input  logic                          new_valid,
  input  logic [REQ_BITS-1:0]           new_request,
  output logic                          new_take,
  input  logic                          tokens_ok,
  output logic                          issue,

  // In-flight table
  input  logic                          check_match,
  input  logic                          free_any,
  input  logic                          free_two,
  input  logic [INFLIGHT_BITS-1:0]      free_low,
  input  logic [INFLIGHT_BITS-1:0]      free_high,
  output logic                          alloc_valid,
  output logic                          alloc_wait,
  output logic [1:0]                    kill_valid,
  output logic [1:0][INFLIGHT_BITS-1:0] kill_index,
  output logic [INFLIGHT_BITS-1:0]      kill_blocker,
  output logic                          chosen_valid,
  output logic [REGION_BITS-1:0]        chosen_region,
  output logic                          retry_valid,
  output logic [INFLIGHT_BITS-1:0]      retry_index,
  output logic                          hold_valid,
  output logic [INFLIGHT_BITS-1:0]      hold_index,
  output logic                          victim_valid,
  output logic [LINE_ADDR_BITS-1:0]     victim_address,
  output logic [INFLIGHT_BITS-1:0]      victim_index,
  output logic [SET_BITS-1:0]           lock_region_set,
  output logic [3:0][REGION_TAG_BITS-1:0] lock_region_tag,
  output logic [3:0]                    lock_line_region_low,
  output logic [1:0][LINE_TAG_BITS-1:0] lock_line_tag,
  input  logic [3:0]                    region_locked,
  input  logic [1:0]                    line_locked,

  // Split/merge engine
  input  logic                          engine_busy,
  output logic                          start_valid,
  output logic [1:0]                    start_job,
  output logic [REGION_BITS-1:0]        start_region,
  output logic [15:0]                   start_present,
  output logic [3:0]                    start_line,
  output logic [CHIPLETS-1:0]           start_writer,
  output logic [CHIPLETS-1:0]           start_sharers,
  output logic [INFLIGHT_BITS-1:0]      start_index,
  output logic                          report_valid,
  output logic [3:0]                    report_line,
  output logic                          report_done,
  output logic                          report_found,
  output logic                          report_exclusive,
  output logic [CHIPLETS-1:0]           report_sharers,
  input  logic [REGION_BITS-1:0]        job_region,
  input  logic [15:0]                   job_present,
  input  logic [15:0]                   job_found,
  input  logic [CHIPLETS-1:0]           job_union,
  input  logic [INFLIGHT_BITS-1:0]      job_index,

  // Pseudo-LRU
  output logic [SET_BITS-1:0]           plru_region_read_set,
  input  logic [2:0]                    plru_region_read_tree,
  output logic [SET_BITS-1:0]           plru_line_read_set,
  input  logic                          plru_line_read_bit,
  output logic                          plru_region_write,
  output logic [SET_BITS-1:0]           plru_region_write_set,
  output logic [2:0]                    plru_region_write_tree,
  output logic                          plru_line_write,
  output logic [SET_BITS-1:0]           plru_line_write_set,
  output logic                          plru_line_write_bit,

  // Stores
  output logic [1:0]                    region_enable,
  output logic [1:0]                    region_write,
  output logic [1:0][SET_BITS-1:0]      region_set,
  output logic [1:0][127:0]             region_write_data,
  input  logic [1:0][127:0]             region_read_data,
  output logic [1:0]                    line_enable,
  output logic [1:0]                    line_write,
  output logic [1:0][SET_BITS-1:0]      line_set,
  output logic [1:0][63:0]              line_write_data,
  input  logic [1:0][63:0]              line_read_data,

  // Error injection
  input  logic                          inject_arm,
  input  logic                          inject_store,
  input  logic                          inject_double,

  // Stage-8 outputs
  output logic                          rsp_valid,
  output logic [RSP_BITS-1:0]           rsp_data,
  output logic                          inv_valid,
  output logic [INV_BITS-1:0]           inv_data,
  output logic [1:0]                    rsp_token_return,
  output logic [1:0]                    inv_token_return,
  output logic                          ecc_corrected,
  output logic                          ecc_uncorrectable
);

  // ---------------------------------------------------------------- helpers
  function automatic logic [1:0] region_pick(input logic [2:0] tree, input logic [3:0] avail);
    logic left_ok;
    logic right_ok;
    logic right;
    left_ok  = avail[0] | avail[1];
    right_ok = avail[2] | avail[3];
    right    = right_ok & (tree[0] | ~left_ok);
    if (right) begin
      return {1'b1, avail[3] & (tree[2] | ~avail[2])};
    end
    return {1'b0, avail[1] & (tree[1] | ~avail[0])};
  endfunction

  function automatic logic [2:0] region_touch(input logic [2:0] tree, input logic [1:0] way);
    logic [2:0] result;
    result    = tree;
    result[0] = ~way[1];
    if (way[1]) begin
      result[2] = ~way[0];
    end else begin
      result[1] = ~way[0];
    end
    return result;
  endfunction

  function automatic logic [1:0] lowest_way(input logic [3:0] mask);
    logic [1:0] result;
    result = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (mask[w]) begin
        result = 2'(w);
      end
    end
    return result;
  endfunction

  function automatic logic [56:0] region_entry(input logic [REGION_TAG_BITS-1:0] tag, input logic [2:0] state,
                                               input logic [7:0] sharers, input logic [15:0] present);
    return {tag, state, sharers, present};
  endfunction

  function automatic logic [56:0] line_entry(input logic [LINE_TAG_BITS-1:0] tag, input logic [2:0] state,
                                             input logic [7:0] sharers);
    return {12'd0, tag, state, sharers};
  endfunction

  // ================================================================ stage 9 row write
  logic                          w_region_valid;
  logic                          w_region_macro;
  logic [SET_BITS-1:0]           w_region_set;
  logic [1:0][63:0]              w_region_word;
  logic [1:0]                    w_region_pass;
  logic                          w_region_updated;
  logic [1:0]                    w_region_inject;
  logic                          w_line_valid;
  logic                          w_line_macro;
  logic [SET_BITS-1:0]           w_line_set;
  logic [56:0]                   w_line_entry;
  logic [1:0]                    w_line_inject;
  logic                          w_victim_valid;
  logic                          w_line_victim_valid;
  logic [REGION_BITS-1:0]        w_victim_region;
  logic [INFLIGHT_BITS-1:0]      w_victim_index;
  logic                          w_plru_region_valid;
  logic [2:0]                    w_plru_region_tree;
  logic                          w_plru_line_valid;
  logic                          w_plru_line_bit;

  logic [1:0][63:0]              w_region_final;
  logic [63:0]                   w_line_final;
  logic [1:0][63:0]              w_region_encoded;
  logic [63:0]                   w_line_encoded;
  logic [1:0][63:0]              w_region_image;
  logic [1:0]                    w_region_image_single;
  logic [1:0]                    w_region_image_double;
  logic [63:0]                   w_line_image;
  logic                          w_line_image_single;
  logic                          w_line_image_double;
  logic                          port_busy;

  // Encode, then inject into the updated entry only
  for (genvar k = 0; k < 2; k++) begin : g_region_encode
    jdir_ecc_encode u_encode (
      .data (w_region_word[k][56:0]),
      .word (w_region_encoded[k])
    );

    always_comb begin
      w_region_final[k] = w_region_encoded[k];
      if (w_region_pass[k]) begin
        w_region_final[k] = w_region_word[k];
      end else if (w_region_updated == 1'(k)) begin
        w_region_final[k][1:0] = w_region_encoded[k][1:0] ^ w_region_inject;
      end
      w_region_image_double[k] = w_region_pass[k] || ((w_region_updated == 1'(k)) && w_region_inject[1]);
      w_region_image_single[k] = !w_region_pass[k] && (w_region_updated == 1'(k)) && (w_region_inject == 2'b01);
      w_region_image[k]        = w_region_image_double[k] ? w_region_final[k] : {7'd0, w_region_word[k][56:0]};
    end
  end

  jdir_ecc_encode u_line_encode (
    .data (w_line_entry),
    .word (w_line_encoded)
  );

  assign w_line_final        = {w_line_encoded[63:2], w_line_encoded[1:0] ^ w_line_inject};
  assign w_line_image_double = w_line_inject[1];
  assign w_line_image_single = (w_line_inject == 2'b01);
  assign w_line_image        = w_line_image_double ? w_line_final : {7'd0, w_line_entry};
  assign port_busy           = w_region_valid || w_line_valid;

  // ================================================================ stage 5 issue
  logic                          can_issue;
  logic                          new_go;
  logic                          new_lookup;
  logic                          read_enable;
  logic [2:0]                    s5_kind;
  logic [REQ_BITS-1:0]           s5_request;
  logic [INFLIGHT_BITS-1:0]      s5_index;
  logic [SET_BITS-1:0]           s5_region_set;
  logic [SET_BITS-1:0]           s5_line_set;

  assign can_issue    = sweep_done && !port_busy && tokens_ok;


  assign engine_taken = engine_valid && can_issue;
  // A new request is taken only when a lookup could issue, so the request
  // queue does not wait for the in-flight compare. No request is taken or
  // replayed in the cycle after a victim is chosen, because the victim
  // region's chain is relinked behind the victim in that cycle.
  assign replay_take  = !engine_valid && replay_valid && can_issue && !w_victim_valid;
  assign new_go       = !engine_valid && !replay_valid && new_valid && can_issue && free_two && !w_victim_valid;
  assign new_lookup   = new_go && !check_match;
  assign new_take     = new_go;
  assign issue        = engine_taken || replay_take || new_lookup;

  assign alloc_valid   = new_go;
  assign alloc_wait    = check_match;

  always_comb begin
    s5_kind    = KIND_REQUEST;
    s5_request = new_request;
    s5_index   = free_low;
    if (engine_valid) begin
      s5_kind    = engine_kind;
      s5_request = {(REQ_BITS - LINE_ADDR_BITS)'(0), engine_address};
    end else if (replay_valid) begin
      s5_request = replay_request;
      s5_index   = replay_index;
    end
  end

  assign s5_region_set = s5_request[REQ_ADDR_LSB + 4 +: SET_BITS];
  assign s5_line_set   = s5_request[REQ_ADDR_LSB +: SET_BITS];
  assign read_enable = can_issue && (engine_valid || replay_valid || new_valid);

  // Store ports: sweep, then the stage-9 row write, then the stage-5 read
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      region_enable[m]     = read_enable;
      region_write[m]      = 1'b0;
      region_set[m]        = s5_region_set;
      region_write_data[m] = {w_region_final[1], w_region_final[0]};
      line_enable[m]       = read_enable;
      line_write[m]        = 1'b0;
      line_set[m]          = s5_line_set;
      line_write_data[m]   = w_line_final;
      if (w_region_valid && (w_region_macro == 1'(m))) begin
        region_enable[m] = 1'b1;
        region_write[m]  = 1'b1;
        region_set[m]    = w_region_set;
      end
      if (w_line_valid && (w_line_macro == 1'(m))) begin
        line_enable[m] = 1'b1;
        line_write[m]  = 1'b1;
        line_set[m]    = w_line_set;
      end
      if (sweep_active) begin
        region_enable[m]     = 1'b1;
        region_write[m]      = 1'b1;
        region_set[m]        = sweep_set;
        region_write_data[m] = '0;
        line_enable[m]       = 1'b1;
        line_write[m]        = 1'b1;
        line_set[m]          = sweep_set;
        line_write_data[m]   = '0;
      end
    end
  end

  // ================================================================ stage 6
  logic                          s6_valid;
  logic [2:0]                    s6_kind;
  logic [REQ_BITS-1:0]           s6_request;
  logic [INFLIGHT_BITS-1:0]      s6_index;
  logic [2:0]                    s6_engine_state;
  logic [CHIPLETS-1:0]           s6_engine_sharers;
  logic [LINE_ADDR_BITS-1:0]     s6_address;
  logic                          kill6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    s6_kind           <= s5_kind;
    s6_request        <= s5_request;
    s6_index          <= s5_index;
    s6_engine_state   <= engine_state;
    s6_engine_sharers <= engine_sharers;
  end

  assign s6_address = s6_request[REQ_ADDR_LSB +: LINE_ADDR_BITS];
  assign kill6      = s6_valid && (s6_kind == KIND_REQUEST) && w_victim_valid
                      && (s6_address[41:4] == w_victim_region);

  // ================================================================ stage 7
  logic                          s7_valid;
  logic [2:0]                    s7_kind;
  logic [REQ_BITS-1:0]           s7_request;
  logic [INFLIGHT_BITS-1:0]      s7_index;
  logic [2:0]                    s7_engine_state;
  logic [CHIPLETS-1:0]           s7_engine_sharers;
  logic [1:0][127:0]             s7_region_raw;
  logic [1:0][63:0]              s7_line_raw;
  logic [LINE_ADDR_BITS-1:0]     s7_address;
  logic                          kill7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid && !kill6;
    end
  end

  // Rows written while this lookup was in the store are taken as stored.
  // The syndromes are formed here, behind the store's access time.
  logic [1:0][127:0]             s6_region_word;
  logic [1:0][63:0]              s6_line_word;
  logic [3:0][5:0]               s6_region_syndrome;
  logic [3:0]                    s6_region_parity;
  logic [1:0][5:0]               s6_line_syndrome;
  logic [1:0]                    s6_line_parity;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      s6_region_word[m] = region_read_data[m];
      if (w_region_valid && (w_region_macro == 1'(m)) && (w_region_set == s6_address[11:4])) begin
        s6_region_word[m] = {w_region_final[1], w_region_final[0]};
      end
      s6_line_word[m] = line_read_data[m];
      if (w_line_valid && (w_line_macro == 1'(m)) && (w_line_set == s6_address[7:0])) begin
        s6_line_word[m] = w_line_final;
      end
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_region_syndrome
    jdir_ecc_syndrome u_syndrome (
      .word     (s6_region_word[w / 2][64 * (w % 2) +: 64]),
      .syndrome (s6_region_syndrome[w]),
      .parity   (s6_region_parity[w])
    );
  end

  for (genvar w = 0; w < 2; w++) begin : g_line_syndrome
    jdir_ecc_syndrome u_syndrome (
      .word     (s6_line_word[w]),
      .syndrome (s6_line_syndrome[w]),
      .parity   (s6_line_parity[w])
    );
  end

  logic [3:0][5:0]               s7_region_syndrome;
  logic [3:0]                    s7_region_parity;
  logic [1:0][5:0]               s7_line_syndrome;
  logic [1:0]                    s7_line_parity;

  always_ff @(posedge clk) begin
    s7_kind            <= s6_kind;
    s7_request         <= s6_request;
    s7_index           <= s6_index;
    s7_engine_state    <= s6_engine_state;
    s7_engine_sharers  <= s6_engine_sharers;
    s7_region_raw      <= s6_region_word;
    s7_line_raw        <= s6_line_word;
    s7_region_syndrome <= s6_region_syndrome;
    s7_region_parity   <= s6_region_parity;
    s7_line_syndrome   <= s6_line_syndrome;
    s7_line_parity     <= s6_line_parity;
  end

  assign s7_address = s7_request[REQ_ADDR_LSB +: LINE_ADDR_BITS];
  assign kill7      = s7_valid && (s7_kind == KIND_REQUEST) && w_victim_valid
                      && (s7_address[41:4] == w_victim_region);

  // Correction
  logic [3:0][56:0]              s7_region_data;
  logic [3:0]                    s7_region_single;
  logic [3:0]                    s7_region_double;
  logic [1:0][56:0]              s7_line_data;
  logic [1:0]                    s7_line_single;
  logic [1:0]                    s7_line_double;

  for (genvar w = 0; w < 4; w++) begin : g_region_decode
    jdir_ecc_decode u_decode (
      .word         (s7_region_raw[w / 2][64 * (w % 2) +: 57]),
      .syndrome     (s7_region_syndrome[w]),
      .parity       (s7_region_parity[w]),
      .data         (s7_region_data[w]),
      .single_error (s7_region_single[w]),
      .double_error (s7_region_double[w])
    );
  end

  for (genvar w = 0; w < 2; w++) begin : g_line_decode
    jdir_ecc_decode u_decode (
      .word         (s7_line_raw[w][56:0]),
      .syndrome     (s7_line_syndrome[w]),
      .parity       (s7_line_parity[w]),
      .data         (s7_line_data[w]),
      .single_error (s7_line_single[w]),
      .double_error (s7_line_double[w])
    );
  end

  // Tag compare and lock compare
  logic [3:0]                    s7_region_hit;
  logic [1:0]                    s7_line_hit;
  logic [1:0]                    s7_line_own_double;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      s7_region_hit[w]   = !s7_region_double[w]
                           && (s7_region_data[w][RE_STATE_LSB +: 3] != REGION_INVALID)
                           && (s7_region_data[w][RE_TAG_LSB +: REGION_TAG_BITS] == s7_address[41:12]);
      lock_region_tag[w] = s7_region_data[w][RE_TAG_LSB +: REGION_TAG_BITS];
    end
    for (int w = 0; w < 2; w++) begin
      s7_line_hit[w]        = !s7_line_double[w]
                              && (s7_line_data[w][LE_STATE_LSB +: 3] != LINE_INVALID)
                              && (s7_line_data[w][LE_TAG_LSB +: LINE_TAG_BITS] == s7_address[41:8]);
      s7_line_own_double[w] = s7_line_double[w]
                              && (s7_line_raw[w][LE_TAG_LSB +: LINE_TAG_BITS] == s7_address[41:8]);
      lock_line_tag[w]      = s7_line_data[w][LE_TAG_LSB +: LINE_TAG_BITS];
    end
  end

  // Hit entries and way flags for stage 8
  logic                          s7_region_any_hit;
  logic [1:0]                    s7_hit_way;
  logic [56:0]                   s7_hit_entry;
  logic                          s7_line_any_hit;
  logic                          s7_line_hit_way;
  logic [3:0]                    s7_region_invalid;
  logic [3:0]                    s7_region_split;
  logic [1:0]                    s7_line_invalid;

  logic [7:0]                    s7_requester;
  logic                          s7_hit_has_requester;
  logic                          s7_hit_only_requester;
  logic                          s7_hit_no_others;
  logic                          s7_hit_present_line;
  logic [1:0]                    s7_line_has_requester;
  logic [1:0]                    s7_line_only_requester;
  logic [1:0]                    s7_line_no_others;

  assign s7_requester = 8'(1) << s7_request[REQ_CHIPLET_LSB +: 3];

  // Formed for every way beside the tag compare, then picked by the hit,
  // which happens at stage 8 for the two line ways
  always_comb begin
    logic [7:0]  sharers;
    logic [15:0] present;
    s7_hit_has_requester   = 1'b0;
    s7_hit_only_requester  = 1'b0;
    s7_hit_no_others       = 1'b0;
    s7_hit_present_line    = 1'b0;
    for (int w = 0; w < 4; w++) begin
      sharers = s7_region_data[w][RE_SHARERS_LSB +: 8];
      present = s7_region_data[w][RE_PRESENT_LSB +: 16];
      if (s7_region_hit[w] && (s7_hit_way == 2'(w))) begin
        s7_hit_has_requester  = (sharers & s7_requester) != '0;
        s7_hit_only_requester = (sharers == s7_requester);
        s7_hit_no_others      = (sharers & ~s7_requester) == '0;
        s7_hit_present_line   = present[s7_address[3:0]];
      end
    end
    for (int w = 0; w < 2; w++) begin
      sharers                   = s7_line_data[w][LE_SHARERS_LSB +: 8];
      s7_line_has_requester[w]  = (sharers & s7_requester) != '0;
      s7_line_only_requester[w] = (sharers == s7_requester);
      s7_line_no_others[w]      = (sharers & ~s7_requester) == '0;
    end
  end

  always_comb begin
    s7_region_any_hit = |s7_region_hit;
    s7_hit_way        = lowest_way(s7_region_hit);
    s7_hit_entry      = s7_region_data[s7_hit_way];
    s7_line_any_hit   = |s7_line_hit;
    s7_line_hit_way   = !s7_line_hit[0];
    for (int w = 0; w < 4; w++) begin
      s7_region_invalid[w] = s7_region_double[w] || (s7_region_data[w][RE_STATE_LSB +: 3] == REGION_INVALID);
      s7_region_split[w]   = !s7_region_double[w] && (s7_region_data[w][RE_STATE_LSB +: 3] == REGION_SPLIT);
    end
    for (int w = 0; w < 2; w++) begin
      s7_line_invalid[w] = s7_line_double[w] || (s7_line_data[w][LE_STATE_LSB +: 3] == LINE_INVALID);
    end
  end

  assign lock_region_set      = s7_address[11:4];
  assign lock_line_region_low = s7_address[7:4];
  assign plru_region_read_set = s7_address[11:4];
  assign plru_line_read_set   = s7_address[7:0];

  // ================================================================ stage 8
  logic                          s8_valid;
  logic [2:0]                    s8_kind;
  logic [REQ_BITS-1:0]           s8_request;
  logic [INFLIGHT_BITS-1:0]      s8_index;
  logic [2:0]                    s8_engine_state;
  logic [CHIPLETS-1:0]           s8_engine_sharers;
  logic [3:0][63:0]              s8_region_word;
  logic [3:0]                    s8_region_single;
  logic [3:0]                    s8_region_double;
  logic                          s8_region_any_hit;
  logic [1:0]                    s8_hit_way;
  logic [56:0]                   s8_hit_entry;
  logic                          s8_hit_has_requester;
  logic                          s8_hit_only_requester;
  logic                          s8_hit_no_others;
  logic                          s8_hit_present_line;
  logic [1:0]                    s8_line_has_requester_way;
  logic [1:0]                    s8_line_only_requester_way;
  logic [1:0]                    s8_line_no_others_way;
  logic                          s8_line_has_requester;
  logic                          s8_line_only_requester;
  logic                          s8_line_no_others;
  logic                          s8_line_any_hit;
  logic                          s8_line_hit_way;
  logic [3:0]                    s8_region_invalid;
  logic [3:0]                    s8_region_split;
  logic [1:0]                    s8_line_invalid;
  logic [3:0]                    s8_region_unusable;
  logic [1:0]                    s8_line_unusable;
  logic [3:0]                    s8_region_locked;
  logic [1:0][63:0]              s8_line_word;
  logic [1:0]                    s8_line_single;
  logic [1:0]                    s8_line_double;
  logic [1:0]                    s8_line_hit;
  logic [1:0]                    s8_line_own_double;
  logic [1:0]                    s8_line_locked;
  logic [2:0]                    s8_plru_tree;
  logic                          s8_plru_bit;
  logic                          s8_region_set_match;
  logic                          s8_line_set_match;
  logic [LINE_ADDR_BITS-1:0]     s8_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= s7_valid && !kill7;
    end
  end

  // Rows written while this lookup was at stage 7 are taken as corrected
  // entries, and their updated ways are never chosen as victims here.
  always_ff @(posedge clk) begin
    s8_kind             <= s7_kind;
    s8_request          <= s7_request;
    s8_index            <= s7_index;
    s8_engine_state     <= s7_engine_state;
    s8_engine_sharers   <= s7_engine_sharers;
    s8_region_any_hit   <= s7_region_any_hit;
    s8_hit_way          <= s7_hit_way;
    s8_hit_entry        <= s7_hit_entry;
    s8_hit_has_requester   <= s7_hit_has_requester;
    s8_hit_only_requester  <= s7_hit_only_requester;
    s8_hit_no_others       <= s7_hit_no_others;
    s8_hit_present_line    <= s7_hit_present_line;
    s8_line_has_requester_way  <= s7_line_has_requester;
    s8_line_only_requester_way <= s7_line_only_requester;
    s8_line_no_others_way      <= s7_line_no_others;
    s8_line_any_hit     <= s7_line_any_hit;
    s8_line_hit_way     <= s7_line_hit_way;
    s8_region_invalid   <= s7_region_invalid;
    s8_region_split     <= s7_region_split;
    s8_line_invalid     <= s7_line_invalid;
    s8_region_locked    <= region_locked;
    s8_line_hit         <= s7_line_hit;
    s8_line_own_double  <= s7_line_own_double;
    s8_line_locked      <= line_locked;
    s8_plru_tree        <= (w_plru_region_valid && (w_region_set == s7_address[11:4])) ? w_plru_region_tree
                                                                                       : plru_region_read_tree;
    s8_plru_bit         <= (w_plru_line_valid && (w_line_set == s7_address[7:0])) ? w_plru_line_bit
                                                                                : plru_line_read_bit;
    s8_region_set_match <= (s7_address[11:4] == s8_address[11:4]);
    s8_line_set_match   <= (s7_address[7:0] == s8_address[7:0]);
    for (int w = 0; w < 4; w++) begin
      s8_region_word[w]   <= s7_region_double[w] ? s7_region_raw[w / 2][64 * (w % 2) +: 64]
                                                 : {7'd0, s7_region_data[w]};
      s8_region_single[w] <= s7_region_single[w];
      s8_region_double[w] <= s7_region_double[w];
      s8_region_unusable[w] <= s7_region_double[w];
      if (w_region_valid && (w_region_macro == 1'(w / 2)) && (w_region_set == s7_address[11:4])) begin
        s8_region_word[w]   <= w_region_image[w % 2];
        s8_region_single[w] <= w_region_image_single[w % 2];
        s8_region_double[w] <= w_region_image_double[w % 2];
        if (w_region_updated == 1'(w % 2)) begin
          s8_region_unusable[w] <= 1'b1;
        end
      end
    end
    for (int w = 0; w < 2; w++) begin
      s8_line_word[w]   <= s7_line_double[w] ? s7_line_raw[w] : {7'd0, s7_line_data[w]};
      s8_line_single[w] <= s7_line_single[w];
      s8_line_double[w] <= s7_line_double[w];
      s8_line_unusable[w] <= s7_line_double[w];
      if (w_line_valid && (w_line_macro == 1'(w)) && (w_line_set == s7_address[7:0])) begin
        s8_line_word[w]     <= w_line_image;
        s8_line_single[w]   <= w_line_image_single;
        s8_line_double[w]   <= w_line_image_double;
        s8_line_unusable[w] <= 1'b1;
      end
    end
  end

  assign s8_address = s8_request[REQ_ADDR_LSB +: LINE_ADDR_BITS];

  // Forward the row being written now
  logic [3:0][63:0]              region_word;
  logic [3:0]                    region_single;
  logic [3:0]                    region_double;
  logic [1:0]                    line_single;
  logic [1:0]                    line_double;
  logic [3:0]                    region_unusable;
  logic [1:0]                    line_unusable;
  logic [2:0]                    plru_tree;
  logic                          plru_bit;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      region_word[w]   = s8_region_word[w];
      region_single[w] = s8_region_single[w];
      region_double[w] = s8_region_double[w];
      if (s8_region_set_match && w_region_valid && (w_region_macro == 1'(w / 2))) begin
        region_word[w]   = w_region_image[w % 2];
        region_single[w] = w_region_image_single[w % 2];
        region_double[w] = w_region_image_double[w % 2];
      end
      region_unusable[w] = s8_region_unusable[w]
                           || (s8_region_set_match && w_region_valid && (w_region_macro == 1'(w / 2))
                               && (w_region_updated == 1'(w % 2)));
    end
    for (int w = 0; w < 2; w++) begin
      line_single[w] = s8_line_single[w];
      line_double[w] = s8_line_double[w];
      if (s8_line_set_match && w_line_valid && (w_line_macro == 1'(w))) begin
        line_single[w] = w_line_image_single;
        line_double[w] = w_line_image_double;
      end
      line_unusable[w] = s8_line_unusable[w] || (s8_line_set_match && w_line_valid && (w_line_macro == 1'(w)));
    end
    plru_tree = (s8_region_set_match && w_plru_region_valid) ? w_plru_region_tree : s8_plru_tree;
    plru_bit  = (s8_line_set_match && w_plru_line_valid) ? w_plru_line_bit : s8_plru_bit;
  end

  // ---------------------------------------------------------------- stage-8 operands
  logic [2:0]                    op;
  logic [7:0]                    requester;
  logic [3:0]                    line_index;
  logic [15:0]                   line_bit;
  logic [REGION_TAG_BITS-1:0]    region_tag;
  logic [LINE_TAG_BITS-1:0]      line_tag;

  logic                          region_hit;
  logic [1:0]                    hit_way;
  logic [56:0]                   hit_entry;
  logic [2:0]                    hit_state;
  logic [7:0]                    hit_sharers;
  logic [15:0]                   hit_present;

  logic                          line_any_hit;
  logic                          line_hit_way;
  logic [56:0]                   line_hit_entry;
  logic [2:0]                    line_state;
  logic [7:0]                    line_sharers;
  logic                          split_line;
  logic                          line_valid_hit;
  logic                          line_error;
  logic                          region_error;

  logic [3:0]                    region_free;
  logic [3:0]                    region_avail;
  logic                          region_can;
  logic                          region_evict;
  logic [1:0]                    region_way;
  logic [REGION_TAG_BITS-1:0]    victim_tag;
  logic [7:0]                    victim_sharers;
  logic [15:0]                   victim_present;
  logic                          victim_split;

  logic [1:0]                    line_reuse;
  logic [1:0]                    line_free;
  logic [1:0]                    line_avail;
  logic                          line_can;
  logic                          line_evict;
  logic                          line_way;
  logic [LINE_TAG_BITS-1:0]      line_victim_tag;
  logic [7:0]                    line_victim_sharers;

  assign op         = s8_request[REQ_OP_LSB +: 3];
  assign requester  = 8'(1) << s8_request[REQ_CHIPLET_LSB +: 3];
  assign line_index = s8_address[3:0];
  assign line_bit   = 16'(1) << line_index;
  assign region_tag = s8_address[41:12];
  assign line_tag   = s8_address[41:8];

  always_comb begin
    region_hit     = s8_region_any_hit;
    hit_way        = s8_hit_way;
    hit_entry      = s8_hit_entry;
    line_any_hit   = s8_line_any_hit;
    line_hit_way   = s8_line_hit_way;
    line_hit_entry = s8_line_word[s8_line_hit_way][56:0];

    // A way written since the read holds an in-flight region, so it is
    // never free or a victim here, and the other ways are unchanged. The
    // lock compare of this lookup missed a victim chosen in the previous
    // cycle, whose region may hold a line of this line set, so no line is
    // evicted in the cycle after a victim. A line victim leaves its region
    // entry in place, so no region is evicted in the cycle after one either.
    for (int w = 0; w < 4; w++) begin
      region_free[w]  = s8_region_invalid[w] && !region_unusable[w];
      region_avail[w] = !s8_region_invalid[w] && !region_unusable[w] && !s8_region_locked[w]
                        && !w_line_victim_valid;
    end
    region_can   = (|region_free) || (|region_avail);
    region_evict = !(|region_free);
    region_way   = region_evict ? region_pick(plru_tree, region_avail) : lowest_way(region_free);
    victim_tag     = s8_region_word[region_way][RE_TAG_LSB +: REGION_TAG_BITS];
    victim_sharers = s8_region_word[region_way][RE_SHARERS_LSB +: 8];
    victim_present = s8_region_word[region_way][RE_PRESENT_LSB +: 16];
    victim_split = region_evict && s8_region_split[region_way];

    for (int w = 0; w < 2; w++) begin
      line_reuse[w] = s8_line_hit[w] || s8_line_own_double[w];
      line_free[w]  = s8_line_invalid[w] && !line_unusable[w];
      line_avail[w] = !s8_line_invalid[w] && !line_unusable[w] && !s8_line_locked[w] && !w_victim_valid;
    end
    line_can   = (|line_reuse) || (|line_free) || (|line_avail);
    line_evict = !(|line_reuse) && !(|line_free);
    if (|line_reuse) begin
      line_way = !line_reuse[0];
    end else if (|line_free) begin
      line_way = !line_free[0];
    end else begin
      line_way = line_avail[1] && (plru_bit || !line_avail[0]);
    end
    line_victim_tag     = s8_line_word[line_way][LE_TAG_LSB +: LINE_TAG_BITS];
    line_victim_sharers = s8_line_word[line_way][LE_SHARERS_LSB +: 8];
  end

  assign s8_line_has_requester  = s8_line_has_requester_way[s8_line_hit_way];
  assign s8_line_only_requester = s8_line_only_requester_way[s8_line_hit_way];
  assign s8_line_no_others      = s8_line_no_others_way[s8_line_hit_way];

  assign hit_state      = hit_entry[RE_STATE_LSB +: 3];
  assign hit_sharers    = hit_entry[RE_SHARERS_LSB +: 8];
  assign hit_present    = hit_entry[RE_PRESENT_LSB +: 16];
  assign line_state     = line_hit_entry[LE_STATE_LSB +: 3];
  assign line_sharers   = line_hit_entry[LE_SHARERS_LSB +: 8];
  assign split_line     = region_hit && (hit_state == REGION_SPLIT) && s8_hit_present_line;
  assign line_valid_hit = split_line && line_any_hit;
  // A miss beside a way with a double error may belong to the region or
  // line whose entry was lost, so it is answered with ERROR and changes
  // nothing.
  assign region_error   = !region_hit && (|region_double);
  assign line_error     = region_hit && (hit_state == REGION_SPLIT) && !line_valid_hit && (|line_double);

  // ---------------------------------------------------------------- decision
  logic                          d_rsp;
  logic [3:0]                    d_rsp_op;
  logic [1:0]                    d_rsp_state;
  logic [7:0]                    d_rsp_sharers;
  logic                          d_inv;
  logic                          d_inv_grant;
  logic [3:0]                    d_inv_op;
  logic [7:0]                    d_inv_targets;
  logic                          d_inv_scope;
  logic [15:0]                   d_inv_present;
  logic [LINE_ADDR_BITS-1:0]     d_inv_address;
  logic [INFLIGHT_BITS-1:0]      d_inv_index;
  logic                          d_region_write;
  logic [1:0]                    d_region_way;
  logic [56:0]                   d_region_entry;
  logic                          d_line_write;
  logic                          d_line_way;
  logic [56:0]                   d_line_entry;
  logic                          d_region_touch;
  logic                          d_line_touch;
  logic                          d_victim;
  logic                          d_victim_line;
  logic [LINE_ADDR_BITS-1:0]     d_victim_address;
  logic                          d_retry;
  logic                          d_start;
  logic [1:0]                    d_start_job;
  logic [REGION_BITS-1:0]        d_start_region;
  logic [15:0]                   d_start_present;
  logic [INFLIGHT_BITS-1:0]      d_start_index;
  logic                          d_hold;
  logic                          d_report_done;
  logic                          d_report_found;
  logic                          d_report_exclusive;
  logic [7:0]                    d_report_sharers;

  // Region allocation for a miss, with its victim
  logic                          alloc_fail;
  logic                          engine_taken_8;
  logic                          line_alloc_fail;

  assign alloc_fail          = !region_can || (region_evict && !free_any) || (victim_split && engine_taken_8);
  assign line_alloc_fail     = !line_can || (line_evict && !free_any);

  always_comb begin
    logic [7:0]  others;
    logic [15:0] present_after;
    logic [7:0]  sharers_after;

    d_rsp              = 1'b0;
    d_rsp_op           = OP_GRANT_SHARED;
    d_rsp_state        = 2'd0;
    d_rsp_sharers      = '0;
    d_inv              = 1'b0;
    d_inv_grant        = 1'b0;
    d_inv_op           = 4'd0;
    d_inv_targets      = '0;
    d_inv_scope        = 1'b0;
    d_inv_present      = '0;
    d_inv_address      = s8_address;
    d_inv_index        = s8_index;
    d_region_write     = 1'b0;
    d_region_way       = hit_way;
    d_region_entry     = hit_entry;
    d_line_write       = 1'b0;
    d_line_way         = line_hit_way;
    d_line_entry       = line_hit_entry;
    d_region_touch     = 1'b0;
    d_line_touch       = 1'b0;
    d_victim           = 1'b0;
    d_victim_line      = 1'b0;
    d_victim_address   = {victim_tag, s8_address[11:4], 4'd0};
    d_retry            = 1'b0;
    d_start            = 1'b0;
    d_start_job        = JOB_SPLIT;
    d_start_region     = s8_address[41:4];
    d_start_present    = hit_present | line_bit;
    d_start_index      = s8_index;
    d_hold             = 1'b0;
    d_report_done      = 1'b1;
    d_report_found     = 1'b0;
    d_report_exclusive = 1'b0;
    d_report_sharers   = '0;
    others             = hit_sharers & ~requester;
    present_after      = hit_present;
    sharers_after      = line_sharers;

    case (s8_kind)
      // ------------------------------------------------------------ requests
      KIND_REQUEST: begin
        d_rsp    = 1'b1;
        case (op)
          REQ_WRITE:  d_rsp_op = OP_GRANT_EXCLUSIVE;
          REQ_EVICT:  d_rsp_op = OP_EVICT_DONE;
          REQ_IOREAD: d_rsp_op = OP_IO_DATA;
          default:    d_rsp_op = OP_GRANT_SHARED;
        endcase

        if (region_error) begin
          d_rsp_op = OP_ERROR;
        end else if (!region_hit) begin
          // Region miss
          if ((op == REQ_READ) || (op == REQ_WRITE)) begin
            if (alloc_fail) begin
              d_retry = 1'b1;
            end else begin
              d_region_write = 1'b1;
              d_region_touch = 1'b1;
              d_region_way   = region_way;
              d_region_entry = region_entry(region_tag, (op == REQ_WRITE) ? REGION_EXCLUSIVE : REGION_SHARED,
                                            requester, line_bit);
              if (region_evict) begin
                d_victim = 1'b1;
                if (victim_split) begin
                  d_start         = 1'b1;
                  d_start_job     = JOB_VICTIM;
                  d_start_region  = d_victim_address[41:4];
                  d_start_present = victim_present;
                  d_start_index   = free_high;
                end else begin
                  d_inv         = (victim_sharers != '0);
                  d_inv_targets = victim_sharers;
                  d_inv_scope   = 1'b1;
                  d_inv_present = victim_present;
                  d_inv_address = d_victim_address;
                  d_inv_index   = free_high;
                  d_victim      = (victim_sharers != '0);
                end
              end
            end
          end
        end else if (hit_state == REGION_SHARED) begin
          d_region_touch = 1'b1;
          case (op)
            REQ_READ: begin
              d_region_entry = region_entry(region_tag, REGION_SHARED, hit_sharers | requester, hit_present | line_bit);
              d_region_write = !s8_hit_has_requester || !s8_hit_present_line;
            end
            REQ_WRITE: begin
              if (s8_hit_no_others) begin
                d_region_write = 1'b1;
                d_region_entry = region_entry(region_tag, REGION_EXCLUSIVE, requester, hit_present | line_bit);
              end else if (engine_taken_8) begin
                d_retry = 1'b1;
              end else begin
                // Split: the engine writes the line entries behind this
                d_region_write = 1'b1;
                d_region_entry = region_entry(region_tag, REGION_SPLIT, hit_sharers, hit_present | line_bit);
                d_start        = 1'b1;
                d_start_job    = JOB_SPLIT;
                d_hold         = 1'b1;
                if (s8_hit_present_line) begin
                  d_rsp         = 1'b0;
                  d_inv         = 1'b1;
                  d_inv_grant   = 1'b1;
                  d_inv_op      = OP_GRANT_EXCLUSIVE;
                  d_inv_targets = others;
                end
              end
            end
            REQ_IOREAD: begin
              d_rsp_state   = s8_hit_present_line ? 2'd1 : 2'd0;
              d_rsp_sharers = s8_hit_present_line ? hit_sharers : '0;
            end
            default: begin
            end
          endcase
        end else if (hit_state == REGION_EXCLUSIVE) begin
          d_region_touch = 1'b1;
          case (op)
            REQ_READ, REQ_WRITE: begin
              if (s8_hit_only_requester) begin
                d_region_entry = region_entry(region_tag, hit_state, hit_sharers, hit_present | line_bit);
                d_region_write = !s8_hit_present_line;
              end else begin
                d_region_write = 1'b1;
                d_region_entry = region_entry(region_tag, (op == REQ_WRITE) ? REGION_EXCLUSIVE : REGION_SHARED,
                                              requester, line_bit);
                d_rsp          = 1'b0;
                d_inv          = 1'b1;
                d_inv_grant    = 1'b1;
                d_inv_op       = (op == REQ_WRITE) ? OP_GRANT_EXCLUSIVE : OP_GRANT_SHARED;
                d_inv_targets  = hit_sharers;
                d_inv_scope    = 1'b1;
                d_inv_present  = hit_present;
              end
            end
            REQ_EVICT: begin
              if (s8_hit_only_requester && s8_hit_present_line) begin
                present_after  = hit_present & ~line_bit;
                d_region_write = 1'b1;
                d_region_entry = (present_after == '0)
                                 ? region_entry(region_tag, REGION_INVALID, '0, '0)
                                 : region_entry(region_tag, REGION_EXCLUSIVE, hit_sharers, present_after);
              end
            end
            default: begin
              d_rsp_state   = s8_hit_present_line ? 2'd2 : 2'd0;
              d_rsp_sharers = s8_hit_present_line ? hit_sharers : '0;
            end
          endcase
        end else begin
          // Split region
          d_region_touch = 1'b1;
          if (line_error) begin
            d_rsp_op       = OP_ERROR;
            d_region_touch = 1'b0;
          end else if (!line_valid_hit) begin
            // Line miss
            if ((op == REQ_READ) || (op == REQ_WRITE)) begin
              if (line_alloc_fail) begin
                d_retry = 1'b1;
              end else begin
                d_line_write   = 1'b1;
                d_line_touch   = 1'b1;
                d_line_way     = line_way;
                d_line_entry   = line_entry(line_tag, (op == REQ_WRITE) ? LINE_EXCLUSIVE : LINE_SHARED, requester);
                d_region_write = !s8_hit_present_line;
                d_region_entry = region_entry(region_tag, REGION_SPLIT, hit_sharers, hit_present | line_bit);
                if (line_evict && (line_victim_sharers != '0)) begin
                  d_victim         = 1'b1;
                  d_victim_line    = 1'b1;
                  d_victim_address = {line_victim_tag, s8_address[7:0]};
                  d_inv            = 1'b1;
                  d_inv_targets    = line_victim_sharers;
                  d_inv_address    = {line_victim_tag, s8_address[7:0]};
                  d_inv_index      = free_high;
                end
              end
            end
          end else begin
            // Line hit
            d_line_touch = 1'b1;
            case (op)
              REQ_READ: begin
                if (line_state == LINE_SHARED) begin
                  d_line_entry = line_entry(line_tag, LINE_SHARED, line_sharers | requester);
                  d_line_write = !s8_line_has_requester;
                end else if (!s8_line_only_requester) begin
                  // An exclusive line goes shared, so the region may merge
                  if (engine_taken_8) begin
                    d_retry = 1'b1;
                  end else begin
                    d_line_write    = 1'b1;
                    d_line_entry    = line_entry(line_tag, LINE_SHARED, requester);
                    d_rsp           = 1'b0;
                    d_inv           = 1'b1;
                    d_inv_grant     = 1'b1;
                    d_inv_op        = OP_GRANT_SHARED;
                    d_inv_targets   = line_sharers;
                    d_start         = 1'b1;
                    d_start_job     = JOB_MERGE;
                    d_start_present = hit_present;
                    d_hold          = 1'b1;
                  end
                end
              end
              REQ_WRITE: begin
                d_line_entry = line_entry(line_tag, LINE_EXCLUSIVE, requester);
                d_line_write = (line_state != LINE_EXCLUSIVE) || !s8_line_only_requester;
                if (!s8_line_no_others) begin
                  d_rsp         = 1'b0;
                  d_inv         = 1'b1;
                  d_inv_grant   = 1'b1;
                  d_inv_op      = OP_GRANT_EXCLUSIVE;
                  d_inv_targets = line_sharers & ~requester;
                end
              end
              REQ_EVICT: begin
                if (s8_line_has_requester) begin
                  sharers_after = line_sharers & ~requester;
                  present_after = hit_present & ~line_bit;
                  if (sharers_after != '0) begin
                    d_line_write = 1'b1;
                    d_line_entry = line_entry(line_tag, line_state, sharers_after);
                  end else if ((line_state == LINE_EXCLUSIVE) && (present_after != '0) && engine_taken_8) begin
                    d_retry = 1'b1;
                  end else begin
                    d_line_write   = 1'b1;
                    d_line_entry   = '0;
                    d_region_write = 1'b1;
                    d_region_entry = (present_after == '0)
                                     ? region_entry(region_tag, REGION_INVALID, '0, '0)
                                     : region_entry(region_tag, REGION_SPLIT, hit_sharers, present_after);
                    if ((line_state == LINE_EXCLUSIVE) && (present_after != '0)) begin
                      d_start         = 1'b1;
                      d_start_job     = JOB_MERGE;
                      d_start_present = present_after;
                      d_hold          = 1'b1;
                    end
                  end
                end
              end
              default: begin
                d_rsp_state   = (line_state == LINE_EXCLUSIVE) ? 2'd2 : 2'd1;
                d_rsp_sharers = line_sharers;
              end
            endcase
          end
        end

        if (d_retry) begin
          d_rsp          = 1'b0;
          d_inv          = 1'b0;
          d_region_write = 1'b0;
          d_line_write   = 1'b0;
          d_region_touch = 1'b0;
          d_line_touch   = 1'b0;
          d_victim       = 1'b0;
          d_start        = 1'b0;
          d_hold         = 1'b0;
        end
      end

      // ------------------------------------------------------------ split: one line entry
      KIND_INSTALL: begin
        if (line_alloc_fail) begin
          d_report_done = 1'b0;
        end else begin
          d_line_write = 1'b1;
          d_line_touch = 1'b1;
          d_line_way   = line_way;
          d_line_entry = line_entry(line_tag, s8_engine_state, s8_engine_sharers);
          if (line_evict && (line_victim_sharers != '0)) begin
            d_victim         = 1'b1;
            d_victim_line    = 1'b1;
            d_victim_address = {line_victim_tag, s8_address[7:0]};
            d_inv            = 1'b1;
            d_inv_targets    = line_victim_sharers;
            d_inv_address    = {line_victim_tag, s8_address[7:0]};
            d_inv_index      = free_high;
          end
        end
      end

      // ------------------------------------------------------------ merge: read one line entry
      KIND_CHECK: begin
        d_report_found     = line_any_hit;
        d_report_exclusive = (line_any_hit && (line_state == LINE_EXCLUSIVE)) || (!line_any_hit && (|s8_line_own_double));
        d_report_sharers   = line_any_hit ? line_sharers : '0;
      end

      // ------------------------------------------------------------ delete one line entry
      KIND_DELETE: begin
        d_line_entry = '0;
        if (line_any_hit) begin
          d_line_write     = 1'b1;
          d_report_sharers = line_sharers;
        end else if (|s8_line_own_double) begin
          // Holders unknown, so every chiplet is invalidated
          d_line_write     = 1'b1;
          d_line_way       = !s8_line_own_double[0];
          d_report_sharers = '1;
        end
      end

      // ------------------------------------------------------------ merge: region entry
      KIND_MERGE: begin
        d_region_write = region_hit;
        d_region_entry = (job_found == '0)
                         ? region_entry(region_tag, REGION_INVALID, '0, '0)
                         : region_entry(region_tag, REGION_SHARED, job_union, job_found);
      end

      // ------------------------------------------------------------ split victim: invalidation
      default: begin
        d_inv         = (job_union != '0);
        d_inv_targets = job_union;
        d_inv_scope   = 1'b1;
        d_inv_present = job_present;
        d_inv_address = {job_region, 4'd0};
        d_inv_index   = job_index;
      end
    endcase
  end

  // ---------------------------------------------------------------- stage-8 outputs
  logic                          do_rsp;
  logic                          do_inv;
  logic                          do_region_write;
  logic                          do_line_write;

  assign do_rsp          = s8_valid && d_rsp;
  assign do_inv          = s8_valid && d_inv;
  assign do_region_write = s8_valid && d_region_write;
  assign do_line_write   = s8_valid && d_line_write;

  assign rsp_valid = do_rsp;
  assign rsp_data  = {d_rsp_op, s8_request[REQ_CHIPLET_LSB +: 3], s8_request[REQ_TXN_LSB +: 8], s8_address,
                      d_rsp_state, d_rsp_sharers, s8_index};
  assign inv_valid = do_inv;
  assign inv_data  = {d_inv_grant, d_inv_op,
                      d_inv_grant ? s8_request[REQ_CHIPLET_LSB +: 3] : 3'd0,
                      d_inv_grant ? s8_request[REQ_TXN_LSB +: 8] : 8'd0,
                      d_inv_address, d_inv_targets, d_inv_scope, d_inv_present, d_inv_index};

  assign rsp_token_return = 2'(s8_valid && !d_rsp) + 2'(kill6) + 2'(kill7);
  assign inv_token_return = 2'(s8_valid && !d_inv) + 2'(kill6) + 2'(kill7);

  assign ecc_corrected     = s8_valid && ((|region_single) || (|line_single));
  assign ecc_uncorrectable = s8_valid && ((|region_double) || (|line_double));

  assign kill_valid[0] = kill6;
  assign kill_valid[1] = kill7;
  assign kill_index[0] = s6_index;
  assign kill_index[1] = s7_index;
  assign kill_blocker  = w_victim_index;
  assign chosen_valid  = w_victim_valid;
  assign chosen_region = w_victim_region;

  // Retries, holds and engine starts act one cycle after the decision, and
  // the engine counts as busy from the decision on.
  logic do_victim;

  assign do_victim      = s8_valid && d_victim;
  assign engine_taken_8 = engine_busy || start_valid;
  assign victim_valid   = do_victim;
  assign victim_address = d_victim_address;
  assign victim_index   = free_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid <= 1'b0;
      hold_valid  <= 1'b0;
      start_valid <= 1'b0;
    end else begin
      retry_valid <= s8_valid && (s8_kind == KIND_REQUEST) && d_retry;
      hold_valid  <= s8_valid && d_hold;
      start_valid <= s8_valid && d_start;
    end
  end

  always_ff @(posedge clk) begin
    retry_index   <= s8_index;
    hold_index    <= s8_index;
    start_job     <= d_start_job;
    start_region  <= d_start_region;
    start_present <= d_start_present;
    start_line    <= line_index;
    start_writer  <= requester;
    start_sharers <= hit_sharers;
    start_index   <= d_start_index;
  end

  assign report_valid     = s8_valid && (s8_kind != KIND_REQUEST);
  assign report_line      = line_index;
  assign report_done      = d_report_done;
  assign report_found     = d_report_found;
  assign report_exclusive = d_report_exclusive;
  assign report_sharers   = d_report_sharers;

  // Pseudo-LRU flops are written from stage 9 and forwarded to stages 7 and 8
  assign plru_region_write      = w_plru_region_valid;
  assign plru_region_write_set  = w_region_set;
  assign plru_region_write_tree = w_plru_region_tree;
  assign plru_line_write        = w_plru_line_valid;
  assign plru_line_write_set    = w_line_set;
  assign plru_line_write_bit    = w_plru_line_bit;

  // ---------------------------------------------------------------- injection
  logic inject_pending;
  logic inject_pending_store;
  logic inject_pending_double;
  logic inject_region;
  logic inject_line;

  assign inject_region = inject_pending && !inject_pending_store && do_region_write;
  assign inject_line   = inject_pending && inject_pending_store && do_line_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_pending <= 1'b0;
    end else if (inject_arm) begin
      inject_pending <= 1'b1;
    end else if (inject_region || inject_line) begin
      inject_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_arm) begin
      inject_pending_store  <= inject_store;
      inject_pending_double <= inject_double;
    end
  end

  // ---------------------------------------------------------------- stage 9 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_region_valid      <= 1'b0;
      w_line_valid        <= 1'b0;
      w_victim_valid      <= 1'b0;
      w_line_victim_valid <= 1'b0;
      w_plru_region_valid <= 1'b0;
      w_plru_line_valid   <= 1'b0;
    end else begin
      w_region_valid      <= do_region_write;
      w_line_valid        <= do_line_write;
      w_victim_valid      <= do_victim;
      w_line_victim_valid <= do_victim && d_victim_line;
      w_plru_region_valid <= s8_valid && d_region_touch;
      w_plru_line_valid   <= s8_valid && d_line_touch;
    end
  end

  // The other way of a region row is written back as read: corrected after
  // a single error, and unchanged after a double error so it stays detected.
  always_ff @(posedge clk) begin
    w_region_macro   <= d_region_way[1];
    w_region_set     <= s8_address[11:4];
    w_region_updated <= d_region_way[0];
    w_region_inject  <= inject_region ? {inject_pending_double, 1'b1} : 2'b00;
    for (int k = 0; k < 2; k++) begin
      if (d_region_way[0] == 1'(k)) begin
        w_region_word[k] <= {7'd0, d_region_entry};
        w_region_pass[k] <= 1'b0;
      end else begin
        w_region_word[k] <= region_word[{d_region_way[1], 1'(k)}];
        w_region_pass[k] <= region_double[{d_region_way[1], 1'(k)}];
      end
    end
    w_line_macro       <= d_line_way;
    w_line_set         <= s8_address[7:0];
    w_line_entry       <= d_line_entry;
    w_line_inject      <= inject_line ? {inject_pending_double, 1'b1} : 2'b00;
    w_victim_region    <= d_victim_address[41:4];
    w_victim_index     <= free_high;
    w_plru_region_tree <= region_touch(plru_tree, d_region_way);
    w_plru_line_bit    <= !d_line_way;
  end

endmodule
