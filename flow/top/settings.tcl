# qsf_top settings, by stage

# synthesis
set top qsf_top
set synth_effort medium
set slice_master qsf_slice

# floorplan: 7638 sites by 1415 rows; slices of 3263 sites by 652 rows at the
# corners, a spine of 1112 sites between them and 37-row strips at the edges
set core_sites 7638
set core_rows 1415
set slice_sites 3263
set slice_rows 652
set spine_sites 1112
set strip_rows 37

# macros: name, column (0 west, 1 east), row (0 north, 1 south), orientation
set slice_places {{u_slice0 0 0 R0} {u_slice1 0 1 R0} {u_slice2 1 0 MY} {u_slice3 1 1 MY}}
# The slices' halo keeps rows, rails and the spine's M5 and M6 straps 2.5 um
# off them, where the nets of the edge pins turn into the spine.
set slice_halo 2.5
set macro_halo 1.0

# pins: host, scan and reset over the spine on the north edge, memory ports on
# the south edge; spans are x ranges in um from the spine's west edge, each
# wide enough for its group on one layer at two tracks a pin
set pin_layers {M5 M7}
set clock_port clk
set clock_pin_layer M7
set clock_pin_tolerance 0.2
set north_pin_groups {scan reset birsp req rwd bisnp}
set pins_scan {scan_*}
set pins_reset {rst_n}
set pins_birsp {host_birsp_*}
set pins_req {host_req_*}
set pins_rwd {host_rwd_* host_uwr_credit}
set pins_bisnp {host_bisnp_*}
set span_scan {1.0 8.5}
set span_reset {8.7 9.3}
set span_birsp {9.5 13.5}
set span_req {14.0 29.0}
set span_rwd {31.0 45.0}
set span_bisnp {45.5 59.0}
set south_pin_groups {mem0 mem1}
set pins_mem0 {mem0_*}
set pins_mem1 {mem1_*}
set span_mem0 {1.0 29.0}
set span_mem1 {31.0 58.0}
set pins_north {host_* scan_* rst_n clk}
set pin_layers_north {M5 M7}
set pin_layers_mem0 {M5 M7}
set pin_layers_mem1 {M5 M7}

# power grid: rails and M5/M6 straps in the spine and strips, M7 to M9 over
# the whole die, fed from bumps of 50 um pitch for each rail
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.16
set m5_offset 1.5
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 4.32
set m6_offset 1.504
# M7 straps stand 2.3 um or more from the slices' pin edges (x 176.202 and
# 236.25), so that their via arrays down to M6 leave the edge pins room. The
# offset is (4.48 + slice width - 168.858) modulo the pitch, so the straps keep
# release 1.0's places against the pin edges, the spine and the clock trunk.
set m7_width 0.544
set m7_spacing 4.856
set m7_pitch 10.8
set m7_offset 1.024
set m8_width 1.6
set m8_spacing 3.4
set m8_pitch 10.0
set m8_offset 2.0
set m9_width 1.6
set m9_band_offsets {-5.6 0.0 5.6}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set bump_pitch 50.0
set bump_pad 16.0
set bump_origin_vdd {22.0 16.0}
set bump_origin_vss {47.0 41.0}
set bump_file flow/top/bumps.csv

# spare islands (flow/common/spares.tcl): a grid of columns by rows over the
# spine; the flops take the clock port's net, which the H-tree hangs on the
# spine's free tap with the port registers
set spare_columns 2
set spare_rows 12
set spare_clock_pin {}

# placement
set place_density 0.60

# routing: M7 over the slices, clear of a strip over their pin edges, and
# no M2 just outside those edges
set max_routing_layer M7
set slice_pin_keepout 0.3
set slice_edge_clearance 0.1
