Slice outline for the mended RTL
================================

The livelock mend of release 2.0 left the slice at 63.79% of its free area at placement, in the outline that was set for the frozen RTL (62.44% there). The specification starts a slice at 62%, and the floorplan check holds it within one point. The mend adds 32 um2 of cells at synthesis, and its exemption sits on the late victim-match path into the decision registers, so placement repair starts from a worse slack and adds more buffers (run record *Release 2.0 mends and the second full pass*). We kept both mends as they are and set the outline again by the design plan's procedure (section Slice outline).

Runs
----

Each run is ``make slice-place THREADS=8`` on a clean build folder, read by the floorplan check at 3_3_detail. The register files stand at x 133.0 um plus the growth over release 1.0's 168.858 um, as the procedure says. Runs repeat exactly at a fixed thread count. The build of 87f7ef4 placed the 3,263-site slice with the same buffer counts and area as the trial run.

.. list-table::
   :header-rows: 1

   * - Outline
     - Setup after global placement
     - Repair buffers (removed, inserted)
     - Cells, taps and spares at placement
     - Utilization
     - Outline the check gives for 62%
   * - 3,223 sites, 174.042 um (afcbaf5)
     - -200 ps
     - 3,644 inserted
     - 9,691 um2
     - 63.79% of 15,192 um2
     - 3,275 sites, 3,271 in steps of eight
   * - 3,271 sites, 176.634 um
     - -226 ps
     - 2,877, 3,451
     - 9,635 um2
     - 61.57% of 15,649 um2
     - 3,260 sites, 3,263 in steps of eight
   * - 3,263 sites, 176.202 um (87f7ef4)
     - -298 ps
     - 3,569, 4,168
     - 9,667 um2
     - 62.08% of 15,572 um2
     - 3,265 sites

Repair moves the area by 30 to 60 um2 from one outline to the next, a quarter to a third of a point, so the second round settles it. The slice keeps 3,263 sites, 176.202 x 176.04 um (31,019 um2), which grows 2.16 um over the frozen outline. That is one M5 pitch, so the last M5 strap stands 1.65 um off the pin edge, as before, and 0.432 um steps keep the mirrored slices' pins on the top's tracks. The register files move to x 140.344 um. The top follows at 7,638 sites, 412.452 x 382.05 um (157,577 um2), with its M7 straps at an offset of (4.48 + 7.344) modulo 10.8 = 1.024 um. ``make bumps`` writes the same 64 ``VDD`` and 56 ``VSS`` bumps, since no further column fits in the 4.32 um that the die gains. The pins keep their edges, groups, layers and order and move 2.16 um east with the spine. The outline goals of both sign-off configurations are set from the new outline: 31,020 um2 and 157,580 um2.

Before and after
----------------

Both levels through the whole flow, ``make all THREADS=8``. The second full pass is the build of fe19231 (run record of the mends), and the third is the build of 87f7ef4. Timing is the flow's own (slow corner for setup, fast for hold).

