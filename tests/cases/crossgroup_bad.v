// ============================================================================
// crossgroup_bad.v : bank netlist with one plain flop behind req_data
// ============================================================================

// Every functional input is registered in a scan flop, except req_data[1],
// whose register was left out of scan.
module jdir_bank (clk, rst_n, scan_en, test_mode, bank_id, req_valid, req_data,
                  req_credit, rsp_valid, rsp_data, rsp_credit, inv_valid, inv_data,
                  inv_credit, cmp_release, cfg_inject_valid, cfg_inject,
                  cfg_sweep_done, cfg_ecc_corrected, cfg_ecc_uncorrectable,
                  scan_in, scan_out);
  input        clk, rst_n, scan_en, test_mode;
  input  [1:0] bank_id;
  input        req_valid;
  input  [1:0] req_data;
  output       req_credit, rsp_valid, rsp_data;
  input        rsp_credit;
  output       inv_valid, inv_data;
  input        inv_credit, cmp_release, cfg_inject_valid, cfg_inject;
  output       cfg_sweep_done, cfg_ecc_corrected, cfg_ecc_uncorrectable;
  input        scan_in;
  output       scan_out;

  wire req_data_n, chain1, chain2, chain3, chain4, chain5, chain6, chain7;

  SDFHx1_ASAP7_75t_R in_req_valid (.CLK(clk), .D(req_valid), .SE(scan_en), .SI(scan_in), .QN(chain1));
  SDFHx1_ASAP7_75t_R in_req_data0 (.CLK(clk), .D(req_data[0]), .SE(scan_en), .SI(chain1), .QN(chain2));
  INVx1_ASAP7_75t_R  req_data_inv (.A(req_data[1]), .Y(req_data_n));
  DFFHQNx1_ASAP7_75t_R in_req_data1 (.CLK(clk), .D(req_data_n), .QN(req_credit));
  SDFHx1_ASAP7_75t_R in_rsp_credit (.CLK(clk), .D(rsp_credit), .SE(scan_en), .SI(chain2), .QN(chain3));
  SDFHx1_ASAP7_75t_R in_inv_credit (.CLK(clk), .D(inv_credit), .SE(scan_en), .SI(chain3), .QN(chain4));
  SDFHx1_ASAP7_75t_R in_cmp_release (.CLK(clk), .D(cmp_release), .SE(scan_en), .SI(chain4), .QN(chain5));
  SDFHx1_ASAP7_75t_R in_inject_valid (.CLK(clk), .D(cfg_inject_valid), .SE(scan_en), .SI(chain5), .QN(chain6));
  SDFHx1_ASAP7_75t_R in_inject (.CLK(clk), .D(cfg_inject), .SE(scan_en), .SI(chain6), .QN(chain7));
  SDFHx1_ASAP7_75t_R in_rst_n (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain7), .QN(scan_out));

  BUFx2_ASAP7_75t_R out_rsp_valid (.A(chain1), .Y(rsp_valid));
  BUFx2_ASAP7_75t_R out_rsp_data (.A(chain2), .Y(rsp_data));
  BUFx2_ASAP7_75t_R out_inv_valid (.A(chain3), .Y(inv_valid));
  BUFx2_ASAP7_75t_R out_inv_data (.A(chain4), .Y(inv_data));
  BUFx2_ASAP7_75t_R out_sweep_done (.A(chain5), .Y(cfg_sweep_done));
  BUFx2_ASAP7_75t_R out_corrected (.A(chain6), .Y(cfg_ecc_corrected));
  BUFx2_ASAP7_75t_R out_uncorrectable (.A(chain7), .Y(cfg_ecc_uncorrectable));
endmodule
