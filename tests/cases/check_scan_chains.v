// Scan case: chain 1 leaves out its second flop, so it is one flop short of its description
module check_scan_block (clk, scan_en, scan_in, scan_out, d);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input d;
  wire q0, q1, q1_inverted, q2, q3, q4;

  SDFHx1_ASAP7_75t_R f0 (.QN(q0), .D(d), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_L f1 (.QN(q1), .D(d), .SE(scan_en), .SI(q0), .CLK(clk));
  INVx1_ASAP7_75t_SL i1 (.Y(q1_inverted), .A(q1));
  SDFHx2_ASAP7_75t_SL f2 (.QN(q2), .D(d), .SE(scan_en), .SI(q1_inverted), .CLK(clk));
  BUFx2_ASAP7_75t_R o0 (.Y(scan_out[0]), .A(q2));

  SDFHx1_ASAP7_75t_R f3 (.QN(q3), .D(d), .SE(scan_en), .SI(scan_in[1]), .CLK(clk));
  SDFHx1_ASAP7_75t_R f4 (.QN(q4), .D(d), .SE(scan_en), .SI(q3), .CLK(clk));
  BUFx2_ASAP7_75t_R o1 (.Y(scan_out[1]), .A(q3));
endmodule
