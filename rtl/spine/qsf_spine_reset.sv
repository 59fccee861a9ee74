// Reset and wake: the block reset passes the two-flop synchronizer and one more register, which
// resets the spine and, through a copy for each slice, the slices. The block is ready once every
// slice has initialized. Wake opens the slice clock gates in the cycle after a host valid and
// while any header or BIRsp is still on its way to a slice.
module qsf_spine_reset
  import qsf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // resets
  output logic              spine_rst_n,
  output logic [SLICES-1:0] slice_rst_n,

  // initialization
  input  logic [SLICES-1:0] stat_init_done,
  output logic              ready,

  // wake
  input  logic              host_req_valid,
  input  logic              host_rwd_valid,
  input  logic              host_birsp_valid,
  input  logic              headers_pending,
  output logic              wake
);

  logic  synchronized_rst_n;

  qsf_sync #(
    .STAGES(2)
  ) u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (synchronized_rst_n)
  );

  // reset stage
  always_ff @(posedge clk) begin
    spine_rst_n <= synchronized_rst_n;
    slice_rst_n <= {SLICES{synchronized_rst_n}};
  end

  // ready once every slice has written its directory
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      ready <= 1'b0;
    end else if (stat_init_done == '1) begin
      ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    wake <= host_req_valid || host_rwd_valid || host_birsp_valid || headers_pending;
  end

endmodule
