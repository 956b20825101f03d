// ============================================================================
// jdir_ecc_encode.sv : SEC-DED (64,57) check bit generation
// ============================================================================

// Stored word: data in bits 56:0, Hamming check bits in 62:57 and overall
// parity in 63. Data bit i sits at the i-th Hamming position that is not a
// power of two, so the all-zero word is the codeword of all-zero data.
module jdir_ecc_encode (
  input  logic [56:0] data,
  output logic [63:0] word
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

  logic [5:0] check;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      check[j] = ^(data & check_mask(j));
    end
  end

  assign word = {(^data) ^ (^check), check, data};

endmodule
