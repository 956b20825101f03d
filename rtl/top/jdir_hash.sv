// ============================================================================
// jdir_hash.sv : region address to global sub-bank index
// ============================================================================

module jdir_hash
  import jdir_pkg::*;
(
  input  logic [REGION_BITS-1:0]  region,
  output logic [SUBBANK_BITS-1:0] subbank
);

  localparam int CHUNKS = (REGION_BITS + SUBBANK_BITS - 1) / SUBBANK_BITS;

  logic [CHUNKS*SUBBANK_BITS-1:0] padded;

  assign padded = (CHUNKS*SUBBANK_BITS)'(region);

  // XOR fold
  always_comb begin
    subbank = '0;
    for (int i = 0; i < CHUNKS; i++)
      subbank ^= padded[i*SUBBANK_BITS +: SUBBANK_BITS];
  end

endmodule
