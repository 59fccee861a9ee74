// Flat timing case: a spine with one gated group of registers, each of the four slices between them
module qsf_top (clk, in, out);
  input clk;
  input in;
  output out;
  wire spine_q, spine_d, spine_enable, scan_enable, gated_clk;
  wire slice0_q, slice1_q, slice2_q, slice3_q, x0, x1;

  TIELOx1_ASAP7_75t_R u_scan_tie (.L(scan_enable));
  DFFHQNx1_ASAP7_75t_R u_spine_enable (.CLK(clk), .D(in), .QN(spine_enable));
  ICGx2_ASAP7_75t_R u_spine_gate (.CLK(clk), .ENA(spine_enable), .SE(scan_enable), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R u_spine_in (.CLK(gated_clk), .D(in), .QN(spine_q));
  qsf_slice u_slice0 (.clk(clk), .d(spine_q), .q(slice0_q));
  qsf_slice u_slice1 (.clk(clk), .d(spine_q), .q(slice1_q));
  qsf_slice u_slice2 (.clk(clk), .d(spine_q), .q(slice2_q));
  qsf_slice u_slice3 (.clk(clk), .d(spine_q), .q(slice3_q));
  AND2x2_ASAP7_75t_R u_join0 (.A(slice0_q), .B(slice1_q), .Y(x0));
  AND2x2_ASAP7_75t_R u_join1 (.A(slice2_q), .B(slice3_q), .Y(x1));
  AND2x2_ASAP7_75t_R u_join2 (.A(x0), .B(x1), .Y(spine_d));
  DFFHQNx1_ASAP7_75t_R u_spine_out (.CLK(gated_clk), .D(spine_d), .QN(out));
endmodule
