First full pass
===============

The first full pass took both levels from the RTL at bcf75f5 (RTL freeze)
through scan, clock trees, routing, an ECO stage on the routed database,
GDS and hand-off views, ran the sign-off command whole at each level, and
ran the project's own target scripts and the equivalence check on the final
netlists. The layouts judged here were built by ``make handoff THREADS=4``
from the committed files at a1b44bd, in an empty build folder. A ``make ci``
run on a clean clone of a1b44bd rebuilt both levels through the final
stage into the same final netlists as the build above (equal by md5), with the same slacks
(slice +7.9 and +10.0 ps, top +15.4 and +13.1 ps), and proved both final netlists
equal to their RTL, in 44.9 minutes while the sign-off runs below shared
the machine.

.. image:: ../doc/images/qsf_slice_routed.png

qsf_slice
---------

The slice's figures below equal those of the earlier builds on 9e699db
and 4511104, and the whole sign-off run recorded the same figures in
``runs/signoff.csv``, since the last two RTL changes touch no gate and the
slice's flow did not change. Figures from the flow's own reports
(``build/qsf_slice/reports/``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 53,857 cells (sign-off's size check: 53,642 logic cells, 9,545 registers)
   * - scan
     - 9,545 flops swapped; eight chains of 1,193 or 1,194 flops, stitched by
       location; ``scan_en`` reaches 9,546 pins through 12 levels, at most 55
       loads a net
   * - global route
     - 3 gcell edges one track over (within the flow's limit of 4 edges of one
       track, which the detailed router clears); setup -13.2 ps, hold +10.0 ps
       at FF on global-route parasitics
   * - detailed route (5_2_route)
     - 0 violations, 0 unrouted nets, 0 wiring faults; on extracted wires
       setup -3.0 ps (TNS -5.7 ps, from ``u_tracker.to_snoop`` to the window's
       host choice), hold +9.2 ps at FF
   * - ECO on the routed database (5_3_eco)
     - one round kept: 4 setup endpoints repaired by sizing and one pin swap,
       4 hold buffers; setup +7.9 ps, hold +10.0 ps at FF, +27.9 ps at SS;
       route clean again
   * - final
     - 68,882 cells before fill (8,947 um2, 62.66% of the free core, taps
       included), fill and GDS; hand-off abstract and one timing view a
       corner, each in a session of its own

Whole sign-off run
~~~~~~~~~~~~~~~~~~

``signoff run signoff/qsf_slice.toml -j 6 --record`` on the layout above,
42 minutes with ``make ci`` and the flat timing check running beside
it (22 minutes alone on the same layout in an earlier build, with the same
figures). Excerpt of its output:

::

    PASS  design       14 of 14 items passed, 98 s
    PASS  lvs          7 of 7 items passed, 478 s
    PASS  equiv        6 of 6 items passed, 540 s
    PASS  electrical   13 of 13 items passed, 735 s
    PASS  slack        36 of 36 items passed, 742 s
    PASS  bench        14 of 14 items passed, 1155 s
    PASS  rtl          7 of 7 items passed, 1482 s
    PASS  coverage     3 of 3 items passed, 1637 s
    PASS  clocks       10 of 10 items passed, 1688 s
    PASS  routing      6 of 6 items passed, 2085 s
    PASS  power        3 of 3 items passed, 2099 s
    PASS  gatesim      22 of 22 items passed, 2134 s
    PASS  drc          3 of 3 items passed, 2329 s
            note: the deck ran on 62 of the die's 306 windows; --seed draws others
            note: 51593 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 2458 s
    PASS  mutants      2 of 2 items passed, 2501 s
    SIGNOFF PASS qsf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures of that run (``build/signoff/qsf_slice/report.json``): setup slack
+19.2 ps at SS, hold +9.5 ps at FF (+26.9 at SS), shift-mode setup +5.69 ns;
clock latency 198.9 ps at SS, skew 18.7 ps, port skew 13.7 ps, clock slew
35.6 ps; power 89.9 mW in the workload's load window (67.1 mW of it the
memories' stated figures); static IR drop 0.63% (4.43 mV); coverage 100%
of lines and 99.43% of branches; mutants 93.3% (28 of 30) and control
mutants 95% (19 of 20).

What the run left out or estimated, from its notes: the DRC deck ran on a
sample of 62 of the slice's 306 windows; the memories are black boxes taken
as their LEF pins in LVS and DRC, and their timing views are typical only,
so paths through them and their power are estimates; the rtl check rests
1,364 of its 30,283 compare points (memory address pins) on 20,000 random
cycles rather than a proof (the equivalence check proves the final netlist
equal, below);
one set of RC rules serves every corner.

qsf_top
-------

.. image:: ../doc/images/qsf_top_routed.png

Built on the routed slice's abstract and its slow, typical and fast views,
the west slices R0 and the east slices MY (DEF orientation FN). The top
was built twice on the same RTL. The first layout drew a 16 um bump pad on
M9 over each rail's straps, and its whole sign-off run failed on those
pads alone (below). The pads were then taken out (a1b44bd), and every top
stage from the power grid on was run again. Figures of the second layout,
from the flow's reports (``build/qsf_top/reports/``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 25,551 cells (sign-off: 25,546 logic cells, 7,143 registers)
   * - scan and ports
     - four spine chains from the north edge, 32 slice chains passed
       through to the top's ports; ``scan_en`` reaches 7,156 pins through 13
       levels, at most 45 loads a net; 285 ports given a buffer after
       stitching, so that every port meets a buffer or an inverter
   * - H-tree
     - trunk on M7 at x 198.864 um, root at y 190.928 um, branches to y
       283.856 and 98.000 um; 9 spine clock gates and a free tap of 308
       registers on the spine's tap, balanced to the slices by 15 delay
       buffers toward 382.3 ps; arrivals of spine registers 311.0 to
       396.2 ps at SS and slice clock pins 325.8 to 380.6 ps (the flow's
       own reading, ``6_final_block_clock.txt``; ``check-clock`` below
       reads the flat design)
   * - global route
     - no overflow; setup +15.7 ps, hold +10.3 ps at FF on global-route
       parasitics
   * - detailed route and ECO (5_3_eco)
     - 0 violations, 0 unrouted nets, 0 wiring faults; the ECO round
       added 192 hold buffers and kept setup at +15.4 ps, hold went from
       +9.9 to +13.1 ps at FF and from +30.6 to +37.9 ps at SS; route clean
       again
   * - final
     - 37,229 cells before fill with 4,632 taps (5,272 um2, 17.01% of the
       spine and strips); hold into the slices +57.1 ps and out of them
       +41.2 ps at FF (``6_final_block_clock.txt``)

First whole sign-off run, with M9 pads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/qsf_top.toml -j 6 --record``, 54 minutes, on the
first layout (flow setup +45.3 ps, hold +10.3 ps at FF), after the slice's
run had passed. Excerpt:

::

    PASS  structure    7 of 7 items passed, 41 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  crossings    3 of 3 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 157 s
    PASS  electrical   13 of 13 items passed, 449 s
    PASS  slack        36 of 36 items passed, 452 s
    PASS  grid         7 of 7 items passed, 481 s
    PASS  lvs          7 of 7 items passed, 723 s
    PASS  clocks       10 of 10 items passed, 972 s
    PASS  ir           2 of 2 items passed, 979 s
    PASS  routing      6 of 6 items passed, 1022 s
    PASS  gatesim      22 of 22 items passed, 1207 s
    PASS  mutants      2 of 2 items passed, 2619 s
    FAIL  drc          3 of 4 items passed, 3235 s
            fail rule/M9.W.5: 60 of 'Max. width of M9 : 2000nm' at (197.00, 291.00) in qsf_top, (222.00, 316.00) in qsf_top, (222.00, 366.00) in qsf_top and 57 more; stock blocks have none
            note: the deck ran on 312 of the die's 1560 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL qsf_top (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

Every pad was wider than the deck's 2 um maximum for M9, and the run saw
the 60 that lie in its sampled windows. The kit has no pad layer, so a
bump lands on the M9 straps themselves: the pads were removed from
``flow/top/grid.tcl``, which now only counts the bump sites. The power
sources of the IR check were already points on the straps under each
bump site (``flow/top/bumps.toml``) and did not change.

Second whole sign-off run, without pads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/qsf_top.toml -j 6 --record`` on the second layout
ended SIGNOFF FAIL, but only because the drc check found nothing under the
pending row that the first run had left (``nothing fails under the pending
row qsf_top:drc:rule/M9.W.5: remove the row``). Every other check passed,
with the figures below. The row was removed, and the whole run was
repeated on the same layout with ``-j 8`` (61 minutes). Excerpt:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  crossings    3 of 3 items passed, 225 s
    PASS  bench        14 of 14 items passed, 626 s
    PASS  grid         7 of 7 items passed, 708 s
    PASS  electrical   13 of 13 items passed, 754 s
    PASS  slack        36 of 36 items passed, 758 s
    PASS  coverage     3 of 3 items passed, 880 s
    PASS  power        3 of 3 items passed, 1075 s
    PASS  gatesim      22 of 22 items passed, 1096 s
    PASS  lvs          7 of 7 items passed, 1179 s
    PASS  routing      6 of 6 items passed, 1401 s
    PASS  clocks       10 of 10 items passed, 1467 s
    PASS  ir           2 of 2 items passed, 1505 s
            note: static, with ideal supplies: VDD at the 576 points of power.sources; VSS at the 441 points of power.sources
    PASS  mutants      2 of 2 items passed, 2800 s
    PASS  drc          3 of 3 items passed, 3633 s
            note: the deck ran on 312 of the die's 1560 windows; --seed draws others
            note: 314987 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS qsf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of that run (``build/signoff/qsf_top/report.json``, recorded in
``runs/signoff.csv``), against the first run's:

.. list-table::
   :header-rows: 1

   * - Figure
     - With pads
     - Without pads
   * - setup slack at SS, function mode
     - +50.5 ps
     - +21.9 ps
   * - hold slack at FF and at SS
     - +9.5 ps, +31.5 ps
     - +12.9 ps, +37.6 ps
   * - setup slack at SS, shift mode
     - +0.76 ns
     - +0.76 ns
   * - clock latency, skew, port skew, clock slew
     - 358.5, 37.2, 16.9, 26.7 ps
     - 352.9, 35.2, 16.2, 26.7 ps
   * - power in the load window (memories' stated figures)
     - 370.6 mW (359.5)
     - 370.6 mW (359.5)
   * - static IR drop
     - 1.85% (12.98 mV)
     - 1.91% (13.35 mV)
   * - coverage of lines and branches
     - 99.69%, 99.28%
     - 99.69%, 99.28%
   * - mutants caught, control mutants caught
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - DRC markers outside the stock rules
     - 60 (M9.W.5)
     - 0

Setup at the top fell from +50.5 to +21.9 ps although no signal wiring
rule changed. Every stage after the power grid ran again on a grid without
pads, and placement, the tree and routing settled differently; the worst
path runs from the input ``mem1_ready``, under its port budget, to the
count of a skid buffer of memory port 1 in the spine. The flow's own reading moved the same way (+45.3
to +15.4 ps).

As at the slice, the DRC deck ran on a sample of windows (312 of 1,560),
the memories are black boxes in LVS and DRC, and their timing views are
typical only.

Mutant survivors
~~~~~~~~~~~~~~~~

Both levels meet the mutant bars, and the survivors of these runs are
listed here, since the draw at the top differs from the one in
``runs/coverage_and_mutants.rst``. Four of the top's five and all three of
the slice's are explained there (tracker snoop choice during an
allocation, the memory output's busy term, the two spine gate enables,
the victim-line select of a join, bit 62 of the BISnp message register).
One is new:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no port shows it
   * - ``qsf_top``
     - ``state[0]`` taken as 0 in ``state == DIR_EXCLUSIVE`` (decide, line
       111, slice 2)
     - The comparison then reads ``state[1]`` alone, which differs only for
       the state value 3. A way is a hit only while its state reads shared
       or exclusive (lookup), and the state is taken from the one hit way,
       so the value 3 never reaches the comparison. We count it as an
       equivalent mutant, and no new test was written for it.

Project checks
--------------

``make checks`` targets on the final netlists and parasitics of the second
layout (the IR check after the second top run), each against the limit
that ``scripts/checks/targets.toml`` takes from the specification or the
plan. All passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - ``check-flat-timing`` (both netlists linked flat, each slice with its SPEF by path)
     - setup +7.83 ps at SS; hold +19.17 ps at SS and +6.27 ps at FF
     - no negative slack
   * - ``check-clock`` (flat arrivals at all 45,323 flops)
     - insertion 396.2 ps; skew 36.9 ps across the block (334.2 to
       371.1 ps, midway between early and late); 17.5 ps within each slice
     - 650 ps, 120 ps, 60 ps
   * - ``check-hold-buffers``
     - 1.03% of the block's cell area (413.7 of 40,196.7 um2; 598 hold
       buffers a slice, 2,652 at the top)
     - under 7%
   * - ``check-slvt``
     - 19.1% (54,074 of 283,089 cells; slice 20.9%, top 5.4%)
     - at most 35%
   * - ``check-ir`` (from both sign-off reports)
     - slice 0.63%, top 1.91%, together 2.53%
     - 1%, 2%, 3%
   * - ``check-window``
     - 4 cycles (3,249 uncontended of 4,557 window requests in 4 runs)
     - at most 4 cycles
   * - ``check-floorplan-targets``
     - slice utilization 61.37% at placement, channels 9.82 um
     - 62% within 1%, at most 10 um
   * - ``check-idle-power``
     - 2.71% (3.111 mW idle against 114.698 mW at full load, standard
       cells, with parasitics of both levels)
     - at most 15%
   * - ``check-scan``
     - every chain of both levels shifts 96 bits out as shifted in (8
       slice chains, 36 top chains)
     - all chains
   * - ``check-reset``
     - 9 control outputs known in each of 600 cycles after reset
     - all known

