// Slice of a line address
module qsf_spine_hash
  import qsf_pkg::*;
(
  input  logic [LINE_BITS-1:0] line,
  input  logic [LINE_BITS-3:0] mask0,
  input  logic [LINE_BITS-3:0] mask1,
  output logic [1:0]           slice
);

  assign slice[0] = line[0] ^ (^(line[LINE_BITS-1:2] & mask0));
  assign slice[1] = line[1] ^ (^(line[LINE_BITS-1:2] & mask1));

endmodule
