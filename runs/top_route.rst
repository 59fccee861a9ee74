Top route
=========

This run took qsf_top from synthesis to a clean detailed route, the final
stage and a merged GDS, on the routed slice's views. The top was built
with ``make top-handoff top-routed-picture`` from commit b9f94d2 (RTL last
changed at 2cc99f7) in a folder of its own, with the slice hand-off
(``6_final``, abstract, slow, typical and fast views, GDS) copied from the
routed slice of 16:05, which routed clean to views with the flow at
b11c454. Make was told to take those slice files as they were. The whole
run, synthesis to picture, repeated the figures of the run before it to
the last digit.

.. image:: ../doc/images/qsf_top_routed.png

Slice edges
-----------

The first route left 18 violations on the slice edges. Reading the routed
nets showed where they came from. Most M6 edge pins had been reached from
above, by a V6 via on the pin from the one M7 track over the pin column
(x 166.992 um on the older outline). That track then carried every such
net along the edge until it could turn off the slice, 84 um in one case
(``u_slice1/scan_out[0]``), and the nets shorted each other on it, at the
V6 cuts and at the slice corner. The two M2 markers were a via beside a
cell pin that stood right against the slice obstruction.

We fixed it at the top, in steps, each judged by a full route:

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Violations left
   * - first route
     - none
     - 18 (8 M7 shorts, 3 M6 shorts, 3 V6 cut faults, 2 M7 end-of-line, 2 M2 spacing)
   * - A
     - no M7 on a 0.3 um strip over each slice's pin edge, so that the
       pins are reached on their own layers; rows 1 um off the pin edges
     - 2 M2 spacing beside the slice, and 2 strap shorts against the new
       strip that the router does not count
   * - B
     - no M2 on a 0.1 um strip outside the pin edge; the strips cut around
       the supply straps
     - 4: cut spacing under the M7 strap at x 169.4 um and beside the one
       at 228.8 um, which straddled the east slices' edge, and one M1
       corner in the spine
   * - C
     - M7 straps moved (offset 4.48 um), now 2.3 um or more from every
       pin edge
     - 1: a V6 cut pair on net1713, a jog between neighbouring M6 tracks
       at 169.04 um, where the pin's own track runs into the end of a
       spine M6 strap 1.07 um from the edge
   * - D
     - slice halo 2.5 um (rows, rails and the spine's M5 and M6 straps)
     - 0

Steps A and B ran on the slice's placed abstract (same pins and
outline), A with the older development slice's timing views; C and D ran
on the routed slice. A second detailed route of step C's layout also left
the one violation, so the halo, not more routing, closed it. Global
routing had no overflow at every step. The router still warns of pins
"walled in" by obstructions (286 pins in its three reports, many of
them slice edge pins); all
of them are routed, and ``check_wiring`` finds no fault.

.. code-block:: text

   route: 0 markers left after mending
   route_violations: 0 (.../qsf_top/reports/5_2_route_drc.rpt)
   route_unrouted: 0
   route_opens: 0

Clock tree
----------

The H-tree runs from the north pin on M7 to the root buffer at the spine's
centre, on M7 to the branch buffers at the heights of the slice clock
pins and on M6 to the pins (``htree_north`` 60.64 um, ``htree_south``
60.15 um, held within 1 um of each other). The spine's tap now drives the nine clock gates and a second
tap for the 308 free registers. The tree builder builds each of these
nets, and each group is then brought to the latest arrival by BUFx4 delay
buffers ahead of its clock gate (or the free tap), and the slices by pairs
ahead of the branch buffers. The slices' arrival is their pin plus the
mean of the view's earliest and latest register (187.9 ps at the slow
corner).

.. code-block:: text

   htree: slices at 356.9 ps (pin and 187.9 inside), spine groups: free 353.5,
     ... u_router 289.8, ... u_ingress.u_rwd 355.1 ...
   htree: 13 delay buffers added toward 356.9 ps
   htree: 2 delay buffers added toward 356.9 ps
   htree: 1 delay buffers added toward 356.9 ps

After the three rounds every group's mean lies between 347.9 and
363.6 ps. Across the block the figures take every spine register and the
slices' pins plus their views' earliest and latest register, with the
derates in.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route (its tree stage, slow)
     - This run, tree stage
     - This run, extracted
   * - latest register, slow (ps)
     - 455.5
     - 391.9
     - 373.2
   * - latest less earliest register, slow (ps)
     - 190.8
     - 70.3
     - 71.0
   * - latest register, fast (ps)
     - not read
     - 258.3
     - 247.2
   * - latest less earliest register, fast (ps)
     - not read
     - 59.4
     - 58.5

The first route's figures were read from its tree stage with the same
arrivals: its 308 free registers were clocked at 264.7 to 305.1 ps, the
gated groups at 343.8 to 451.3 ps, and the slices' registers at 371.6 to
455.5 ps (development slice views). The limits are 650 ps and 120 ps.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Tree stage
     - Global route
     - Extracted
   * - setup WNS, slow
     - +43.2
     - +67.8
     - +72.9
   * - setup TNS, slow
     - 0
     - 0
     - 0
   * - hold WNS, fast
     - +10.2
     - +10.3
     - +5.2
   * - hold into the slices, fast
     -
     -
     - +53.4
   * - hold out of the slices, fast
     -
     -
     - +37.4

Hold across the slice edges is timed on the slices' fast view, whose arcs
hold the slice's own tree with its derates, while the top's derates apply
to the branches and the spine's tree. The final GDS holds 279 cells, the
routed slice GDS among them; the two register-file models stay empty.

Not run or not met
------------------

* Of the sign-off checks only routing was run on this layout, with a copy
  of the top's configuration pointed at this run's files (``--only
  routing``): it passed, 6 of 6 items, in 363 s. DRC, LVS, slack, clocks,
  flat timing and power were not run.
* The balance is done at the slow corner only. At the fast corner the
  slices come out about 10 ps after the spine (198.9 to 248.9 ps against
  210.1 to 258.3 ps).
* Hold at the fast corner lost 5 ps from global route to extraction and
  ends at +5.2 ps, under the 10 ps margin the repair keeps.
* The scan chains were written and traced, not simulated. Shift-mode hold
  after routing was not read.
* The clock trunk (``clk``) has 0.384 um of its 192.1 um off M7, where it
  meets the pin and the root buffer (the router's ``set_net_routing``
  report).
