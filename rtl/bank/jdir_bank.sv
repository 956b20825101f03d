// ============================================================================
// jdir_bank.sv : directory bank partition, port registers and sub-banks
// ============================================================================

module jdir_bank
  import jdir_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 test_mode,
  input  logic [1:0]                           bank_id,

  input  logic [SUBBANKS-1:0]                  req_valid,
  input  logic [SUBBANKS*REQ_BITS-1:0]         req_data,
  output logic [SUBBANKS-1:0]                  req_credit,

  output logic [SUBBANKS-1:0]                  rsp_valid,
  output logic [SUBBANKS*RSP_BITS-1:0]         rsp_data,
  input  logic [SUBBANKS-1:0]                  rsp_credit,

  output logic [SUBBANKS-1:0]                  inv_valid,
  output logic [SUBBANKS*INV_BITS-1:0]         inv_data,
  input  logic [SUBBANKS-1:0]                  inv_credit,

  input  logic [SUBBANKS*INFLIGHT_ENTRIES-1:0] cmp_release,

  input  logic                                 cfg_inject_valid,
  input  logic [INJECT_BITS-1:0]               cfg_inject,
  output logic                                 cfg_sweep_done,
  output logic [SUBBANKS-1:0]                  cfg_ecc_corrected,
  output logic [SUBBANKS-1:0]                  cfg_ecc_uncorrectable,

  input  logic [CHAINS_PER_GROUP-1:0]          scan_in,
  output logic [CHAINS_PER_GROUP-1:0]          scan_out
);

  // ---------------------------------------------------------------- test ports
  // Scan chains are stitched by the flow after synthesis.
  logic unused_test;

  assign scan_out    = '0;
  assign unused_test = scan_en ^ test_mode ^ (^scan_in);

  // ---------------------------------------------------------------- input registers
  logic [SUBBANKS-1:0]                  in_req_valid;
  logic [SUBBANKS*REQ_BITS-1:0]         in_req_data;
  logic [SUBBANKS-1:0]                  in_rsp_credit;
  logic [SUBBANKS-1:0]                  in_inv_credit;
  logic [SUBBANKS*INFLIGHT_ENTRIES-1:0] in_cmp_release;
  logic                                 in_inject_valid;
  logic [INJECT_BITS-1:0]               in_inject;
  logic [1:0]                           in_bank_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_req_valid    <= '0;
      in_rsp_credit   <= '0;
      in_inv_credit   <= '0;
      in_cmp_release  <= '0;
      in_inject_valid <= 1'b0;
    end else begin
      in_req_valid    <= req_valid;
      in_rsp_credit   <= rsp_credit;
      in_inv_credit   <= inv_credit;
      in_cmp_release  <= cmp_release;
      in_inject_valid <= cfg_inject_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_req_data <= req_data;
    in_inject   <= cfg_inject;
    in_bank_id  <= bank_id;
  end

  // ---------------------------------------------------------------- sub-banks
  logic [SUBBANKS-1:0]          sub_req_credit;
  logic [SUBBANKS-1:0]          sub_rsp_valid;
  logic [SUBBANKS*RSP_BITS-1:0] sub_rsp_data;
  logic [SUBBANKS-1:0]          sub_inv_valid;
  logic [SUBBANKS*INV_BITS-1:0] sub_inv_data;
  logic [SUBBANKS-1:0]          sub_sweep_done;
  logic [SUBBANKS-1:0]          sub_ecc_corrected;
  logic [SUBBANKS-1:0]          sub_ecc_uncorrectable;

  for (genvar s = 0; s < SUBBANKS; s++) begin : g_subbank
    logic [2:0] global_index;
    logic       inject_arm;

    assign global_index = 3'(in_bank_id * SUBBANKS + s);
    assign inject_arm   = in_inject_valid && (in_inject[INJECT_SUBBANK_LSB +: 3] == global_index);

    jdir_subbank u_subbank (
      .clk               (clk),
      .rst_n             (rst_n),
      .req_valid         (in_req_valid[s]),
      .req_data          (in_req_data[s*REQ_BITS +: REQ_BITS]),
      .req_credit        (sub_req_credit[s]),
      .rsp_valid         (sub_rsp_valid[s]),
      .rsp_data          (sub_rsp_data[s*RSP_BITS +: RSP_BITS]),
      .rsp_credit        (in_rsp_credit[s]),
      .inv_valid         (sub_inv_valid[s]),
      .inv_data          (sub_inv_data[s*INV_BITS +: INV_BITS]),
      .inv_credit        (in_inv_credit[s]),
      .cmp_release       (in_cmp_release[s*INFLIGHT_ENTRIES +: INFLIGHT_ENTRIES]),
      .inject_arm        (inject_arm),
      .inject_store      (in_inject[INJECT_STORE_BIT]),
      .inject_double     (in_inject[INJECT_DOUBLE_BIT]),
      .sweep_done        (sub_sweep_done[s]),
      .ecc_corrected     (sub_ecc_corrected[s]),
      .ecc_uncorrectable (sub_ecc_uncorrectable[s])
    );
  end

  // ---------------------------------------------------------------- output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit            <= '0;
      rsp_valid             <= '0;
      inv_valid             <= '0;
      cfg_sweep_done        <= 1'b0;
      cfg_ecc_corrected     <= '0;
      cfg_ecc_uncorrectable <= '0;
    end else begin
      req_credit            <= sub_req_credit;
      rsp_valid             <= sub_rsp_valid;
      inv_valid             <= sub_inv_valid;
      cfg_sweep_done        <= &sub_sweep_done;
      cfg_ecc_corrected     <= sub_ecc_corrected;
      cfg_ecc_uncorrectable <= sub_ecc_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= sub_rsp_data;
    inv_data <= sub_inv_data;
  end

endmodule
