// Flat timing case: four slices in a row between two spine registers, each slice feeding the next directly
module qsf_top (clk, in, out);
  input clk;
  input in;
  output out;
  wire spine_q, slice0_q, slice1_q, slice2_q, slice3_q, spine_d;

  DFFHQNx1_ASAP7_75t_R u_spine_in (.CLK(clk), .D(in), .QN(spine_q));
  qsf_slice u_slice0 (.clk(clk), .d(spine_q), .q(slice0_q));
  qsf_slice u_slice1 (.clk(clk), .d(slice0_q), .q(slice1_q));
  qsf_slice u_slice2 (.clk(clk), .d(slice1_q), .q(slice2_q));
  qsf_slice u_slice3 (.clk(clk), .d(slice2_q), .q(slice3_q));
  INVx1_ASAP7_75t_R u_spine_inv (.A(slice3_q), .Y(spine_d));
  DFFHQNx1_ASAP7_75t_R u_spine_out (.CLK(clk), .D(spine_d), .QN(out));
endmodule
