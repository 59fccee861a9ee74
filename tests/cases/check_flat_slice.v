// Flat timing case: a slice of two registers and a long inverter chain between them
module qsf_slice (clk, d, q);
  input clk;
  input d;
  output q;
  wire d_buffered, a, b, c, e, f;

  BUFx2_ASAP7_75t_R u_in (.A(d), .Y(d_buffered));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk), .D(d_buffered), .QN(a));
  INVx1_ASAP7_75t_R u_inv0 (.A(a), .Y(b));
  INVx1_ASAP7_75t_R u_inv1 (.A(b), .Y(c));
  INVx1_ASAP7_75t_R u_inv2 (.A(c), .Y(e));
  DFFHQNx1_ASAP7_75t_R u_last (.CLK(clk), .D(e), .QN(f));
  BUFx2_ASAP7_75t_R u_out (.A(f), .Y(q));
endmodule
