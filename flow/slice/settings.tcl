# qsf_slice settings, by stage

# synthesis
set top qsf_slice
set synth_effort medium

# floorplan: 3263 sites of 0.054 um by 652 rows of 0.27 um, die and core alike
# The slice grows from release 1.0's 3127 sites in steps of 0.432 um (8
# sites), so that the mirrored east slices' pins stay on the top's tracks and
# the last M5 strap stays clear of the pin edge.
set core_sites 3263
set core_rows 652
set target_utilization 62.0
set utilization_tolerance 1.0

# pins: signal pins on the east edge only, host groups north of the clock pin,
# memory group south of it; ranges are y spans in um
set pin_edge right
set pin_layers {M4 M6}
set clock_port clk
set clock_pin_layer M6
set clock_pin_y 88.016
set host_pin_groups {request response window snoop configuration control scan}
set memory_pin_groups {memory}
set pins_request {req_valid req_rwd req_hdr* req_credit rwd_credit}
set pins_response {birsp_*}
set pins_window {win_*}
set pins_snoop {bisnp_*}
set pins_configuration {cfg_* stat_*}
set pins_control {rst_n wake}
set pins_scan {scan_*}
set pins_memory {mem_*}
set span_request {136.0 174.0}
set span_response {126.0 135.0}
set span_window {122.0 125.0}
set span_snoop {100.0 121.0}
set span_configuration {97.0 99.5}
set span_control {95.5 96.5}
set span_scan {90.0 95.0}
set span_memory {30.0 86.0}

# macros: directory in four columns of two, bank 0 north of bank 1, pins east
set macro_halo 2.0
set directory_master fakeram_256x128
set directory_index_pattern {g_bank\[(\d)\].*g_macro\[(\d)\]}
set directory_orient MY
set directory_columns 4
set directory_x0 2.0
# The channels take 0.432 um of the wider slice, a whole number of sites and
# M4 tracks: at 8 um the router left a knot of the write data buses over the
# column nearest the spine.
set directory_channel 8.432
set mouth_reach 12.0
set mouth_density 40.0
set register_pin_reach 6.0
set register_pin_density 40.0
set directory_bank_y {90.048 2.016}
set payload_master fakeregfile_64x64
# The register files move with the pin edge, in steps of 0.432 um, which
# keep their pins on the M4 tracks of release 1.0's places.
set payload_location {140.344 146.016}
set payload_orient MY
set retry_master fakeregfile_128x64
set retry_location {140.344 2.016}
set retry_orient MY

# power grid: rails on M1 and M2, straps on M5 and M6, pins on M6
set grid_pin_layer M6
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.16
set m5_offset 1.5
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 4.32
set m6_offset 1.504
set macro_m5_offset 0.8

# spare islands (flow/common/spares.tcl): a grid of columns by rows over the
# core; the flops take the clock behind the root gate, where the slice's
# registers are
set spare_columns 6
set spare_rows 6
set spare_clock_pin u_control.u_root_gate.u_icg/GCLK

# placement
set place_density 0.68

# routing
set max_routing_layer M6
