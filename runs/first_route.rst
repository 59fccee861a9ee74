First route
===========

These runs took both levels past detailed placement for the first time:
scan stitching, clock trees, global and detailed routing, and at the slice
the final netlist, parasitics, views and GDS. Neither level is clean yet.
The flow stops where it should (an overflowing global route, router rule
violations), and the figures below past those stops come from stages run
by hand on the failed database, which is said at each.

Slice
-----

The development run used the slice netlist and placement built at 10:29
from the RTL at f6a7ac2, copied to a scratch folder. The clean run
(``make -f Makefile -f flow/backend.mk slice-handoff``) used a tree
exported from commit 76cbe3d, with the flow scripts later brought to
7dcfe1e, and stopped at global route.

Eight chains of 1,191 to 1,194 flops were stitched by location, each a loop
away from the east edge and back in serpentine strips of 3 um. The last
flop of a chain is the least loaded of its last 40, because it also drives
the scan output in function mode (a tracker line flop there first missed
the 550 ps output budget by 42 ps). ``scan_en`` reaches every scan flop
and the root gate through 12 buffer levels, at most 56 loads a net.

The tree was built from the clock pin through the root gate with SLVT
buffers of x4 to x16 and ``-max_skew 40``, with the memories' clock pins
taken off before and hung on the nearest leaf after. One directory macro
has no register within 31 um of its clock pin and gets a leaf buffer of
its own. After the constraints were read again behind the tree and timing
repaired at both corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - Development run
     - Clean run
   * - tree latency and skew, by the tree builder (ps)
     - 204.6 to 219.1, 14.5
     - 199.9 to 208.9, 9.0
   * - setup WNS after the tree, slow (ps)
     - +5.9
     - +7.5
   * - hold WNS after the tree, fast (ps)
     - +10.0
     - +10.0
   * - shift-mode hold before repair, fast (ps)
     - +9.7 (10 buffers added for the margin)
     - not read
   * - global route overflow after repair (edges)
     - 1
     - 2, and 4 with a 5 ps hold margin

Global routing was clean before the repair on routes in every trial, and
one to four gcell edges ended one track over the adjusted capacity after
it, each with free tracks left (``GRT-9010``). The repair there mends a
loss of some 40 ps from placement to route estimates (the clean run went
from +7.5 to -32.4 ps) with about 650 buffers and 8,000 resized cells. A
smaller hold margin did not help (4 edges against 2), so it was taken back.
The spots lie at the mouths of the channels between directory columns and
the gap between the banks (53 um, 86 um in the clean run).

Detailed routing was run by hand on the development run's global route
with its one overflowing edge. The first tries left 49 and then 94
violations: the signal pins on M6 sit on tracks inside the M6 supply
straps, which the grid stops only 0.072 um short of the pins. Cutting those
straps and their supply pins back to 0.25 um from the edge
(``flow/common/strap_clearance.tcl``) left 7 violations after 32 rounds in
6 minutes, none of them at the overflowing edge:

.. code-block:: text

   Cut Spacing    (141.360, 10.392) V4    net _07777_
   Lef58EolKeepOut (141.360, 10.795) M5   nets _07778_ _07780_
   Short          (141.360, 15.061) M5    nets net17702 net22700
   Corner Spacing (55.783, 95.139) M1     net u_pipeline.u_lookup._04179_

Six sit at the east pin edge of the retry register file, whose 212 pins
stand 0.144 um apart. Routing the named nets again from their guides, three
rounds, left the same six and left those nets unrouted, so that step was
not kept.

The final stage was also run by hand on that database, with extraction
told to accept the two shorts. These figures therefore come from a layout
that is not clean:

.. list-table::
   :header-rows: 1

   * - Figure (extracted, one corner a session for the views)
     - Value
   * - setup WNS, slow (ps)
     - +26.4
   * - hold WNS, fast (ps)
     - +9.6
   * - latest register or macro clock pin, slow, late derate (ps)
     - 259.5 (payload register file), flops up to 239.5
   * - earliest register clock pin, slow, early derate (ps)
     - 179.4
   * - slice view clock tree path, slow (ps)
     - 163 to 183 min, 221 to 240 max
   * - slice view clock tree path, fast (ps)
     - 110 to 119 min, 147 to 156 max
   * - GDS
     - 258 cells, 108 MB, the fake memories empty

The spread of register latencies with derates (179.4 to 239.5 ps) is
60 ps, at the 60 ps target, while the tree builder's own skew is 9 to
15 ps. The clock gate's enable check shows as 212 ps of setup skew, since
the gate sits at the top of the tree.

Top
---

The top ran by hand from its placement of 10:30 (its slice views
from the ideal-clock placement), with the development slice's routed
views. Four spine chains of 1,785 and 1,786 flops were stitched from the
north edge. The H-tree (``flow/top/htree.tcl``) put its root at
(197.072, 190.928) um with branches to 283.856 and 98.000 um, 317 ungated
spine sinks on the tap and nine nets behind the spine's clock gates built
by the tree builder. Balancing added one buffer on the branches and one on
the tap:

.. code-block:: text

   htree: slices at 360.7 ps (pin and 192.0 inside), spine registers at 393.3 ps on average, gap -32.5
   htree: slices at 413.6 ps (pin and 192.0 inside), spine registers at 380.0 ps on average, gap 33.6
   htree: slices at 413.6 ps (pin and 192.0 inside), spine registers at 401.5 ps on average, gap 12.1

After repair, setup was +30.6 ps (slow) and hold +10.1 ps (fast); the latest
spine register was 451 ps. Global routing had no overflow (+27.1 ps,
+10.2 ps). Detailed routing left 18 violations in 3 minutes, all on the
slice edges at x 167.0 and 227.1 um: shorts on the M7 track that straddles
the slice edge, and M2 and M6 wires against the slices' closed layers.

Not run or not met
------------------

* Slice: global route overflows by 1 to 4 edges after repair, and detailed
  routing leaves 7 violations at the retry register file's pins and one on
  M1. The views, GDS and figures above are from that layout, by hand.
* Top: no run on the routed slice's views, no final stage, no GDS. Skew
  across the block was not measured; the spine's gated branches came out
  of the tree builder between 65 and 139 ps, unbalanced against each other.
* Scan chain files were written but not simulated. The shift-mode hold of
  the top was +10.1 ps before repair and is not judged after routing.
* No sign-off check was run on any of these layouts.
