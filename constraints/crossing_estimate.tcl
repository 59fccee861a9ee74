# Spine and slice crossings at the slow corner, for the slice port budgets
# sta -no_init -exit constraints/crossing_estimate.tcl

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz

# Both paths in one netlist. Inbound: a spine register drives 250 um of M5 in three repeated
# segments to the slice pin, then the slice's pin buffer and load-enable mux reach a port register.
# Outbound: a slice port register drives its pin buffer, the same wire, and two levels of spine
# arbitration logic into a spine register.
set netlist [file join [pwd] build/constraints/crossing_estimate.v]
file mkdir [file dirname $netlist]
set out [open $netlist w]
puts $out {module crossing (input clk, input hold, output inbound_q, output outbound_q);
  wire s0, s1, s2, s3, slice_pin, p0, p1, p2;
  DFFHQNx1_ASAP7_75t_L spine_launch (.CLK(clk), .D(hold), .QN(s0));
  BUFx4_ASAP7_75t_L spine_drive (.A(s0), .Y(s1));
  BUFx4_ASAP7_75t_L spine_repeat1 (.A(s1), .Y(s2));
  BUFx4_ASAP7_75t_L spine_repeat2 (.A(s2), .Y(s3));
  BUFx2_ASAP7_75t_L slice_pin_buffer (.A(s3), .Y(slice_pin));
  AO22x1_ASAP7_75t_L slice_enable (.A1(slice_pin), .A2(hold), .B1(inbound_q), .B2(hold), .Y(p0));
  SDFHx1_ASAP7_75t_L slice_capture (.CLK(clk), .D(p0), .SE(1'b0), .SI(1'b0), .QN(inbound_q));

  wire o0, o1, o2, o3, o4, a0, a1;
  SDFHx1_ASAP7_75t_L slice_launch (.CLK(clk), .D(hold), .SE(1'b0), .SI(1'b0), .QN(o0));
  BUFx4_ASAP7_75t_L slice_out_buffer (.A(o0), .Y(o1));
  BUFx4_ASAP7_75t_L spine_repeat3 (.A(o1), .Y(o2));
  BUFx4_ASAP7_75t_L spine_repeat4 (.A(o2), .Y(o3));
  BUFx2_ASAP7_75t_L spine_receive (.A(o3), .Y(o4));
  AO22x1_ASAP7_75t_L spine_select (.A1(o4), .A2(hold), .B1(outbound_q), .B2(hold), .Y(a0));
  AO22x1_ASAP7_75t_L spine_merge (.A1(a0), .A2(hold), .B1(outbound_q), .B2(hold), .Y(a1));
  DFFHQNx1_ASAP7_75t_L spine_capture (.CLK(clk), .D(a1), .QN(outbound_q));
endmodule}
close $out
read_verilog $netlist
link_design crossing

create_clock -name clk -period 769 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_timing_derate -late 1.05
set_input_delay 0 -clock clk [get_ports hold]
set_output_delay 0 -clock clk [all_outputs]

# M5 per micron, as the platform's layer settings give it (kohm, fF)
set resistance_um 0.0193
set capacitance_um 0.1716
set segment_um 83.3

set input_cap 0.6

# Each segment is a pi model with its Elmore delay to the next gate, local nets 5 um.
proc wire {driver load length} {
    set resistance [expr {$::resistance_um * $length}]
    set half [expr {$::capacitance_um * $length / 2}]
    sta::set_pi_model $driver $half $resistance $half
    sta::set_elmore $driver $load [expr {$resistance * ($half + $::input_cap)}]
}
wire spine_drive/Y spine_repeat1/A $segment_um
wire spine_repeat1/Y spine_repeat2/A $segment_um
wire spine_repeat2/Y slice_pin_buffer/A $segment_um
wire slice_pin_buffer/Y slice_enable/A1 5
wire slice_out_buffer/Y spine_repeat3/A $segment_um
wire spine_repeat3/Y spine_repeat4/A $segment_um
wire spine_repeat4/Y spine_receive/A $segment_um
wire spine_receive/Y spine_select/A1 5

report_checks -from spine_launch/CLK -to slice_capture/D -fields {input_pin slew} -digits 1
report_checks -from slice_launch/CLK -to spine_capture/D -fields {input_pin slew} -digits 1
