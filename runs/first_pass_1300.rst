First full pass at 769 ps
=========================

Both levels of release 2.0 went through the whole flow at 769 ps on the frozen RTL and floorplan: synthesis, scan insertion, the spare-cell islands, placement, scan stitching, clock trees with the top's H-tree, global and detailed routing, the ECO stage on the routed database, the final stage, GDS and every hand-off view. The build is ``make all THREADS=8`` at f59d62c on 2026-12-25. The sign-off command then ran whole on each level with ``--record``, and the project's checks ran on the same build.

Flow
----

.. list-table::
   :header-rows: 1

   * - Level
     - Placed setup at SS
     - Utilization at placement
     - Global route overflow
     - Router violations
     - Final setup at SS
     - Final hold at FF and SS
   * - ``qsf_slice``
     - +30.8 ps, no failing endpoint
     - 62.44%
     - 2 gcell edges, 1 track (limit 4)
     - 0
     - +26.9 ps
     - +12.4 ps, +30.7 ps
   * - ``qsf_top``
     - +49.4 ps, no failing endpoint
     - 15.70%
     - 0
     - 0
     - +19.0 ps
     - +13.2 ps, +34.5 ps

Three outlines were built before this one, and each taught the floorplan a rule. At 3,230 sites (the 62% figure) the slice's last M5 strap stood 0.06 um from the pin edge, and the router left 56 violations at the edge pins. At 3,225 sites the register files' pins and the mirrored east slices' pins left the M4 to M6 tracks, with 314 violations beside the register files and 980 at the east slices' pin edges of the top. At 3,223 sites, a growth of 5.184 um (twelve steps of 0.432 um, a whole number of sites and M4 tracks), one cut spacing knot of the write data buses was left over the directory column nearest the spine, and the router's own diagnosis named that column. The directory channels then took 0.432 um each, and both levels routed clean.

Sign-off
--------

``signoff run signoff/qsf_slice_1300.toml -j 6 --record``::

   SIGNOFF PASS qsf_slice_1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS         0.034141 ns (at least 0), u_directory.g_bank[1].g_macro[3].u_sram.u_macro/rd_out[118] to u_directory.set_syndrome[...]
   output_setup/func/SS  0.056772 ns (at least 0), u_pipeline.u_lookup.raw_set[58] to scan_out[1]
   hold/func/SS          0.028063 ns (at least 0), req_hdr[53] to u_ingress.in_hdr[53]
   ir drop/VDD           0.675 % (at most 0.8), 4.72 mV at u_tracker.u_payload.u_macro
   coverage              lines 100 %, branches 99.068 % (425 of 429)
   mutants               27 of 30 caught (1 proved equivalent), control 19 of 20
   drc                   258 rules on 65 of the die's 324 windows, 0 violations
   goals                 die_area_um2 30,638 (at most 30,640)

``signoff run signoff/qsf_top_1300.toml -j 6 --record``, started beside the slice's run::

   SIGNOFF FAIL qsf_top_1300 (not signed off): 26 passed; failed: power, ir, levels
   power, ir, levels     run error macro.report: there is no file build/signoff/qsf_slice_1300/report.json
   setup/func/SS         0.007965 ns (at least 0), mem1_ready to u_spine.u_memory1.mem_hdr[13]
   hold/func/FF          0.013105 ns (at least 0), u_spine.u_memory0.mem_hdr[12] to u_spine.u_memory0.g_skid[0].u_fifo.entry[1][17]/SI
   min_period/func/SS    0.02688 ns (at least 0), u_slice0/clk
   coverage              lines 99.731 %, branches 99.054 %
   mutants               28 of 30 caught (3 proved equivalent), control 15 of 20
   drc                   258 rules on 320 of the die's 1599 windows, 0 violations
   goals                 3 of 3, die_area_um2 155,927 (at most 155,930)

The three failed checks read the slice's own sign-off report, and a run empties its folder when it starts, so the top run, started beside the slice's to save time, found none. Every other check passed. They then ran alone on the same build, after the slice's run had finished, with ``signoff run signoff/qsf_top_1300.toml --only power,ir,levels -j 8 --out build/signoff/qsf_top_1300_levels``::

   PASS  power        3 of 3 items passed, 414 s      (399.85 mW, each slice counted with the 97.03 mW of its own run)
   PASS  ir           2 of 2 items passed, 959 s      (VDD 1.5744 %, VSS 2.0597 %, at most 2.2)
   PASS  levels       1 of 1 items passed             (build/signoff/qsf_slice_1300/report.json says PASS)

So every check of the top passed, though not in one run. A whole top run after a finished slice run is still to be made.

The top's worst setup path is the memory ready input into the header register's enable, at +8.0 ps: 450 ps of the cycle stay outside the block, and the header register's 128 enables are the ready's largest load.

The slice's worst setup path now starts at a directory macro and ends at the syndrome register, the stage that took the SEC-DED syndrome from the stage after it. The path from the set capture register into the victim tag, the trial's worst at -45.4 ps, no longer leads.

Project checks
--------------

``make check-scan check-reset check-flat-timing check-clock check-hold-buffers check-slvt check-window check-floorplan-targets check-idle-power`` on the same build, and ``make check-ir TOP_SIGNOFF=build/signoff/qsf_top_1300_levels/report.json`` after the sign-off runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - scan shift
     - 8 slice chains (1,285 or 1,286 flops) and 36 top chains pass
     - every chain
   * - reset
     - 9 control outputs known in each of 600 cycles after reset
     - every cycle
   * - flat timing
     - setup +26.73 ps at SS, hold +13.26 ps at SS and +3.71 ps at FF
     - no negative slack
   * - clock tree
     - insertion 355.0 ps, skew 45.3 ps in the block and 14.3 ps in a slice
     - 650, 120 and 60 ps
   * - hold buffers
     - 1.12% of cell area
     - under 7%
   * - SLVT cells
     - 20.17% of cells
     - at most 35%
   * - window grant
     - 4 cycles
     - at most 4
   * - floorplan targets
     - slice 62.44% at placement, channels 9.82 um
     - 62% within 1 point, at most 10 um
   * - idle power
     - 2.86% (3.545 mW idle against 123.942 mW at full load)
     - at most 15%
   * - IR drop, slice and top together
     - slice 0.675% on VDD (0.66% on VSS), top 2.06% on VSS (1.57% on VDD), 2.72% together on VSS
     - 0.8%, 2.2% and 3%

Flat hold at FF is thin: +3.71 ps, against +9.66 ps in release 1.1. The crossing from slice 0 into the spine has +5.01 ps.

Function
--------

On the frozen RTL the port traces equal release 1.1's at every port in all fifteen runs (``make check-port-trace``), the isolation and review runs pass (``make bench-isolation``, ``make check-isolation``, ``make bench-review``), and the testbench patch ``ecc_sweep`` passes on both RTLs (``make bench-patches``). The mutant survivors in logic that release 2.0 changed are listed in the RTL changes record, section Release 2.0 RTL freeze.

What else was run, and what was not
-----------------------------------

``make handoff-check`` read every hand-off view of both levels back in the tool that consumes it and passed on the same build. The CI test command passed on f59d62c in 63 minutes. The DRC deck samples windows, and the windows that it did not draw are not checked. The SRAM macros stay black boxes with typical-only views. ``make power-by-level`` and the timing and power report were not run for release 2.0.
