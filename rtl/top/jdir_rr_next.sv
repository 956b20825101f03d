// ============================================================================
// jdir_rr_next.sv : round-robin pick above a given last grant
// ============================================================================

module jdir_rr_next #(
  parameter int N = 8
) (
  input  logic [N-1:0] request,
  input  logic [N-1:0] last,
  output logic [N-1:0] grant
);

  logic [N-1:0] above;
  logic [N-1:0] masked;
  logic [N-1:0] grant_masked;
  logic [N-1:0] grant_plain;

  // last is one-hot
  always_comb begin
    for (int i = 0; i < N; i++)
      above[i] = |(last & ((N'(1) << i) - N'(1)));
  end

  assign masked = request & above;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      grant_masked[i] = masked[i] & ~|(masked & ((N'(1) << i) - N'(1)));
      grant_plain[i]  = request[i] & ~|(request & ((N'(1) << i) - N'(1)));
    end
  end

  assign grant = (|masked) ? grant_masked : grant_plain;

endmodule
