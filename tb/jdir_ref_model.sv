// ============================================================================
// jdir_ref_model.sv : directory reference model and scoreboard
// ============================================================================

package jdir_ref_model_pkg;

  import jdir_pkg::*;
  import jdir_chiplet_pkg::*;

  // Request sampled at edge t, answer sampled at edge t + 9 without contention
  localparam int LOOKUP_LATENCY = 9;

  // ==========================================================================
  // Address helpers
  // ==========================================================================

  function automatic bit [SUBBANK_BITS-1:0] subbank_of(bit [41:0] line);
    bit [37:0]             region;
    bit [SUBBANK_BITS-1:0] fold;
    region = line[41:4];
    fold   = '0;
    for (int i = 0; i < REGION_BITS; i += SUBBANK_BITS)
      fold ^= SUBBANK_BITS'(region >> i);
    return fold;
  endfunction

  // Region with the given set and tag whose hash lands on the given
  // sub-bank. Region bits 8 and up (address bits 18 and up) cover every
  // position of the fold, so the low tag bits are chosen last.
  function automatic bit [37:0] make_region(int subbank, int set, int tag);
    bit [37:0]             region;
    bit [SUBBANK_BITS-1:0] error;
    region        = '0;
    region[7:0]   = 8'(set);
    region[37:8]  = 30'(tag) << SUBBANK_BITS;
    error         = subbank_of({region, 4'h0}) ^ SUBBANK_BITS'(subbank);
    for (int b = 0; b < SUBBANK_BITS; b++)
      if (error[b])
        region[8 + ((b - 8 % SUBBANK_BITS + SUBBANK_BITS) % SUBBANK_BITS)] ^= 1'b1;
    return region;
  endfunction

  // ==========================================================================
  // Exact directory state
  // ==========================================================================

  typedef struct {
    bit [3:0]  response;
    bit [1:0]  io_state;
    bit [7:0]  io_sharers;
    bit [7:0]  targets;
    bit        scope;
    bit [15:0] present;
    int        rows;
  } outcome_t;

  typedef struct packed {
    bit [2:0]  state;
    bit [7:0]  sharers;
    bit [15:0] present;
  } region_entry_t;

  typedef struct packed {
    bit [2:0] state;
    bit [7:0] sharers;
  } line_entry_t;

  class jdir_directory;

    region_entry_t regions    [bit [37:0]];
    line_entry_t   lines      [bit [41:0]];
    bit            lost_sets  [int];
    bit            lost_lines [int];
    int            merges = 0;
    int            splits = 0;

    function void clear();
      regions.delete();
      lines.delete();
      lost_sets.delete();
      lost_lines.delete();
    endfunction

    // ------------------------------------------------------------ double errors
    // Sets are kept per sub-bank, because each sub-bank has its own stores
    function automatic int region_set_key(bit [41:0] line);
      return int'(subbank_of(line)) * 256 + int'(line[11:4]);
    endfunction

    function automatic int line_set_key(bit [41:0] line);
      return int'(subbank_of(line)) * 256 + int'(line[7:0]);
    endfunction

    // The entry is gone from the store and its way stays locked until rst_n
    function void lose_region(bit [41:0] line);
      regions.delete(line[41:4]);
      lost_sets[region_set_key(line)] = 1;
    endfunction

    function void lose_line(bit [41:0] line);
      lines.delete(line);
      lost_lines[line_set_key(line)] = 1;
    endfunction

    // A miss in a set, or in the line set of a split region, that holds a
    // way with a double error
    function automatic bit error_miss(bit [41:0] line);
      if (!regions.exists(line[41:4]))
        return lost_sets.exists(region_set_key(line));
      if (regions[line[41:4]].state == REGION_SPLIT && !lines.exists(line))
        return lost_lines.exists(line_set_key(line));
      return 0;
    endfunction

    function automatic bit may_error(bit [41:0] line);
      return lost_sets.exists(region_set_key(line)) || lost_lines.exists(line_set_key(line));
    endfunction

    function automatic bit has_exclusive_line(bit [37:0] region, bit [15:0] present);
      for (int l = 0; l < 16; l++)
        if (present[l] && lines.exists({region, 4'(l)}) && lines[{region, 4'(l)}].state == LINE_EXCLUSIVE)
          return 1;
      return 0;
    endfunction

    // Merge a split region whose line entries are all shared
    function automatic int merge_if_shared(bit [37:0] region);
      region_entry_t entry;
      bit [7:0]      union_sharers;
      int            rows;
      if (!regions.exists(region))
        return 0;
      entry = regions[region];
      if (entry.state != REGION_SPLIT || has_exclusive_line(region, entry.present))
        return 0;
      union_sharers = '0;
      rows          = 1;
      for (int l = 0; l < 16; l++) begin
        if (lines.exists({region, 4'(l)})) begin
          union_sharers |= lines[{region, 4'(l)}].sharers;
          lines.delete({region, 4'(l)});
          rows++;
        end
      end
      merges++;
      if (entry.present == 0)
        regions.delete(region);
      else
        regions[region] = '{REGION_SHARED, union_sharers, entry.present};
      return rows;
    endfunction

    function automatic outcome_t access(int chiplet, bit [3:0] op, bit [41:0] line);
      outcome_t      result;
      region_entry_t entry;
      region_entry_t original;
      line_entry_t   line_entry;
      bit [37:0]     region;
      bit [15:0]     line_bit;
      bit [7:0]      own;
      bit            hit;
      bit            line_hit;

      result     = '{default: 0};
      region     = line[41:4];
      line_bit   = 16'(1) << line[3:0];
      own        = 8'(1) << chiplet;
      hit        = regions.exists(region);
      entry      = hit ? regions[region] : '0;
      original   = entry;
      line_hit   = lines.exists(line);
      line_entry = line_hit ? lines[line] : '0;

      // Nothing changes on a double-error miss
      if (error_miss(line)) begin
        result.response = OP_ERROR;
        return result;
      end

      case (op)

        // ------------------------------------------------------------ read
        OP_READ: begin
          result.response = OP_GRANT_SHARED;
          if (!hit) begin
            entry       = '{REGION_SHARED, own, line_bit};
            result.rows = 1;
          end else if (entry.state == REGION_SHARED) begin
            entry.sharers |= own;
            entry.present |= line_bit;
            result.rows    = (entry != original);
          end else if (entry.state == REGION_EXCLUSIVE && entry.sharers == own) begin
            entry.present |= line_bit;
            result.rows    = (entry != original);
          end else if (entry.state == REGION_EXCLUSIVE) begin
            result.targets = entry.sharers;
            result.scope   = 1;
            result.present = entry.present;
            entry          = '{REGION_SHARED, own, line_bit};
            result.rows    = 1;
          end else begin
            if (!line_hit) begin
              lines[line]    = '{LINE_SHARED, own};
              entry.present |= line_bit;
              result.rows    = 2;
            end else if (line_entry.state == LINE_SHARED) begin
              lines[line].sharers |= own;
              result.rows          = (lines[line] != line_entry);
            end else if (line_entry.sharers != own) begin
              result.targets = line_entry.sharers;
              lines[line]    = '{LINE_SHARED, own};
              result.rows    = 1;
            end
          end
        end

        // ------------------------------------------------------------ write
        OP_WRITE: begin
          result.response = OP_GRANT_EXCLUSIVE;
          if (!hit) begin
            entry       = '{REGION_EXCLUSIVE, own, line_bit};
            result.rows = 1;
          end else if (entry.state == REGION_EXCLUSIVE && entry.sharers == own) begin
            entry.present |= line_bit;
            result.rows    = (entry != original);
          end else if (entry.state == REGION_EXCLUSIVE) begin
            result.targets = entry.sharers;
            result.scope   = 1;
            result.present = entry.present;
            entry          = '{REGION_EXCLUSIVE, own, line_bit};
            result.rows    = 1;
          end else if (entry.state == REGION_SHARED && entry.sharers == own) begin
            entry.state    = REGION_EXCLUSIVE;
            entry.present |= line_bit;
            result.rows    = 1;
          end else if (entry.state == REGION_SHARED) begin
            if (entry.present & line_bit)
              result.targets = entry.sharers & ~own;
            for (int l = 0; l < 16; l++)
              if (entry.present[l] && 4'(l) != line[3:0])
                lines[{region, 4'(l)}] = '{LINE_SHARED, entry.sharers};
            lines[line]   = '{LINE_EXCLUSIVE, own};
            entry         = '{REGION_SPLIT, 8'h00, entry.present | line_bit};
            result.rows   = 1 + $countones(entry.present);
            splits++;
          end else begin
            if (!line_hit) begin
              lines[line]    = '{LINE_EXCLUSIVE, own};
              entry.present |= line_bit;
              result.rows    = 2;
            end else begin
              result.targets = line_entry.sharers & ~own;
              lines[line]    = '{LINE_EXCLUSIVE, own};
              result.rows    = (lines[line] != line_entry);
            end
          end
        end

        // ------------------------------------------------------------ evict
        OP_EVICT: begin
          result.response = OP_EVICT_DONE;
          if (hit && entry.state == REGION_EXCLUSIVE && entry.sharers == own && (entry.present & line_bit)) begin
            entry.present &= ~line_bit;
            result.rows    = 1;
          end else if (hit && entry.state == REGION_SPLIT && line_hit && (line_entry.sharers & own)) begin
            line_entry.sharers &= ~own;
            result.rows         = 1;
            if (line_entry.sharers == 0) begin
              lines.delete(line);
              entry.present &= ~line_bit;
              result.rows    = 2;
            end else begin
              lines[line] = line_entry;
            end
          end
        end

        // ------------------------------------------------------------ I/O read
        default: begin
          result.response = OP_IO_DATA;
          if (hit && entry.state == REGION_SHARED && (entry.present & line_bit)) begin
            result.io_state   = 2'd1;
            result.io_sharers = entry.sharers;
          end else if (hit && entry.state == REGION_EXCLUSIVE && (entry.present & line_bit)) begin
            result.io_state   = 2'd2;
            result.io_sharers = entry.sharers;
          end else if (hit && entry.state == REGION_SPLIT && line_hit) begin
            result.io_state   = 2'(line_entry.state);
            result.io_sharers = line_entry.sharers;
          end
        end

      endcase

      // Store the region entry back
      if (op != OP_IOREAD && (hit || result.rows != 0)) begin
        if (entry.present == 0)
          regions.delete(region);
        else
          regions[region] = entry;
      end

      if (op == OP_READ || op == OP_EVICT)
        result.rows += merge_if_shared(region);

      return result;
    endfunction

  endclass

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  class jdir_invalidation;
    int        chiplet;
    bit [7:0]  tag;
    bit        scope;
    bit [41:0] line;
    bit [15:0] present;
    longint    sent;
    longint    acked;
  endclass

  typedef struct {
    bit [3:0]  op;
    bit [41:0] line;
    bit [7:0]  register;
    bit [31:0] data;
    longint    sent;
  } pending_t;

  class jdir_ref_model extends jdir_channel_observer;

    // ---------------------------------------------------------------- options
    bit exact_enable    = 1;
    bit latency_check   = 0;
    int max_errors      = 20;

    // ---------------------------------------------------------------- counts
    longint cycle;
    int     errors;
    int     requests;
    int     responses;
    int     invalidations;
    int     acks;
    int     exact_checks;
    int     latency_checks;
    longint lookups;
    longint rows;
    longint last_progress;

    // ---------------------------------------------------------------- state
    jdir_directory    directory;
    pending_t         pending      [int];
    int               region_order [longint][$];
    jdir_invalidation open_inval   [int];
    jdir_invalidation window       [bit [37:0]][$];
    bit [15:0]        permission   [bit [41:0]];
    bit [37:0]        region_log   [$];
    bit [41:0]        line_log     [$];
    longint           changed      [longint];
    int               set_count    [int];
    int               group_count  [int];
    bit               seen_region  [bit [37:0]];
    bit               split_region [bit [37:0]];
    int               in_flight    [bit [37:0]];

    // ---------------------------------------------------------------- registers
    bit [31:0] scratch;
    bit [4:0]  inject;
    int        bad_flits;
    int        corrected_min, corrected_max;
    int        uncorrectable_min, uncorrectable_max;
    bit [31:0] last_read;
    int        errors_seen;

    function new();
      directory      = new();
      cycle          = 0;
      errors         = 0;
      requests       = 0;
      responses      = 0;
      invalidations  = 0;
      acks           = 0;
      exact_checks   = 0;
      latency_checks = 0;
      lookups        = 0;
      rows           = 0;
      last_progress  = 0;
      errors_seen    = 0;
      last_read      = '0;
      reset();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= max_errors)
        $display("ERROR: cycle %0d: %s", cycle, message);
    endfunction

    // Channel state of every chiplet and the directory return to empty with rst_n
    function void reset();
      directory.clear();
      pending.delete();
      region_order.delete();
      open_inval.delete();
      window.delete();
      permission.delete();
      changed.delete();
      set_count.delete();
      group_count.delete();
      seen_region.delete();
      split_region.delete();
      in_flight.delete();
      region_log.delete();
      line_log.delete();
      scratch           = '0;
      inject            = '0;
      bad_flits         = 0;
      corrected_min     = 0;
      corrected_max     = 0;
      uncorrectable_min = 0;
      uncorrectable_max = 0;
    endfunction

    function void dump();
      foreach (open_inval[key])
        $display("NOTE open INVALIDATE chiplet %0d tag %0d line %h scope %0d sent %0d",
                 open_inval[key].chiplet, open_inval[key].tag, open_inval[key].line, open_inval[key].scope, open_inval[key].sent);
      foreach (pending[key])
        $display("NOTE pending chiplet %0d tag %0d op %0h line %h sent %0d",
                 key / 256, key % 256, pending[key].op, pending[key].line, pending[key].sent);
    endfunction

    // ---------------------------------------------------------------- keys
    function automatic int tag_key(int chiplet, bit [7:0] tag);
      return chiplet * 256 + int'(tag);
    endfunction

    function automatic longint order_key(int chiplet, bit [37:0] region);
      return (longint'(chiplet) << 40) | longint'(region);
    endfunction

    function automatic longint line_key(int chiplet, bit [41:0] line);
      return (longint'(chiplet) << 44) | longint'(line);
    endfunction

    // ---------------------------------------------------------------- permissions
    function automatic bit [1:0] holds(int chiplet, bit [41:0] line);
      if (!permission.exists(line))
        return 2'd0;
      return permission[line][2*chiplet +: 2];
    endfunction

    function void set_permission(int chiplet, bit [41:0] line, bit [1:0] value);
      bit [15:0] all;
      all = permission.exists(line) ? permission[line] : 16'h0;
      if (all[2*chiplet +: 2] == value)
        return;
      all[2*chiplet +: 2] = value;
      changed[line_key(chiplet, line)] = cycle;
      if (all == 0)
        permission.delete(line);
      else
        permission[line] = all;
    endfunction

    function bit pending_tag(int chiplet, bit [7:0] tag);
      return pending.exists(tag_key(chiplet, tag));
    endfunction

    function bit [3:0] pending_op(int chiplet, bit [7:0] tag);
      return pending.exists(tag_key(chiplet, tag)) ? pending[tag_key(chiplet, tag)].op : 4'h0;
    endfunction

    function bit [41:0] pending_line(int chiplet, bit [7:0] tag);
      return pending.exists(tag_key(chiplet, tag)) ? pending[tag_key(chiplet, tag)].line : 42'h0;
    endfunction

    function int outstanding();
      return pending.num() + open_inval.num();
    endfunction

    function int chiplet_outstanding(int chiplet);
      int count;
      count = 0;
      for (int t = 0; t < 256; t++)
        if (pending.exists(tag_key(chiplet, 8'(t))))
          count++;
      return count;
    endfunction

    function bit config_outstanding(int chiplet);
      for (int t = 0; t < 256; t++)
        if (pending.exists(tag_key(chiplet, 8'(t))) && pending[tag_key(chiplet, 8'(t))].op inside {OP_CFG_WRITE, OP_CFG_READ})
          return 1;
      return 0;
    endfunction

    // ---------------------------------------------------------------- exactness
    // A region is checked exactly while no set it uses can have held more
    // entries than its ways, counted over every sub-bank so that the rule
    // does not depend on the hash. Only regions that can have been split own
    // line entries, so only they count toward a line set group.
    function bit exact(bit [37:0] region);
      if (!exact_enable)
        return 0;
      if (set_count.exists(int'(region[7:0])) && set_count[int'(region[7:0])] > 4)
        return 0;
      if (split_region.exists(region) && group_count[int'(region[3:0])] > 2)
        return 0;
      return 1;
    endfunction

    function void note_region(bit [37:0] region);
      if (seen_region.exists(region))
        return;
      seen_region[region] = 1;
      if (!set_count.exists(int'(region[7:0])))
        set_count[int'(region[7:0])] = 0;
      set_count[int'(region[7:0])]++;
    endfunction

    function void note_split(bit [37:0] region);
      if (split_region.exists(region))
        return;
      split_region[region] = 1;
      if (!group_count.exists(int'(region[3:0])))
        group_count[int'(region[3:0])] = 0;
      group_count[int'(region[3:0])]++;
    endfunction

    // A WRITE can split its region when the model holds it shared with
    // another chiplet or split, or when another request to it is still open
    function automatic bit may_split(int chiplet, bit [37:0] region);
      region_entry_t entry;
      if (in_flight.exists(region) && in_flight[region] > 0)
        return 1;
      if (!directory.regions.exists(region))
        return 0;
      entry = directory.regions[region];
      return entry.state == REGION_SPLIT || (entry.state == REGION_SHARED && (entry.sharers & ~(8'(1) << chiplet)) != 0);
    endfunction

    // ---------------------------------------------------------------- ingress
    function void on_request(int chiplet, bit [95:0] flit, longint sample);
      bit [3:0]  op;
      bit [7:0]  tag;
      bit [41:0] line;
      pending_t  record;
      op   = flit[95:92];
      tag  = flit[91:84];
      line = flit[83:42];
      requests++;
      if (!(op inside {OP_READ, OP_WRITE, OP_EVICT, OP_IOREAD, OP_CFG_WRITE, OP_CFG_READ})) begin
        bad_flits++;
        return;
      end
      if (pending.exists(tag_key(chiplet, tag)))
        fail($sformatf("chiplet %0d reused tag %0d", chiplet, tag));
      record.op       = op;
      record.line     = line;
      record.register = flit[83:76];
      record.data     = flit[31:0];
      record.sent     = sample;
      pending[tag_key(chiplet, tag)] = record;
      if (op == OP_WRITE && may_split(chiplet, line[41:4]))
        note_split(line[41:4]);
      if (op inside {OP_READ, OP_WRITE, OP_EVICT, OP_IOREAD}) begin
        region_order[order_key(chiplet, line[41:4])].push_back(int'(tag));
        in_flight[line[41:4]] = in_flight.exists(line[41:4]) ? in_flight[line[41:4]] + 1 : 1;
      end
      // A miss that must get ERROR allocates nothing, so it takes no way
      if (op inside {OP_READ, OP_WRITE} && !directory.error_miss(line))
        note_region(line[41:4]);
      if (op == OP_EVICT)
        set_permission(chiplet, line, 2'd0);
    endfunction

    function void on_ack(int chiplet, bit [7:0] tag, longint sample);
      int key;
      key = tag_key(chiplet, tag);
      acks++;
      if (!open_inval.exists(key)) begin
        fail($sformatf("chiplet %0d acknowledged tag %0d with no open invalidation", chiplet, tag));
        return;
      end
      open_inval[key].acked = sample;
      open_inval.delete(key);
    endfunction

    // ---------------------------------------------------------------- egress
    // Returns the tag to acknowledge for an INVALIDATE, else -1.
    function int on_egress(int chiplet, bit [95:0] flit, longint sample);
      bit [3:0] op;
      bit [7:0] tag;
      int       key;
      pending_t record;

      op  = flit[95:92];
      tag = flit[91:84];
      key = tag_key(chiplet, tag);
      last_progress = sample;

      if (op == OP_INVALIDATE)
        return take_invalidation(chiplet, flit, sample);

      if (!pending.exists(key)) begin
        fail($sformatf("chiplet %0d got opcode %0h with tag %0d and no request (address %h)", chiplet, op, tag, flit[83:42]));
        return -1;
      end
      record = pending[key];
      pending.delete(key);
      responses++;

      if (record.op inside {OP_CFG_WRITE, OP_CFG_READ})
        take_config(chiplet, record, flit);
      else
        take_response(chiplet, tag, record, flit, sample);
      return -1;
    endfunction

    function int take_invalidation(int chiplet, bit [95:0] flit, longint sample);
      jdir_invalidation inval;
      int               key;
      inval         = new();
      inval.chiplet = chiplet;
      inval.tag     = flit[91:84];
      inval.scope   = flit[40];
      inval.line    = flit[83:42];
      inval.present = flit[15:0];
      inval.sent    = sample;
      inval.acked   = -1;
      key           = tag_key(chiplet, inval.tag);
      invalidations++;

      if (flit[41] || flit[39:16] != 0 || (!inval.scope && inval.present != 0))
        fail($sformatf("INVALIDATE to chiplet %0d has nonzero unused bits %h", chiplet, flit));
      if (inval.scope && inval.line[3:0] != 0)
        fail($sformatf("region INVALIDATE to chiplet %0d is not at a region base: %h", chiplet, inval.line));
      if (open_inval.exists(key))
        fail($sformatf("second open INVALIDATE with tag %0d to chiplet %0d", inval.tag, chiplet));

      open_inval[key] = inval;
      window[inval.line[41:4]].push_back(inval);
      if (inval.scope)
        region_log.push_back(inval.line[41:4]);
      else
        line_log.push_back(inval.line);

      // Drop the lines before the acknowledgment
      if (!inval.scope)
        set_permission(chiplet, inval.line, 2'd0);
      else
        for (int l = 0; l < 16; l++)
          if (inval.present[l])
            set_permission(chiplet, {inval.line[41:4], 4'(l)}, 2'd0);
      return int'(inval.tag);
    endfunction

    // ---------------------------------------------------------------- coherence responses
    function void take_response(int chiplet, bit [7:0] tag, pending_t record, bit [95:0] flit, longint sample);
      bit [3:0]         op;
      bit [3:0]         expected;
      bit [37:0]        region;
      bit [1:0]         state;
      bit [7:0]         sharers;
      longint           first_inval;
      outcome_t         outcome;
      longint           okey;
      jdir_invalidation list [$];
      bit               checked;
      bit               error_expected;

      op      = flit[95:92];
      region  = record.line[41:4];
      state   = flit[41:40];
      sharers = flit[39:32];
      lookups++;
      if (op == OP_ERROR)
        errors_seen++;

      // ERROR is required for a miss that the model sees in a set with a
      // double-error way. Where a victim may have left the model behind,
      // ERROR is allowed in such a set but not required.
      case (record.op)
        OP_READ:  expected = OP_GRANT_SHARED;
        OP_WRITE: expected = OP_GRANT_EXCLUSIVE;
        OP_EVICT: expected = OP_EVICT_DONE;
        default:  expected = OP_IO_DATA;
      endcase
      error_expected = directory.error_miss(record.line);
      if (error_expected)
        expected = OP_ERROR;
      if (op != expected && !(op == OP_ERROR && !exact(region) && directory.may_error(record.line)))
        fail($sformatf("chiplet %0d tag %0d: opcode %0h for request %0h to %h, expected %0h",
                       chiplet, tag, op, record.op, record.line, expected));
      if (flit[83:42] != record.line)
        fail($sformatf("chiplet %0d tag %0d: address %h for %h", chiplet, tag, flit[83:42], record.line));
      if (op == OP_IO_DATA ? flit[31:0] != 0 : flit[41:0] != 0)
        fail($sformatf("chiplet %0d tag %0d: nonzero unused bits %h", chiplet, tag, flit));

      if (in_flight.exists(region)) begin
        in_flight[region]--;
        if (in_flight[region] == 0)
          in_flight.delete(region);
      end

      // Order of responses to one region on one channel
      okey = order_key(chiplet, region);
      if (!region_order.exists(okey) || region_order[okey].size() == 0)
        fail($sformatf("chiplet %0d tag %0d: response with no request to its region", chiplet, tag));
      else begin
        if (region_order[okey][0] != int'(tag))
          fail($sformatf("chiplet %0d: response to tag %0d overtook tag %0d of the same region", chiplet, tag, region_order[okey][0]));
        for (int i = 0; i < region_order[okey].size(); i++)
          if (region_order[okey][i] == int'(tag)) begin
            region_order[okey].delete(i);
            break;
          end
        if (region_order[okey].size() == 0)
          region_order.delete(okey);
      end

      // Every invalidation of the region is acknowledged before the response
      list = window.exists(region) ? window[region] : list;
      window.delete(region);
      first_inval = -1;
      foreach (list[i]) begin
        if (list[i].acked < 0 || list[i].acked >= sample)
          fail($sformatf("chiplet %0d tag %0d: response before the acknowledgment of INVALIDATE %0d to chiplet %0d",
                         chiplet, tag, list[i].tag, list[i].chiplet));
        if (first_inval < 0 || list[i].sent < first_inval)
          first_inval = list[i].sent;
      end

      // Expected outcome
      checked = (exact(region) && op != OP_ERROR) || error_expected;
      outcome = directory.access(chiplet, record.op, record.line);
      rows   += outcome.rows;
      if (checked) begin
        exact_checks++;
        check_outcome(chiplet, tag, record, outcome, list, state, sharers);
      end

      // Latency without contention
      if (latency_check) begin
        latency_checks++;
        if (list.size() == 0 && sample - record.sent != LOOKUP_LATENCY)
          fail($sformatf("chiplet %0d tag %0d: response %0d cycles after the request", chiplet, tag, sample - record.sent));
        if (list.size() != 0 && first_inval - record.sent != LOOKUP_LATENCY)
          fail($sformatf("chiplet %0d tag %0d: first INVALIDATE %0d cycles after the request", chiplet, tag, first_inval - record.sent));
      end

      // Permissions seen by the chiplets
      if (op == OP_ERROR)
        return;
      case (op)
        OP_GRANT_SHARED: begin
          for (int d = 0; d < CHIPLETS; d++)
            if (d != chiplet && holds(d, record.line) == 2'd2)
              fail($sformatf("GRANT_SHARED of %h to chiplet %0d while chiplet %0d holds it exclusive", record.line, chiplet, d));
          if (holds(chiplet, record.line) == 2'd0)
            set_permission(chiplet, record.line, 2'd1);
        end
        OP_GRANT_EXCLUSIVE: begin
          for (int d = 0; d < CHIPLETS; d++)
            if (d != chiplet && holds(d, record.line) != 2'd0)
              fail($sformatf("GRANT_EXCLUSIVE of %h to chiplet %0d while chiplet %0d holds it", record.line, chiplet, d));
          set_permission(chiplet, record.line, 2'd2);
        end
        OP_IO_DATA: check_io_data(chiplet, tag, record, state, sharers);
        default: ;
      endcase
    endfunction

    function void check_io_data(int chiplet, bit [7:0] tag, pending_t record, bit [1:0] state, bit [7:0] sharers);
      if (state == 2'd3 || (state == 2'd0 && sharers != 0) || (state == 2'd2 && $countones(sharers) != 1)
          || (state == 2'd1 && sharers == 0))
        fail($sformatf("chiplet %0d tag %0d: IO_DATA state %0d with sharers %b", chiplet, tag, state, sharers));
      for (int d = 0; d < CHIPLETS; d++) begin
        bit [1:0] held;
        held = holds(d, record.line);
        if (held == 0 || changed[line_key(d, record.line)] >= record.sent)
          continue;
        if (!sharers[d])
          fail($sformatf("IO_DATA of %h leaves out chiplet %0d, which holds it", record.line, d));
        if (held == 2'd2 && (state != 2'd2 || sharers != (8'(1) << d)))
          fail($sformatf("IO_DATA of %h says state %0d sharers %b while chiplet %0d holds it exclusive",
                         record.line, state, sharers, d));
      end
    endfunction

    function void check_outcome(int chiplet, bit [7:0] tag, pending_t record, outcome_t outcome,
                                jdir_invalidation list [$], bit [1:0] state, bit [7:0] sharers);
      bit [7:0]  seen;
      bit [41:0] address;
      seen    = '0;
      address = outcome.scope ? {record.line[41:4], 4'h0} : record.line;
      foreach (list[i]) begin
        if (seen[list[i].chiplet] || !outcome.targets[list[i].chiplet])
          fail($sformatf("chiplet %0d tag %0d op %0h line %h: INVALIDATE to chiplet %0d not in the expected targets %b",
                         chiplet, tag, record.op, record.line, list[i].chiplet, outcome.targets));
        else if (list[i].scope != outcome.scope || list[i].line != address
                 || (outcome.scope && list[i].present != outcome.present))
          fail($sformatf("chiplet %0d tag %0d: INVALIDATE to chiplet %0d is scope %0d %h present %h, expected scope %0d %h present %h",
                         chiplet, tag, list[i].chiplet, list[i].scope, list[i].line, list[i].present,
                         outcome.scope, address, outcome.present));
        seen[list[i].chiplet] = 1;
      end
      if (seen != outcome.targets)
        fail($sformatf("chiplet %0d tag %0d op %0h line %h: INVALIDATEs reached %b, expected %b",
                       chiplet, tag, record.op, record.line, seen, outcome.targets));
      if (record.op == OP_IOREAD && (state != outcome.io_state || sharers != outcome.io_sharers))
        fail($sformatf("chiplet %0d tag %0d: IO_DATA of %h is state %0d sharers %b, expected %0d %b",
                       chiplet, tag, record.line, state, sharers, outcome.io_state, outcome.io_sharers));
    endfunction

    // ---------------------------------------------------------------- configuration
    function void take_config(int chiplet, pending_t record, bit [95:0] flit);
      bit [3:0]  op;
      bit [31:0] data;
      bit [31:0] expected;
      bit        check;
      op   = flit[95:92];
      data = flit[31:0];
      if (flit[83:76] != record.register || flit[75:32] != 0)
        fail($sformatf("chiplet %0d: configuration reply %h for register %0h", chiplet, flit, record.register));

      if (record.op == OP_CFG_WRITE) begin
        if (op != OP_CFG_WRITE_ACK)
          fail($sformatf("chiplet %0d: opcode %0h for CFG_WRITE", chiplet, op));
        case (record.register)
          CFG_ECC_CORRECTED:     begin corrected_min = 0; corrected_max = 0; end
          CFG_ECC_UNCORRECTABLE: begin uncorrectable_min = 0; uncorrectable_max = 0; end
          CFG_PROTOCOL_ERRORS:   bad_flits = 0;
          CFG_INJECT:            inject = record.data[4:0];
          CFG_SCRATCH:           scratch = record.data;
          default: ;
        endcase
        return;
      end

      if (op != OP_CFG_READ_DATA) begin
        fail($sformatf("chiplet %0d: opcode %0h for CFG_READ", chiplet, op));
        return;
      end
      check = 1;
      case (record.register)
        CFG_ID:                expected = ID_VALUE;
        CFG_STATUS:            expected = {16'h0, 8'(TOTAL_SUBBANKS), 7'h0, 1'b1};
        CFG_ECC_CORRECTED: begin
          check = 0;
          if (data > 32'hFFFF || int'(data) < corrected_min || int'(data) > corrected_max)
            fail($sformatf("ECC_CORRECTED reads %0d, expected %0d to %0d", data, corrected_min, corrected_max));
        end
        CFG_ECC_UNCORRECTABLE: begin
          check = 0;
          if (data > 32'hFFFF || int'(data) < uncorrectable_min || int'(data) > uncorrectable_max)
            fail($sformatf("ECC_UNCORRECTABLE reads %0d, expected %0d to %0d", data, uncorrectable_min, uncorrectable_max));
        end
        CFG_PROTOCOL_ERRORS:   expected = (bad_flits > 'hFFFF) ? 32'hFFFF : 32'(bad_flits);
        CFG_INJECT:            expected = {27'h0, inject};
        CFG_SCRATCH:           expected = scratch;
        default:               expected = 32'h0;
      endcase
      if (check && data != expected)
        fail($sformatf("register %0h reads %h, expected %h", record.register, data, expected));
      last_read = data;
    endfunction

  endclass

endpackage
