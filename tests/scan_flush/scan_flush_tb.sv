// ============================================================================
// scan_flush_tb.sv : shifts random data through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

`ifdef FLUSH_TOP
  localparam int CHAINS = 64;
`else
  localparam int CHAINS = 12;
`endif
  localparam int SPARE_CYCLES = 128;
  localparam int MAX_CYCLES = 4096;

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int unsigned flops [CHAINS];
  bit          inverting [CHAINS];
  bit          applied [CHAINS][MAX_CYCLES];
  int unsigned compared [CHAINS];
  int unsigned mismatches [CHAINS];
  int          cycles;
  string       chain_file;

  // ==========================================================================
  // Design
  // ==========================================================================

`ifdef FLUSH_TOP
  logic tck = 1'b0;
  logic tap_reset = 1'b0;
  logic tap_tdi = 1'b0;
  logic tap_capture = 1'b0;
  logic tap_shift = 1'b0;
  logic tap_update = 1'b0;
  logic tap_select = 1'b0;
  wire  tap_tdo;

  // Functional inputs are held low, and clk stays stopped low throughout.
  jdir_top dut (
    .clk         (1'b0),
    .shift_clk   (shift_clk),
    .tck         (tck),
    .rst_n       (1'b1),
    .rx0_flit    ('0), .rx0_valid (1'b0), .rx0_credit (),
    .rx1_flit    ('0), .rx1_valid (1'b0), .rx1_credit (),
    .rx2_flit    ('0), .rx2_valid (1'b0), .rx2_credit (),
    .rx3_flit    ('0), .rx3_valid (1'b0), .rx3_credit (),
    .rx4_flit    ('0), .rx4_valid (1'b0), .rx4_credit (),
    .rx5_flit    ('0), .rx5_valid (1'b0), .rx5_credit (),
    .rx6_flit    ('0), .rx6_valid (1'b0), .rx6_credit (),
    .rx7_flit    ('0), .rx7_valid (1'b0), .rx7_credit (),
    .tx0_flit    (), .tx0_valid (), .tx0_credit (1'b0),
    .tx1_flit    (), .tx1_valid (), .tx1_credit (1'b0),
    .tx2_flit    (), .tx2_valid (), .tx2_credit (1'b0),
    .tx3_flit    (), .tx3_valid (), .tx3_credit (1'b0),
    .tx4_flit    (), .tx4_valid (), .tx4_credit (1'b0),
    .tx5_flit    (), .tx5_valid (), .tx5_credit (1'b0),
    .tx6_flit    (), .tx6_valid (), .tx6_credit (1'b0),
    .tx7_flit    (), .tx7_valid (), .tx7_credit (1'b0),
    .pt_in       ('0),
    .pt_out      (),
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

  // ---------------------------------------------------------------- shift mode
  // Bits go in bit 0 first: scan_en, test_mode and shift_select set.
  localparam logic [7:0] SHIFT_MODE = 8'b0000_0111;

  task automatic enter_shift_mode();
    tap_reset = 1'b1;
    #20;
    tap_reset = 1'b0;
    #10;
    tap_select = 1'b1;
    tap_shift = 1'b1;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      tap_tdi = SHIFT_MODE[bit_index];
      #10 tck = 1'b1;
      #10 tck = 1'b0;
    end
    tap_shift = 1'b0;
    tap_update = 1'b1;
    #10 tck = 1'b1;
    #10 tck = 1'b0;
    tap_update = 1'b0;
    tap_select = 1'b0;

    // shift_clk starts after the next rising edge of tck
    #10 tck = 1'b1;
    #10 tck = 1'b0;
    #10;
  endtask

`else
  jdir_bank dut (
    .clk                   (shift_clk),
    .rst_n                 (1'b1),
    .scan_en               (1'b1),
    .test_mode             (1'b1),
    .bank_id               (2'd0),
    .req_valid             ('0),
    .req_data              ('0),
    .req_credit            (),
    .rsp_valid             (),
    .rsp_data              (),
    .rsp_credit            ('0),
    .inv_valid             (),
    .inv_data              (),
    .inv_credit            ('0),
    .cmp_release           ('0),
    .cfg_inject_valid      (1'b0),
    .cfg_inject            ('0),
    .cfg_sweep_done        (),
    .cfg_ecc_corrected     (),
    .cfg_ecc_uncorrectable (),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  task automatic enter_shift_mode();
    #10;
  endtask
`endif

  // ==========================================================================
  // Chain table and pattern
  // ==========================================================================

  initial begin
    int file;
    int longest;

    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "SCAN FLUSH FAIL: no +chains=FILE");
    file = $fopen(chain_file, "r");
    if (file == 0)
      $fatal(1, "SCAN FLUSH FAIL: cannot open %s", chain_file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int invert;
      if ($fscanf(file, "%d %d", length, invert) != 2)
        $fatal(1, "SCAN FLUSH FAIL: %s has no line for chain %0d", chain_file, chain);
      flops[chain] = length;
      inverting[chain] = invert != 0;
      if (length > longest)
        longest = length;
    end
    $fclose(file);

    cycles = longest + SPARE_CYCLES;
    if (cycles > MAX_CYCLES)
      $fatal(1, "SCAN FLUSH FAIL: a chain of %0d flops is longer than the bench allows", longest);

    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < cycles; cycle++)
        applied[chain][cycle] = $urandom_range(1, 0);

    run_flush();
  end

  // ==========================================================================
  // Flush
  // ==========================================================================

  // scan_in changes while shift_clk is low, so a lockup latch passes it on
  // before the next rising edge. After rising edge m a chain of L flops shows
  // the bit applied before edge m - L + 1.
  task automatic run_flush();
    int failed_chains;

    enter_shift_mode();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = applied[chain][cycle];
      #1.5 shift_clk = 1'b1;
      #1.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = cycle + 1 - int'(flops[chain]);
        if (source < 0)
          continue;
        expected = applied[chain][source] ^ inverting[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0)
            $display("chain %0d: first mismatch after edge %0d, scan_out %b, expected %b",
                     chain, cycle + 1, scan_out[chain], expected);
          mismatches[chain]++;
        end
      end
      #1.5 shift_clk = 1'b0;
      #1.0;
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %4d flops  %s  %4d bits compared  %4d mismatches",
               chain, flops[chain], inverting[chain] ? "inverting" : "         ",
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < SPARE_CYCLES)
        failed_chains++;
    end
    if (failed_chains != 0)
      $fatal(1, "SCAN FLUSH FAIL: %0d of %0d chains", failed_chains, CHAINS);
    $display("SCAN FLUSH PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  endtask

endmodule
