// ============================================================================
// jdir_chiplet.sv : compute chiplet partner model of one flit channel
// ============================================================================

package jdir_chiplet_pkg;

  import jdir_pkg::*;

  function automatic bit [95:0] request_flit(bit [3:0] op, bit [7:0] tag, bit [41:0] line);
    bit [95:0] flit;
    flit        = '0;
    flit[95:92] = op;
    flit[91:84] = tag;
    flit[83:42] = line;
    return flit;
  endfunction

  function automatic bit [95:0] config_flit(bit [3:0] op, bit [7:0] register, bit [31:0] data);
    bit [95:0] flit;
    flit        = '0;
    flit[95:92] = op;
    flit[83:76] = register;
    flit[31:0]  = data;
    return flit;
  endfunction

  // Scoreboard side of the channel
  virtual class jdir_channel_observer;
    pure virtual function void       on_request(int chiplet, bit [95:0] flit, longint sample);
    pure virtual function int        on_egress(int chiplet, bit [95:0] flit, longint sample);
    pure virtual function void       on_ack(int chiplet, bit [7:0] tag, longint sample);
    pure virtual function bit        pending_tag(int chiplet, bit [7:0] tag);
    pure virtual function bit [3:0]  pending_op(int chiplet, bit [7:0] tag);
    pure virtual function bit [41:0] pending_line(int chiplet, bit [7:0] tag);
    pure virtual function void       fail(string message);
  endclass

  typedef struct {
    bit [95:0] flit;
    bit        fixed_tag;
    longint    not_before;
  } request_t;

  typedef struct {
    bit [7:0] tag;
    longint   ready;
  } ack_t;

  class jdir_chiplet;

    int                   id;
    jdir_channel_observer model;

    // ---------------------------------------------------------------- settings
    int egress_size      = 8;
    int consume_percent  = 100;
    bit hold_egress      = 0;
    int ack_delay_max    = 0;
    bit hold_acks        = 0;
    bit ack_frees_entry  = 0;
    int ack_credit_limit = 64;

    // ---------------------------------------------------------------- channel state
    request_t queue [$];
    ack_t     acks  [$];
    int       request_credits;
    int       ack_credits;
    bit       first_credit;
    int       egress_used;
    int       block_credits;
    int       credits_to_send;
    bit [7:0] next_tag;
    int       line_busy [bit [41:0]];
    int       held_invalidations;
    longint   ack_owed [$];
    int       ack_owed_late;

    // ---------------------------------------------------------------- counts
    int credits_received;
    int ack_credits_received;
    int flits_received;
    int flits_sent;
    longint first_credit_cycle;
    longint first_send_cycle;

    // ---------------------------------------------------------------- outputs
    bit        out_valid;
    bit [95:0] out_flit;
    bit        out_credit;

    function new(int index, jdir_channel_observer observer);
      id       = index;
      model    = observer;
      next_tag = '0;
      reset();
    endfunction

    function void reset();
      queue.delete();
      acks.delete();
      line_busy.delete();
      ack_owed.delete();
      held_invalidations   = 0;
      ack_owed_late        = 0;
      request_credits      = 0;
      ack_credits          = 0;
      first_credit         = 0;
      egress_used          = 0;
      block_credits        = 0;
      credits_to_send      = 0;
      credits_received     = 0;
      ack_credits_received = 0;
      first_credit_cycle   = -1;
      first_send_cycle     = -1;
      flits_received       = 0;
      flits_sent           = 0;
      out_valid            = 0;
      out_flit             = '0;
      out_credit           = 0;
    endfunction

    // ---------------------------------------------------------------- test side
    function void push(bit [95:0] flit, longint not_before = 0, bit fixed_tag = 0);
      request_t request;
      request.flit       = flit;
      request.fixed_tag  = fixed_tag;
      request.not_before = not_before;
      queue.push_back(request);
      if (flit[95:92] inside {OP_READ, OP_WRITE, OP_EVICT})
        line_busy[flit[83:42]] = line_busy.exists(flit[83:42]) ? line_busy[flit[83:42]] + 1 : 1;
    endfunction

    function bit busy(bit [41:0] line);
      return line_busy.exists(line);
    endfunction

    function bit idle();
      return queue.size() == 0 && acks.size() == 0;
    endfunction

    function int free_tag();
      for (int i = 0; i < 256; i++) begin
        next_tag++;
        if (!model.pending_tag(id, next_tag))
          return int'(next_tag);
      end
      return -1;
    endfunction

    // ---------------------------------------------------------------- one clk edge
    // The inputs are the block's outputs sampled at this edge. The outputs are
    // driven after the edge, so the block samples them at the next one.
    function void clock(longint cycle, bit in_reset, bit [1:0] credit, bit tx_valid, bit [95:0] tx_flit);
      int ack_tag;

      if (in_reset) begin
        reset();
        return;
      end

      // Credits from the block
      if (credit[0]) begin
        request_credits++;
        credits_received++;
        if (!first_credit) begin
          credits_to_send   += egress_size;
          first_credit_cycle = cycle;
        end
        first_credit = 1;
        if (request_credits > RX_REQUEST_CREDITS)
          model.fail($sformatf("chiplet %0d holds %0d request credits", id, request_credits));
      end
      if (credit[1]) begin
        ack_credits++;
        ack_credits_received++;
        if (ack_credits > RX_ACK_CREDITS)
          model.fail($sformatf("chiplet %0d holds %0d acknowledgment credits", id, ack_credits));
        if (ack_credits_received > RX_ACK_CREDITS && ack_owed.size() != 0) begin
          ack_owed.pop_front();
          if (ack_owed_late > 0)
            ack_owed_late--;
        end
      end

      // Acknowledgment credits come back in time, each late one reported once
      if (ack_credit_limit > 0 && ack_owed_late < ack_owed.size()
          && cycle - ack_owed[ack_owed_late] > ack_credit_limit) begin
        model.fail($sformatf("chiplet %0d: no acknowledgment credit %0d cycles after the ACK sampled at cycle %0d",
                             id, ack_credit_limit, ack_owed[ack_owed_late]));
        ack_owed_late++;
      end

      // Egress flit
      if (tx_valid) begin
        flits_received++;
        if (block_credits == 0)
          model.fail($sformatf("chiplet %0d got a flit without a credit", id));
        else
          block_credits--;
        if (ack_frees_entry && tx_flit[95:92] == OP_INVALIDATE)
          held_invalidations++;
        else
          egress_used++;
        if (tx_flit[95:92] != OP_INVALIDATE && model.pending_tag(id, tx_flit[91:84])) begin
          bit [41:0] line;
          line = model.pending_line(id, tx_flit[91:84]);
          if (model.pending_op(id, tx_flit[91:84]) inside {OP_READ, OP_WRITE, OP_EVICT} && line_busy.exists(line)) begin
            line_busy[line]--;
            if (line_busy[line] == 0)
              line_busy.delete(line);
          end
        end
        ack_tag = model.on_egress(id, tx_flit, cycle);
        if (ack_tag >= 0)
          acks.push_back('{8'(ack_tag), cycle + longint'($urandom_range(ack_delay_max, 0))});
      end

      // Egress buffer
      if (egress_used > 0 && !hold_egress && $urandom_range(99, 0) < consume_percent) begin
        egress_used--;
        credits_to_send++;
      end

      // Ingress flit: acknowledgments first
      out_valid = 0;
      if (!hold_acks && acks.size() != 0 && acks[0].ready <= cycle && ack_credits > 0) begin
        out_valid = 1;
        out_flit  = request_flit(OP_ACK, acks[0].tag, 42'h0);
        ack_credits--;
        flits_sent++;
        ack_owed.push_back(cycle + 1);
        model.on_ack(id, acks[0].tag, cycle + 1);
        acks.pop_front();
        if (held_invalidations > 0) begin
          held_invalidations--;
          credits_to_send++;
        end
      end else if (queue.size() != 0 && queue[0].not_before <= cycle + 1) begin
        bit ack_class;
        int tag;
        ack_class = queue[0].flit[95];
        tag       = queue[0].fixed_tag ? int'(queue[0].flit[91:84]) : free_tag();
        if ((ack_class ? ack_credits > 0 : request_credits > 0) && tag >= 0) begin
          out_valid = 1;
          out_flit  = queue[0].flit;
          out_flit[91:84] = 8'(tag);
          if (ack_class) begin
            ack_credits--;
            ack_owed.push_back(cycle + 1);
          end else begin
            request_credits--;
          end
          if (first_send_cycle < 0)
            first_send_cycle = cycle + 1;
          flits_sent++;
          model.on_request(id, out_flit, cycle + 1);
          queue.pop_front();
        end
      end

      // Credits to the block, after the ACK that may free an entry
      out_credit = 0;
      if (credits_to_send > 0) begin
        out_credit = 1;
        credits_to_send--;
        block_credits++;
        if (block_credits > 15)
          model.fail($sformatf("chiplet %0d gave the block more than 15 credits", id));
      end
    endfunction

  endclass

endpackage
