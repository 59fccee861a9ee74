// Round-robin choice among N requests, starting after the last one taken
module qsf_spine_round_robin #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] last;
  logic [N-1:0] after_last;
  logic [N-1:0] upper;
  logic [N-1:0] candidates;

  // requests after the last grant go first, then the lowest of all
  assign after_last = ~((last - 1'b1) | last);
  assign upper = request & after_last;
  assign candidates = (upper != '0) ? upper : request;
  assign grant = candidates & (~candidates + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= N'(1) << (N - 1);
    end else if (advance && request != '0) begin
      last <= grant;
    end
  end

endmodule
