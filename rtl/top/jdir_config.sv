// ============================================================================
// jdir_config.sv : configuration registers, counters and error injection
// ============================================================================

module jdir_config
  import jdir_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      request_valid,
  input  logic [REQ_BITS-1:0]       request_data,
  output logic                      request_ready,

  output logic                      reply_valid,
  output logic [2:0]                reply_port,
  output logic [FLIT_BITS-1:0]      reply_flit,
  input  logic                      reply_pop,

  input  logic                      sweep_done,
  input  logic [TOTAL_SUBBANKS-1:0] ecc_corrected,
  input  logic [TOTAL_SUBBANKS-1:0] ecc_uncorrectable,
  input  logic [PORTS-1:0]          protocol_error,

  output logic                      inject_valid,
  output logic [INJECT_BITS-1:0]    inject,

  output logic                      ecc_corrected_seen,
  output logic                      ecc_uncorrectable_seen,
  output logic                      protocol_error_seen
);

  // ------------------------------------------------------------------------
  // Request register
  // ------------------------------------------------------------------------

  logic        pending;
  logic        pending_write;
  logic [2:0]  pending_port;
  logic [7:0]  pending_txn;
  logic [7:0]  pending_register;
  logic [31:0] pending_data;

  logic unused_request;

  assign request_ready  = !pending && !reply_valid;
  assign unused_request = ^request_data[33:32];

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= 1'b0;
    else
      pending <= request_valid;
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      pending_write    <= (request_data[REQ_OP_LSB +: 3] == OP_CFG_WRITE[2:0]);
      pending_port     <= request_data[REQ_CHIPLET_LSB +: 3];
      pending_txn      <= request_data[REQ_TXN_LSB +: 8];
      pending_register <= request_data[REQ_ADDR_LSB + LINE_ADDR_BITS - 8 +: 8];
      pending_data     <= request_data[REQ_ADDR_LSB +: 32];
    end
  end

  // ------------------------------------------------------------------------
  // Event pulses, registered before counting
  // ------------------------------------------------------------------------

  logic [TOTAL_SUBBANKS-1:0] corrected_pulse;
  logic [TOTAL_SUBBANKS-1:0] uncorrectable_pulse;
  logic [PORTS-1:0]          protocol_pulse;
  logic [3:0]                corrected_events;
  logic [3:0]                uncorrectable_events;
  logic [3:0]                protocol_events;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_pulse     <= '0;
      uncorrectable_pulse <= '0;
      protocol_pulse      <= '0;
    end else begin
      corrected_pulse     <= ecc_corrected;
      uncorrectable_pulse <= ecc_uncorrectable;
      protocol_pulse      <= protocol_error;
    end
  end

  always_comb begin
    corrected_events     = '0;
    uncorrectable_events = '0;
    protocol_events      = '0;
    for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
      corrected_events     = corrected_events + 4'(corrected_pulse[s]);
      uncorrectable_events = uncorrectable_events + 4'(uncorrectable_pulse[s]);
    end
    for (int p = 0; p < PORTS; p++)
      protocol_events = protocol_events + 4'(protocol_pulse[p]);
  end

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  logic [15:0]            corrected_count;
  logic [15:0]            uncorrectable_count;
  logic [15:0]            protocol_count;
  logic [31:0]            scratch;
  logic                   write_strobe;
  logic                   clear_corrected;
  logic                   clear_uncorrectable;
  logic                   clear_protocol;

  assign write_strobe        = pending && pending_write;
  assign clear_corrected     = write_strobe && (pending_register == CFG_ECC_CORRECTED);
  assign clear_uncorrectable = write_strobe && (pending_register == CFG_ECC_UNCORRECTABLE);
  assign clear_protocol      = write_strobe && (pending_register == CFG_PROTOCOL_ERRORS);

  // Carry select on the upper bits, which are ready before the event count
  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [3:0] events);
    logic [4:0]  low;
    logic [11:0] high_next;
    low       = {1'b0, count[3:0]} + {1'b0, events};
    high_next = count[15:4] + 12'd1;
    if (!low[4])
      return {count[15:4], low[3:0]};
    else if (&count[15:4])
      return 16'hFFFF;
    else
      return {high_next, low[3:0]};
  endfunction

  // A clearing write keeps the events of its own cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count     <= '0;
      uncorrectable_count <= '0;
      protocol_count      <= '0;
    end else begin
      corrected_count     <= clear_corrected ? 16'(corrected_events)
                                             : saturate(corrected_count, corrected_events);
      uncorrectable_count <= clear_uncorrectable ? 16'(uncorrectable_events)
                                                 : saturate(uncorrectable_count, uncorrectable_events);
      protocol_count      <= clear_protocol ? 16'(protocol_events)
                                            : saturate(protocol_count, protocol_events);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected_seen     <= 1'b0;
      ecc_uncorrectable_seen <= 1'b0;
      protocol_error_seen    <= 1'b0;
    end else begin
      ecc_corrected_seen     <= ecc_corrected_seen || (corrected_events != '0);
      ecc_uncorrectable_seen <= ecc_uncorrectable_seen || (uncorrectable_events != '0);
      protocol_error_seen    <= protocol_error_seen || (protocol_events != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch      <= '0;
      inject       <= '0;
      inject_valid <= 1'b0;
    end else begin
      if (write_strobe && (pending_register == CFG_SCRATCH))
        scratch <= pending_data;
      if (write_strobe && (pending_register == CFG_INJECT))
        inject <= pending_data[INJECT_BITS-1:0];
      inject_valid <= write_strobe && (pending_register == CFG_INJECT);
    end
  end

  // ------------------------------------------------------------------------
  // Reply
  // ------------------------------------------------------------------------

  logic [31:0] read_data;

  always_comb begin
    case (pending_register)
      CFG_ID:                read_data = ID_VALUE;
      CFG_STATUS:            read_data = {16'd0, 8'(TOTAL_SUBBANKS), 7'd0, sweep_done};
      CFG_ECC_CORRECTED:     read_data = {16'd0, corrected_count};
      CFG_ECC_UNCORRECTABLE: read_data = {16'd0, uncorrectable_count};
      CFG_PROTOCOL_ERRORS:   read_data = {16'd0, protocol_count};
      CFG_INJECT:            read_data = {27'd0, inject};
      CFG_SCRATCH:           read_data = scratch;
      default:               read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      reply_valid <= 1'b0;
    else if (pending)
      reply_valid <= 1'b1;
    else if (reply_pop)
      reply_valid <= 1'b0;
  end

  logic        reply_write;
  logic [7:0]  reply_txn;
  logic [7:0]  reply_register;
  logic [31:0] reply_data;

  always_ff @(posedge clk) begin
    if (pending) begin
      reply_port     <= pending_port;
      reply_write    <= pending_write;
      reply_txn      <= pending_txn;
      reply_register <= pending_register;
      reply_data     <= pending_write ? 32'd0 : read_data;
    end
  end

  always_comb begin
    reply_flit = '0;
    reply_flit[FLIT_OPCODE_LSB +: 4]  = reply_write ? OP_CFG_WRITE_ACK : OP_CFG_READ_DATA;
    reply_flit[FLIT_TAG_LSB +: 8]     = reply_txn;
    reply_flit[FLIT_CFG_REG_LSB +: 8] = reply_register;
    reply_flit[FLIT_DATA_LSB +: 32]   = reply_data;
  end

endmodule
