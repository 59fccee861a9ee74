Release 2.0 mends and the second full pass
==========================================

Two faults of the RTL were mended after the first full pass, and two project checks were brought up to the specification's terms. The RTL of the first full pass (f59d62c) is the baseline. Both levels then went through the whole flow once more on the mended RTL with ``make all THREADS=8`` on 2026-12-26: the slice on the RTL of afcbaf5, which has not changed since, and the top again at fe19231, after its constraints took the hold derate described below. The sign-off command ran whole on the slice with ``--record`` (at f999536, on that slice), and then whole on the top with ``--record`` (at fe19231, after the slice's run had finished). The project's checks ran on the same build.

A slice livelock between a line's entry and its victim's entry
---------------------------------------------------------------

Reads of a line A0 waited on A0's own entry, which was evicting A0. When that entry replayed them, the set's oldest line A1 was their victim and had an entry of its own, so each read moved to A1's list. Replayed from A1's list, the read found A0's entry still pending, because that entry still held the other reads, and moved back to its tail. The two lists replay side by side, so neither ever emptied and neither entry was freed. The replays go ahead of the slice's queue heads and the set interlock holds every header of the set, so the slice stopped for good, and once a Req header for it reached the head of the spine's Req FIFO, every host stopped.

The cause was the order of two checks in ``qsf_slice_decide``: the line's pending entry came first and exempted only the replay's own entry. A request replayed from its victim's list now evicts the victim even though its own line has an entry, provided that entry has all its acknowledges and only replays its list. While the line's entry still waits for a BIRsp the request joins its list as before, because that entry may be taking the line back from a host that holds it dirty, and the exemption never gives a line a second entry. The tracker's registered acknowledge-complete bits are selected by the check stage's match. Two assertions in ``qsf_slice_pipeline`` check both hazards in every bench run: no request that can wait is decided past an entry of its line with acknowledges outstanding, and no decision allocates a second entry for a line. Each was seen to fire on a copy of the RTL with the hazard opened.

The first form of the mend compared the encoded victim entry with the replay's source entry inside the new exemption, which put the encoder and a compare in front of every decision register: placed setup at SS fell from +30.8 ps to +13.8 ps. The compare is now made one-hot (the tracker's victim match ANDed with the decoded source entry and OR-reduced), and placement gave +31.6 ps.

Req headers starved at the spine's dispatch
--------------------------------------------

The spine's dispatch held the Req head back whenever the RwD head went to the same slice in the same cycle. Hosts writing back lines of one slice in every cycle in which they held an RwD credit therefore held an uncached read of that slice, and every Req header behind it in the Req FIFO that all hosts share, until the last write-back: 570 cycles after 600 write-backs, with no bound. A flop in ``qsf_spine_dispatch`` now records that the Req head lost such a clash, and the Req head goes first at the next one; the flop clears when the Req head leaves. A pair that meets an idle dispatch still goes RwD first, so every existing case keeps its expected outcome.

Specification and models
------------------------

The interface specification states which check wins (Tracker, and the order of the checks in Per-host cap and wait lists), the new dispatch rule (Ordering on one line), and both old behaviours in its History section. The reference model takes the new victim rule, with two unit tests of its own, and the pipeline model's input register takes either queue head. ``make model-test`` passes (37 tests). ``make model`` at 342f631 ended with no error for all three models (message model 3,292,480 states, its one-way copy 2,206,538, pipeline model 14,780,337), and ``make model-mutants`` caught all eleven broken rules. Neither Murphi model reaches the livelock at its committed size: it needs two waiting requests of one line besides the request that holds the victim's entry, and both models hold two hosts with one request each.

Tests
-----

Each fault has a case written by the reference model into the suite of an existing bench run, once for each slice, since the sign-off's mutants change one slice instance at a time. With the case in slice 2 only, a mutant of slice 1 that undid the livelock mend survived.

