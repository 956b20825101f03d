// ============================================================================
// jdir_top.sv : Jacobsite-DIR top level with four banks
// ============================================================================

module jdir_top
  import jdir_pkg::*;
(
  input  logic                 clk,
  input  logic                 shift_clk,
  input  logic                 tck,
  input  logic                 rst_n,

  input  logic [FLIT_BITS-1:0] rx0_flit,
  input  logic                 rx0_valid,
  output logic [1:0]           rx0_credit,
  input  logic [FLIT_BITS-1:0] rx1_flit,
  input  logic                 rx1_valid,
  output logic [1:0]           rx1_credit,
  input  logic [FLIT_BITS-1:0] rx2_flit,
  input  logic                 rx2_valid,
  output logic [1:0]           rx2_credit,
  input  logic [FLIT_BITS-1:0] rx3_flit,
  input  logic                 rx3_valid,
  output logic [1:0]           rx3_credit,
  input  logic [FLIT_BITS-1:0] rx4_flit,
  input  logic                 rx4_valid,
  output logic [1:0]           rx4_credit,
  input  logic [FLIT_BITS-1:0] rx5_flit,
  input  logic                 rx5_valid,
  output logic [1:0]           rx5_credit,
  input  logic [FLIT_BITS-1:0] rx6_flit,
  input  logic                 rx6_valid,
  output logic [1:0]           rx6_credit,
  input  logic [FLIT_BITS-1:0] rx7_flit,
  input  logic                 rx7_valid,
  output logic [1:0]           rx7_credit,
  output logic [FLIT_BITS-1:0] tx0_flit,
  output logic                 tx0_valid,
  input  logic                 tx0_credit,
  output logic [FLIT_BITS-1:0] tx1_flit,
  output logic                 tx1_valid,
  input  logic                 tx1_credit,
  output logic [FLIT_BITS-1:0] tx2_flit,
  output logic                 tx2_valid,
  input  logic                 tx2_credit,
  output logic [FLIT_BITS-1:0] tx3_flit,
  output logic                 tx3_valid,
  input  logic                 tx3_credit,
  output logic [FLIT_BITS-1:0] tx4_flit,
  output logic                 tx4_valid,
  input  logic                 tx4_credit,
  output logic [FLIT_BITS-1:0] tx5_flit,
  output logic                 tx5_valid,
  input  logic                 tx5_credit,
  output logic [FLIT_BITS-1:0] tx6_flit,
  output logic                 tx6_valid,
  input  logic                 tx6_credit,
  output logic [FLIT_BITS-1:0] tx7_flit,
  output logic                 tx7_valid,
  input  logic                 tx7_credit,

  input  logic [1087:0]        pt_in,
  output logic [1087:0]        pt_out,

  input  logic                 tap_tdi,
  output logic                 tap_tdo,
  input  logic                 tap_capture,
  input  logic                 tap_shift,
  input  logic                 tap_update,
  input  logic                 tap_select,
  input  logic                 tap_reset,

  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SOURCES       = TOTAL_SUBBANKS + 5;
  localparam int SOURCE_SLOT   = TOTAL_SUBBANKS;
  localparam int SOURCE_DONE   = TOTAL_SUBBANKS + 2;
  localparam int SOURCE_CONFIG = TOTAL_SUBBANKS + 4;

  // ==========================================================================
  // Clocks, modes and resets
  // ==========================================================================

  logic                   scan_en;
  logic                   test_mode;
  logic                   shift_select;
  logic [SCAN_GROUPS-1:0] group_clk;
  logic                   core_clk;
  logic                   top_rst_n;
  logic [BANKS-1:0]       bank_rst_n;

  jdir_clock_control u_clock_control (
    .clk          (clk),
    .shift_clk    (shift_clk),
    .shift_select (shift_select),
    .group_clk    (group_clk)
  );

  assign core_clk = group_clk[0];

  jdir_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .top_rst_n  (top_rst_n),
    .bank_rst_n (bank_rst_n)
  );

  logic sweep_done;
  logic ecc_corrected_seen;
  logic ecc_uncorrectable_seen;
  logic protocol_error_seen;

  jdir_test_register u_test_register (
    .tck                    (tck),
    .tap_reset              (tap_reset),
    .tap_tdi                (tap_tdi),
    .tap_tdo                (tap_tdo),
    .tap_capture            (tap_capture),
    .tap_shift              (tap_shift),
    .tap_update             (tap_update),
    .tap_select             (tap_select),
    .sweep_done             (sweep_done),
    .ecc_corrected_seen     (ecc_corrected_seen),
    .ecc_uncorrectable_seen (ecc_uncorrectable_seen),
    .protocol_error_seen    (protocol_error_seen),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .shift_select           (shift_select)
  );

  // ==========================================================================
  // Pass-through bus
  // ==========================================================================

  jdir_pass_through #(
    .WIDTH (1088)
  ) u_pass_through (
    .clk    (core_clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [TOTAL_SUBBANKS-1:0]                     req_valid;
  logic [TOTAL_SUBBANKS-1:0][REQ_BITS-1:0]       req_data;
  logic [TOTAL_SUBBANKS-1:0]                     req_credit;
  logic [TOTAL_SUBBANKS-1:0]                     rsp_valid;
  logic [TOTAL_SUBBANKS-1:0][RSP_BITS-1:0]       rsp_data;
  logic [TOTAL_SUBBANKS-1:0]                     rsp_credit;
  logic [TOTAL_SUBBANKS-1:0]                     inv_valid;
  logic [TOTAL_SUBBANKS-1:0][INV_BITS-1:0]       inv_data;
  logic [TOTAL_SUBBANKS-1:0]                     inv_credit;
  logic [TOTAL_SUBBANKS-1:0][INFLIGHT_ENTRIES-1:0] cmp_release;
  logic                                          inject_valid;
  logic [INJECT_BITS-1:0]                        inject;
  logic [BANKS-1:0]                              bank_sweep_done;
  logic [TOTAL_SUBBANKS-1:0]                     ecc_corrected;
  logic [TOTAL_SUBBANKS-1:0]                     ecc_uncorrectable;
  logic [BANKS-1:0][CHAINS_PER_GROUP-1:0]        bank_scan_in;
  logic [BANKS-1:0][CHAINS_PER_GROUP-1:0]        bank_scan_out;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [SUBBANKS*REQ_BITS-1:0]         bank_req_data;
    logic [SUBBANKS*RSP_BITS-1:0]         bank_rsp_data;
    logic [SUBBANKS*INV_BITS-1:0]         bank_inv_data;
    logic [SUBBANKS*INFLIGHT_ENTRIES-1:0] bank_cmp_release;

    for (genvar s = 0; s < SUBBANKS; s++) begin : g_subbank
      assign bank_req_data[s*REQ_BITS +: REQ_BITS]                 = req_data[b*SUBBANKS+s];
      assign rsp_data[b*SUBBANKS+s]                                = bank_rsp_data[s*RSP_BITS +: RSP_BITS];
      assign inv_data[b*SUBBANKS+s]                                = bank_inv_data[s*INV_BITS +: INV_BITS];
      assign bank_cmp_release[s*INFLIGHT_ENTRIES +: INFLIGHT_ENTRIES] = cmp_release[b*SUBBANKS+s];
    end
  end

  jdir_bank u_bank0 (
    .clk                   (group_clk[1]),
    .rst_n                 (bank_rst_n[0]),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .bank_id               (2'd0),
    .req_valid             (req_valid[0*SUBBANKS +: SUBBANKS]),
    .req_data              (g_bank[0].bank_req_data),
    .req_credit            (req_credit[0*SUBBANKS +: SUBBANKS]),
    .rsp_valid             (rsp_valid[0*SUBBANKS +: SUBBANKS]),
    .rsp_data              (g_bank[0].bank_rsp_data),
    .rsp_credit            (rsp_credit[0*SUBBANKS +: SUBBANKS]),
    .inv_valid             (inv_valid[0*SUBBANKS +: SUBBANKS]),
    .inv_data              (g_bank[0].bank_inv_data),
    .inv_credit            (inv_credit[0*SUBBANKS +: SUBBANKS]),
    .cmp_release           (g_bank[0].bank_cmp_release),
    .cfg_inject_valid      (inject_valid),
    .cfg_inject            (inject),
    .cfg_sweep_done        (bank_sweep_done[0]),
    .cfg_ecc_corrected     (ecc_corrected[0*SUBBANKS +: SUBBANKS]),
    .cfg_ecc_uncorrectable (ecc_uncorrectable[0*SUBBANKS +: SUBBANKS]),
    .scan_in               (bank_scan_in[0]),
    .scan_out              (bank_scan_out[0])
  );

  jdir_bank u_bank1 (
    .clk                   (group_clk[2]),
    .rst_n                 (bank_rst_n[1]),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .bank_id               (2'd1),
    .req_valid             (req_valid[1*SUBBANKS +: SUBBANKS]),
    .req_data              (g_bank[1].bank_req_data),
    .req_credit            (req_credit[1*SUBBANKS +: SUBBANKS]),
    .rsp_valid             (rsp_valid[1*SUBBANKS +: SUBBANKS]),
    .rsp_data              (g_bank[1].bank_rsp_data),
    .rsp_credit            (rsp_credit[1*SUBBANKS +: SUBBANKS]),
    .inv_valid             (inv_valid[1*SUBBANKS +: SUBBANKS]),
    .inv_data              (g_bank[1].bank_inv_data),
    .inv_credit            (inv_credit[1*SUBBANKS +: SUBBANKS]),
    .cmp_release           (g_bank[1].bank_cmp_release),
    .cfg_inject_valid      (inject_valid),
    .cfg_inject            (inject),
    .cfg_sweep_done        (bank_sweep_done[1]),
    .cfg_ecc_corrected     (ecc_corrected[1*SUBBANKS +: SUBBANKS]),
    .cfg_ecc_uncorrectable (ecc_uncorrectable[1*SUBBANKS +: SUBBANKS]),
    .scan_in               (bank_scan_in[1]),
    .scan_out              (bank_scan_out[1])
  );

  jdir_bank u_bank2 (
    .clk                   (group_clk[3]),
    .rst_n                 (bank_rst_n[2]),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .bank_id               (2'd2),
    .req_valid             (req_valid[2*SUBBANKS +: SUBBANKS]),
    .req_data              (g_bank[2].bank_req_data),
    .req_credit            (req_credit[2*SUBBANKS +: SUBBANKS]),
    .rsp_valid             (rsp_valid[2*SUBBANKS +: SUBBANKS]),
    .rsp_data              (g_bank[2].bank_rsp_data),
    .rsp_credit            (rsp_credit[2*SUBBANKS +: SUBBANKS]),
    .inv_valid             (inv_valid[2*SUBBANKS +: SUBBANKS]),
    .inv_data              (g_bank[2].bank_inv_data),
    .inv_credit            (inv_credit[2*SUBBANKS +: SUBBANKS]),
    .cmp_release           (g_bank[2].bank_cmp_release),
    .cfg_inject_valid      (inject_valid),
    .cfg_inject            (inject),
    .cfg_sweep_done        (bank_sweep_done[2]),
    .cfg_ecc_corrected     (ecc_corrected[2*SUBBANKS +: SUBBANKS]),
    .cfg_ecc_uncorrectable (ecc_uncorrectable[2*SUBBANKS +: SUBBANKS]),
    .scan_in               (bank_scan_in[2]),
    .scan_out              (bank_scan_out[2])
  );

  jdir_bank u_bank3 (
    .clk                   (group_clk[4]),
    .rst_n                 (bank_rst_n[3]),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .bank_id               (2'd3),
    .req_valid             (req_valid[3*SUBBANKS +: SUBBANKS]),
    .req_data              (g_bank[3].bank_req_data),
    .req_credit            (req_credit[3*SUBBANKS +: SUBBANKS]),
    .rsp_valid             (rsp_valid[3*SUBBANKS +: SUBBANKS]),
    .rsp_data              (g_bank[3].bank_rsp_data),
    .rsp_credit            (rsp_credit[3*SUBBANKS +: SUBBANKS]),
    .inv_valid             (inv_valid[3*SUBBANKS +: SUBBANKS]),
    .inv_data              (g_bank[3].bank_inv_data),
    .inv_credit            (inv_credit[3*SUBBANKS +: SUBBANKS]),
    .cmp_release           (g_bank[3].bank_cmp_release),
    .cfg_inject_valid      (inject_valid),
    .cfg_inject            (inject),
    .cfg_sweep_done        (bank_sweep_done[3]),
    .cfg_ecc_corrected     (ecc_corrected[3*SUBBANKS +: SUBBANKS]),
    .cfg_ecc_uncorrectable (ecc_uncorrectable[3*SUBBANKS +: SUBBANKS]),
    .scan_in               (bank_scan_in[3]),
    .scan_out              (bank_scan_out[3])
  );

  // ==========================================================================
  // Scan chains
  // ==========================================================================

  // Chains of groups 1 to 4 start at a lockup latch on the group 0 clock, so
  // the later groups see the scan data change half a shift period after the
  // group 0 edge.
  for (genvar k = 0; k < BANKS*CHAINS_PER_GROUP; k++) begin : g_lockup
    jdir_lockup_latch u_latch (
      .clk (core_clk),
      .d   (scan_in[TOP_CHAINS + k]),
      .q   (bank_scan_in[k / CHAINS_PER_GROUP][k % CHAINS_PER_GROUP])
    );
  end

  // The top chains are inserted by the flow
  logic unused_top_scan;

  assign unused_top_scan                    = ^scan_in[TOP_CHAINS-1:0];
  assign scan_out[TOP_CHAINS-1:0]           = '0;
  assign scan_out[SCAN_CHAINS-1:TOP_CHAINS] = bank_scan_out;

  // ==========================================================================
  // Sweep status
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!top_rst_n)
      sweep_done <= 1'b0;
    else
      sweep_done <= &bank_sweep_done;
  end

  // ==========================================================================
  // Ingress ports
  // ==========================================================================

  logic [PORTS-1:0][FLIT_BITS-1:0]        rx_flit;
  logic [PORTS-1:0]                       rx_valid;
  logic [PORTS-1:0][1:0]                  rx_credit;
  logic [PORTS-1:0][TOTAL_SUBBANKS:0]     offer_available;
  logic [PORTS-1:0][TOTAL_SUBBANKS:0]     offer_assign;
  logic [PORTS-1:0]                       offer_valid;
  logic [PORTS-1:0][TOTAL_SUBBANKS:0]     offer_destination;
  logic [PORTS-1:0][REQ_BITS-1:0]         offer_data;
  logic [PORTS-1:0]                       offer_accept;
  logic [PORTS-1:0]                       ack_valid;
  logic [PORTS-1:0][7:0]                  ack_tag;
  logic [PORTS-1:0]                       ack_pop;
  logic [PORTS-1:0]                       protocol_error;

  assign rx_flit[0]  = rx0_flit;
  assign rx_valid[0] = rx0_valid;
  assign rx0_credit  = rx_credit[0];
  assign rx_flit[1]  = rx1_flit;
  assign rx_valid[1] = rx1_valid;
  assign rx1_credit  = rx_credit[1];
  assign rx_flit[2]  = rx2_flit;
  assign rx_valid[2] = rx2_valid;
  assign rx2_credit  = rx_credit[2];
  assign rx_flit[3]  = rx3_flit;
  assign rx_valid[3] = rx3_valid;
  assign rx3_credit  = rx_credit[3];
  assign rx_flit[4]  = rx4_flit;
  assign rx_valid[4] = rx4_valid;
  assign rx4_credit  = rx_credit[4];
  assign rx_flit[5]  = rx5_flit;
  assign rx_valid[5] = rx5_valid;
  assign rx5_credit  = rx_credit[5];
  assign rx_flit[6]  = rx6_flit;
  assign rx_valid[6] = rx6_valid;
  assign rx6_credit  = rx_credit[6];
  assign rx_flit[7]  = rx7_flit;
  assign rx_valid[7] = rx7_valid;
  assign rx7_credit  = rx_credit[7];

  for (genvar n = 0; n < PORTS; n++) begin : g_rx
    jdir_rx_port #(
      .PORT (n)
    ) u_rx_port (
      .clk               (core_clk),
      .rst_n             (top_rst_n),
      .sweep_done        (sweep_done),
      .rx_flit           (rx_flit[n]),
      .rx_valid          (rx_valid[n]),
      .rx_credit         (rx_credit[n]),
      .offer_available   (offer_available[n]),
      .offer_assign      (offer_assign[n]),
      .offer_valid       (offer_valid[n]),
      .offer_destination (offer_destination[n]),
      .offer_data        (offer_data[n]),
      .offer_accept      (offer_accept[n]),
      .ack_valid         (ack_valid[n]),
      .ack_tag           (ack_tag[n]),
      .ack_pop           (ack_pop[n]),
      .protocol_error    (protocol_error[n])
    );
  end

  // ==========================================================================
  // Request crossbar and configuration
  // ==========================================================================

  logic                   config_valid;
  logic [REQ_BITS-1:0]    config_data;
  logic                   config_ready;
  logic                   reply_valid;
  logic [2:0]             reply_port;
  logic [FLIT_BITS-1:0]   reply_flit;
  logic                   reply_pop;

  jdir_request_crossbar u_request_crossbar (
    .clk               (core_clk),
    .rst_n             (top_rst_n),
    .offer_available   (offer_available),
    .offer_assign      (offer_assign),
    .offer_valid       (offer_valid),
    .offer_destination (offer_destination),
    .offer_data        (offer_data),
    .offer_accept      (offer_accept),
    .req_valid         (req_valid),
    .req_data          (req_data),
    .req_credit        (req_credit),
    .config_valid      (config_valid),
    .config_data       (config_data),
    .config_ready      (config_ready)
  );

  jdir_config u_config (
    .clk                    (core_clk),
    .rst_n                  (top_rst_n),
    .request_valid          (config_valid),
    .request_data           (config_data),
    .request_ready          (config_ready),
    .reply_valid            (reply_valid),
    .reply_port             (reply_port),
    .reply_flit             (reply_flit),
    .reply_pop              (reply_pop),
    .sweep_done             (sweep_done),
    .ecc_corrected          (ecc_corrected),
    .ecc_uncorrectable      (ecc_uncorrectable),
    .protocol_error         (protocol_error),
    .inject_valid           (inject_valid),
    .inject                 (inject),
    .ecc_corrected_seen     (ecc_corrected_seen),
    .ecc_uncorrectable_seen (ecc_uncorrectable_seen),
    .protocol_error_seen    (protocol_error_seen)
  );

  // ==========================================================================
  // Response buffers
  // ==========================================================================

  logic [TOTAL_SUBBANKS-1:0]                rsp_head_valid;
  logic [TOTAL_SUBBANKS-1:0][RSP_BITS-1:0]  rsp_head;
  logic [TOTAL_SUBBANKS-1:0][PORTS-1:0]     rsp_head_port;
  logic [TOTAL_SUBBANKS-1:0][FLIT_BITS-1:0] rsp_flit;
  logic [TOTAL_SUBBANKS-1:0]                rsp_pop;

  for (genvar s = 0; s < TOTAL_SUBBANKS; s++) begin : g_rsp
    logic [$clog2(RSP_BUFFER_DEPTH+1)-1:0] count;
    logic                                  unused_count;
    logic                                  io_data;

    assign unused_count = ^count;

    // The egress port is stored decoded, to shorten the arbitration loop
    logic [PORTS-1:0] port;

    assign port = PORTS'(1) << rsp_data[s][RSP_CHIPLET_LSB +: 3];

    jdir_bypass_fifo #(
      .WIDTH        (PORTS + RSP_BITS),
      .DEPTH        (RSP_BUFFER_DEPTH),
      .CONTROL_BITS (PORTS)
    ) u_fifo (
      .clk        (core_clk),
      .rst_n      (top_rst_n),
      .push       (rsp_valid[s]),
      .push_data  ({port, rsp_data[s]}),
      .pop        (rsp_pop[s]),
      .head_valid (rsp_head_valid[s]),
      .head_data  ({rsp_head_port[s], rsp_head[s]}),
      .count      (count)
    );

    // State and sharers are sent with IO_DATA only
    assign io_data = (rsp_head[s][RSP_OP_LSB +: 4] == OP_IO_DATA);

    always_comb begin
      rsp_flit[s] = '0;
      rsp_flit[s][FLIT_OPCODE_LSB +: 4]  = rsp_head[s][RSP_OP_LSB +: 4];
      rsp_flit[s][FLIT_TAG_LSB +: 8]     = rsp_head[s][RSP_TXN_LSB +: 8];
      rsp_flit[s][FLIT_ADDR_LSB +: LINE_ADDR_BITS] = rsp_head[s][RSP_ADDR_LSB +: LINE_ADDR_BITS];
      rsp_flit[s][FLIT_STATE_LSB +: 2]   = io_data ? rsp_head[s][RSP_STATE_LSB +: 2] : 2'd0;
      rsp_flit[s][FLIT_SHARERS_LSB +: 8] = io_data ? rsp_head[s][RSP_SHARERS_LSB +: 8] : 8'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!top_rst_n)
      rsp_credit <= '0;
    else
      rsp_credit <= rsp_pop;
  end

  // ==========================================================================
  // Invalidation fan-out and outstanding table
  // ==========================================================================

  logic [1:0][PORTS-1:0]               slot_targets;
  logic [1:0][FLIT_BITS-1:0]           slot_flit;
  logic [1:0][PORTS-1:0]               slot_granted;
  logic [1:0]                          alloc_valid;
  logic [1:0][OUTSTANDING_BITS-1:0]    alloc_index;
  logic [1:0][63:0]                    alloc_record;
  logic [1:0][3:0]                     alloc_count;
  logic [1:0]                          alloc_grant;
  logic [1:0]                          done_valid;
  logic [1:0][2:0]                     done_port;
  logic [1:0][FLIT_BITS-1:0]           done_flit;
  logic [1:0][SUBBANK_BITS-1:0]        done_subbank;
  logic [1:0][INFLIGHT_BITS-1:0]       done_inflight;
  logic [1:0]                          done_pop;
  logic [1:0]                          victim_valid;
  logic [1:0][SUBBANK_BITS-1:0]        victim_subbank;
  logic [1:0][INFLIGHT_BITS-1:0]       victim_inflight;

  jdir_invalidation_fanout u_invalidation_fanout (
    .clk          (core_clk),
    .rst_n        (top_rst_n),
    .inv_valid    (inv_valid),
    .inv_data     (inv_data),
    .inv_credit   (inv_credit),
    .slot_targets (slot_targets),
    .slot_flit    (slot_flit),
    .slot_granted (slot_granted),
    .alloc_valid  (alloc_valid),
    .alloc_index  (alloc_index),
    .alloc_record (alloc_record),
    .alloc_count  (alloc_count),
    .alloc_grant  (alloc_grant)
  );

  jdir_outstanding_table u_outstanding_table (
    .clk             (core_clk),
    .rst_n           (top_rst_n),
    .alloc_valid     (alloc_valid),
    .alloc_index     (alloc_index),
    .alloc_record    (alloc_record),
    .alloc_count     (alloc_count),
    .alloc_grant     (alloc_grant),
    .ack_valid       (ack_valid),
    .ack_tag         (ack_tag),
    .ack_pop         (ack_pop),
    .done_valid      (done_valid),
    .done_port       (done_port),
    .done_flit       (done_flit),
    .done_subbank    (done_subbank),
    .done_inflight   (done_inflight),
    .done_pop        (done_pop),
    .victim_valid    (victim_valid),
    .victim_subbank  (victim_subbank),
    .victim_inflight (victim_inflight)
  );

  // ==========================================================================
  // Egress ports
  // ==========================================================================

  logic [PORTS-1:0][SOURCES-1:0]      source_grant;
  logic [PORTS-1:0][FLIT_BITS-1:0]    tx_flit;
  logic [PORTS-1:0]                   tx_valid;
  logic [PORTS-1:0]                   tx_credit;
  logic [PORTS-1:0]                   release_valid;
  logic [PORTS-1:0][SUBBANK_BITS-1:0] release_subbank;
  logic [PORTS-1:0][INFLIGHT_BITS-1:0] release_inflight;

  // Sources: sub-bank responses, fan-out slots, completed grants, configuration
  logic [SOURCES-1:0][FLIT_BITS-1:0]     source_flit;
  logic [SOURCES-1:0]                    source_release;
  logic [SOURCES-1:0][SUBBANK_BITS-1:0]  source_subbank;
  logic [SOURCES-1:0][INFLIGHT_BITS-1:0] source_inflight;

  for (genvar s = 0; s < TOTAL_SUBBANKS; s++) begin : g_source_rsp
    assign source_flit[s]     = rsp_flit[s];
    assign source_release[s]  = 1'b1;
    assign source_subbank[s]  = SUBBANK_BITS'(s);
    assign source_inflight[s] = rsp_head[s][RSP_INDEX_LSB +: INFLIGHT_BITS];
  end

  for (genvar q = 0; q < 2; q++) begin : g_source_pair
    assign source_flit[SOURCE_SLOT+q]     = slot_flit[q];
    assign source_release[SOURCE_SLOT+q]  = 1'b0;
    assign source_subbank[SOURCE_SLOT+q]  = '0;
    assign source_inflight[SOURCE_SLOT+q] = '0;
    assign source_flit[SOURCE_DONE+q]     = done_flit[q];
    assign source_release[SOURCE_DONE+q]  = 1'b1;
    assign source_subbank[SOURCE_DONE+q]  = done_subbank[q];
    assign source_inflight[SOURCE_DONE+q] = done_inflight[q];
  end

  assign source_flit[SOURCE_CONFIG]     = reply_flit;
  assign source_release[SOURCE_CONFIG]  = 1'b0;
  assign source_subbank[SOURCE_CONFIG]  = '0;
  assign source_inflight[SOURCE_CONFIG] = '0;

  for (genvar n = 0; n < PORTS; n++) begin : g_tx
    logic [SOURCES-1:0]       request;
    logic                     ready;
    logic                     send;
    logic [FLIT_BITS-1:0]     send_flit;
    logic                     send_release;
    logic [SUBBANK_BITS-1:0]  send_subbank;
    logic [INFLIGHT_BITS-1:0] send_inflight;

    for (genvar s = 0; s < TOTAL_SUBBANKS; s++) begin : g_request_rsp
      assign request[s] = rsp_head_valid[s] && rsp_head_port[s][n];
    end

    for (genvar q = 0; q < 2; q++) begin : g_request_pair
      assign request[SOURCE_SLOT+q] = slot_targets[q][n];
      assign request[SOURCE_DONE+q] = done_valid[q] && (done_port[q] == 3'(n));
    end

    assign request[SOURCE_CONFIG] = reply_valid && (reply_port == 3'(n));

    jdir_response_arbiter #(
      .SOURCES (SOURCES)
    ) u_response_arbiter (
      .clk              (core_clk),
      .rst_n            (top_rst_n),
      .request          (request),
      .flit             (source_flit),
      .release_valid    (source_release),
      .release_subbank  (source_subbank),
      .release_inflight (source_inflight),
      .grant            (source_grant[n]),
      .ready            (ready),
      .send             (send),
      .send_flit        (send_flit),
      .send_release     (send_release),
      .send_subbank     (send_subbank),
      .send_inflight    (send_inflight)
    );

    jdir_tx_port u_tx_port (
      .clk              (core_clk),
      .rst_n            (top_rst_n),
      .send             (send),
      .send_flit        (send_flit),
      .send_release     (send_release),
      .send_subbank     (send_subbank),
      .send_inflight    (send_inflight),
      .ready            (ready),
      .tx_flit          (tx_flit[n]),
      .tx_valid         (tx_valid[n]),
      .tx_credit        (tx_credit[n]),
      .release_valid    (release_valid[n]),
      .release_subbank  (release_subbank[n]),
      .release_inflight (release_inflight[n])
    );
  end

  assign tx0_flit     = tx_flit[0];
  assign tx0_valid    = tx_valid[0];
  assign tx_credit[0] = tx0_credit;
  assign tx1_flit     = tx_flit[1];
  assign tx1_valid    = tx_valid[1];
  assign tx_credit[1] = tx1_credit;
  assign tx2_flit     = tx_flit[2];
  assign tx2_valid    = tx_valid[2];
  assign tx_credit[2] = tx2_credit;
  assign tx3_flit     = tx_flit[3];
  assign tx3_valid    = tx_valid[3];
  assign tx_credit[3] = tx3_credit;
  assign tx4_flit     = tx_flit[4];
  assign tx4_valid    = tx_valid[4];
  assign tx_credit[4] = tx4_credit;
  assign tx5_flit     = tx_flit[5];
  assign tx5_valid    = tx_valid[5];
  assign tx_credit[5] = tx5_credit;
  assign tx6_flit     = tx_flit[6];
  assign tx6_valid    = tx_valid[6];
  assign tx_credit[6] = tx6_credit;
  assign tx7_flit     = tx_flit[7];
  assign tx7_valid    = tx_valid[7];
  assign tx_credit[7] = tx7_credit;

  // Source pops
  always_comb begin
    rsp_pop      = '0;
    slot_granted = '0;
    done_pop     = '0;
    reply_pop    = 1'b0;
    for (int n = 0; n < PORTS; n++) begin
      rsp_pop   |= source_grant[n][TOTAL_SUBBANKS-1:0];
      done_pop  |= source_grant[n][SOURCE_DONE +: 2];
      reply_pop |= source_grant[n][SOURCE_CONFIG];
      for (int q = 0; q < 2; q++)
        slot_granted[q][n] = source_grant[n][SOURCE_SLOT+q];
    end
  end

  // ==========================================================================
  // In-flight releases
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      cmp_release <= '0;
    end else begin
      for (int s = 0; s < TOTAL_SUBBANKS; s++) begin
        for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
          logic hit;
          hit = 1'b0;
          for (int n = 0; n < PORTS; n++)
            hit |= release_valid[n] && (release_subbank[n] == SUBBANK_BITS'(s)) &&
                   (release_inflight[n] == INFLIGHT_BITS'(i));
          for (int q = 0; q < 2; q++)
            hit |= victim_valid[q] && (victim_subbank[q] == SUBBANK_BITS'(s)) &&
                   (victim_inflight[q] == INFLIGHT_BITS'(i));
          cmp_release[s][i] <= hit;
        end
      end
    end
  end

endmodule
