// SEC-DED check of one directory way, extended Hamming (64,57).
// The six Hamming bits of the syndrome name the flipped bit, and the overall parity tells a
// single error (odd) from a double one (even with a nonzero syndrome). A single error in a check
// bit leaves the data as read.
module qsf_slice_secded_check
  import qsf_pkg::*;
(
  input  logic [ENTRY_BITS-1:0]      word,
  output logic [ENTRY_DATA_BITS-1:0] data,
  output logic                       corrected,
  output logic                       uncorrectable
);

  logic [5:0]            expected;
  logic [5:0]            syndrome;
  logic                  parity_error;

  assign expected = secded_hamming(word[ENTRY_DATA_BITS-1:0]);
  assign syndrome = expected ^ word[DIR_CHECK_LSB +: 6];
  assign parity_error = ^word;

  // flip the data bit that the syndrome names
  always_comb begin
    for (int i = 0; i < ENTRY_DATA_BITS; i++) begin
      data[i] = word[i] ^ (parity_error && syndrome == secded_column(i));
    end
  end

  assign corrected = parity_error;
  assign uncorrectable = !parity_error && syndrome != '0;

endmodule
