Runs
====

One row per run that decided something. Timing is at the slow corner (SS
libraries, typical-only macro views derated by 10%) with the function-mode
constraints, 5% derates and 25 ps setup uncertainty, on placement estimates
and an ideal clock, so hold is not yet judged. Every figure that rests on the
macro views is an estimate. Utilization is standard-cell area, taps included,
over the core less macros and their 2 um halos.

The rows of the first full pass are on routed layouts with extracted
parasitics and propagated clocks. Their WNS is setup at SS, their hold is
at FF, "flow" figures come from the flow's own reports and "sign-off"
figures from the whole sign-off run, which times every corner and mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - `slice-first-synthesis`_
     - qsf_slice
     - 51c5a79
     - synthesis
     - -71 (estimate)
     - n/a
     - not run
     - n/a
     - n/a
     - 66,922
     - 64.0% before scan (8,932 of 13,956 um2)
   * - `slice-first-placement`_
     - qsf_slice
     - 51c5a79
     - detailed placement
     - +32.1
     - 0
     - not run
     - 0.098 (placement density)
     - not routed
     - 83,468 (6,114 taps)
     - 76.0%
   * - `slice-wide-trial`_
     - qsf_slice and qsf_top, trial outline of 184.3 x 176.0 um (die 428.7 x 382.1 um)
     - 51c5a79
     - detailed placement
     - slice +12.4, top +61.8
     - 0
     - not run
     - not read
     - not routed
     - not read
     - slice 61.8%
   * - `top-first-placement`_
     - qsf_top
     - 51c5a79
     - detailed placement
     - +61.5
     - 0
     - not run
     - not read
     - not routed
     - 25,753 at synthesis
     - 15.8% of the spine and strips

   * - `slice-second-placement`_
     - qsf_slice
     - ef3ae0e
     - detailed placement
     - +11.5, and +31.8 with pins on both layers
     - 0
     - not run
     - 0.099 (placement density)
     - not routed
     - 67,175 at synthesis, 85,625 placed
     - 77.6%, and 77.1%
   * - `slice-second-placement`_ (wide trial)
     - qsf_slice and qsf_top, trial outline of 184.3 x 176.0 um
     - ef3ae0e
     - detailed placement
     - slice +37.0, top +64.8
     - 0
     - not run
     - not read
     - not routed
     - not read
     - slice 63.0%
   * - `slice-second-placement`_ (top)
     - qsf_top
     - ef3ae0e
     - detailed placement
     - +69.1, and +33.6 with pins on both layers
     - 0
     - not run
     - not read
     - not routed
     - 25,388 at synthesis
     - 15.9% of the spine and strips

   * - `slice-third-placement`_
     - qsf_slice
     - f6a7ac2
     - detailed placement
     - +25.9
     - 0
     - not run
     - 0.100 (placement density)
     - not routed
     - 51,825 at synthesis, 65,346 placed
     - 61.5%
   * - `slice-third-placement`_ (top)
     - qsf_top
     - f6a7ac2
     - detailed placement
     - +40.7
     - 0
     - not run
     - not read
     - not routed
     - 25,530 at synthesis
     - 15.9% of the spine and strips
   * - `checks-first-run`_
     - qsf_slice and qsf_top
     - f6a7ac2
     - detailed placement, check scripts
     - not judged (no tree, no parasitics)
     - not judged
     - not judged
     - n/a
     - not routed
     - 59,217 slice and 28,892 top cells placed
     - 61.53% at placement

   * - `tracker-depth`_
     - qsf_slice and qsf_top
     - 5f8be52
     - synthesis at depths 16, 32 and 48, placement at 48
     - n/a
     - n/a
     - not run
     - n/a
     - not routed
     - 265,760 placed without taps at depth 48
     - 61.53%
   * - `slice-outline-from-area`_
     - qsf_slice and qsf_top, slice 168.86 x 176.04 um
     - 830e166
     - detailed placement
     - 0 (slice and top, after repair)
     - 0
     - not run
     - not read
     - not routed
     - not read
     - 61.62%

   * - `first-route`_ (slice)
     - qsf_slice
     - f6a7ac2, and 76cbe3d for the clean run
     - detailed route (7 violations), final stage by hand
     - +26.4 extracted (by hand, on the unclean route)
     - 0
     - +9.6 at fast
     - 1 edge, 2 in the clean run
     - 7
     - not read
     - not read
   * - `first-route`_ (top)
     - qsf_top
     - placement of 10:30, slice views of the development run
     - detailed route (18 violations)
     - +27.1 at global route
     - 0
     - +10.2 at fast
     - 0
     - 18
     - not read
     - not read

   * - `equivalence-first-run`_
     - qsf_slice and qsf_top
     - f6a7ac2 and 2cc99f7
     - equivalence of routed netlists to the RTL: development slice and top
       and the top's fourth final netlist equal, rebuilt slice different at
       one memory clock pin
     - not read
     - not read
     - not read
     - not read
     - not read
     - 60,410 and 62,894 slice, 33,195 and 31,800 top, without fill and taps
     - not read

   * - `idle-power-first-run`_
     - qsf_slice and qsf_top
     - 2cc99f7
     - idle power and scan shift on the development route: standard-cell idle power 2.22% of full load
       (top without parasitics), every chain of both levels shifts through
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - 45,279 registers annotated of 45,279
     - n/a

   * - `coverage-and-mutants`_
     - qsf_slice and qsf_top
     - 2cc99f7 and later
     - coverage and mutant checks of the sign-off command, with the bench run
       ``tracker`` added: top 27 of 30 and 18 of 20 control mutants caught,
       slice 28 of 30 and 19 of 20; coverage of lines and branches 99.1% and
       more at both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - `first-full-pass`_ (slice)
     - qsf_slice
     - bcf75f5 (RTL freeze)
     - GDS, views, whole sign-off run: SIGNOFF PASS
     - +7.9 flow after ECO (-3.0 before), +19.2 sign-off
     - 0
     - +10.0 flow at FF, +9.5 sign-off at FF
     - 3 edges of one track at global route
     - 0 router, 0 sign-off
     - 68,882 before fill (53,857 at synthesis)
     - 62.66%
   * - `first-full-pass`_ (top, with M9 pads)
     - qsf_top
     - bcf75f5 (RTL freeze)
     - GDS, whole sign-off run: SIGNOFF FAIL on drc only
     - +45.3 flow, +50.5 sign-off
     - 0
     - +10.3 flow at FF, +9.5 sign-off at FF
     - 0
     - 0 router, 60 sign-off (M9.W.5, the bump pads)
     - 37,186 before fill (25,551 at synthesis)
     - 17.06% of the spine and strips
   * - `first-full-pass`_ (top, without pads)
     - qsf_top
     - bcf75f5 (RTL freeze)
     - GDS, whole sign-off run: SIGNOFF PASS (the run before it failed only on a stale pending row)
     - +15.4 flow after ECO, +21.9 sign-off
     - 0
     - +13.1 flow at FF, +12.9 sign-off at FF
     - 0
     - 0 router, 0 sign-off
     - 37,229 before fill (25,551 at synthesis)
     - 17.01% of the spine and strips
   * - `first-full-pass`_ (checks)
     - both levels, flat
     - bcf75f5
     - project scripts on the final netlists, all passed: flat timing, clock,
       hold buffers, SLVT, IR, window, floorplan, idle power, scan shift,
       reset
     - +7.83 flat at SS
     - 0
     - +6.27 flat at FF (+19.17 at SS)
     - n/a
     - n/a
     - n/a
     - 61.37% at placement

   * - `port-transition`_
     - slice
     - bcf75f5
     - routed, 60 ps port transitions and scan enable repair; sign-off slack and electrical PASS
     - +35.5 (sign-off)
     - 0
     - +9.6 at FF (sign-off)
     - 3 edges, 1 track
     - 0
     - 63,680 final
     - 61.77% at placement
   * - `flat-timing-crossings`_
     - both levels, flat
     - bcf75f5
     - flat timing check reworked on the first full pass's netlists, 12 to 13 minutes a session
     - +7.83 flat at SS
     - 0
     - +6.27 flat at FF
     - n/a
     - n/a
     - n/a
     - n/a
   * - `bench-order-case`_, `slow-host-window`_
     - top, RTL
     - bcf75f5
     - bench runs order (passes) and slowhost (measurement)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `clean-signoff-run`_
     - both levels
     - bcf75f5
     - make signoff from a clean checkout at 0f9f253; sign-off refused (--release with --record), project checks passed but check-ir
     - +29.35 flat at SS
     - 0
     - +10.02 flat at FF
     - n/a
     - 0
     - 286,690 final
     - 61.77% at placement
   * - `handoff-views`_
     - both levels
     - bcf75f5
     - hand-off views built and read back; SDC comparison failed (output budgets, shift), then the SDC written in OpenSTA at 38f9780 and every file stands alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release-1-0`_ (top record run)
     - qsf_top
     - bcf75f5
     - whole sign-off with --record on the clean build of 0f9f253: SIGNOFF PASS
     - +43.2 at SS
     - 0
     - +9.8 at FF
     - n/a
     - 0 judged
     - 31,970 top cells
     - n/a
   * - `release-1-0`_
     - both levels
     - bcf75f5
     - make signoff SIGNOFF_ARGS=--release at 38f9780: SIGNOFF PASS at both levels, every project check passed; release 1.0
     - slice +35.5, top +43.2, flat +29.35 at SS
     - 0
     - slice +9.6, top +9.8, flat +10.02 at FF
     - n/a
     - 0 judged
     - 286,690 final
     - 61.77% at placement
   * - `slow-host-isolation`_
     - top, RTL
     - bcf75f5 and the release 1.1 patch at c6f5f85
     - bench isolation runs to steady state, 18 on each RTL: release 1.0 misses the isolation targets (others' rate 0.16 to 0.19 of on time), release 1.1 meets them (1.003 to 1.026)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `eco-flow`_
     - qsf_slice ECO and qsf_top on it
     - bc07ea9 with a stand-in RTL patch (not release 1.1)
     - final stage, views and GDS of both levels
     - slice +26.0, top +33.4 flow
     - 0
     - slice +12.5, top +10.3 at FF, flow
     - 0
     - 0
     - 69,090 slice at placement, 468 of them spare
     - 62.54% at placement
   * - `eco-flow`_ (release 1.1)
     - qsf_slice ECO, and qsf_top on it
     - release 1.1 patches of cc8fabc
     - slice: whole sign-off SIGNOFF PASS (29 passed); top: whole sign-off SIGNOFF PASS (30 passed); project checks on both passed, utilization stated
     - slice +24.5 at SS, top +43.2 at SS
     - 0
     - slice +9.7 at FF, top +9.8 at FF
     - 1 gcell edge at global route
     - 0
     - 61,493 slice at synthesis
     - 71.91% at placement, 70.44% routed
   * - `eco-flow`_ (victim path in the RTL)
     - qsf_slice ECO
     - release 1.1 patches with the age comparison rewritten (not committed as the patch)
     - final stage, flow reports; not kept
     - +16.0 flow (victim path +20.5; +30.7 at placement)
     - 0
     - +10.3 at FF, flow
     - 1 gcell edge at global route
     - 0
     - 61,156 at synthesis
     - 69.38% at placement, 68.43% routed
   * - `release-1-1`_
     - qsf_slice ECO and qsf_top on it
     - fbd45cf (release 1.1 patches of cc8fabc)
     - make signoff --release from a fresh clone: SIGNOFF PASS at both ECO levels, every project check passed
     - slice +24.5 at SS, top +43.2 at SS, flat +22.44
     - 0
     - slice +9.7, top +9.8 at FF, flat +9.66
     - 1 gcell edge at global route (slice)
     - 0 judged markers
     - 320,722 final
     - 71.91% at placement (stated)
   * - `slice-budgets-1300`_
     - qsf_slice ports, flat block
     - release 1.1 (its final layouts), with the constraints of b23f7eb
     - flat timing at 769 ps and the slice ports split again: 445 ps in, 515 ps out, 440 ps at scan_out
     - flat -41.56 inside the slices, crossings at least +34.17
     - -15,173.80 flat
     - flat +9.66 at FF (unchanged)
     - n/a
     - n/a
     - n/a
     - n/a

   * - `slice-outline-1300`_
     - qsf_slice and qsf_top
     - b23f7eb, outline of e0f7360
     - slice outline from a 62% start at 769 ps; both levels to the final stage
     - slice -51.6 placed, -56.0 final; top +45.5 placed, +21.8 final
     - slice -1,178.7 placed, -6,217.3 final
     - slice +10.3, top +13.6 at FF
     - 1 gcell edge, 1 track (slice)
     - 0
     - n/a
     - 61.76% slice at placement (3327 sites)
   * - `trial-1300`_
     - qsf_slice and qsf_top
     - b23f7eb (release 1.1 rolled in), floorplan of c530333, budgets of cf3027d
     - placement at 769 ps before any fix; the slice also to the final stage
     - slice -45.4 placed, -60.8 final; top +37.4 placed
     - slice -626.9 placed (76 endpoints), -6,636 final
     - slice +10.3 at FF
     - n/a
     - n/a
     - 73,596 a slice and 28,381 spine placed (322,765 block)
     - 61.62% slice at placement
   * - `first-pass-1300`_
     - qsf_slice and qsf_top
     - 753cebd (frozen), floorplan and flow of f59d62c
     - both levels to GDS and views at 769 ps; whole sign-off runs with --record; project checks
     - slice +34.1, top +8.0 at SS (sign-off); flat +26.73
     - 0
     - slice +12.2, top +13.1 at FF; flat +3.71
     - slice 2 gcell edges, 1 track; top 0
     - 0
     - 305,433 final
     - 62.44% slice at placement
   * - `mends-1300`_
     - qsf_slice and qsf_top
     - afcbaf5 (livelock and dispatch mends), top constraints of fe19231
     - both levels to GDS and views at 769 ps; whole sign-off runs with --record, the top's after the slice's; project checks
     - slice +14.1, top +28.0 at SS (sign-off); flat +18.53
     - 0
     - slice +9.6, top +10.0 at FF; flat +7.29
     - slice 2 gcell edges, 1 track; top 0
     - 0
     - 312,645 final
     - 63.79% slice at placement (miss)
   * - `slice-outline-mended`_
     - qsf_slice
     - afcbaf5, outline of 3,271 sites
     - placement (``make slice-place THREADS=8``)
     - -226 after global placement, 0 after repair
     - 0
     - not judged
     - not run
     - not run
     - 9,635 um2 at placement
     - 61.57% slice at placement
   * - `slice-outline-mended`_
     - qsf_slice and qsf_top
     - afcbaf5, outline of 3,263 sites (87f7ef4)
     - both levels to GDS and views at 769 ps; whole sign-off runs with --record, the top's after the slice's; project checks
     - slice +20.0, top +24.6 at SS (sign-off); flat +16.13
     - 0
     - slice +12.1, top +13.3 at FF; flat +12.44
     - slice 2 gcell edges, 1 track; top 0
     - 0
     - 310,483 final
     - 62.08% slice at placement
   * - `age-stamp-pair`_
     - top, RTL
     - afcbaf5
     - one-off probe on the bench of the third pass's top sign-off (not kept as a test): fails against the model with a back-to-back pair, passes with the pair apart
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
.. _slice-first-synthesis: slice_first_synthesis.rst
.. _slice-first-placement: slice_first_placement.rst
.. _slice-wide-trial: slice_first_placement.rst
.. _top-first-placement: top_first_placement.rst
.. _slice-second-placement: slice_second_placement.rst
.. _slice-third-placement: slice_third_placement.rst
.. _checks-first-run: checks_first_run.rst
.. _tracker-depth: tracker_depth.rst
.. _slice-outline-from-area: slice_outline_from_area.rst
.. _first-route: first_route.rst
.. _equivalence-first-run: equivalence_first_run.rst
.. _idle-power-first-run: idle_power_first_run.rst
.. _coverage-and-mutants: coverage_and_mutants.rst
.. _first-full-pass: first_full_pass.rst
.. _port-transition: port_transition.rst
.. _flat-timing-crossings: flat_timing_crossings.rst
.. _bench-order-case: bench_order_case.rst
.. _slow-host-window: slow_host_window.rst
.. _clean-signoff-run: clean_signoff_run.rst
.. _handoff-views: handoff_views.rst
.. _release-1-0: release_1_0.rst
.. _slow-host-isolation: slow_host_isolation.rst
.. _eco-flow: eco_flow.rst
.. _release-1-1: release_1_1.rst
.. _slice-budgets-1300: slice_budgets_1300.rst
.. _trial-1300: trial_1300.rst
.. _slice-outline-1300: slice_outline_1300.rst
.. _first-pass-1300: first_pass_1300.rst
.. _mends-1300: mends_1300.rst
.. _slice-outline-mended: slice_outline_mended.rst
.. _age-stamp-pair: age_stamp_pair.rst
