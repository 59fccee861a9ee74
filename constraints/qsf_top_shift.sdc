# qsf_top, scan shift (ps, fF)

# shift clock, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held high in shift. Every scan flop then takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The slices' timing views give clock-to-output arcs at FF 20 to 27% longer than flat timing of the
# slice's own netlist and parasitics (u_slice2 win_rel_host[2]: 168.5 ps in the view, 135.2 ps flat),
# so hold from a slice into the spine read up to 46 ps better here than flat. The early derate of the
# slice views covers that gap, so that hold repair at this level sees the crossings as they are.
# Flat timing reads the slices' netlists and has no such view.
set slice_views [get_lib_cells -quiet */qsf_slice]
if {[llength $slice_views] > 0} {
    set_timing_derate -early 0.68 -cell_delay $slice_views
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {host_req_credit host_rwd_credit host_uwr_credit host_birsp_credit host_bisnp_valid host_bisnp_msg[*]}]
set_load 8 [get_ports {mem0_valid mem0_rwd mem0_hdr[*] mem1_valid mem1_rwd mem1_hdr[*]}]
set_load 4 [get_ports scan_out[*]]

# every port takes 2 ns from the tester, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tester_inputs [get_ports {
    host_req_valid host_req_hdr[*]
    host_rwd_valid host_rwd_hdr[*]
    host_birsp_valid host_birsp_msg[*]
    host_bisnp_credit
    mem0_ready mem1_ready
    scan_in[*]
}]
set_input_delay {*}$outside -max 2000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# rst_n is the transaction layer's reset and has no timing relation to clk. It enters the two-flop synchroniser
# in the spine, so it gets a bound of one function cycle to the first stage instead of a port budget, and no hold check.
set_max_delay -ignore_clock_latency 769 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
