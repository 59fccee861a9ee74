// Credits owed to the host, returned as one pulse a cycle
module qsf_spine_credit_return #(
  parameter int INITIAL = 8,
  parameter int RETURNS = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ready,
  input  logic [RETURNS-1:0] returned,
  output logic               credit
);

  localparam int COUNT_BITS = $clog2(INITIAL + 1);

  logic [COUNT_BITS-1:0] owed;
  logic [COUNT_BITS-1:0] returned_count;
  logic                  give;

  always_comb begin
    returned_count = '0;
    for (int i = 0; i < RETURNS; i++) begin
      returned_count = returned_count + COUNT_BITS'(returned[i]);
    end
  end

  // The initial credits are owed from reset and go out once every slice has initialized.
  assign give = ready && (owed != '0 || returned != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= COUNT_BITS'(INITIAL);
      credit <= 1'b0;
    end else begin
      owed <= owed + returned_count - COUNT_BITS'(give);
      credit <= give;
    end
  end

endmodule
