// ============================================================================
// jdir_rr_arbiter.sv : round-robin arbiter with one-hot grant
// ============================================================================

module jdir_rr_arbiter #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] mask;
  logic [N-1:0] masked;
  logic [N-1:0] grant_masked;
  logic [N-1:0] grant_plain;
  logic [N-1:0] above_grant;

  assign masked = request & mask;

  // Lowest set bit, each bit from its own OR tree
  always_comb begin
    for (int i = 0; i < N; i++) begin
      grant_masked[i] = masked[i] & ~|(masked & ((N'(1) << i) - N'(1)));
      grant_plain[i]  = request[i] & ~|(request & ((N'(1) << i) - N'(1)));
      above_grant[i]  = |(grant & ((N'(1) << i) - N'(1)));
    end
  end

  assign grant = (|masked) ? grant_masked : grant_plain;

  // Priority starts above the last grant
  always_ff @(posedge clk) begin
    if (!rst_n)
      mask <= '0;
    else if (advance && (|request))
      mask <= above_grant;
  end

endmodule
