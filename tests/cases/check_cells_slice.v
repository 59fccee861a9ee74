// Cell count case: two of three slice cells are super-low threshold, and one is a large hold buffer
module qsf_slice (clk, d, q);
  input clk;
  input d;
  output q;
  wire a, b;

  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(b), .QN(a));
  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(q));
  BUFx12f_ASAP7_75t_R hold1 (.A(d), .Y(b));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