.. list-table::
   :header-rows: 1

   * - Figure
     - Second full pass, 3,223 sites
     - Third full pass, 3,263 sites
   * - slice utilization at placement
     - 63.79%
     - 62.08%
   * - slice setup at placement
     - +31.6 ps
     - +21.0 ps
   * - slice global route overflow, router violations
     - 2 gcell edges, 1 track; 0
     - 2 gcell edges, 1 track; 0
   * - slice final setup at SS, hold at FF and SS
     - +15.0 ps; +10.1 ps, +20.9 ps
     - +15.6 ps; +12.4 ps, +30.0 ps
   * - top utilization at placement
     - 15.75%
     - 15.67%
   * - top setup at placement
     - +48.3 ps
     - +48.8 ps
   * - top global route overflow, router violations
     - 0; 0
     - 0; 0
   * - top final setup at SS, hold at FF and SS
     - +24.9 ps; +10.4 ps, +26.6 ps
     - +15.3 ps; +13.7 ps, +36.9 ps
   * - cells at synthesis, a slice and the top (sign-off's count)
     - 57,124 and 25,934
     - 57,124 and 25,451
   * - cells in the final netlists, with spares
     - 312,645
     - 310,483

The slice's placed setup is 10 ps lower in the wider outline, and its final setup is 0.6 ps higher. The top's worst setup path in the flow is now inside the spine's window unit (``release_host[4]`` into ``window_count[84]``, +15.3 ps), and sign-off's worst setup path is ``mem0_ready`` into the memory port's arbiter at +24.6 ps. The top is synthesized against the slice's timing views, which changed with the slice's layout, and came out 483 cells smaller.

Sign-off
--------

``signoff run signoff/qsf_slice_1300.toml -j 6 --record`` on the build of 87f7ef4::

   SIGNOFF PASS qsf_slice_1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS         0.020029 ns (at least 0), u_tracker.line[584] to u_pipeline.decision_partner[31]
   output_setup/func/SS  0.038548 ns (at least 0), u_pipeline.u_lookup.way_sharers[95] to scan_out[0]
   hold/func/FF          0.012112 ns (at least 0), u_bisnp_out.bisnp_msg[76] to u_bisnp_out.bisnp_msg[64]/SI
   ir drop/VDD           0.67514 % (at most 0.8), 4.73 mV at u_tracker.u_payload.u_macro
   coverage              lines 100 %, branches 99.314 %
   mutants               27 of 30 caught (1 other proved equivalent), control 19 of 20
   drc                   0 violations; the deck ran on 65 of the die's 324 windows
   goals                 die_area_um2 31019 (at most 31020)

``signoff run signoff/qsf_top_1300.toml -j 6 --record``, after the slice's run had finished::

   SIGNOFF PASS qsf_top_1300: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup/func/SS         0.024597 ns (at least 0), mem0_ready to u_spine.u_memory0.u_arbiter.last[0]
   hold/func/FF          0.01332 ns (at least 0), u_spine.u_memory1.mem_hdr[91] to u_spine.u_memory1.g_skid[0].u_fifo.entry[2][38]/SI
   ir drop/VSS           2.0783 % (at most 2.2), 14.5 mV at u_slice1
   power                 399 mW
   coverage              lines 99.735 %, branches 99.224 %
   mutants               27 of 30 caught (3 others proved equivalent), control 16 of 20
   drc                   0 violations; the deck ran on 328 of the die's 1,638 windows
   levels                PASS (the slice's report)
   goals                 3 of 3, die_area_um2 157,577 (at most 157,580)

Both whole runs leave the same mutant survivors as in the second full pass: slice 11, 13, 22 and 97; top 3, 9, 24, 97, 98, 102 and 104 (run record of the mends, section Mutants). The sign-off figures are in ``runs/signoff.csv``.

Project checks
--------------

``make check-scan check-reset check-flat-timing check-clock check-hold-buffers check-slvt check-window check-floorplan-targets check-idle-power`` on the build of 87f7ef4 beside the top's sign-off run, and ``make check-ir`` after it:

.. list-table::
   :header-rows: 1

   * - Check
     - Second full pass
     - Third full pass
     - Limit
   * - scan shift
     - 8 slice chains and 36 top chains pass
     - 8 slice chains and 36 top chains pass
     - every chain
   * - reset, with the RTL's assertions
     - 9 outputs known in 600 cycles
     - 9 outputs known in 600 cycles
     - every cycle
   * - flat timing
     - setup +18.53 ps at SS, hold +22.48 ps at SS and +7.29 ps at FF
     - setup +16.13 ps at SS, hold +30.04 ps at SS and +12.44 ps at FF
     - no negative slack
   * - clock tree
     - insertion 366.6 ps, skew 45.2 ps and 25.4 ps
     - insertion 390.09 ps, skew 56.29 ps and 16.87 ps
     - 650, 120 and 60 ps
   * - hold buffers
     - 1.29% of cell area
     - 1.5% (654.0 of 43,585.6 um2)
     - under 7%
   * - SLVT cells
     - 21.13%
     - 20.5% (63,640 of 310,483)
     - at most 35%
   * - window grant
     - 4 cycles
     - 4 cycles
     - at most 4
   * - floorplan targets
     - slice 63.79% (a miss), channels 9.82 um
     - slice 62.08%, channels 9.82 um
     - 62% within 1 point, at most 10 um
   * - idle power, at SS
     - 8.86%
     - 9.02% (9.444 mW idle against 104.657 mW)
     - at most 15%
   * - IR drop, slice and top together
     - slice 0.68%, top 2.06%, 2.72% together
     - slice 0.68%, top 2.08% on VSS, 2.74% together
     - 0.8%, 2.2% and 3%

Every check passed. ``make checks`` then ran whole on the same build, ended with 0 and gave the same figures, where it ended with 2 on the utilization in the second full pass. ``make handoff-check`` read every hand-off view of both levels back and passed. ``make checks-fail`` showed each of the 13 check scripts rejecting its bad case.

What else was run, and what was not
------------------------------------

The CI test command passed from a clean clone of 2723411 (24 minutes), with the same flow figures at four threads and 62.08% at placement. The RTL, the testbench and the constraints did not change, so the bench, isolation, review and model runs were not repeated outside the sign-off runs and CI. No ECO script or metal patch was written for release 2.0, so none stays behind from the earlier layout. ``make power-by-level`` and the timing and power report were not run for release 2.0. The DRC deck samples windows, and the SRAM macros stay black boxes with typical-only views.
