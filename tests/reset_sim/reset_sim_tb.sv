// ============================================================================
// reset_sim_tb.sv : control outputs known after reset, in four states
// ============================================================================

`timescale 1ns/1ps

module reset_sim_tb;
  import jdir_pkg::*;

  localparam real CLK_PERIOD   = 0.909;
  localparam int  RESET_CYCLES = 16;
  localparam int  RUN_CYCLES   = 400;
  localparam int  REQUEST_CREDITS = 8;
  localparam int  ACK_CREDITS     = 4;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic clk       = 1'b0;
  logic shift_clk = 1'b0;
  logic tck       = 1'b0;
  logic rst_n     = 1'b0;

  logic [FLIT_BITS-1:0] rx0_flit = '0, rx1_flit = '0, rx2_flit = '0, rx3_flit = '0;
  logic [FLIT_BITS-1:0] rx4_flit = '0, rx5_flit = '0, rx6_flit = '0, rx7_flit = '0;
  logic rx0_valid = 1'b0, rx1_valid = 1'b0, rx2_valid = 1'b0, rx3_valid = 1'b0;
  logic rx4_valid = 1'b0, rx5_valid = 1'b0, rx6_valid = 1'b0, rx7_valid = 1'b0;
  logic tx0_credit = 1'b0, tx1_credit = 1'b0, tx2_credit = 1'b0, tx3_credit = 1'b0;
  logic tx4_credit = 1'b0, tx5_credit = 1'b0, tx6_credit = 1'b0, tx7_credit = 1'b0;
  wire  [1:0] rx0_credit, rx1_credit, rx2_credit, rx3_credit;
  wire  [1:0] rx4_credit, rx5_credit, rx6_credit, rx7_credit;
  wire  [FLIT_BITS-1:0] tx0_flit, tx1_flit, tx2_flit, tx3_flit;
  wire  [FLIT_BITS-1:0] tx4_flit, tx5_flit, tx6_flit, tx7_flit;
  wire  tx0_valid, tx1_valid, tx2_valid, tx3_valid;
  wire  tx4_valid, tx5_valid, tx6_valid, tx7_valid;

  logic [1087:0] pt_in = '0;
  wire  [1087:0] pt_out;

  logic tap_tdi     = 1'b0;
  logic tap_capture = 1'b0;
  logic tap_shift   = 1'b0;
  logic tap_update  = 1'b0;
  logic tap_select  = 1'b0;
  logic tap_reset   = 1'b0;
  wire  tap_tdo;

  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  bit clock_running = 1'b0;

  jdir_top dut (.*);

  always #(CLK_PERIOD / 2) if (clock_running) clk = ~clk;

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  localparam int OUTPUTS = 4;
  localparam string OUTPUT_NAMES [OUTPUTS] = '{"txN_valid", "rxN_credit", "tap_tdo", "scan_out"};

  wire [7:0]  tx_valid  = {tx7_valid, tx6_valid, tx5_valid, tx4_valid,
                           tx3_valid, tx2_valid, tx1_valid, tx0_valid};
  wire [15:0] rx_credit = {rx7_credit, rx6_credit, rx5_credit, rx4_credit,
                           rx3_credit, rx2_credit, rx1_credit, rx0_credit};

  int first_unknown [OUTPUTS];
  int unknown_cycles [OUTPUTS];
  int request_credits [8];
  int ack_credits [8];

  function automatic logic [63:0] output_value(int index);
    case (index)
      0:       return 64'(tx_valid);
      1:       return 64'(rx_credit);
      2:       return 64'(tap_tdo);
      default: return scan_out;
    endcase
  endfunction

  function automatic string output_text(int index);
    case (index)
      0:       return $sformatf("%b", tx_valid);
      1:       return $sformatf("%b", rx_credit);
      2:       return $sformatf("%b", tap_tdo);
      default: return $sformatf("%b", scan_out);
    endcase
  endfunction

  // Outputs are sampled on the falling edge of clk, away from the registers.
  task automatic sample(int cycle);
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(output_value(index))) begin
        if (unknown_cycles[index] == 0) begin
          first_unknown[index] = cycle;
          $display("%s is %s at cycle %0d after release", OUTPUT_NAMES[index],
                   output_text(index), cycle);
        end
        unknown_cycles[index]++;
      end
    end
    for (int port = 0; port < 8; port++) begin
      if (rx_credit[2*port] === 1'b1)
        request_credits[port]++;
      if (rx_credit[2*port+1] === 1'b1)
        ack_credits[port]++;
    end
  endtask

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  initial begin
    int failures;

    // tap_reset acts while tck is stopped
    #5 tap_reset = 1'b1;
    #20 tap_reset = 1'b0;
    #5;

    clock_running = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge clk);
      sample(cycle);
    end

    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("%s unknown in %0d of %0d cycles, first at cycle %0d",
                 OUTPUT_NAMES[index], unknown_cycles[index], RUN_CYCLES, first_unknown[index]);
        failures++;
      end else begin
        $display("%s known in every cycle", OUTPUT_NAMES[index]);
      end
    end

    // The sweep must have ended for the run to show its outputs after it.
    for (int port = 0; port < 8; port++) begin
      if (request_credits[port] != REQUEST_CREDITS || ack_credits[port] != ACK_CREDITS) begin
        $display("rx%0d_credit returned %0d request and %0d acknowledgment credits, not %0d and %0d",
                 port, request_credits[port], ack_credits[port], REQUEST_CREDITS, ACK_CREDITS);
        failures++;
      end
    end

    if (failures != 0)
      $fatal(1, "RESET SIM FAIL: %0d findings", failures);
    $display("RESET SIM PASS: control outputs known for %0d cycles after a %0d-cycle reset",
             RUN_CYCLES, RESET_CYCLES);
    $finish;
  end

endmodule
