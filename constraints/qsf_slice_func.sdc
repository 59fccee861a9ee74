# qsf_slice, function mode (ps, fF)

# core clock
create_clock -name clk -period 769 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held low in function. Every scan flop then takes its functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their arcs take 10% where the cells take 5%.
foreach memory {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# spine repeaters at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port groups
set from_spine [get_ports {
    rst_n wake
    req_valid req_rwd req_hdr[*]
    mem_credit bisnp_credit
    birsp_valid birsp_msg[*]
    win_grant
    cfg_ecc_inject[*]
    scan_in[*]
}]
set to_spine [get_ports {
    req_credit rwd_credit
    mem_valid mem_rwd mem_hdr[*]
    bisnp_valid bisnp_msg[*]
    win_req_valid win_req_host[*] win_rel_valid win_rel_host[*]
    stat_*
}]
set scan_outputs [get_ports scan_out[*]]

# Port transitions match what the spine's repeaters present at the slice pins, so neither
# side's share of a crossing hangs on the other's wire.
set_max_transition 60 $from_spine
set_max_transition 60 $to_spine
set_max_transition 60 $scan_outputs

# spine share of each crossing, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 445 $from_spine
set_input_delay {*}$outside -min 0 $from_spine
set_output_delay {*}$outside -max 515 $to_spine
set_output_delay {*}$outside -min 0 $to_spine

# Each chain tail leaves the slice later than the functional outputs and has only a short way to its next
# flop, so it gets a smaller spine share.
set_output_delay {*}$outside -max 440 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
