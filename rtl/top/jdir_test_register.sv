// ============================================================================
// jdir_test_register.sv : test register segment and mode bits
// ============================================================================

module jdir_test_register
  import jdir_pkg::*;
(
  input  logic tck,
  input  logic tap_reset,
  input  logic tap_tdi,
  output logic tap_tdo,
  input  logic tap_capture,
  input  logic tap_shift,
  input  logic tap_update,
  input  logic tap_select,

  // Status from the clk domain
  input  logic sweep_done,
  input  logic ecc_corrected_seen,
  input  logic ecc_uncorrectable_seen,
  input  logic protocol_error_seen,

  output logic scan_en,
  output logic test_mode,
  output logic shift_select
);

  // ------------------------------------------------------------------------
  // Status synchronizers
  // ------------------------------------------------------------------------

  logic [3:0] status;

  jdir_sync u_sync_sweep (
    .clk (tck),
    .d   (sweep_done),
    .q   (status[0])
  );

  jdir_sync u_sync_corrected (
    .clk (tck),
    .d   (ecc_corrected_seen),
    .q   (status[1])
  );

  jdir_sync u_sync_uncorrectable (
    .clk (tck),
    .d   (ecc_uncorrectable_seen),
    .q   (status[2])
  );

  jdir_sync u_sync_protocol (
    .clk (tck),
    .d   (protocol_error_seen),
    .q   (status[3])
  );

  // ------------------------------------------------------------------------
  // Capture and shift stage
  // ------------------------------------------------------------------------

  logic [TEST_REGISTER_BITS-1:0] shift_stage;

  always_ff @(posedge tck) begin
    if (tap_select && tap_capture)
      shift_stage <= {1'b0, status, shift_select, test_mode, scan_en};
    else if (tap_select && tap_shift)
      shift_stage <= {tap_tdi, shift_stage[TEST_REGISTER_BITS-1:1]};
  end

  // ------------------------------------------------------------------------
  // Update stage and serial output
  // ------------------------------------------------------------------------

  // These flops take tap_reset asynchronously, so the mode falls back to
  // functional at power-up even while tck is stopped.
  always_ff @(negedge tck or posedge tap_reset) begin
    if (tap_reset) begin
      scan_en      <= 1'b0;
      test_mode    <= 1'b0;
      shift_select <= 1'b0;
    end else if (tap_select && tap_update) begin
      scan_en      <= shift_stage[0];
      test_mode    <= shift_stage[1];
      shift_select <= shift_stage[2];
    end
  end

  always_ff @(negedge tck or posedge tap_reset) begin
    if (tap_reset)
      tap_tdo <= 1'b0;
    else
      tap_tdo <= shift_stage[0];
  end

endmodule
