// Idle power case: a slice whose clock gate never closes, so its counter runs on when the block is idle (activity in check_idle_*.saif)
module qsf_slice (clk, enable, q);
  input clk;
  input enable;
  output q;
  wire low, gated, value0_n, value1_n, next1;

  TIELOx1_ASAP7_75t_R u_tie (.L(low));
  ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk), .ENA(enable), .SE(low), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_R \u_count.value[0]$_DFF_P_  (.CLK(gated), .D(value0_n), .QN(value0_n));
  XOR2xp5_ASAP7_75t_R u_carry (.A(value0_n), .B(value1_n), .Y(next1));
  DFFHQNx1_ASAP7_75t_R \u_count.value[1]$_DFF_P_  (.CLK(gated), .D(next1), .QN(value1_n));
  INVx1_ASAP7_75t_R u_out (.A(value1_n), .Y(q));
endmodule
