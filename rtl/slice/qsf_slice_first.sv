// Lowest set bit of a vector, through a prefix OR of logarithmic depth rather than a chain.
module qsf_slice_first #(
  parameter int WIDTH = 48,
  parameter int INDEX_BITS = 6
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  any,
  output logic [WIDTH-1:0]      first,
  output logic [INDEX_BITS-1:0] index
);

  logic [WIDTH-1:0] below;

  always_comb begin
    below = bits << 1;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      below = below | (below << step);
    end
    first = bits & ~below;
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (first[i]) begin
        index = index | INDEX_BITS'(i);
      end
    end
  end

  assign any = bits != '0;

endmodule
