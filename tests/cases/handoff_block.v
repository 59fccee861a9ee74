// Hand-off SDC case: two registers between an input and an output, one clock buffer
module handoff_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_buffered, d_buffered, a, b, f;

  BUFx4_ASAP7_75t_R u_clock (.A(clk), .Y(clk_buffered));
  BUFx2_ASAP7_75t_R u_in (.A(d), .Y(d_buffered));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk_buffered), .D(d_buffered), .QN(a));
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(b));
  DFFHQNx1_ASAP7_75t_R u_last (.CLK(clk_buffered), .D(b), .QN(f));
  BUFx2_ASAP7_75t_R u_out (.A(f), .Y(q));
endmodule
