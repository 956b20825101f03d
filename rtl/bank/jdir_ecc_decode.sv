// ============================================================================
// jdir_ecc_decode.sv : SEC-DED (64,57) single-bit correction
// ============================================================================

// The syndrome comes from jdir_ecc_syndrome one stage earlier.
module jdir_ecc_decode (
  input  logic [56:0] word,
  input  logic [5:0]  syndrome,
  input  logic        parity,
  output logic [56:0] data,
  output logic        single_error,
  output logic        double_error
);

  function automatic logic [5:0] data_position(input int index);
    logic [5:0] result;
    int         count;
    result = '0;
    count  = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          result = 6'(position);
        end
        count = count + 1;
      end
    end
    return result;
  endfunction

  logic [56:0] flip;

  always_comb begin
    for (int i = 0; i < 57; i++) begin
      flip[i] = parity && (syndrome == data_position(i));
    end
  end

  assign data         = word ^ flip;
  assign single_error = parity;
  assign double_error = !parity && (syndrome != 6'd0);

endmodule