The worst paths of flat timing between the levels (``build/checks/flat/``):

.. list-table::
   :header-rows: 1

   * - Crossing
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - spine into slices 0 to 3
     - +314.4, +196.2, +282.7, +204.5 ps
     - +74.1, +180.7, +93.7, +186.0 ps
     - +31.6, +74.8, +26.2, +71.6 ps
   * - slices 0 to 3 into the spine
     - +226.6, +193.4, +314.1, +158.4 ps
     - +34.6, +34.2, +34.3, +19.2 ps
     - +16.5, +15.2, +17.7, +6.3 ps
   * - slice into slice
     - no path
     - no path
     - no path

The worst hold path of the block at FF, +6.27 ps, runs from slice 3 into
the spine, and flat timing reads it 6.6 ps worse than the top's sign-off
(+12.9 ps), which times the slice from its view. The slices talk only
through the spine, so no path joins two slices. The three sessions took
45, 50 and 54 minutes on one thread beside the sign-off runs, close to the
check's limit of 60 minutes a session, which fails the check when
exceeded. In ``make signoff`` they run after both sign-off runs, on a free
machine.

Equivalence
-----------

The equivalence check (``make equivalence``) proved the final netlist of
each level equal to its RTL with ``scan_en`` held at 0 in ``make ci``
on the clean clone of a1b44bd, and ``make equivalence-fails`` saw an edited
netlist rejected at both levels.

Size
----

The final netlists hold 283,089 standard cells without taps and fill
(``check-slvt``'s count: four slices of 62,623 and the top's 32,597),
6.8% over the plan's estimate of about 265,000, which was met at placement
(265,760 at ``TRACKER_DEPTH`` 48, ``tracker-depth``). Scan, the clock trees,
hold repair and the port buffers added the rest. ``TRACKER_DEPTH`` stays
at 48, since the RTL is frozen and the estimate is not a limit.

What was not run
----------------

``make signoff`` was not run in one piece from a clean checkout. Its parts
were run in turn on the same build (``make handoff``, the slice's whole
run, the top's whole run, ``make checks``), and ``make ci`` rebuilt
the same final netlists from a clean clone.
