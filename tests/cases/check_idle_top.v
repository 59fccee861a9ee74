// Idle power case: four slices of check_idle_slice.v and one spine register on their outputs
module qsf_top (clk, enable, busy);
  input clk;
  input enable;
  output busy;
  wire q0, q1, q2, q3, any01, any23, any, busy_n;

  qsf_slice u_slice0 (.clk(clk), .enable(enable), .q(q0));
  qsf_slice u_slice1 (.clk(clk), .enable(enable), .q(q1));
  qsf_slice u_slice2 (.clk(clk), .enable(enable), .q(q2));
  qsf_slice u_slice3 (.clk(clk), .enable(enable), .q(q3));
  XOR2xp5_ASAP7_75t_R u_mix01 (.A(q0), .B(q1), .Y(any01));
  XOR2xp5_ASAP7_75t_R u_mix23 (.A(q2), .B(q3), .Y(any23));
  XOR2xp5_ASAP7_75t_R u_mix (.A(any01), .B(any23), .Y(any));
  DFFHQNx1_ASAP7_75t_R \u_spine.u_state.busy$_DFF_P_  (.CLK(clk), .D(any), .QN(busy_n));
  INVx1_ASAP7_75t_R u_out (.A(busy_n), .Y(busy));
endmodule
