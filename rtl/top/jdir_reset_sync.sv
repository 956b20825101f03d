// ============================================================================
// jdir_reset_sync.sv : rst_n synchronizer and reset distribution
// ============================================================================

module jdir_reset_sync
  import jdir_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  output logic             top_rst_n,
  output logic [BANKS-1:0] bank_rst_n
);

  logic synced_n;

  // test_mode holds the synchronizer inactive so the pin cannot disturb a scan test
  jdir_sync u_sync (
    .clk (clk),
    .d   (rst_n || test_mode),
    .q   (synced_n)
  );

  always_ff @(posedge clk) begin
    top_rst_n  <= synced_n;
    bank_rst_n <= {BANKS{synced_n}};
  end

endmodule
