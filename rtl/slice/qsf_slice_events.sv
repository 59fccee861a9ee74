// Event pulses for the spine's counters. A lookup can find several ways in error, and each one is
// counted, so the ways wait in a count and leave as one pulse a cycle.
module qsf_slice_events
  import qsf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] corrected_ways,
  input  logic [3:0] uncorrectable_ways,
  output logic       stat_ecc_corrected,
  output logic       stat_ecc_uncorrectable,
  output logic       pending
);

  localparam int COUNT_BITS = 8;

  logic [COUNT_BITS-1:0] corrected_left;
  logic [COUNT_BITS-1:0] uncorrectable_left;
  logic [COUNT_BITS:0]   corrected_next;
  logic [COUNT_BITS:0]   uncorrectable_next;

  // The counts saturate rather than wrap; that takes a long run of lookups of sets that hold
  // errors in several ways, and only undercounts.
  assign corrected_next = {1'b0, corrected_left} + (COUNT_BITS + 1)'(corrected_ways)
                          - (COUNT_BITS + 1)'(corrected_left != '0);
  assign uncorrectable_next = {1'b0, uncorrectable_left} + (COUNT_BITS + 1)'(uncorrectable_ways)
                              - (COUNT_BITS + 1)'(uncorrectable_left != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_left <= '0;
      uncorrectable_left <= '0;
      stat_ecc_corrected <= 1'b0;
      stat_ecc_uncorrectable <= 1'b0;
    end else begin
      corrected_left <= corrected_next[COUNT_BITS] ? '1 : corrected_next[COUNT_BITS-1:0];
      uncorrectable_left <= uncorrectable_next[COUNT_BITS] ? '1 : uncorrectable_next[COUNT_BITS-1:0];
      stat_ecc_corrected <= corrected_left != '0;
      stat_ecc_uncorrectable <= uncorrectable_left != '0;
    end
  end

  assign pending = corrected_left != '0 || uncorrectable_left != '0 || corrected_ways != '0
                   || uncorrectable_ways != '0 || stat_ecc_corrected || stat_ecc_uncorrectable;

endmodule
