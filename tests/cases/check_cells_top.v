// Cell count case: four slices and two spine cells
module qsf_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire [3:0] slice_q;
  wire spine_q;

  qsf_slice u_slice0 (.clk(clk), .d(d), .q(slice_q[0]));
  qsf_slice u_slice1 (.clk(clk), .d(d), .q(slice_q[1]));
  qsf_slice u_slice2 (.clk(clk), .d(d), .q(slice_q[2]));
  qsf_slice u_slice3 (.clk(clk), .d(d), .q(slice_q[3]));
  DFFHQNx1_ASAP7_75t_R u_spine (.CLK(clk), .D(slice_q[0]), .QN(spine_q));
  INVx1_ASAP7_75t_L u_out (.A(spine_q), .Y(q));
endmodule
