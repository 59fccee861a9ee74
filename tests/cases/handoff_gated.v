// Hand-off SDC bad case: handoff_block with its first register behind a clock gate whose scan enable
// the SDC holds at 1, as the slices' shift mode holds scan_en
module handoff_block (clk, d, se, q);
  input clk;
  input d;
  input se;
  output q;
  wire clk_buffered, clk_gated, d_buffered, a, b, f, off;

  BUFx4_ASAP7_75t_R u_clock (.A(clk), .Y(clk_buffered));
  TIELOx1_ASAP7_75t_R u_off (.L(off));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_buffered), .ENA(off), .SE(se), .GCLK(clk_gated));
  BUFx2_ASAP7_75t_R u_in (.A(d), .Y(d_buffered));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk_gated), .D(d_buffered), .QN(a));
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(b));
  DFFHQNx1_ASAP7_75t_R u_last (.CLK(clk_buffered), .D(b), .QN(f));
  BUFx2_ASAP7_75t_R u_out (.A(f), .Y(q));
endmodule
