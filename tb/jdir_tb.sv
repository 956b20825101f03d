// ============================================================================
// jdir_tb.sv : self-checking testbench of jdir_top
// ============================================================================

`timescale 1ns/1ps

module jdir_tb;

  import jdir_pkg::*;
  import jdir_ref_model_pkg::*;
  import jdir_chiplet_pkg::*;
  import jdir_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk       = 1'b0;
  logic shift_clk = 1'b0;
  logic tck       = 1'b0;
  bit   clk_run   = 1'b0;
  bit   shift_run = 1'b0;
  bit   tck_run   = 1'b0;
  real  period_ns = 0.909;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (clk_run || clk)
        clk = ~clk;
    end
  end

  initial forever begin
    #2.5;
    if (shift_run || shift_clk)
      shift_clk = ~shift_clk;
  end

  // tck is asynchronous, so it starts off the clk grid
  initial begin
    #3.7;
    forever begin
      #10.0;
      if (tck_run || tck)
        tck = ~tck;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  // Every input has its value from time 0. Gate-level runs start the bench's
  // variables at random, and a tap_reset that starts high would give its
  // first pulse no rising edge.
  logic            rst_n       = 1'b1;
  logic [95:0]     rx_flit     [PORTS] = '{default: '0};
  logic            rx_valid    [PORTS] = '{default: 1'b0};
  logic [1:0]      rx_credit   [PORTS];
  logic [95:0]     tx_flit     [PORTS];
  logic            tx_valid    [PORTS];
  logic            tx_credit   [PORTS] = '{default: 1'b0};
  logic [1087:0]   pt_in       = '0;
  logic [1087:0]   pt_out;
  logic            tap_tdi     = 1'b0;
  logic            tap_tdo;
  logic            tap_capture = 1'b0;
  logic            tap_shift   = 1'b0;
  logic            tap_update  = 1'b0;
  logic            tap_select  = 1'b0;
  logic            tap_reset   = 1'b0;
  logic [63:0]     scan_in     = '0;
  logic [63:0]     scan_out;

  jdir_top dut (
    .clk         (clk),
    .shift_clk   (shift_clk),
    .tck         (tck),
    .rst_n       (rst_n),
    .rx0_flit    (rx_flit[0]),   .rx0_valid (rx_valid[0]), .rx0_credit (rx_credit[0]),
    .rx1_flit    (rx_flit[1]),   .rx1_valid (rx_valid[1]), .rx1_credit (rx_credit[1]),
    .rx2_flit    (rx_flit[2]),   .rx2_valid (rx_valid[2]), .rx2_credit (rx_credit[2]),
    .rx3_flit    (rx_flit[3]),   .rx3_valid (rx_valid[3]), .rx3_credit (rx_credit[3]),
    .rx4_flit    (rx_flit[4]),   .rx4_valid (rx_valid[4]), .rx4_credit (rx_credit[4]),
    .rx5_flit    (rx_flit[5]),   .rx5_valid (rx_valid[5]), .rx5_credit (rx_credit[5]),
    .rx6_flit    (rx_flit[6]),   .rx6_valid (rx_valid[6]), .rx6_credit (rx_credit[6]),
    .rx7_flit    (rx_flit[7]),   .rx7_valid (rx_valid[7]), .rx7_credit (rx_credit[7]),
    .tx0_flit    (tx_flit[0]),   .tx0_valid (tx_valid[0]), .tx0_credit (tx_credit[0]),
    .tx1_flit    (tx_flit[1]),   .tx1_valid (tx_valid[1]), .tx1_credit (tx_credit[1]),
    .tx2_flit    (tx_flit[2]),   .tx2_valid (tx_valid[2]), .tx2_credit (tx_credit[2]),
    .tx3_flit    (tx_flit[3]),   .tx3_valid (tx_valid[3]), .tx3_credit (tx_credit[3]),
    .tx4_flit    (tx_flit[4]),   .tx4_valid (tx_valid[4]), .tx4_credit (tx_credit[4]),
    .tx5_flit    (tx_flit[5]),   .tx5_valid (tx_valid[5]), .tx5_credit (tx_credit[5]),
    .tx6_flit    (tx_flit[6]),   .tx6_valid (tx_valid[6]), .tx6_credit (tx_credit[6]),
    .tx7_flit    (tx_flit[7]),   .tx7_valid (tx_valid[7]), .tx7_credit (tx_credit[7]),
    .pt_in       (pt_in),
    .pt_out      (pt_out),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .tap_capture (tap_capture),
    .tap_shift   (tap_shift),
    .tap_update  (tap_update),
    .tap_select  (tap_select),
    .tap_reset   (tap_reset),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Models
  // ==========================================================================

  jdir_ref_model model;
  jdir_chiplet   chip [PORTS];
  string         test_name = "workload";
  int            seed      = 1;
  longint        cycle      = 0;
  longint        max_cycles = 200000;

  // Channel driver and monitor state
  bit            stray_enable  = 1'b0;
  int            reset_low     = 0;
  int            since_release = 0;
  bit            sweep_seen    = 1'b0;
  bit            reset_acted   = 1'b0;
  int            pt_good       = 0;
  logic [1087:0] pt_last       = '0;
  logic [95:0]   next_rx_flit   [PORTS] = '{default: '0};
  logic          next_rx_valid  [PORTS] = '{default: 1'b0};
  logic          next_tx_credit [PORTS] = '{default: 1'b0};
  logic [1087:0] next_pt_in             = '0;

  initial begin
    model = new();
    for (int i = 0; i < PORTS; i++)
      chip[i] = new(i, model);
  end

  function void fail(string message);
    model.fail(message);
  endfunction

  // ==========================================================================
  // Test register
  // ==========================================================================

  // Bench copy of the update stage: every mode the bench sets goes through it
  bit [2:0] mode_model = 3'b000;
  bit       tdo_check  = 1'b0;

  // A mode changes only while clk and shift_clk are both stopped low
  always @(mode_model) begin
    assert (!clk_run && !shift_run && clk === 1'b0 && shift_clk === 1'b0)
      else begin
        $error("mode changed to %b while clk or shift_clk runs", mode_model);
        fail("mode changed while clk or shift_clk runs");
      end
  end

  always @(tap_tdo) begin
    if (tdo_check && tap_reset === 1'b0 && tck !== 1'b0)
      fail("tap_tdo changed while tck was high");
  end

  // The test register inputs change 2 ns after the rising edge of tck, as
  // from a controller, so that no input changes on an edge the block samples.
  task automatic tap_access(input bit [7:0] shift_data, output bit [7:0] captured);
    @(posedge tck);
    #2.0;
    tap_select  = 1'b1;
    tap_capture = 1'b1;
    @(posedge tck);
    #2.0;
    tap_capture = 1'b0;
    tap_shift   = 1'b1;
    tap_tdi     = shift_data[0];
    for (int i = 0; i < TEST_REGISTER_BITS; i++) begin
      @(posedge tck);
      captured[i] = tap_tdo;
      #2.0;
      if (i < TEST_REGISTER_BITS - 1) begin
        tap_tdi = shift_data[i + 1];
      end else begin
        tap_shift  = 1'b0;
        tap_update = 1'b1;
      end
    end
    @(negedge tck);
    mode_model = shift_data[2:0];
    @(posedge tck);
    #2.0;
    tap_update = 1'b0;
    tap_select = 1'b0;
  endtask

  // Shift without capture or update, so the last value comes back out
  task automatic tap_shift_through(input bit [7:0] shift_data, output bit [7:0] shifted);
    @(posedge tck);
    #2.0;
    tap_select = 1'b1;
    tap_shift  = 1'b1;
    tap_tdi    = shift_data[0];
    for (int i = 0; i < TEST_REGISTER_BITS; i++) begin
      @(posedge tck);
      shifted[i] = tap_tdo;
      #2.0;
      if (i < TEST_REGISTER_BITS - 1)
        tap_tdi = shift_data[i + 1];
    end
    tap_shift  = 1'b0;
    tap_select = 1'b0;
  endtask

  task automatic tap_expect(input bit [7:0] shift_data, input bit [7:0] expected, input bit [7:0] mask, input string what);
    bit [7:0] captured;
    tap_access(shift_data, captured);
    if ((captured & mask) !== (expected & mask))
      fail($sformatf("%s: test register captured %b, expected %b under mask %b", what, captured, expected, mask));
  endtask

  task automatic pulse_tap_reset(real length_ns);
    tap_reset = 1'b1;
    mode_model = 3'b000;
    #(length_ns);
    tap_reset = 1'b0;
  endtask

  // ==========================================================================
  // Clock control
  // ==========================================================================

  task automatic stop_clocks();
    clk_run   = 0;
    shift_run = 0;
    pt_good   = 0;
    wait (clk === 1'b0 && shift_clk === 1'b0);
    #6.0;
  endtask

  task automatic start_clk();
    clk_run = 1;
    repeat (2) @(posedge clk);
  endtask

  task automatic set_mode(bit [2:0] mode);
    bit [7:0] captured;
    stop_clocks();
    tap_access({5'b00000, mode}, captured);
  endtask

  // ==========================================================================
  // Macro models
  // ==========================================================================

  // The models enter themselves into jdir_tb_pkg at time 0. Their names give
  // the bank, sub-bank and store index, in the RTL and in the netlists. Region
  // way 2m + h is half h of region SRAM m, line way m is line SRAM m. The
  // register files carry the group 0 clock, the SRAMs of u_bankN group N + 1.
  int region_macro [TOTAL_SUBBANKS][2];
  int line_macro   [TOTAL_SUBBANKS][2];
  int macro_group  [$];

  initial begin
    record_words  = 1'b1;
    record_clocks = 1'b1;
  end

  function automatic void map_macros();
    int per_group [SCAN_GROUPS];
    int regions;
    int lines;

    for (int s = 0; s < TOTAL_SUBBANKS; s++)
      for (int m = 0; m < 2; m++) begin
        region_macro[s][m] = -1;
        line_macro[s][m]   = -1;
      end
    for (int g = 0; g < SCAN_GROUPS; g++)
      per_group[g] = 0;
    regions = 0;
    lines   = 0;
    macro_group.delete();

    for (int i = 0; i < macro_name.size(); i++) begin
      int bank;
      int subbank;
      int store;
      int group;
      bank    = name_index(macro_name[i], "u_bank");
      subbank = name_index(macro_name[i], "g_subbank");
      store   = name_index(macro_name[i], "g_store");
      group   = -1;
      if (macro_type[i] == "fakeregfile_128x64") begin
        group = 0;
      end else if (bank < 0 || bank >= BANKS || subbank < 0 || subbank >= SUBBANKS || store < 0 || store > 1) begin
        fail($sformatf("macro %s (%s) has no bank, sub-bank and store index in its name", macro_name[i], macro_type[i]));
      end else if (macro_type[i] == "fakeram_256x128" && region_macro[bank * SUBBANKS + subbank][store] < 0) begin
        region_macro[bank * SUBBANKS + subbank][store] = i;
        group = bank + 1;
        regions++;
      end else if (macro_type[i] == "fakeram_256x64" && line_macro[bank * SUBBANKS + subbank][store] < 0) begin
        line_macro[bank * SUBBANKS + subbank][store] = i;
        group = bank + 1;
        lines++;
      end else begin
        fail($sformatf("macro %s (%s) is not a free region or line store", macro_name[i], macro_type[i]));
      end
      macro_group.push_back(group);
      if (group >= 0)
        per_group[group]++;
    end

    if (regions != 2 * TOTAL_SUBBANKS || lines != 2 * TOTAL_SUBBANKS)
      fail($sformatf("macro models: %0d region and %0d line SRAMs, expected %0d of each",
                     regions, lines, 2 * TOTAL_SUBBANKS));
    for (int g = 0; g < SCAN_GROUPS; g++)
      if (per_group[g] == 0)
        fail($sformatf("no macro model has the group %0d clock", g));
  endfunction

  function automatic bit [63:0] region_word(int s, int way, int set);
    bit [127:0] row;
    row = macro_word(region_macro[s][way / 2], set);
    return row[64 * (way % 2) +: 64];
  endfunction

  function automatic bit [63:0] line_word(int s, int way, int set);
    bit [127:0] word;
    word = macro_word(line_macro[s][way], set);
    return word[63:0];
  endfunction

  function automatic void region_upset(int s, int way, int set, int position);
    ask_upset(region_macro[s][way / 2], set, 64 * (way % 2) + position);
  endfunction

  function automatic void line_upset(int s, int way, int set, int position);
    ask_upset(line_macro[s][way], set, position);
  endfunction

  // ==========================================================================
  // Group clocks
  // ==========================================================================

  // Each macro model records the level and last rising edge of its clock.
  // The groups are judged just before the next edge of their source, so that
  // the stagger has settled. In shift no group may rise before shift_clk or
  // before a lower group has risen everywhere.
  localparam realtime SHIFT_SETTLE_NS = 2.25;

  function automatic void check_group_clocks(logic source, string source_name, realtime edge_time, bit order);
    realtime earliest [SCAN_GROUPS];
    realtime latest   [SCAN_GROUPS];
    bit      seen     [SCAN_GROUPS];

    for (int g = 0; g < SCAN_GROUPS; g++)
      seen[g] = 1'b0;
    for (int i = 0; i < macro_group.size(); i++) begin
      int g;
      g = macro_group[i];
      if (g < 0)
        continue;
      if (clock_level[i] !== source) begin
        fail($sformatf("group %0d clock is %b while %s is %b (%s)", g, clock_level[i], source_name, source, macro_name[i]));
        return;
      end
      if (!seen[g] || clock_rise[i] < earliest[g])
        earliest[g] = clock_rise[i];
      if (!seen[g] || clock_rise[i] > latest[g])
        latest[g] = clock_rise[i];
      seen[g] = 1'b1;
    end

    if (!order || source !== 1'b1)
      return;
    for (int g = 0; g < SCAN_GROUPS; g++) begin
      if (seen[g] && earliest[g] < edge_time)
        fail($sformatf("group %0d clock rose at %.3f ns, before shift_clk at %.3f ns", g, earliest[g], edge_time));
      if (g > 0 && seen[g] && seen[g - 1] && earliest[g] < latest[g - 1])
        fail($sformatf("group %0d clock rose at %.3f ns, before group %0d at %.3f ns", g, earliest[g], g - 1, latest[g - 1]));
    end
  endfunction

  always @(shift_clk) begin
    realtime edge_time;
    logic    level;
    edge_time = $realtime;
    level     = shift_clk;
    if (mode_model[2]) begin
      #(SHIFT_SETTLE_NS);
      if (shift_clk === level)
        check_group_clocks(level, "shift_clk", edge_time, 1'b1);
    end
  end

  always @(clk) begin
    realtime edge_time;
    logic    level;
    edge_time = $realtime;
    level     = clk;
    if (!mode_model[2]) begin
      #(0.45 * period_ns);
      if (clk === level)
        check_group_clocks(level, "clk", edge_time, 1'b0);
    end
  end

  // ==========================================================================
  // Channel driver, reset monitor and pass-through check
  // ==========================================================================

  // Inputs change a fifth of a period after the rising edge of clk. Clocks
  // that the block derives through cells rise a delta later than clk, so an
  // input changed on the edge itself could be taken one cycle early.
  always @(posedge clk) begin
    #(period_ns / 5.0);
    for (int i = 0; i < PORTS; i++) begin
      rx_valid[i]  = next_rx_valid[i];
      rx_flit[i]   = next_rx_flit[i];
      tx_credit[i] = next_tx_credit[i];
    end
    pt_in = next_pt_in;
  end

  function bit partner_reset();
    return rst_n !== 1'b1 && !mode_model[1];
  endfunction

  // Shifting loads arbitrary state into the clk domain, which then shows on
  // the channel outputs until rst_n clears it in functional mode. The
  // partners stay in reset over that time and judge nothing.
  bit shifted = 1'b0;

  always @(posedge shift_clk)
    shifted = 1'b1;

  always @(posedge clk) begin
    bit any_output;
    bit any_credit;
    bit in_reset;

    cycle++;
    model.cycle = cycle;
    if (partner_reset())
      shifted = 1'b0;
    in_reset = partner_reset() || shifted;

    for (int i = 0; i < PORTS; i++)
      chip[i].clock(cycle, in_reset, rx_credit[i], tx_valid[i] === 1'b1, tx_flit[i]);
    watch_readout();

    // No flit and no credit in reset and during the sweep
    any_output = 0;
    any_credit = 0;
    for (int i = 0; i < PORTS; i++) begin
      any_output |= (tx_valid[i] === 1'b1);
      any_credit |= (rx_credit[i] !== 2'b00);
    end
    if (!mode_model[1]) begin
      if (rst_n !== 1'b1) begin
        reset_low++;
        since_release = 0;
        sweep_seen    = 0;
        if (reset_low >= 5)
          reset_acted = 1;
        if (reset_low >= 6 && (any_output || any_credit))
          for (int i = 0; i < PORTS; i++)
            if (tx_valid[i] !== 1'b0 || rx_credit[i] !== 2'b00)
              fail($sformatf("channel %0d: tx_valid %b, rx_credit %b while rst_n is low", i, tx_valid[i], rx_credit[i]));
      end else if (reset_acted && !sweep_seen) begin
        reset_low = 0;
        since_release++;
        if (any_output)
          fail("flit before the sweep ended");
        if (any_credit) begin
          sweep_seen = 1;
          if (since_release < 256)
            fail($sformatf("first credit %0d cycles after rst_n rose, before a 256-cycle sweep", since_release));
        end else if (since_release > 320)
          fail("no credit 320 cycles after rst_n rose");
      end
    end

    // Inputs for the next edge
    for (int i = 0; i < PORTS; i++) begin
      if (stray_enable && (in_reset || (!sweep_seen && since_release < 240))) begin
        next_rx_valid[i]  = 1'($urandom);
        next_rx_flit[i]   = request_flit(OP_READ, 8'hEE, 42'({$urandom, $urandom}));
        next_tx_credit[i] = (rst_n !== 1'b1) && 1'($urandom);
      end else begin
        next_rx_valid[i]  = chip[i].out_valid;
        next_rx_flit[i]   = chip[i].out_flit;
        next_tx_credit[i] = chip[i].out_credit;
      end
    end

    // Pass-through bus, one clk stage
    if (rst_n === 1'b1 && !mode_model[1] && sweep_seen)
      pt_good++;
    else
      pt_good = 0;
    if (pt_good > 2 && pt_out !== pt_last)
      fail("pt_out is not pt_in of the previous cycle");
    pt_last = pt_in;
    for (int w = 0; w < 34; w++)
      next_pt_in[32*w +: 32] = $urandom;

    // Watchdog
    if (model.outstanding() == 0)
      model.last_progress = cycle;
    if (cycle - model.last_progress > 4000) begin
      fail("no egress flit for 4000 cycles with requests outstanding");
      dump_state();
      finish_run();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("cycle limit %0d reached", max_cycles));
      finish_run();
    end
  end

  function void dump_state();
    for (int i = 0; i < PORTS; i++)
      $display("NOTE chiplet %0d: queue %0d, acks %0d, request credits %0d, ack credits %0d, egress used %0d, held for an ACK %0d, block credits %0d, pending %0d",
               i, chip[i].queue.size(), chip[i].acks.size(), chip[i].request_credits, chip[i].ack_credits,
               chip[i].egress_used, chip[i].held_invalidations, chip[i].block_credits, model.chiplet_outstanding(i));
    model.dump();
  endfunction

  // Time limit for stretches with clk stopped
  initial begin
    #5_000_000;
    fail("time limit reached");
    finish_run();
  end

  // ==========================================================================
  // Traffic generators
  // ==========================================================================

  localparam int GEN_OFF      = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_RANDOM   = 2;

  int        generator    = GEN_OFF;
  int        gen_depth    = 4;
  int        gen_rate     = 100;
  int        gen_left     = 0;
  bit [41:0] pool [$];
  bit [41:0] workload_lines [TOTAL_SUBBANKS][$];
  int        workload_next  [TOTAL_SUBBANKS];
  bit [7:0]  gen_chiplets  = 8'hFF;

  function automatic bit [41:0] random_line();
    return {$urandom, $urandom};
  endfunction

  function automatic bit [3:0] pick_op(int c, bit [41:0] line);
    int roll;
    roll = $urandom_range(99, 0);
    if (chip[c].busy(line))
      return OP_IOREAD;
    case (model.holds(c, line))
      2'd0:    return roll < 55 ? OP_READ : roll < 85 ? OP_WRITE : OP_IOREAD;
      2'd1:    return roll < 40 ? OP_WRITE : roll < 75 ? OP_EVICT : roll < 90 ? OP_IOREAD : OP_READ;
      default: return roll < 50 ? OP_EVICT : roll < 80 ? OP_IOREAD : OP_READ;
    endcase
  endfunction

  always @(posedge clk) begin
    case (generator)

      // A round waits for the fullest queue, so that no chiplet runs more
      // than gen_depth rounds ahead of another. Each sub-bank takes PORTS /
      // TOTAL_SUBBANKS requests of a round, in a random arrangement.
      GEN_WORKLOAD: begin
        int highest;
        highest = 0;
        for (int c = 0; c < PORTS; c++)
          if (chip[c].queue.size() > highest)
            highest = chip[c].queue.size();
        if (highest < gen_depth) begin
          int order [PORTS];
          for (int c = 0; c < PORTS; c++)
            order[c] = c % TOTAL_SUBBANKS;
          for (int c = PORTS - 1; c > 0; c--) begin
            int j;
            int t;
            j        = $urandom_range(c, 0);
            t        = order[c];
            order[c] = order[j];
            order[j] = t;
          end
          for (int c = 0; c < PORTS; c++) begin
            int        s;
            bit [41:0] line;
            s    = order[c];
            line = workload_lines[s][workload_next[s]];
            workload_next[s] = (workload_next[s] + 1) % workload_lines[s].size();
            chip[c].push(request_flit($urandom_range(1, 0) ? OP_READ : OP_IOREAD, 8'h00, line));
          end
        end
      end

      GEN_RANDOM: begin
        for (int c = 0; c < PORTS; c++) begin
          if (gen_chiplets[c] && gen_left > 0 && chip[c].queue.size() < gen_depth
              && $urandom_range(99, 0) < gen_rate && pool.size() != 0) begin
            bit [41:0] line;
            bit [3:0]  op;
            if ($urandom_range(99, 0) < 5) begin
              line = random_line();
              op   = OP_IOREAD;
            end else begin
              line = pool[$urandom_range(pool.size() - 1, 0)];
              op   = pick_op(c, line);
            end
            chip[c].push(request_flit(op, 8'h00, line));
            gen_left--;
          end
        end
      end

      default: ;
    endcase
  end

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  task automatic tick(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit all_idle();
    for (int i = 0; i < PORTS; i++)
      if (!chip[i].idle() || chip[i].egress_used != 0)
        return 0;
    return model.outstanding() == 0;
  endfunction

  // A victim's INVALIDATE leaves after the grant of the miss that chose it
  // (interface, Victims: the new region is granted at once), so the bench
  // counts as idle only after QUIET_CYCLES cycles with nothing outstanding
  // and no flit leaving the block.
  localparam int QUIET_CYCLES = 48;

  function automatic bit any_tx();
    for (int i = 0; i < PORTS; i++)
      if (tx_valid[i] === 1'b1)
        return 1;
    return 0;
  endfunction

  task automatic wait_idle(int limit = 30000);
    int waited;
    int quiet;
    waited = 0;
    quiet  = 0;
    while (quiet < QUIET_CYCLES) begin
      @(posedge clk);
      quiet = (all_idle() && !any_tx()) ? quiet + 1 : 0;
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles (%0d outstanding)", limit, model.outstanding()));
        finish_run();
      end
    end
    check_line_entries();
  endtask

  // Without traffic every line entry that reads without a double error
  // belongs to a present line of a split region in its own sub-bank. A
  // split victim's entries outlive its region entry until the engine has
  // deleted them, and the engine's region invalidation follows the deletes,
  // so the check waits for an idle block. A set holding a double error may
  // have lost the region entry, so its lines are left out.
  function automatic void check_line_entries();
    if (!sweep_seen)
      return;
    for (int s = 0; s < TOTAL_SUBBANKS; s++)
      for (int way = 0; way < 2; way++)
        for (int set = 0; set < 256; set++) begin
          bit [56:0] entry;
          bit        single;
          bit        double;
          bit [41:0] line;
          bit        found;
          bit        lost;
          if (line_word(s, way, set) == '0)
            continue;
          ecc_decode(line_word(s, way, set), entry, single, double);
          if (double || entry[LE_STATE_LSB +: 3] == LINE_INVALID)
            continue;
          line  = {entry[LE_TAG_LSB +: LINE_TAG_BITS], 8'(set)};
          found = 1'b0;
          lost  = 1'b0;
          for (int w = 0; w < 4; w++) begin
            bit [56:0] region;
            ecc_decode(region_word(s, w, line[11:4]), region, single, double);
            if (double)
              lost = 1'b1;
            else if (region[RE_TAG_LSB +: REGION_TAG_BITS] == line[41:12]
                     && region[RE_STATE_LSB +: 3] == REGION_SPLIT && region[RE_PRESENT_LSB + line[3:0]])
              found = 1'b1;
          end
          if (entry[56:45] != '0 || int'(subbank_of(line)) != s)
            fail($sformatf("sub-bank %0d line way %0d set %0d holds %h for line %h", s, way, set, entry, line));
          else if (!found && !lost)
            fail($sformatf("stale line entry in sub-bank %0d way %0d set %0d: line %h (state %0d, sharers %b) is not a present line of a split region",
                           s, way, set, line, entry[LE_STATE_LSB +: 3], entry[LE_SHARERS_LSB +: 8]));
        end
  endfunction

  task automatic issue(int c, bit [3:0] op, bit [41:0] line, longint not_before = 0);
    chip[c].push(request_flit(op, 8'h00, line), not_before);
  endtask

  task automatic wait_config(int c);
    int waited;
    waited = 0;
    while (chip[c].queue.size() != 0 || model.config_outstanding(c)) begin
      @(posedge clk);
      waited++;
      if (waited > 10000) begin
        fail("configuration access did not complete");
        finish_run();
      end
    end
  endtask

  task automatic cfg_write(int c, bit [7:0] register, bit [31:0] data);
    chip[c].push(config_flit(OP_CFG_WRITE, register, data));
    wait_config(c);
  endtask

  task automatic cfg_read(int c, bit [7:0] register, output bit [31:0] data);
    chip[c].push(config_flit(OP_CFG_READ, register, 32'h0));
    wait_config(c);
    data = model.last_read;
  endtask

  task automatic wait_credits();
    int waited;
    waited = 0;
    forever begin
      bit done;
      done = 1;
      for (int i = 0; i < PORTS; i++)
        if (chip[i].credits_received < RX_REQUEST_CREDITS || chip[i].ack_credits_received < RX_ACK_CREDITS)
          done = 0;
      if (done)
        break;
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail("initial credits did not arrive");
        finish_run();
      end
    end
  endtask

  // rst_n low for the given number of clk cycles, then the sweep
  task automatic apply_reset(int length = 16, bit wait_sweep = 1);
    @(negedge clk);
    rst_n = 1'b0;
    model.reset();
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    if (wait_sweep)
      wait_credits();
  endtask

  function automatic bit [41:0] line_of(int subbank, int set, int tag, int line);
    bit [41:0] address;
    address = {make_region(subbank % TOTAL_SUBBANKS, set, tag), 4'(line)};
    if (subbank_of(address) != SUBBANK_BITS'(subbank % TOTAL_SUBBANKS) || address[11:4] != 8'(set))
      fail($sformatf("address %h misses sub-bank %0d set %0d", address, subbank, set));
    return address;
  endfunction

  function automatic bit [41:0] region_base(bit [41:0] line);
    return {line[41:4], 4'h0};
  endfunction

  // ==========================================================================
  // Run end
  // ==========================================================================

  task automatic finish_run();
    $display("SUMMARY test=%s seed=%0d cycles=%0d requests=%0d responses=%0d invalidations=%0d acks=%0d exact=%0d latency=%0d errors=%0d",
             test_name, seed, cycle, model.requests, model.responses, model.invalidations, model.acks,
             model.exact_checks, model.latency_checks, model.errors);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // ---------------------------------------------------------------- test steps
  task automatic wait_chip_done(int c, int limit = 20000);
    int waited;
    waited = 0;
    while (chip[c].queue.size() != 0 || model.chiplet_outstanding(c) != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("chiplet %0d requests did not complete in %0d cycles", c, limit));
        finish_run();
      end
    end
  endtask

  task automatic run_random_traffic(int count, int rate = 60, int depth = 3);
    int waited;
    generator = GEN_RANDOM;
    gen_left  = count;
    gen_rate  = rate;
    gen_depth = depth;
    waited    = 0;
    while (gen_left > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 50 * count + 1000) begin
        fail("random traffic stalled");
        finish_run();
      end
    end
    generator = GEN_OFF;
  endtask

  function automatic void exact_pool(int regions, int lines);
    pool.delete();
    for (int r = 0; r < regions; r++)
      for (int l = 0; l < lines; l++)
        pool.push_back(line_of((3 * r) % TOTAL_SUBBANKS, 17 * r + 1, 5, l));
  endfunction

  // ---------------------------------------------------------------- workload
  task automatic test_workload();
    int        regions;
    int        window;
    longint    responses;
    longint    rows;
    bit [41:0] lines [$];

    // With more than one request a round for each sub-bank, requests queue
    // at the top, and a longer rotation keeps a region's requests apart.
    regions = 16 * (PORTS / TOTAL_SUBBANKS) * (PORTS / TOTAL_SUBBANKS);
    window  = 2000;
    void'($value$plusargs("window=%d", window));

    for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
      workload_lines[s].delete();
      workload_next[s] = 0;
      for (int l = 0; l < 2; l++)
        for (int k = 0; k < regions; k++)
          workload_lines[s].push_back(line_of(s, k * TOTAL_SUBBANKS + s, 1, 8 * l));
    end

    // Warm-up: every chiplet shares every line
    for (int s = 0; s < TOTAL_SUBBANKS; s++)
      for (int i = 0; i < workload_lines[s].size(); i++)
        lines.push_back(workload_lines[s][i]);
    for (int c = 0; c < PORTS; c++) begin
      lines.shuffle();
      foreach (lines[i])
        issue(c, OP_READ, lines[i]);
    end
    wait_idle();

    // Steady window at full rate
    generator = GEN_WORKLOAD;
    gen_depth = 4;
    tick(300);
    responses = model.responses;
    rows      = model.rows;
    tick(window);
    responses = model.responses - responses;
    rows      = model.rows - rows;
    generator = GEN_OFF;
    wait_idle();

    if (rows != 0)
      fail($sformatf("workload lookups changed %0d rows", rows));
    $display("FIGURE lookups_per_kcycle %0d", responses * 1000 / window);
    $display("FIGURE subbanks %0d", TOTAL_SUBBANKS);
  endtask

  // ---------------------------------------------------------------- mixed
  task automatic test_mixed();
    int     window;
    longint responses;
    longint rows;

    window = 3000;
    void'($value$plusargs("window=%d", window));
    pool.delete();
    for (int r = 0; r < 192; r++) begin
      bit [37:0] region;
      region = {$urandom, $urandom};
      for (int l = 0; l < 4; l++)
        pool.push_back({region, 4'($urandom_range(15, 0))});
    end

    generator = GEN_RANDOM;
    gen_left  = 1 << 30;
    gen_rate  = 100;
    gen_depth = 6;
    tick(500);
    responses = model.responses;
    rows      = model.rows;
    tick(window);
    responses = model.responses - responses;
    rows      = model.rows - rows;
    generator = GEN_OFF;
    wait_idle();

    $display("FIGURE lookups_per_kcycle %0d", responses * 1000 / window);
    $display("FIGURE subbanks %0d", TOTAL_SUBBANKS);
    $display("FIGURE rows_written_per_kcycle %0d", rows * 1000 / window);
    $display("FIGURE rows_per_lookup %0.3f", real'(rows) / real'(responses));
  endtask

  // ---------------------------------------------------------------- random
  task automatic test_random();
    string kind;
    int    count;
    kind  = "exact";
    count = 5000;
    void'($value$plusargs("pool=%s", kind));
    void'($value$plusargs("count=%d", count));

    if (kind == "victim") begin
      pool.delete();
      for (int r = 0; r < 6; r++)
        for (int l = 0; l < 4; l++)
          pool.push_back(line_of(3, 77, 2 + r, l));
    end else begin
      exact_pool(4, 4);
    end

    for (int c = 0; c < PORTS; c++) begin
      chip[c].egress_size     = $urandom_range(15, 4);
      chip[c].consume_percent = $urandom_range(100, 30);
      chip[c].ack_delay_max   = $urandom_range(8, 0);
    end
    apply_reset(16);

    run_random_traffic(count, 60, 3);
    wait_idle();
    $display("NOTE exact outcome checks %0d, merges %0d, splits %0d", model.exact_checks,
             model.directory.merges, model.directory.splits);
  endtask

  // ---------------------------------------------------------------- collisions
  task automatic latency_test();
    bit [41:0] a;
    bit [41:0] b;
    a = line_of(1, 200, 9, 0);
    b = line_of(6, 201, 9, 3);
    model.latency_check = 1;
    issue(0, OP_READ,   a);       wait_idle(); tick(30);
    issue(1, OP_READ,   a);       wait_idle(); tick(30);
    issue(2, OP_IOREAD, a);       wait_idle(); tick(30);
    issue(3, OP_WRITE,  a + 1);   wait_idle(); tick(40);
    issue(4, OP_WRITE,  a);       wait_idle(); tick(40);
    issue(5, OP_READ,   b);       wait_idle(); tick(30);
    issue(4, OP_EVICT,  a);       wait_idle(); tick(30);
    issue(6, OP_IOREAD, a + 1);   wait_idle(); tick(30);
    issue(7, OP_CFG_READ, 42'h0); wait_idle(); tick(10);
    model.latency_check = 0;
  endtask

  // Back-to-back I/O reads from one chiplet to all eight sub-banks, in
  // ascending, descending and random order. Each meets no collision and no
  // other flit at its egress port, so each is answered at t + 9.
  task automatic latency_burst();
    model.latency_check = 1;
    for (int c = 0; c < PORTS; c++)
      for (int order = 0; order < 3; order++) begin
        int targets [TOTAL_SUBBANKS];
        for (int s = 0; s < TOTAL_SUBBANKS; s++)
          targets[s] = (order == 1) ? TOTAL_SUBBANKS - 1 - s : s;
        if (order == 2)
          targets.shuffle();
        foreach (targets[i])
          issue(c, OP_IOREAD, line_of(targets[i], 224 + c, 60 + order, i));
        wait_idle();
      end
    model.latency_check = 0;
  endtask

  task automatic dr2_full_table();
    bit [41:0] r;
    r = line_of(2, 30, 11, 0);
    for (int c = 1; c < CHIPLETS; c++)
      issue(c, OP_READ, r);
    wait_idle();
    for (int c = 0; c < CHIPLETS; c++)
      chip[c].ack_delay_max = 40;
    issue(0, OP_WRITE, r);
    for (int i = 0; i < 21; i++)
      issue(1 + i % 7, (i % 3 == 0) ? OP_IOREAD : OP_READ, {r[41:4], 4'(1 + i % 15)});
    for (int i = 0; i < 10; i++)
      issue(i % 8, OP_READ, line_of(2, 31 + i, 11, 0));
    wait_idle();
    for (int c = 0; c < CHIPLETS; c++)
      chip[c].ack_delay_max = 0;
  endtask

  task automatic dr3_split_merge();
    for (int offset = 0; offset < 6; offset++) begin
      bit [41:0] r;
      longint    start;
      r = line_of(4, 40, 12, 0);
      for (int l = 0; l < 3; l++) begin
        issue(2, OP_READ, r + l);
        issue(3, OP_READ, r + l);
      end
      wait_idle();

      // Write to a line of a region being split
      start = cycle + 4;
      chip[4].push(request_flit(OP_WRITE, 8'h00, r + 3), start);
      chip[5].push(request_flit(OP_WRITE, 8'h00, r), start + offset);
      wait_idle();

      // Requests during the merge
      issue(5, OP_EVICT, r);
      wait_idle();
      start = cycle + 4;
      chip[4].push(request_flit(OP_EVICT, 8'h00, r + 3), start);
      chip[6].push(request_flit(OP_WRITE, 8'h00, r + 1), start + offset);
      chip[7].push(request_flit(OP_READ, 8'h00, r + 2), start + offset + 1);
      wait_idle();
      apply_reset(16);
    end
  endtask

  task automatic dr4_victim_write();
    for (int offset = 0; offset < 4; offset++) begin
      bit [41:0] way [4];
      bit [41:0] miss;
      longint    start;
      for (int i = 0; i < 4; i++) begin
        way[i] = line_of(5, 60, 20 + i, 0);
        issue(2, OP_READ, way[i]);
        issue(5, OP_READ, way[i]);
      end
      miss = line_of(5, 60, 30, 0);
      wait_idle();
      start = cycle + 4;
      chip[6].push(request_flit(OP_READ, 8'h00, miss), start);
      for (int i = 0; i < 4; i++)
        chip[1].push(request_flit(OP_WRITE, 8'h00, way[i]), start + offset);
      wait_idle();
      apply_reset(16);
    end
  endtask

  task automatic dr6_withheld_grant();
    bit [41:0] r;
    r = line_of(6, 70, 21, 5);
    chip[2].hold_egress = 1;
    for (int i = 0; i < chip[2].egress_size; i++)
      issue(2, OP_IOREAD, line_of(6, 71 + i, 21, 0));
    tick(60);
    issue(2, OP_READ, r);
    tick(30);
    issue(3, OP_WRITE, r);
    tick(150);
    if (model.chiplet_outstanding(3) == 0)
      fail("WRITE was granted while the earlier grant of its line waited for egress credits");
    chip[2].hold_egress = 0;
    wait_idle();
  endtask

  task automatic case1_eviction_after_grant();
    bit [41:0] way [5];
    for (int i = 0; i < 5; i++)
      way[i] = line_of(7, 90, 40 + i, 0);
    issue(2, OP_READ, way[0]);
    for (int i = 1; i < 4; i++)
      issue(4, OP_READ, way[i]);
    wait_idle();
    chip[2].hold_acks = 1;
    issue(1, OP_WRITE, way[0]);
    tick(30);
    for (int i = 1; i < 4; i++)
      issue(5, OP_READ, way[i]);
    wait_chip_done(5);
    issue(6, OP_READ, way[4]);
    wait_chip_done(6);
    if (model.chiplet_outstanding(1) == 0)
      fail("WRITE was granted before its acknowledgment");
    chip[2].hold_acks = 0;
    wait_idle();
    issue(3, OP_READ, way[0]);
    wait_idle();
    apply_reset(16);
  endtask

  task automatic case2_full_table_victim();
    for (int variant = 0; variant < 2; variant++) begin
      bit [41:0] way [4];
      bit [41:0] shared [15];
      bit [41:0] miss;
      longint    start;
      for (int i = 0; i < 4; i++) begin
        way[i] = line_of(1, 100, 50 + i, 0);
        issue(4, OP_READ, way[i]);
      end
      for (int i = 0; i < 15; i++) begin
        shared[i] = line_of(1, 110 + i, 51, 0);
        issue(2, OP_READ, shared[i]);
      end
      miss = line_of(1, 100, 60, 0);
      wait_idle();

      chip[2].hold_acks = 1;
      start = cycle + 4;
      if (variant == 0) begin
        chip[6].push(request_flit(OP_READ, 8'h00, miss), start);
        for (int i = 0; i < 15; i++)
          chip[i % 2].push(request_flit(OP_WRITE, 8'h00, shared[i]), start + 1);
        wait_chip_done(6, 2000);
      end else begin
        for (int i = 0; i < 14; i++)
          chip[i % 2].push(request_flit(OP_WRITE, 8'h00, shared[i]), start);
        chip[6].push(request_flit(OP_READ, 8'h00, miss), start + 12);
        wait_chip_done(6, 2000);
      end
      tick(100);
      chip[2].hold_acks = 0;
      wait_idle();
      apply_reset(16);
    end
  endtask

  task automatic case4_merge_neighbour();
    for (int offset = 0; offset < 6; offset++) begin
      bit [41:0] r;
      bit [41:0] q [3];
      longint    start;
      r = line_of(3, 120, 70, 0);
      for (int i = 0; i < 3; i++) begin
        q[i] = line_of(3, 120, 71 + i, 0);
        issue(1, OP_READ, q[i]);
      end
      issue(2, OP_READ, r);
      issue(3, OP_READ, r);
      wait_idle();
      issue(4, OP_WRITE, r + 1);
      wait_idle();

      start = cycle + 4;
      chip[4].push(request_flit(OP_EVICT, 8'h00, r + 1), start);
      for (int i = 0; i < 3; i++)
        chip[3].push(request_flit(OP_READ, 8'h00, q[i]), start + offset + i);
      wait_idle();
      for (int i = 0; i < 3; i++)
        issue(5, OP_WRITE, q[i]);
      wait_idle();
      apply_reset(16);
    end
  endtask

  // Split regions of one line-set group in each sub-bank, then line misses
  // of two of them to one line set, 1 to 3 cycles apart. With both ways
  // free the second miss must take the other way, so both lines read back
  // exactly. With way 0 held by a third region the first miss takes the
  // free way and the second evicts the third region's line, which the
  // held-line checks of IO_DATA see.
  task automatic line_set_pair();
    for (int variant = 0; variant < 6; variant++) begin
      bit [41:0] base [TOTAL_SUBBANKS][3];
      int        gap;
      int        regions;
      longint    start;
      gap     = 1 + variant % 3;
      regions = (variant < 3) ? 2 : 3;
      for (int s = 0; s < TOTAL_SUBBANKS; s++)
        for (int k = 0; k < regions; k++) begin
          base[s][k] = line_of(s, 96 + 16 * k + s, 110 + variant, 0);
          issue(2, OP_READ, base[s][k] + 2 * k);
          issue(3, OP_READ, base[s][k] + 2 * k);
        end
      wait_idle();
      for (int s = 0; s < TOTAL_SUBBANKS; s++)
        for (int k = 0; k < regions; k++)
          issue(4, OP_WRITE, base[s][k] + 2 * k + 1);
      wait_idle();
      if (regions == 3) begin
        for (int s = 0; s < TOTAL_SUBBANKS; s++)
          issue(1, OP_READ, base[s][2] + 8);
        wait_idle();
      end

      start = cycle + 4;
      for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
        chip[s].push(request_flit(OP_READ, 8'h00, base[s][0] + 8), start);
        chip[s].push(request_flit(OP_READ, 8'h00, base[s][1] + 8), start + gap);
      end
      wait_idle();
      for (int s = 0; s < TOTAL_SUBBANKS; s++)
        for (int k = 0; k < regions; k++) begin
          issue(6, OP_IOREAD, base[s][k] + 8);
          issue(7, OP_IOREAD, base[s][k] + 2 * k + 1);
        end
      wait_idle();
      apply_reset(16);
    end
  endtask

  // Two line entries of three split regions fill one line set in every
  // sub-bank, and one of them is read again. A fourth region of the group
  // is written and read by one chiplet, so it stays exclusive and keeps no
  // line entry. A line miss of the third split region then evicts the entry
  // not used last, which shows as
  // a line INVALIDATE.
  task automatic line_lru();
    for (int touched = 0; touched < 2; touched++) begin
      bit [41:0] base [TOTAL_SUBBANKS][4];
      for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
        for (int k = 0; k < 4; k++)
          base[s][k] = line_of(s, 32 + 16 * k + s, 140 + touched, 0);
        for (int k = 0; k < 3; k++) begin
          issue(2, OP_READ, base[s][k] + 2 * k);
          issue(3, OP_READ, base[s][k] + 2 * k);
        end
      end
      wait_idle();
      for (int s = 0; s < TOTAL_SUBBANKS; s++)
        for (int k = 0; k < 3; k++)
          issue(4, OP_WRITE, base[s][k] + 2 * k + 1);
      wait_idle();

      for (int k = 0; k < 2; k++) begin
        for (int s = 0; s < TOTAL_SUBBANKS; s++)
          issue(5, OP_READ, base[s][k] + 8);
        wait_idle();
      end
      for (int s = 0; s < TOTAL_SUBBANKS; s++)
        issue(6, OP_READ, base[s][touched] + 8);
      wait_idle();
      for (int s = 0; s < TOTAL_SUBBANKS; s++)
        issue(7, OP_WRITE, base[s][3] + 8);
      wait_idle();
      for (int s = 0; s < TOTAL_SUBBANKS; s++)
        issue(7, OP_READ, base[s][3] + 9);
      wait_idle();

      model.line_log.delete();
      for (int s = 0; s < TOTAL_SUBBANKS; s++)
        issue(1, OP_READ, base[s][2] + 8);
      wait_idle();
      for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
        int evicted [$];
        for (int k = 0; k < 2; k++)
          foreach (model.line_log[i])
            if (model.line_log[i] == base[s][k] + 8) begin
              evicted.push_back(k);
              break;
            end
        if (evicted.size() != 1)
          fail($sformatf("line miss %h in a full line set evicted %0d entries", base[s][2] + 8, evicted.size()));
        else if (evicted[0] == touched)
          fail($sformatf("line miss %h evicted %h, the line used last", base[s][2] + 8, base[s][touched] + 8));
      end
      apply_reset(16);
    end
  endtask

  function automatic bit waiting(int c, bit [41:0] line);
    for (int t = 0; t < 256; t++)
      if (model.pending_tag(c, 8'(t)) && model.pending_line(c, 8'(t)) == line)
        return 1;
    return 0;
  endfunction

  task automatic wait_invalidations(int c, int count);
    int waited;
    waited = 0;
    while (chip[c].acks.size() < count) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("chiplet %0d received %0d INVALIDATEs, expected %0d", c, chip[c].acks.size(), count));
        return;
      end
    end
  endtask

  // In every sub-bank 13 READs wait for acknowledgments that their owner
  // withholds, four of them in one full region set. A miss in that set finds
  // every way locked and waits. Of the 16 entries one is kept for victims,
  // so an I/O read still finds the fifteenth, and once one more READ waits
  // a second I/O read must wait too.
  task automatic inflight_limits();
    localparam int HELD = 13;
    bit [41:0] owned [TOTAL_SUBBANKS][HELD + 1];
    bit [41:0] miss  [TOTAL_SUBBANKS];
    bit [41:0] probe [TOTAL_SUBBANKS][2];

    for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
      for (int k = 0; k <= HELD; k++) begin
        owned[s][k] = (k < 4) ? line_of(s, 240 + s, 120 + k, 0) : line_of(s, 160 + 8 * (k - 4) + s, 120, 0);
        issue(7, OP_WRITE, owned[s][k]);
      end
      miss[s]     = line_of(s, 240 + s, 130, 0);
      probe[s][0] = line_of(s, 248, 131, 0);
      probe[s][1] = line_of(s, 249, 131, 0);
    end
    wait_idle();

    chip[7].hold_acks = 1;
    for (int s = 0; s < TOTAL_SUBBANKS; s++)
      for (int k = 0; k < HELD; k++)
        issue(k % 6, OP_READ, owned[s][k]);
    wait_invalidations(7, TOTAL_SUBBANKS * HELD);

    model.region_log.delete();
    for (int s = 0; s < TOTAL_SUBBANKS; s++)
      issue(6, OP_READ, miss[s]);
    tick(40);
    for (int s = 0; s < TOTAL_SUBBANKS; s++)
      issue(6, OP_IOREAD, probe[s][0]);
    tick(100);
    for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
      if (!waiting(6, miss[s]))
        fail($sformatf("miss %h was answered while every way of its set was in flight", miss[s]));
      if (waiting(6, probe[s][0]))
        fail($sformatf("sub-bank %0d: I/O read %h found no entry with 14 in use", s, probe[s][0]));
    end
    if (model.region_log.size() != 0)
      fail($sformatf("%0d region INVALIDATEs while every way of the missed sets was in flight", model.region_log.size()));

    for (int s = 0; s < TOTAL_SUBBANKS; s++)
      issue(0, OP_READ, owned[s][HELD]);
    wait_invalidations(7, TOTAL_SUBBANKS * (HELD + 1));
    for (int s = 0; s < TOTAL_SUBBANKS; s++)
      issue(6, OP_IOREAD, probe[s][1]);
    tick(100);
    for (int s = 0; s < TOTAL_SUBBANKS; s++)
      if (!waiting(6, probe[s][1]))
        fail($sformatf("sub-bank %0d: I/O read %h took the entry kept for victims", s, probe[s][1]));

    chip[7].hold_acks = 0;
    wait_idle();
    apply_reset(16);
  endtask

  // With 13 READs of a sub-bank waiting for withheld acknowledgments, a miss
  // in a full set and a line miss of a split region are sent one cycle
  // apart. The miss's victim takes the last free entry, so the line miss is
  // decided with every entry in use. Its line set has a free way, so it
  // needs no victim and is answered at t + 9.
  task automatic line_miss_full_table();
    localparam int HELD = 13;
    bit [41:0] owned  [TOTAL_SUBBANKS][HELD];
    bit [41:0] member [TOTAL_SUBBANKS][4];
    bit [41:0] split  [TOTAL_SUBBANKS];

    for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
      for (int k = 0; k < HELD; k++) begin
        owned[s][k] = line_of(s, 8 * k + s, 120, 0);
        issue(7, OP_WRITE, owned[s][k]);
      end
      for (int k = 0; k < 4; k++) begin
        member[s][k] = line_of(s, 112 + s, 130 + k, 0);
        issue(1, OP_READ, member[s][k]);
      end
      split[s] = line_of(s, 128 + s, 135, 0);
      issue(2, OP_READ, split[s]);
      issue(3, OP_READ, split[s]);
    end
    wait_idle();
    for (int s = 0; s < TOTAL_SUBBANKS; s++)
      issue(4, OP_WRITE, split[s] + 1);
    wait_idle();

    chip[7].hold_acks = 1;
    for (int s = 0; s < TOTAL_SUBBANKS; s++)
      for (int k = 0; k < HELD; k++)
        issue(k % 6, OP_READ, owned[s][k]);
    wait_invalidations(7, TOTAL_SUBBANKS * HELD);

    model.latency_check = 1;
    for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
      longint start;
      start = cycle + 4;
      chip[5].push(request_flit(OP_READ, 8'h00, line_of(s, 112 + s, 136, 0)), start);
      chip[6].push(request_flit(OP_READ, 8'h00, split[s] + 2), start + 1);
      tick(50);
    end
    model.latency_check = 0;

    chip[7].hold_acks = 0;
    wait_idle();
    apply_reset(16);
  endtask

  // A request that stands at its sub-bank's head while row writes hold the
  // store port, and whose region the miss looked up just before it evicts,
  // is answered exactly once. Chiplet s alone drives sub-bank s with three
  // READs that each add a present line, a miss in a full set and a READ of
  // a member, in consecutive cycles. Each variant reads another member of
  // its own set, so one of them meets the victim whichever way the
  // pseudo-LRU picks.
  task automatic victim_behind_writes();
    localparam int MEMBERS = 4;
    bit [41:0] member  [TOTAL_SUBBANKS][MEMBERS][MEMBERS];
    bit [41:0] written [TOTAL_SUBBANKS][MEMBERS][3];

    for (int s = 0; s < TOTAL_SUBBANKS; s++)
      for (int v = 0; v < MEMBERS; v++) begin
        for (int k = 0; k < MEMBERS; k++) begin
          member[s][v][k] = line_of(s, 8 * v + s, 150 + k, 0);
          issue((s + 1) % PORTS, OP_READ, member[s][v][k]);
        end
        for (int k = 0; k < 3; k++) begin
          written[s][v][k] = line_of(s, 32 + 8 * k + s, 160 + v, 0);
          issue(s, OP_READ, written[s][v][k]);
        end
      end
    wait_idle();

    for (int v = 0; v < MEMBERS; v++) begin
      longint start;
      start = cycle + 4;
      for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
        for (int k = 0; k < 3; k++)
          chip[s].push(request_flit(OP_READ, 8'h00, written[s][v][k] + 1), start);
        chip[s].push(request_flit(OP_READ, 8'h00, line_of(s, 8 * v + s, 170, 0)), start);
        chip[s].push(request_flit(OP_READ, 8'h00, member[s][v][v] + 1), start);
      end
      wait_idle();
    end
    apply_reset(16);
  endtask

  // Region sets walked in every sub-bank at once. Chiplet s alone drives
  // sub-bank s, so the lookups of a sub-bank follow its issue order, at gaps
  // of 1 to 3 cycles with the two sets interleaved. A step touches two
  // members of each set, the second one mostly twice, and then misses once
  // in each set. With the 3-bit tree of each set the victim is never one of
  // the two regions used last. Every region has a sharer, so its eviction
  // shows as a region INVALIDATE.
  task automatic plru_walk(int steps);
    localparam int SETS = 2;
    int        set_of [SETS] = '{139, 167};
    bit [41:0] member [TOTAL_SUBBANKS][SETS][4];
    int        uses   [bit [41:0]];
    int        fresh;
    fresh = 0;

    for (int s = 0; s < TOTAL_SUBBANKS; s++)
      for (int p = 0; p < SETS; p++)
        for (int k = 0; k < 4; k++) begin
          member[s][p][k] = line_of(s, set_of[p], 200 + fresh, 0);
          fresh++;
          issue(7, OP_READ, member[s][p][k]);
        end
    wait_idle();

    for (int n = 0; n < steps; n++) begin
      int        recent [TOTAL_SUBBANKS][SETS][2];
      bit [41:0] miss   [TOTAL_SUBBANKS][SETS];
      longint    start;

      model.region_log.delete();
      start = cycle + 4;
      for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
        int     touches [SETS][$];
        int     order   [$];
        longint sent    [int];
        longint at;
        int     first_set;

        // Touches of each set, the last two distinct regions remembered
        for (int p = 0; p < SETS; p++) begin
          int a;
          int b;
          a = $urandom_range(3, 0);
          b = (a + 1 + $urandom_range(2, 0)) % 4;
          touches[p] = '{a, b};
          if ($urandom_range(7, 0) != 0)
            touches[p].push_back(b);
          recent[s][p] = '{b, a};
          foreach (touches[p][i])
            order.push_back(p);
        end
        order.shuffle();

        // A repeated region waits for its earlier request to complete, so
        // it is sent late enough to be looked up in its place
        at = start;
        foreach (order[i]) begin
          int        p;
          int        k;
          bit [41:0] line;
          p  = order[i];
          k  = touches[p].pop_front();
          at = at + $urandom_range(3, 1);
          if (sent.exists(4 * p + k) && at < sent[4 * p + k] + 16)
            at = sent[4 * p + k] + 16;
          sent[4 * p + k] = at;
          line = member[s][p][k];
          uses[line] = uses.exists(line) ? uses[line] + 1 : 1;
          chip[s].push(request_flit(OP_READ, 8'h00, {line[41:4], 4'(uses[line] % 16)}), at);
        end

        first_set = $urandom_range(1, 0);
        for (int q = 0; q < SETS; q++) begin
          int p;
          p  = q ^ first_set;
          at = at + $urandom_range(3, 1);
          miss[s][p] = line_of(s, set_of[p], 200 + fresh, 0);
          fresh++;
          chip[s].push(request_flit(OP_READ, 8'h00, miss[s][p]), at);
        end
      end
      wait_idle();

      for (int s = 0; s < TOTAL_SUBBANKS; s++)
        for (int p = 0; p < SETS; p++) begin
          int victim;
          int evicted;
          victim  = -1;
          evicted = 0;
          for (int k = 0; k < 4; k++) begin
            bit found;
            found = 0;
            foreach (model.region_log[i])
              if (model.region_log[i] == member[s][p][k][41:4])
                found = 1;
            if (found) begin
              victim = k;
              evicted++;
            end
          end
          if (evicted != 1) begin
            fail($sformatf("miss %h in a full set sent region INVALIDATEs to %0d members", miss[s][p], evicted));
            continue;
          end
          if (victim == recent[s][p][0] || victim == recent[s][p][1])
            fail($sformatf("miss %h evicted %h, one of the two regions used last",
                           miss[s][p], member[s][p][victim]));
          member[s][p][victim] = miss[s][p];
        end
    end
  endtask

  task automatic test_collisions();
    latency_test();
    latency_burst();
    apply_reset(16);
    dr2_full_table();
    apply_reset(16);
    dr3_split_merge();
    dr4_victim_write();
    dr6_withheld_grant();
    apply_reset(16);
    case1_eviction_after_grant();
    case2_full_table_victim();
    case4_merge_neighbour();
    line_set_pair();
    line_lru();
    inflight_limits();
    line_miss_full_table();
    victim_behind_writes();
    plru_walk(24);
  endtask

  // ---------------------------------------------------------------- ECC
  localparam bit [31:0] INJECT_LINE   = 32'h08;
  localparam bit [31:0] INJECT_DOUBLE = 32'h10;

  task automatic expect_errors(int count, string what);
    if (model.errors_seen != count)
      fail($sformatf("%s: %0d ERROR responses, expected %0d", what, model.errors_seen, count));
    model.errors_seen = 0;
  endtask

  // Region and line rewritten with a READ that changes them, then read back
  // exactly. Stored bit 0 is present[0] of a region and sharers[0] of a line.
  task automatic ecc_single_every_way();
    bit [41:0] region [TOTAL_SUBBANKS][4];
    bit [41:0] r      [TOTAL_SUBBANKS];
    bit [41:0] q      [TOTAL_SUBBANKS];
    bit [31:0] data;

    // Every way of one region set in each sub-bank
    for (int s = 0; s < TOTAL_SUBBANKS; s++)
      for (int k = 0; k < 4; k++) begin
        region[s][k] = line_of(s, 150 + s, 100 + k, 0);
        issue(7, OP_READ, region[s][k]);
      end
    wait_idle();
    cfg_write(0, CFG_ECC_CORRECTED, 32'h0);
    for (int s = 0; s < TOTAL_SUBBANKS; s++)
      for (int k = 0; k < 4; k++) begin
        cfg_write(0, CFG_INJECT, 32'(s));
        issue(1 + k, OP_READ, region[s][k]);
        wait_idle();
        issue(6, OP_IOREAD, region[s][k]);
        wait_idle();
      end

    // Both ways of one line set in each sub-bank, the second pair back to back
    for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
      r[s] = line_of(s, 160 + s, 104, 0);
      q[s] = line_of(s, 176 + s, 104, 0);
      issue(2, OP_READ, r[s]);
      issue(3, OP_READ, r[s]);
      issue(2, OP_READ, q[s]);
      issue(3, OP_READ, q[s]);
    end
    wait_idle();
    for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
      issue(4, OP_WRITE, r[s] + 1);
      issue(4, OP_WRITE, q[s] + 1);
    end
    wait_idle();
    for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
      cfg_write(0, CFG_INJECT, INJECT_LINE | 32'(s));
      issue(5, OP_READ, q[s] + 5);
      wait_idle();
      issue(6, OP_IOREAD, q[s] + 5);
      wait_idle();
      cfg_write(0, CFG_INJECT, INJECT_LINE | 32'(s));
      issue(5, OP_READ, r[s] + 5);
      wait_idle();
      issue(6, OP_IOREAD, r[s] + 5);
      issue(7, OP_IOREAD, q[s] + 5);
      wait_idle();
    end
    for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
      issue(1, OP_READ, r[s] + 6);
      issue(1, OP_READ, q[s] + 6);
    end
    wait_idle();
    for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
      issue(6, OP_IOREAD, r[s] + 6);
      issue(7, OP_IOREAD, q[s] + 6);
    end
    wait_idle();
    expect_errors(0, "single errors");

    // Each error is counted when read, and writes elsewhere keep the count
    model.corrected_min = 48;
    model.corrected_max = 1000;
    cfg_read(0, CFG_ECC_CORRECTED, data);
    cfg_write(0, CFG_SCRATCH, 32'h5);
    cfg_write(0, CFG_ECC_UNCORRECTABLE, 32'h0);
    cfg_write(0, CFG_PROTOCOL_ERRORS, 32'h0);
    cfg_read(0, CFG_ECC_CORRECTED, data);
  endtask

  // Double error in the last way written of a full region set
  task automatic ecc_double_region(int subbank, int set);
    bit [41:0] way [4];
    bit [41:0] other;
    bit [41:0] probe [TOTAL_SUBBANKS];
    bit [31:0] data;
    longint    start;

    for (int i = 0; i < 4; i++)
      way[i] = line_of(subbank, set, 81 + i, 0);
    other = line_of(subbank, set, 85, 0);
    for (int i = 1; i < 4; i++) begin
      issue(2, OP_WRITE, way[i]);
      wait_idle();
    end
    cfg_write(0, CFG_INJECT, INJECT_DOUBLE | 32'(subbank));

    // The armed injection waits for its own sub-bank and store
    for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
      probe[s] = line_of(s, 210 + s, 86 + subbank, 0);
      if (s != subbank)
        issue(3, OP_READ, probe[s]);
    end
    wait_idle();
    for (int s = 0; s < TOTAL_SUBBANKS; s++)
      if (s != subbank)
        issue(4, OP_IOREAD, probe[s]);
    wait_idle();
    expect_errors(0, "injection armed for another sub-bank");

    // Reads of the other ways right behind the errored write take the
    // written row through the bypass and rewrite their own rows, one of
    // which holds the error. They are served, and the error stays.
    start = cycle + 4;
    chip[1].push(request_flit(OP_WRITE, 8'h00, way[0]), start);
    for (int i = 0; i < 3; i++)
      chip[4].push(request_flit(OP_READ, 8'h00, way[1 + (i + subbank) % 3]), start + 1 + i);
    wait_idle();
    model.directory.lose_region(way[0]);
    model.uncorrectable_min = 0;
    model.uncorrectable_max = 1000;

    // Hits on the other ways rewrite both rows of the set, the errored way
    // included, and are served as usual
    for (int i = 1; i < 4; i++) begin
      issue(6, OP_READ, way[i]);
      wait_idle();
    end
    expect_errors(0, "hits beside a double error");
    model.uncorrectable_min = 1;
    cfg_read(0, CFG_ECC_UNCORRECTABLE, data);
    cfg_write(0, CFG_SCRATCH, 32'h6);
    cfg_write(0, CFG_ECC_CORRECTED, 32'h0);
    cfg_write(0, CFG_PROTOCOL_ERRORS, 32'h0);
    cfg_read(0, CFG_ECC_UNCORRECTABLE, data);
    cfg_write(0, CFG_ECC_UNCORRECTABLE, 32'h0);

    // Misses in the set get ERROR, and the set is left as it was
    issue(4, OP_IOREAD, way[0]);
    wait_idle();
    issue(3, OP_READ, way[0]);
    wait_idle();
    issue(5, OP_WRITE, other);
    wait_idle();
    issue(5, OP_READ, other);
    wait_idle();
    issue(7, OP_EVICT, other);
    wait_idle();
    expect_errors(5, "misses in a set with a double error");
    model.uncorrectable_min = 1;
    model.uncorrectable_max = 1000;
    cfg_read(0, CFG_ECC_UNCORRECTABLE, data);
    for (int i = 1; i < 4; i++) begin
      issue(7, OP_IOREAD, way[i]);
      issue(2, OP_READ, way[i]);
    end
    wait_idle();
    issue(1, OP_WRITE, way[2]);
    wait_idle();
    expect_errors(0, "hits after the misses");
  endtask

  // Every request of the previous step answered, without the quiet wait
  task automatic wait_answered(int limit = 2000);
    int waited;
    waited = 0;
    while (!all_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("requests not answered in %0d cycles (%0d outstanding)", limit, model.outstanding()));
        finish_run();
      end
    end
  endtask

  // Upsets asked of the macro models, taken at their next unwritten edge
  task automatic wait_upsets();
    int waited;
    waited = 0;
    while (upsets != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 4) begin
        fail($sformatf("%0d upsets not taken by the macro models", upsets));
        finish_run();
      end
    end
  endtask

  // A single error on each of the 64 stored bits of each region way and
  // line way, in every sub-bank at once, put into the SRAM by its model. A
  // read that does not write leaves the error in place, so the I/O read and
  // the update behind it both count it. The I/O read of line k shows present
  // bit k, the other fields show in every I/O read, and the stored word after
  // the update shows every bit of the corrected entry.
  localparam int EVERY_BIT_SET = 100;

  task automatic ecc_every_bit();
    bit [41:0] region [TOTAL_SUBBANKS][4];
    int        region_way [TOTAL_SUBBANKS][4];
    bit        extended [TOTAL_SUBBANKS][4];
    bit [41:0] r [TOTAL_SUBBANKS];
    bit [41:0] q [TOTAL_SUBBANKS];
    bit [41:0] line_at [TOTAL_SUBBANKS][2];
    bit        added [TOTAL_SUBBANKS][2];
    bit [63:0] stored [TOTAL_SUBBANKS];
    bit [31:0] data;
    int        corrected;
    int        batches;

    // Four exclusive regions of chiplet 6 in one set, and two split regions
    // whose line 0 entries fill one line set
    for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
      for (int k = 0; k < 4; k++) begin
        region[s][k]   = line_of(s, EVERY_BIT_SET + s, 120 + k, 0);
        extended[s][k] = 1'b0;
        issue(6, OP_WRITE, region[s][k]);
      end
      r[s] = line_of(s, 160 + s, 104, 0);
      q[s] = line_of(s, 176 + s, 104, 0);
      issue(2, OP_READ, r[s]);
      issue(3, OP_READ, r[s]);
      issue(2, OP_READ, q[s]);
      issue(3, OP_READ, q[s]);
    end
    wait_idle();
    for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
      issue(4, OP_WRITE, r[s] + 1);
      issue(4, OP_WRITE, q[s] + 1);
    end
    wait_idle();

    // Find each entry's way, and see that it is stored as the entry formats give
    for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
      for (int w = 0; w < 4; w++)
        region_way[s][w] = -1;
      for (int k = 0; k < 4; k++)
        for (int w = 0; w < 4; w++)
          if (region_word(s, w, EVERY_BIT_SET + s)
              == ecc_encode({region[s][k][41:12], REGION_EXCLUSIVE, 8'b0100_0000, 16'h0001}))
            region_way[s][w] = k;
      for (int w = 0; w < 4; w++)
        if (region_way[s][w] < 0)
          fail($sformatf("sub-bank %0d set %0d way %0d holds %h, none of the four regions written",
                         s, EVERY_BIT_SET + s, w, region_word(s, w, EVERY_BIT_SET + s)));
      for (int w = 0; w < 2; w++) begin
        added[s][w] = 1'b0;
        if (line_word(s, w, r[s][7:0]) == ecc_encode({12'd0, r[s][41:8], LINE_SHARED, 8'b0000_1100}))
          line_at[s][w] = r[s];
        else if (line_word(s, w, r[s][7:0]) == ecc_encode({12'd0, q[s][41:8], LINE_SHARED, 8'b0000_1100}))
          line_at[s][w] = q[s];
        else
          fail($sformatf("sub-bank %0d line set %0d way %0d holds %h, neither line entry written",
                         s, r[s][7:0], w, line_word(s, w, r[s][7:0])));
      end
    end
    if (model.errors != 0)
      return;

    cfg_write(0, CFG_ECC_CORRECTED, 32'h0);
    corrected    = 0;
    batches      = 0;
    upsets_taken = 0;

    // Region ways. The update extends or trims the region in the other way
    // of the row, which writes the errored way back as it was before.
    for (int w = 0; w < 4; w++)
      for (int b = 0; b < 64; b++) begin
        for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
          stored[s] = region_word(s, w, EVERY_BIT_SET + s);
          region_upset(s, w, EVERY_BIT_SET + s, b);
        end
        wait_upsets();
        batches++;
        for (int s = 0; s < TOTAL_SUBBANKS; s++)
          issue(s, OP_IOREAD, region[s][region_way[s][w]] + ((b < 16) ? b : 0));
        wait_answered();
        for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
          int k;
          k = region_way[s][w ^ 1];
          issue(6, extended[s][k] ? OP_EVICT : OP_WRITE, region[s][k] + 1);
          extended[s][k] = !extended[s][k];
        end
        wait_answered();
        tick(2);
        for (int s = 0; s < TOTAL_SUBBANKS; s++)
          if (region_word(s, w, EVERY_BIT_SET + s) != stored[s])
            fail($sformatf("sub-bank %0d region way %0d, stored bit %0d in error: written back as %h, stored before %h",
                           s, w, b, region_word(s, w, EVERY_BIT_SET + s), stored[s]));
        corrected += 2 * TOTAL_SUBBANKS;
        model.corrected_min = corrected;
        model.corrected_max = corrected;
        cfg_read(0, CFG_ECC_CORRECTED, data);
      end

    // Line ways. Chiplet 5 joins and leaves the errored entry in turn, and
    // the rewritten word must be the code of the updated entry.
    for (int w = 0; w < 2; w++)
      for (int b = 0; b < 64; b++) begin
        for (int s = 0; s < TOTAL_SUBBANKS; s++)
          line_upset(s, w, r[s][7:0], b);
        wait_upsets();
        batches++;
        for (int s = 0; s < TOTAL_SUBBANKS; s++)
          issue(s, OP_IOREAD, line_at[s][w]);
        wait_answered();
        for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
          issue(5, added[s][w] ? OP_EVICT : OP_READ, line_at[s][w]);
          added[s][w] = !added[s][w];
        end
        wait_answered();
        tick(2);
        for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
          bit [63:0] expected;
          expected = ecc_encode({12'd0, line_at[s][w][41:8], LINE_SHARED, added[s][w] ? 8'b0010_1100 : 8'b0000_1100});
          if (line_word(s, w, r[s][7:0]) != expected)
            fail($sformatf("sub-bank %0d line way %0d, stored bit %0d in error: written as %h, expected %h",
                           s, w, b, line_word(s, w, r[s][7:0]), expected));
        end
        corrected += 2 * TOTAL_SUBBANKS;
        model.corrected_min = corrected;
        model.corrected_max = corrected;
        cfg_read(0, CFG_ECC_CORRECTED, data);
      end

    // Nothing was taken as a double error, and every entry reads back exactly
    $display("NOTE single errors: %0d upsets in %0d batches, ECC_CORRECTED %0d", upsets_taken, batches, data);
    cfg_read(0, CFG_ECC_UNCORRECTABLE, data);
    for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
      for (int k = 0; k < 4; k++)
        issue(7, OP_IOREAD, region[s][k]);
      issue(7, OP_IOREAD, r[s]);
      issue(7, OP_IOREAD, q[s]);
    end
    wait_idle();
    expect_errors(0, "single errors on every stored bit");
  endtask

  task automatic test_ecc();
    bit [31:0] data;
    bit [41:0] a;
    bit [41:0] r;
    bit [41:0] q;
    bit [41:0] probe;

    // Single error in the region store, corrected and written back
    a = line_of(2, 33, 80, 0);
    cfg_write(0, CFG_INJECT, 32'(2));
    cfg_read(0, CFG_INJECT, data);
    issue(1, OP_WRITE, a);
    wait_idle();
    issue(3, OP_READ, a);
    wait_idle();
    issue(4, OP_IOREAD, a);
    wait_idle();
    model.corrected_min = 1;
    model.corrected_max = 3;
    cfg_read(0, CFG_ECC_CORRECTED, data);
    cfg_write(0, CFG_ECC_CORRECTED, 32'h1);
    cfg_read(0, CFG_ECC_CORRECTED, data);

    ecc_single_every_way();
    apply_reset(16);

    ecc_double_region(5, 44);
    ecc_double_region(4, 45);
    ecc_double_region(0, 46);

    // Double error in a line entry, beside a split region of the same line sets
    r = line_of(0, 55, 82, 0);
    q = line_of(0, 71, 84, 0);
    for (int k = 0; k < 2; k++) begin
      bit [41:0] base;
      base = k ? q : r;
      issue(2, OP_READ, base);
      issue(3, OP_READ, base);
      wait_idle();
      issue(4, OP_WRITE, base + 1);
      wait_idle();
    end
    issue(5, OP_READ, q + 5);
    wait_idle();
    cfg_write(0, CFG_INJECT, INJECT_DOUBLE | INJECT_LINE);
    probe = line_of(0, 218, 87, 0);
    issue(3, OP_READ, probe);
    wait_idle();
    issue(4, OP_IOREAD, probe);
    wait_idle();
    expect_errors(0, "line injection armed, region written");
    issue(5, OP_READ, r + 5);
    wait_idle();
    model.directory.lose_line(r + 5);
    issue(6, OP_READ, r + 5);
    wait_idle();
    expect_errors(1, "line entry with a double error");

    // A hit on the other way of the line set is served, and a miss is not
    issue(7, OP_WRITE, q + 5);
    wait_idle();
    issue(6, OP_IOREAD, r + 5);
    issue(7, OP_IOREAD, r + 1);
    issue(1, OP_IOREAD, r);
    wait_idle();
    issue(7, OP_EVICT, q + 5);
    wait_idle();
    issue(3, OP_READ, q + 5);
    wait_idle();
    issue(2, OP_WRITE, q);
    wait_idle();
    expect_errors(2, "line misses beside a double error");

    // Single error in a line entry is corrected
    r = line_of(7, 66, 83, 0);
    issue(2, OP_READ, r);
    issue(3, OP_READ, r);
    wait_idle();
    issue(4, OP_WRITE, r + 1);
    wait_idle();
    cfg_write(0, CFG_ECC_CORRECTED, 32'h0);
    cfg_write(0, CFG_INJECT, INJECT_LINE | 32'(7));
    issue(5, OP_READ, r + 5);
    wait_idle();
    issue(6, OP_READ, r + 5);
    wait_idle();
    issue(1, OP_IOREAD, r + 5);
    wait_idle();
    model.corrected_min = 1;
    model.corrected_max = 3;
    cfg_read(0, CFG_ECC_CORRECTED, data);
    expect_errors(0, "single error in a line entry");

    // Status flags in the test register
    tap_expect(8'h00, 8'b0011_1000, 8'b1111_1111, "after ECC errors");

    apply_reset(16);
    ecc_every_bit();
    tap_expect(8'h00, 8'b0001_1000, 8'b1111_1111, "after single errors on every stored bit");
  endtask

  // ---------------------------------------------------------------- credits
  // Chiplet 7 holds twelve exclusive regions and a full set in every
  // sub-bank, then stops taking flits, so every invalidation request waits
  // at the top. Thirteen region-scope invalidation requests with and without
  // a grant a sub-bank, more than the buffers up to the top hold, pile up
  // until chiplet 7 drains again.
  task automatic invalidation_backpressure();
    localparam int OWNED = 12;
    bit [41:0] owned  [TOTAL_SUBBANKS][OWNED];
    bit [41:0] shared [TOTAL_SUBBANKS][5];

    for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
      for (int k = 0; k < OWNED; k++) begin
        owned[s][k] = line_of(s, (k < 6) ? 16 + 8 * k + s : 160 + 8 * (k - 6) + s, 95, 0);
        issue(7, OP_WRITE, owned[s][k]);
      end
      for (int k = 0; k < 5; k++) begin
        shared[s][k] = line_of(s, 64 + s, 96 + k, 0);
        if (k < 4)
          issue(7, OP_READ, shared[s][k]);
      end
    end
    wait_idle();

    chip[7].hold_egress = 1;
    for (int i = 0; i < chip[7].egress_size; i++)
      issue(7, OP_IOREAD, owned[i % TOTAL_SUBBANKS][0] + 1);
    tick(60);
    for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
      for (int k = 0; k < OWNED; k++)
        issue(k % 6, OP_READ, owned[s][k]);
      issue(6, OP_READ, shared[s][4]);
    end
    tick(300);
    for (int k = 0; k < 6; k++)
      if (model.chiplet_outstanding(k) == 0)
        fail($sformatf("chiplet %0d was granted while the owner took no INVALIDATE", k));
    chip[7].hold_egress = 0;
    wait_idle();
  endtask

  // ---------------------------------------------------------------- acknowledgment credits
  // Chiplet 5 fills its egress buffer and withholds it while it writes
  // twelve lines of chiplets 0 to 2, so its grants wait at the top. Then
  // chiplets 6 and 7 write twelve more of their lines, and the hold lasts
  // 300 cycles more. Every ACK of chiplets 0 to 2 must still be taken and
  // its credit returned in time.
  task automatic acks_past_withheld_egress();
    localparam int LINES = 24;
    bit [41:0] owned [LINES];

    apply_reset(16);
    for (int k = 0; k < LINES; k++) begin
      owned[k] = line_of(k % TOTAL_SUBBANKS, 168 + k, 97, 0);
      issue(k % 3, OP_WRITE, owned[k]);
    end
    wait_idle();

    chip[5].hold_egress = 1;
    for (int i = 0; i < chip[5].egress_size; i++)
      issue(5, OP_IOREAD, line_of(i % TOTAL_SUBBANKS, 232 + i, 97, 0));
    tick(60);
    for (int k = 0; k < LINES / 2; k++)
      issue(5, OP_WRITE, owned[k]);
    tick(60);
    for (int k = LINES / 2; k < LINES; k++)
      issue(6 + k % 2, OP_WRITE, owned[k]);
    tick(300);
    chip[5].hold_egress = 0;
    wait_idle();
  endtask

  // Chiplet 3 gives the block one egress credit and keeps an INVALIDATE in
  // its buffer entry until it has sent the ACK. It owns 31 regions and every
  // other chiplet five. Chiplet 3 then writes the other chiplets' lines
  // while they write its own, a request every two cycles. Grants to chiplet
  // 3 wait for its one entry, which waits for an acknowledgment credit, so
  // the block must take ACKs whatever its egress ports hold.
  task automatic acks_past_full_egress();
    localparam int MINE   = 31;
    localparam int THEIRS = 5;
    int        others [PORTS - 1];
    bit [41:0] mine   [MINE];
    bit [41:0] theirs [$];
    longint    start;

    chip[3].egress_size     = 1;
    chip[3].ack_frees_entry = 1;
    chip[3].consume_percent = 50;
    for (int c = 0; c < PORTS; c++)
      chip[c].ack_delay_max = 1;
    apply_reset(16);

    for (int n = 0; n < PORTS - 1; n++)
      others[n] = (n < 3) ? n : n + 1;
    for (int k = 0; k < MINE; k++) begin
      mine[k] = line_of(k % TOTAL_SUBBANKS, 200 + k, 98, 0);
      issue(3, OP_WRITE, mine[k]);
    end
    foreach (others[n])
      for (int k = 0; k < THEIRS; k++) begin
        theirs.push_back(line_of((n + 3 * k) % TOTAL_SUBBANKS, 64 + THEIRS * n + k, 98, 0));
        issue(others[n], OP_WRITE, theirs[$]);
      end
    wait_idle();

    start = cycle + 4;
    foreach (theirs[i])
      chip[3].push(request_flit(OP_WRITE, 8'h00, theirs[i]), start + 2 * i);
    for (int k = 0; k < MINE; k++)
      chip[others[k % (PORTS - 1)]].push(request_flit(OP_WRITE, 8'h00, mine[k]), start + 2 * (k + k / 7));
    for (int waited = 0; !all_idle(); waited++) begin
      if (waited == 2000) begin
        int unanswered;
        unanswered = 0;
        for (int c = 0; c < PORTS; c++)
          unanswered += model.chiplet_outstanding(c);
        fail($sformatf("%0d requests unanswered 2000 cycles after the crossing writes", unanswered));
        dump_state();
        finish_run();
      end
      @(posedge clk);
    end
    wait_idle();

    chip[3].egress_size     = 8;
    chip[3].ack_frees_entry = 0;
    chip[3].consume_percent = 100;
    for (int c = 0; c < PORTS; c++)
      chip[c].ack_delay_max = 0;
  endtask

  // ---------------------------------------------------------------- grant readout order
  // Outstanding index of each region's INVALIDATE, the sample of its last
  // ACK, and the grants leaving on the watched port, one list a half
  localparam int READOUT_WRITER = 7;
  localparam int READOUT_LOCALS = 1 << (SUBBANK_BITS + INFLIGHT_BITS - 1);

  bit     readout_watch = 1'b0;
  int     readout_index [bit [37:0]];
  longint readout_acked [int];
  int     readout_seen  [2][$];

  function automatic void watch_readout();
    int c;
    if (!readout_watch)
      return;
    for (int i = 0; i < PORTS; i++) begin
      if (tx_valid[i] === 1'b1 && tx_flit[i][95:92] == OP_INVALIDATE)
        readout_index[tx_flit[i][83:46]] = int'(tx_flit[i][91:84]);
      if (chip[i].out_valid && chip[i].out_flit[95:92] == OP_ACK)
        readout_acked[int'(chip[i].out_flit[91:84])] = cycle + 1;
    end
    c = READOUT_WRITER;
    if (tx_valid[c] === 1'b1 && tx_flit[c][95:92] == OP_GRANT_EXCLUSIVE && readout_index.exists(tx_flit[c][83:46])) begin
      int index;
      index = readout_index[tx_flit[c][83:46]];
      readout_seen[index % 2].push_back(index);
    end
  endfunction

  function automatic string index_list(int indices [$]);
    string text;
    text = "";
    foreach (indices[i])
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", indices[i])};
    return text;
  endfunction

  function automatic bit same_list(int a [$], int b [$]);
    if (a.size() != b.size())
      return 0;
    foreach (a[i])
      if (a[i] != b[i])
        return 0;
    return 1;
  endfunction

  // One batch: chiplet 7 fills and withholds its egress buffer, then writes
  // the lines, one every four cycles, so that the acknowledgments of a half
  // arrive in distinct cycles and the four grants queued first are known.
  // last[h] is the local index (outstanding index bits 6:1) read last from
  // the waiting grants of half h, or -1 after rst_n. held returns the local
  // indices that waited in half 0.
  task automatic readout_batch(int batch, bit [41:0] lines [$], inout int last [2], output int held [$]);
    localparam int WRITER = READOUT_WRITER;
    localparam int QUEUED = 4;
    int     expected [2][$];
    int     waited;
    int     received;
    longint start;

    held.delete();
    received = chip[WRITER].flits_received;
    chip[WRITER].hold_egress = 1;
    for (int i = 0; i < chip[WRITER].egress_size; i++)
      issue(WRITER, OP_IOREAD, line_of(i % TOTAL_SUBBANKS, 232 + i, 103 + batch, 0));
    tick(60);

    readout_index.delete();
    readout_acked.delete();
    for (int h = 0; h < 2; h++)
      readout_seen[h].delete();
    readout_watch = 1;
    start = cycle + 4;
    foreach (lines[n])
      chip[WRITER].push(request_flit(OP_WRITE, 8'h00, lines[n]), start + 4 * n);
    for (waited = 0; readout_acked.num() < lines.size() && waited < 2000; waited++)
      @(posedge clk);
    tick(20);
    if (readout_index.num() != lines.size() || readout_acked.num() != lines.size()) begin
      fail($sformatf("grant readout, batch %0d: %0d INVALIDATEs and %0d acknowledged for %0d writes",
                     batch, readout_index.num(), readout_acked.num(), lines.size()));
      chip[WRITER].hold_egress = 0;
      wait_idle();
      readout_watch = 0;
      return;
    end
    if (chip[WRITER].flits_received - received != chip[WRITER].egress_size)
      fail($sformatf("grant readout, batch %0d: chiplet %0d received %0d flits while it withheld %0d entries",
                     batch, WRITER, chip[WRITER].flits_received - received, chip[WRITER].egress_size));

    // Expected order of each half: the first four completed in their order,
    // then the waiting ones round robin from the last one read
    for (int h = 0; h < 2; h++) begin
      int     done    [$];
      int     waiting [$];
      longint previous;
      foreach (readout_index[region])
        if (readout_index[region] % 2 == h)
          done.push_back(readout_index[region]);
      done.sort() with (readout_acked[item]);
      previous = -1;
      foreach (done[i]) begin
        if (readout_acked[done[i]] == previous)
          fail($sformatf("grant readout, batch %0d: two acknowledgments of half %0d sampled at cycle %0d",
                         batch, h, previous));
        previous = readout_acked[done[i]];
        if (i < QUEUED) begin
          expected[h].push_back(done[i]);
        end else begin
          waiting.push_back(done[i]);
          if (h == 0)
            held.push_back(done[i] / 2);
        end
      end
      while (waiting.size() != 0) begin
        int pick;
        int best;
        pick = 0;
        best = 0;
        foreach (waiting[i]) begin
          int key;
          key = (waiting[i] / 2 > last[h]) ? waiting[i] / 2 : waiting[i] / 2 + READOUT_LOCALS;
          if (i == 0 || key < best) begin
            pick = i;
            best = key;
          end
        end
        expected[h].push_back(waiting[pick]);
        last[h] = waiting[pick] / 2;
        waiting.delete(pick);
      end
    end

    chip[WRITER].hold_egress = 0;
    wait_idle();
    readout_watch = 0;

    for (int h = 0; h < 2; h++) begin
      $display("NOTE grant readout, batch %0d, half %0d: %s", batch, h, index_list(readout_seen[h]));
      if (!same_list(readout_seen[h], expected[h]))
        fail($sformatf("grant readout, batch %0d, half %0d: grants left with outstanding indices %s, expected %s",
                       batch, h, index_list(readout_seen[h]), index_list(expected[h])));
    end
  endtask

  // Chiplets 0 to 6 own one region for each write of chiplet 7, each in a
  // set of its own. Batch 0 writes three lines in every sub-bank, so the
  // last grant read in half 0 is one of sub-bank 6, above local index 23.
  // Batch 1 then has grants of half 0 waiting on both sides of that index,
  // and between 23 and it (sub-bank 2 from in-flight entry 8, and sub-bank
  // 4). The counts assume 8 sub-banks, where the run is made.
  task automatic readout_order();
    int        counts [2][8] = '{'{3, 3, 3, 3, 3, 3, 3, 3}, '{6, 3, 12, 3, 10, 3, 6, 3}};
    bit [41:0] lines  [2][$];
    int        last   [2] = '{-1, -1};
    int        held   [$];
    int        pointer;
    int        set;
    bit        between;
    bit        outside;

    apply_reset(16);
    set = 16;
    for (int b = 0; b < 2; b++)
      for (int round = 0; round < 16; round++)
        for (int s = 0; s < 8; s++)
          if (round < counts[b][s]) begin
            lines[b].push_back(line_of(s, set, 101 + b, 0));
            issue(set % 7, OP_WRITE, lines[b][$]);
            set++;
          end
    wait_idle();

    readout_batch(0, lines[0], last, held);
    pointer = last[0];
    readout_batch(1, lines[1], last, held);

    // The batches must reach the case they are made for
    between = 0;
    outside = 0;
    foreach (held[i]) begin
      if (held[i] > 23 && held[i] < pointer)
        between = 1;
      else if (held[i] <= 23 || held[i] > pointer)
        outside = 1;
    end
    if (pointer <= 23 || !between || !outside)
      fail($sformatf("grant readout: batch 0 ended at local index %0d of half 0, and batch 1 held %s, none between 23 and it or none elsewhere",
                     pointer, index_list(held)));
  endtask

  task automatic test_credits();
    bit [31:0] data;

    // Every initial egress credit is used, up to 15. One chiplet at a time,
    // because a response held at the top also holds back the responses
    // behind it from the same sub-bank.
    chip[3].egress_size = 4;
    chip[5].egress_size = 15;
    chip[3].hold_egress = 1;
    chip[5].hold_egress = 1;
    apply_reset(16);
    for (int i = 0; i < 6; i++)
      issue(3, OP_READ, line_of(i, 130 + i, 90, 0));
    tick(200);
    if (chip[3].flits_received != 4)
      fail($sformatf("chiplet 3 with 4 egress credits received %0d flits", chip[3].flits_received));
    chip[3].hold_egress = 0;
    wait_idle();
    for (int i = 0; i < 17; i++)
      issue(5, OP_IOREAD, line_of(i % TOTAL_SUBBANKS, 140 + i, 91, 0));
    tick(200);
    if (chip[5].flits_received != 15)
      fail($sformatf("chiplet 5 with 15 egress credits received %0d flits", chip[5].flits_received));
    chip[5].hold_egress = 0;
    wait_idle();
    invalidation_backpressure();

    // Egress withheld under traffic, so ingress fills, then released
    exact_pool(6, 4);
    generator = GEN_RANDOM;
    gen_left  = 1 << 30;
    gen_rate  = 100;
    gen_depth = 8;
    tick(200);
    for (int c = 0; c < PORTS; c++)
      chip[c].hold_egress = 1;
    tick(300);
    for (int c = 0; c < PORTS; c++)
      chip[c].hold_egress = 0;

    // Configuration packets and bad opcodes in mid-traffic
    gen_chiplets = 8'h7F;
    for (int i = 0; i < 4; i++) begin
      cfg_write(7, CFG_SCRATCH, $urandom);
      cfg_read(7, CFG_SCRATCH, data);
      cfg_read(7, CFG_ID, data);
      cfg_read(7, CFG_STATUS, data);
    end
    cfg_write(7, CFG_ID, 32'h0);
    cfg_read(7, CFG_ID, data);
    cfg_write(7, 8'h07, 32'h1234_5678);
    cfg_read(7, 8'h07, data);
    cfg_read(7, 8'hFF, data);
    chip[7].push(config_flit(4'h0, 8'h00, 32'h0));
    chip[7].push(config_flit(4'h7, 8'h00, 32'h0));
    chip[7].push(config_flit(4'h9, 8'h00, 32'h0));
    chip[7].push(config_flit(4'hF, 8'h00, 32'h0));
    tick(100);
    generator = GEN_OFF;
    gen_chiplets = 8'hFF;
    wait_idle();
    cfg_read(7, CFG_PROTOCOL_ERRORS, data);
    cfg_write(7, CFG_PROTOCOL_ERRORS, 32'h0);
    cfg_read(7, CFG_PROTOCOL_ERRORS, data);

    // Protocol error counter saturates at 0xFFFF
    for (int c = 0; c < PORTS; c++)
      for (int i = 0; i < 8200; i++)
        chip[c].push(config_flit((i % 2 == 0) ? 4'h0 : 4'hF, 8'h00, 32'h0));
    wait_idle();
    tick(20);
    cfg_read(7, CFG_PROTOCOL_ERRORS, data);
    cfg_write(7, CFG_PROTOCOL_ERRORS, 32'h0);
    cfg_read(7, CFG_PROTOCOL_ERRORS, data);

    // Acknowledgments while egress buffers stay full. The hold that ends
    // comes first, because the other can hang the block for good.
    acks_past_withheld_egress();
    acks_past_full_egress();

    // Order of waiting grants, two batches in one reset
    readout_order();
  endtask

  // ---------------------------------------------------------------- test register
  task automatic test_tap();
    bit [7:0]  shifted;
    bit [31:0] data;

    // Capture after the sweep, then a shift through
    repeat (4) @(posedge tck);
    tap_expect(8'hA0, 8'b0000_1000, 8'hFF, "after the sweep");
    tap_shift_through(8'h5C, shifted);
    if (shifted !== 8'hA0)
      fail($sformatf("test register shifted out %h, expected a0", shifted));

    // Protocol error flag
    chip[2].push(config_flit(4'hC, 8'h00, 32'h0));
    wait_idle();
    tick(20);
    tap_expect(8'h00, 8'b0100_1000, 8'hFF, "after a bad opcode");
    cfg_read(2, CFG_PROTOCOL_ERRORS, data);

    // Capture mode holds rst_n off, so the block keeps its state
    set_mode(3'b010);
    start_clk();
    tap_expect(8'h02, 8'b0100_1010, 8'hFF, "in capture mode");
    @(negedge clk);
    rst_n = 1'b0;
    tick(20);
    @(negedge clk);
    rst_n = 1'b1;
    tick(400);
    issue(1, OP_READ, line_of(1, 9, 3, 0));
    issue(2, OP_IOREAD, line_of(1, 9, 3, 0));
    wait_idle();

    // Back to functional mode, then a reset
    set_mode(3'b000);
    start_clk();
    apply_reset(16);
    tap_expect(8'h00, 8'b0000_1000, 8'hFF, "after rst_n");
    exact_pool(4, 2);
    run_random_traffic(200);
    wait_idle();

    // tap_reset with tck stopped returns the block to functional mode
    set_mode(3'b111);
    tck_run = 0;
    wait (tck === 1'b0);
    #7.0;
    pulse_tap_reset(10.0);
    #13.0;
    tck_run = 1;
    start_clk();
    apply_reset(16);
    tap_expect(8'h00, 8'b0000_1000, 8'hFF, "after tap_reset with tck stopped");
    run_random_traffic(200);

    // tap_reset in functional mode changes nothing in the clk domain
    generator = GEN_RANDOM;
    gen_left  = 300;
    tick(50);
    @(posedge tck);
    #3.0;
    pulse_tap_reset(20.0);
    run_random_traffic(300);
    wait_idle();
    tap_expect(8'h00, 8'b0000_1000, 8'hFF, "after tap_reset in functional mode");
  endtask

  // ---------------------------------------------------------------- shift
  task automatic test_shift();
    int shifts;
    shifts = 2000;
    void'($value$plusargs("shifts=%d", shifts));
    exact_pool(4, 4);
    run_random_traffic(200);
    wait_idle();

    set_mode(3'b111);
    shift_run = 1;
    for (int i = 0; i < shifts; i++) begin
      @(negedge shift_clk);
      scan_in = {$urandom, $urandom};
    end
    stop_clocks();
    scan_in = '0;
    tap_expect(8'h00, 8'b0000_0111, 8'b0000_0111, "in shift mode");

    start_clk();
    apply_reset(16);
    tap_expect(8'h00, 8'b0000_1000, 8'hFF, "after shift and rst_n");
    run_random_traffic(300);
    wait_idle();
  endtask

  // ---------------------------------------------------------------- resets
  task automatic test_resets();
    bit [7:0] captured;

    // rst_n alone in mid-traffic, stray flits while in reset
    exact_pool(4, 4);
    stray_enable = 1;
    for (int i = 0; i < 3; i++) begin
      generator = GEN_RANDOM;
      gen_left  = 1 << 30;
      gen_rate  = 80;
      gen_depth = 4;
      tick(150 + 37 * i);
      apply_reset(16 + i);
      tick(100);
      generator = GEN_OFF;
      wait_idle();
    end
    stray_enable = 0;

    // A request in the first cycle after the sweep
    @(negedge clk);
    rst_n = 1'b0;
    model.reset();
    tick(16);
    @(negedge clk);
    rst_n = 1'b1;
    for (int c = 0; c < PORTS; c++)
      issue(c, OP_READ, line_of(c, 150 + c, 92, 0));
    wait_credits();
    wait_idle();
    for (int c = 0; c < PORTS; c++)
      if (chip[c].first_send_cycle != chip[c].first_credit_cycle + 1)
        fail($sformatf("chiplet %0d sent its first request at cycle %0d, first credit at %0d",
                       c, chip[c].first_send_cycle, chip[c].first_credit_cycle));

    // tap_reset alone at its minimum, tck stopped and running
    tck_run = 0;
    wait (tck === 1'b0);
    generator = GEN_RANDOM;
    gen_left  = 400;
    tick(40);
    pulse_tap_reset(10.0);
    tck_run = 1;
    tick(40);
    @(posedge tck);
    pulse_tap_reset(20.0);
    run_random_traffic(400);
    wait_idle();

    // Both together at their minimum lengths, from functional mode
    @(negedge clk);
    rst_n = 1'b0;
    model.reset();
    tap_reset = 1'b1;
    #20.0;
    tap_reset = 1'b0;
    tick(16);
    @(negedge clk);
    rst_n = 1'b1;
    wait_credits();
    run_random_traffic(200);
    wait_idle();

    // Both together from capture mode, clocks stopped while the mode changes
    set_mode(3'b010);
    rst_n = 1'b0;
    model.reset();
    pulse_tap_reset(10.0);
    start_clk();
    tick(16);
    @(negedge clk);
    rst_n = 1'b1;
    wait_credits();
    run_random_traffic(200);
    wait_idle();

    // rst_n in each cycle after an update and around a capture
    for (int phase = 0; phase < 8; phase++) begin
      fork
        tap_access(8'h00, captured);
        begin
          wait (tap_update === 1'b1);
          @(negedge tck);
          tick(phase);
          apply_reset(16, 0);
        end
      join
      wait_credits();
      issue(phase, OP_WRITE, line_of(phase, 160, 93, phase));
      wait_idle();
    end
    for (int phase = 0; phase < 8; phase++) begin
      fork
        tap_access(8'h00, captured);
        begin
          tick(phase * 3);
          apply_reset(16, 0);
        end
      join
      if (captured[2:0] !== 3'b000 || captured[7] !== 1'b0 || ^captured === 1'bx)
        fail($sformatf("capture around rst_n gave %b", captured));
      wait_credits();
      repeat (4) @(posedge tck);
      tap_expect(8'h00, 8'b0000_1000, 8'hFF, "after rst_n around a capture");
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($urandom(seed));

    // Start with every clock stopped low and force the functional mode,
    // because the update stage powers up in any state. rst_n falls after
    // time 0 so that asynchronous resets see an edge.
    #0.5;
    map_macros();
    rst_n = 1'b0;
    #0.5;
    pulse_tap_reset(10.0);
    #5.0;
    tck_run = 1;
    start_clk();
    apply_reset(20);
    tdo_check = 1;

    case (test_name)
      "workload":   test_workload();
      "mixed":      test_mixed();
      "shift":      test_shift();
      "resets":     test_resets();
      "tap":        test_tap();
      "collisions": test_collisions();
      "ecc":        test_ecc();
      "credits":    test_credits();
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    finish_run();
  end

endmodule
