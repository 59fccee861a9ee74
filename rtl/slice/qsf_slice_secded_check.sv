// SEC-DED correction of one directory way, extended Hamming (64,57), from its captured syndrome.
// The six Hamming bits of the syndrome name the flipped bit, and the overall parity tells a
// single error (odd) from a double one (even with a nonzero syndrome). A single error in a check
// bit leaves the data as read.
module qsf_slice_secded_check
  import qsf_pkg::*;
(
  input  logic [ENTRY_BITS-1:0]      word,
  input  logic [CHECK_BITS-1:0]      syndrome,
  output logic [ENTRY_DATA_BITS-1:0] data,
  output logic                       corrected,
  output logic                       uncorrectable
);

  logic                  parity_error;

  assign parity_error = syndrome[6];

  // flip the data bit that the syndrome names
  always_comb begin
    for (int i = 0; i < ENTRY_DATA_BITS; i++) begin
      data[i] = word[i] ^ (parity_error && syndrome[5:0] == secded_column(i));
    end
  end

  assign corrected = parity_error;
  assign uncorrectable = !parity_error && syndrome[5:0] != '0;

endmodule
