// ============================================================================
// jdir_pass_through.sv : pass-through bus register stage
// ============================================================================

module jdir_pass_through #(
  parameter int WIDTH = 1088
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pt_in,
  output logic [WIDTH-1:0] pt_out
);

  always_ff @(posedge clk) begin
    pt_out <= pt_in;
  end

endmodule
