// ============================================================================
// jdir_ecc_syndrome.sv : SEC-DED (64,57) syndrome and overall parity
// ============================================================================

module jdir_ecc_syndrome (
  input  logic [63:0] word,
  output logic [5:0]  syndrome,
  output logic        parity
);

  function automatic logic [56:0] check_mask(input int check_index);
    logic [56:0] mask;
    int          count;
    mask  = '0;
    count = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[count] = ((position >> check_index) & 1) != 0;
        count       = count + 1;
      end
    end
    return mask;
  endfunction

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      syndrome[j] = word[57 + j] ^ (^(word[56:0] & check_mask(j)));
    end
  end

  assign parity = ^word;

endmodule
