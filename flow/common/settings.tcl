# Settings shared by both levels. Each line is a plain set command, so that
# scripts/check_floorplan.py can read this file too.

# platform
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeregfile_64x64.lef $platform_dir/lef/fakeregfile_128x64.lef]
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t

# libraries by corner; the macros have a typical view only
set lib_dir $platform_dir/lib/NLDM
set vt_tags {R L SL}
set slow_libs [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_SS_nldm_*.lib*]]
set typical_libs [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_TT_nldm_*.lib*]]
set fast_libs [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_FF_nldm_211120.lib* $lib_dir/asap7sc7p5t_{INVBUF,SEQ}_{RVT,LVT,SLVT}_FF_nldm_22012?.lib*]]
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib]

# synthesis
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set keep_cells {ICG*}

# scan
set flop_pattern {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$}
set scan_master_format {SDFHx%s_ASAP7_75t_%s}
set scan_enable_port scan_en

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement
set port_buffer BUFx4_ASAP7_75t_R
set repair_slew_margin 20
set repair_cap_margin 20

# routing
set min_routing_layer M2
set min_clock_layer M4
set overflow_edge_limit 4

# site of the rows, width and height in um
set site_size {0.054 0.27}
