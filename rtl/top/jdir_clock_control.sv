// ============================================================================
// jdir_clock_control.sv : group clock selection and shift stagger chain
// ============================================================================

module jdir_clock_control
  import jdir_pkg::*;
(
  input  logic                   clk,
  input  logic                   shift_clk,
  input  logic                   shift_select,
  output logic [SCAN_GROUPS-1:0] group_clk
);

  localparam int STAGES_PER_STEP = 3;

  // The first step parts from group 0 at the shift_clk port, so the derate
  // takes 5% of group 0's whole tree from its gap, where the later steps
  // share the chain above them. Two more cells lead that step.
  localparam int LEAD_CELLS = 2;

  // ------------------------------------------------------------------------
  // Stagger chain, one step a group
  // ------------------------------------------------------------------------

  logic [SCAN_GROUPS-1:0] tap;

  assign tap[0] = shift_clk;

  for (genvar g = 1; g < SCAN_GROUPS; g++) begin : g_step
    logic [STAGES_PER_STEP:0] chain;

    if (g == 1) begin : g_lead
      jdir_clock_delay #(.CELLS(LEAD_CELLS)) u_delay (
        .clk_in  (tap[g-1]),
        .clk_out (chain[0])
      );
    end else begin : g_join
      assign chain[0] = tap[g-1];
    end

    for (genvar k = 0; k < STAGES_PER_STEP; k++) begin : g_stage
      jdir_clock_delay u_delay (
        .clk_in  (chain[k]),
        .clk_out (chain[k+1])
      );
    end

    assign tap[g] = chain[STAGES_PER_STEP];
  end

  // ------------------------------------------------------------------------
  // Group multiplexers
  // ------------------------------------------------------------------------

  for (genvar g = 0; g < SCAN_GROUPS; g++) begin : g_group
    jdir_clock_mux u_mux (
      .clk0    (clk),
      .clk1    (tap[g]),
      .select  (shift_select),
      .clk_out (group_clk[g])
    );
  end

endmodule
