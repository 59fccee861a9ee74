// Flat timing case: a slice whose root clock gate has its enable tied high, which takes the gate out of the timed tree
module qsf_slice (clk, d, q);
  input clk;
  input d;
  output q;
  wire d_buffered, enable, scan_enable, gated_clk, a, f;

  TIEHIx1_ASAP7_75t_R u_enable_tie (.H(enable));
  TIELOx1_ASAP7_75t_R u_scan_tie (.L(scan_enable));
  ICGx2_ASAP7_75t_R u_root_gate (.CLK(clk), .ENA(enable), .SE(scan_enable), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_R u_in (.A(d), .Y(d_buffered));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(gated_clk), .D(d_buffered), .QN(a));
  DFFHQNx1_ASAP7_75t_R u_last (.CLK(gated_clk), .D(a), .QN(f));
  BUFx2_ASAP7_75t_R u_out (.A(f), .Y(q));
endmodule