.. list-table::
   :header-rows: 1

   * - Case (bench run)
     - What it checks
     - RTL of f59d62c
     - Mended RTL
   * - ``replay_victim`` (``test=tracker``)
     - the input cycle by cycle in set 468 of each slice: the three reads of A0 and host 5's read reach memory within 2,000 cycles, with the BISnpInv that evicts A1, and a STATUS read then finds every slice idle
     - ``BENCH FAIL cycle 64328: case replay_victim: step 317 incomplete after 2000 cycles``, then ``slices not idle after 20006 cycles (STATUS idle bits 1011)``
     - pass, 64,527 cycles
   * - ``rwd_stream`` (``test=order``)
     - 240 owned lines of one slice written back in every cycle with an RwD credit, and uncached reads of that slice and of the next one sent 40 and 41 cycles in, each of which must reach memory within 24 cycles
     - ``BENCH FAIL cycle 6067: memory header against the model (251 cycles into the step, expected within 64)``, then ``case rwd_stream: step 45 incomplete after 8000 cycles``
     - pass, 8,371 cycles, the reads 12 and 13 cycles after they were sent

The livelock case leaves the port order free in its one step, because the reference model replays one list at a time and the slice replays the two side by side. The BISnps, the memory headers and the state that follows are still the model's.

Every other bench run passes unchanged (``make bench``, 13 runs), and so do the isolation runs (``make bench-isolation`` and ``make check-isolation``, 18 runs, with release 1.1's figures) and the review runs (``make bench-review``). ``make check-port-trace`` now compares with release 1.1's RTL with the two mends patched in (``scripts/checks/reference_mends.patch``). All 15 runs are equal at every port in every cycle, so the retiming still moves no cycle. Against release 1.1's RTL without the mends, the tracker, order, random, deadlock and throttle runs differ, each first in the cycle after the first decision that a mend changes.

Project checks brought to the specification
--------------------------------------------

The idle power check now reads the SS libraries and the slow-corner parasitics, the corner at which the specification sets its targets, where it read the TT libraries. Its bad case ran with the 769 ps default against SAIF files written at 833 ps and ended with 2 (cannot check) instead of its miss. It now runs with its own clock and is caught.

The four-state reset check ran with every RTL assertion dropped. It now runs with them, and ``make check-reset`` passes: 9 control outputs known in each of 600 cycles after reset, and no assertion in the log.

Flow
----

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Placed setup at SS
     - Utilization at placement
     - Global route overflow
     - Router violations
     - Final setup at SS
     - Final hold at FF and SS
   * - ``qsf_slice``
     - first full pass, f59d62c
     - +30.8 ps
     - 62.44%
     - 2 gcell edges, 1 track
     - 0
     - +26.9 ps
     - +12.4 ps, +30.7 ps
   * - ``qsf_slice``
     - mended, afcbaf5
     - +31.6 ps
     - 63.79%
     - 2 gcell edges, 1 track
     - 0
     - +15.0 ps
     - +10.1 ps, +20.9 ps
   * - ``qsf_top``
     - first full pass, f59d62c
     - +49.4 ps
     - 15.70%
     - 0
     - 0
     - +19.0 ps
     - +13.2 ps, +34.5 ps
   * - ``qsf_top``
     - mended, afcbaf5
     - +48.3 ps
     - 15.75%
     - 0
     - 0
     - +23.3 ps
     - +10.7 ps, +31.1 ps
   * - ``qsf_top``
     - mended, with the slice views derated for hold, fe19231
     - +48.3 ps
     - 15.75%
     - 0
     - 0
     - +24.9 ps
     - +10.4 ps, +26.6 ps

The cells at synthesis are 57,124 in a slice and 25,934 in the top (254,430 in the block), and the final netlists hold 312,645 with the spare cells. The CI test command built the same layouts from clean clones of f999536 and 3a618c9 with four threads and gave the same flow figures.

The slice's utilization at placement misses the 62% start by more than the check's one point, and ``signoff/pending`` lists it. The outline was set for the frozen RTL, and the mend costs more area than its gates. We placed four netlists in the same outline with ``make slice-place``:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cell area at synthesis
     - Placed setup at SS
     - Utilization at placement
   * - frozen RTL (3cb2cd9)
     - 19,373.7 um2
     - +30.8 ps
     - 62.44%
   * - frozen RTL with the one-hot victim compare alone, the same function
     - 19,356.3 um2
     - +33.5 ps
     - 62.43%
   * - livelock mend with the encoded compare
     - not kept
     - +13.8 ps
     - 64.03%
   * - livelock mend with the one-hot compare (afcbaf5)
     - 19,406.1 um2
     - +31.6 ps
     - 63.79%

The mended slice has 32 um2 more cells at synthesis, 40 um2 more in ``u_pipeline`` alone, and placement repair adds 173 um2 more than on the frozen RTL. Its repair starts from -200 ps after global placement against -155 ps, and inserts 3,644 buffers against 2,002. The design plan's calculation gives 3,275 sites for 62% at this cell area, 3,271 in the slice's steps of eight sites (a growth of 2.592 um). That moves the top outline, the pins, the bump array and the outline goals of both configurations, and it is left open.

Sign-off
--------

``signoff run signoff/qsf_slice_1300.toml -j 6 --record``::

   SIGNOFF PASS qsf_slice_1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS         0.01411 ns (at least 0), birsp_msg[7] to u_tracker.response_host_slot[11]
   output_setup/func/SS  0.063197 ns (at least 0), u_directory.set_data[180] to scan_out[0]
   hold/func/FF          0.009625 ns (at least 0), u_mem_out.mem_hdr[60] to u_mem_out.mem_hdr[121]/SI
   ir drop               0.675 % (at most 0.8), 4.73 mV
   coverage              lines 100 %, branches 99.31 %
   mutants               27 of 30 caught, control 19 of 20
   drc                   0 violations on the sampled windows
   goals                 die_area_um2 30,638 (at most 30,640)

``signoff run signoff/qsf_top_1300.toml -j 8 --record``, after the slice's run had finished::

   SIGNOFF PASS qsf_top_1300: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup/func/SS         0.028005 ns (at least 0), mem1_ready to u_spine.u_memory1.uwr_transferred
   hold/func/FF          0.010003 ns (at least 0), u_spine.u_memory0.mem_hdr[100] to u_spine.u_memory0.g_skid[0].u_fifo.entry[3][106]/SI
   ir drop/VSS           2.06 % (at most 2.2), 14.4 mV at u_slice1
   power                 399.98 mW
   coverage              lines 99.735 %, branches 99.224 %
   mutants               27 of 30 caught (3 others proved equivalent), control 16 of 20
   drc                   0 violations on the sampled windows
   levels                PASS (the slice's report)
   goals                 3 of 3, die_area_um2 155,927 (at most 155,930)

Both levels are signed off by whole runs, the top's after the slice's, so the first full pass's procedural failure of the top's power, IR and levels checks is gone.

Hold between the levels
-----------------------

The first project checks on the mended build found flat hold at FF of -4.80 ps, from ``u_slice2`` ``win_rel_host[2]`` into the spine's window register, where the top's own timing on the slice views gave the same path +41.21 ps. The slice's fast view gives its clock-to-output arc as 168.5 ps, and flat timing of the slice's netlist and parasitics gives 135.2 ps. The worst crossing out of each slice showed the same gap:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Flat, before
     - Top on the views, before
     - Top on the derated views
     - Flat, after
   * - ``u_slice0`` to the spine
     - +1.71 ps
     - +38.82 ps
     - -5.26 ps
     - +36.31 ps
   * - ``u_slice1`` to the spine
     - +7.84 ps
     - +38.43 ps
     - -7.60 ps
     - +30.41 ps
   * - ``u_slice2`` to the spine
     - -4.80 ps
     - +41.21 ps
     - -6.68 ps
     - +41.91 ps
   * - ``u_slice3`` to the spine
     - +9.67 ps
     - +40.35 ps
     - -6.14 ps
     - +27.82 ps

Both top modes now derate the slice views early by 0.68, and the top's hold repair buffers the crossings. Flat timing loads no slice view, so the derate does not reach it. The block's own fast view is written the same way and was not compared with flat timing, which the integration notes state.

Project checks
--------------

``make check-scan check-reset check-clock check-hold-buffers check-slvt check-window check-floorplan-targets check-idle-power`` and ``make check-flat-timing`` on the final build, and ``make check-ir`` after the top's sign-off run:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - scan shift
     - 8 slice chains (1,285 or 1,286 flops) and 36 top chains pass
     - every chain
   * - reset, with the RTL's assertions
     - 9 control outputs known in each of 600 cycles after reset, no assertion fired
     - every cycle
   * - flat timing
     - setup +18.53 ps at SS, hold +22.48 ps at SS and +7.29 ps at FF
     - no negative slack
   * - clock tree
     - insertion 366.6 ps, skew 45.2 ps in the block and 25.4 ps in a slice
     - 650, 120 and 60 ps
   * - hold buffers
     - 1.29% of cell area
     - under 7%
   * - SLVT cells
     - 21.13% of cells (66,076 of 312,645)
     - at most 35%
   * - window grant
     - 4 cycles
     - at most 4
   * - floorplan targets
     - slice 63.79% at placement (a miss, listed), channels 9.82 um
     - 62% within 1 point, at most 10 um
   * - idle power, at SS
     - 8.86% (9.386 mW idle against 105.992 mW at full load)
     - at most 15%
   * - IR drop, slice and top together
     - slice 0.68%, top 2.06% on VSS, 2.72% together
     - 0.8%, 2.2% and 3%

``make checks`` therefore ends with 2, on the utilization alone. The idle figure is the first at SS. At TT the first pass gave 2.86%, since leakage at SS is several times that at TT and the idle block is mostly leakage. ``make handoff-check`` read every hand-off view of both levels back and passed.

Mutants
-------

The draws of the sign-off runs and of ``make ci`` left these survivors. None is in the logic that the mends added. The slice-1 survivor that undid the livelock mend in an earlier draw is caught now that the case runs in every slice.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Logic
   * - slice
     - 11
     - bit 3 of the RwD input queue count, which the five-entry buffer never reaches
   * - slice
     - 13
     - bit 62 of the BISnp message register
   * - slice
     - 22
     - a SEC-DED decode constant of way 5, the first pass's survivor 22, which ``tests/patches/ecc_sweep.patch`` catches (RTL changes record); ``make bench-patches`` passes on both RTLs
   * - slice, control
     - 97
     - the memory output's busy term
   * - top
     - 3
     - the memory output's busy term in slice 2
   * - top
     - 9
     - a SEC-DED decode compare of way 2 in slice 0
   * - top
     - 24
     - bit 2 of the RwD credit count that the dispatch keeps for slice 2
   * - top, control
     - 97
     - the retry queue's host-list pop compare in slice 2
   * - top, control
     - 98
     - a bit of host 10's entry count in slice 0
   * - top, control
     - 102
     - the hold of a host-list head that parks on its own host again, in slice 2
   * - top, control
     - 104
     - a bit of the decision mask that counts a decision's entries for one host, in slice 0

Survivor 24 is in the dispatch module that the starvation mend changed, though not in the changed logic. A case that stalled each slice's memory port under 24 write-backs, which takes that slice's RwD credits to zero at dispatch, did not catch it on a copy of the RTL with the mutation (``test=order`` passed, 486 cycles longer), so it was not kept, and the survivor is open.

What else was run, and what was not
------------------------------------

``make bench`` (13 runs), ``make bench-isolation`` with ``make check-isolation`` (18 runs), ``make bench-review`` (4 runs), ``make bench-patches``, ``make model-test``, ``make model``, ``make model-mutants``, ``make checks-fail`` and ``make check-port-trace`` passed on the merged RTL. The CI test command passed on clean clones of f999536 (24 minutes) and 3a618c9 (27 minutes). ``make power-by-level`` and the timing and power report were not run for release 2.0. The DRC deck samples windows, and the SRAM macros stay black boxes with typical-only views. The outline was not set again for the mended slice.
