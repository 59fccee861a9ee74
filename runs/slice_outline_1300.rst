Slice outline at 1.3 GHz
========================

Release 2.0 runs the clock at 769 ps and rolls release 1.1's slice logic into the main line. In release 1.0's outline (168.858 x 176.04 um) that slice places at 70.08% of its free area, against the specification's start of 62%, so the outline is derived again from the placed area, as the design plan's section Slice outline says, with the spare-cell islands in place.

Runs
----

Each run is ``make slice-place THREADS=4`` on a clean build folder (synthesis, floorplan with the spare islands, scan swap, placement, repair and legalization at 769 ps), read by the floorplan check at 3_3_detail. Runs repeat exactly at four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice outline
     - Cells, taps and spares at placement
     - Utilization
     - Outline the check gives for 62%
   * - 1, at b23f7eb (no spare islands yet)
     - 3,127 sites, 168.858 x 176.04 um
     - 10,006.9 um2 (80,349 cells)
     - 70.08% of 14,280 um2
     - 3,338 sites, for 10,095 um2: the islands' 74.5 um2 and about 14 um2 of taps for the wider rows added by hand
   * - 2, the flow of e0f7360 with 3,338 sites and the register files at x 144.394 um
     - 180.252 x 176.04 um
     - 10,033.7 um2 (80,921 cells)
     - 61.61% of 16,285 um2
     - 3,327 sites
   * - 3, at e0f7360
     - 3,327 sites, 179.658 x 176.04 um
     - 9,993.6 um2 (80,203 cells)
     - 61.76% of 16,181 um2
     - 3,320 sites

The area moves by about 40 um2 from one run to the next as repair finds other buffers, a quarter of a point. Run 3 lies within the check's one point of 62%, and the step that it suggests (7 sites) is within that spread, so the slice stays at 3,327 sites: 179.658 x 176.04 um, 31,627 um2. Its growth over release 1.0's outline, 10.8 um, is one pitch of the top's M7 straps, which keep their places against the slices' pin edges (centres 2.378 and 3.022 um west and east of the west slices' pin edge, 3.026 and 2.374 um of the east slices', as in release 1.0).

The top follows at 7,766 sites by 1,415 rows, 419.364 x 382.05 um (160,218 um2), with the slices at the corners, the 10 um channels and the 60 um spine; the bump array gains a VSS column (64 VDD and 56 VSS bumps).

Before and after
----------------

Both levels through the whole flow: ``make THREADS=4`` at e0f7360, which builds the slice and then the top to their final stages and views. Timing is the flow's own (slow corner for setup, fast for hold; placement on estimated wires, the final stage on extracted ones); release 1.1's and release 1.0's figures are at 833 ps and come from their run records.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0's outline at 769 ps (run 1)
     - Release 2.0 outline at 769 ps (e0f7360)
   * - slice outline
     - 168.858 x 176.04 um, 29,726 um2
     - 179.658 x 176.04 um, 31,627 um2
   * - top outline
     - 397.764 x 382.05 um, 151,966 um2
     - 419.364 x 382.05 um, 160,218 um2
   * - slice utilization at placement
     - 70.08%
     - 61.76%
   * - slice WNS / TNS at placement
     - -30.6 ps / -1,434.6 ps
     - -51.6 ps / -1,178.7 ps
   * - slice WNS / TNS, final
     - not run
     - -56.0 ps / -6,217.3 ps (-79.0 ps after the tree)
   * - slice hold, final (FF)
     - not run
     - +10.3 ps
   * - slice router violations, global-route overflow
     - not run
     - 0 violations; 1 global-route edge 1 track over (the flow allows 4)
   * - top WNS / TNS at placement
     - not run
     - +45.5 ps / 0 ps
   * - top WNS / TNS, final
     - not run
     - +21.8 ps / 0 ps
   * - top hold, final (FF)
     - not run
     - +13.6 ps
   * - top router violations, global-route overflow
     - not run
     - 0 violations; no global-route overflow
   * - spare cells in the final layouts
     - none
     - slice 576 of 576 (72 ties, 432 gates, 72 flops), top 384 of 384 (48 ties, 288 gates, 48 flops)

Setup is negative at 769 ps in the slice, since its RTL is not yet retimed for the faster clock; the outline does not cause it (the same RTL misses by 30.6 ps in the smaller outline, and synthesis already estimates a miss of 55 ps).

Where it stands
---------------

The slice's clock tree reaches the spare flops from leaves of its gated tree (latency 213.1 to 226.9 ps, skew 13.8 ps, largest register slew 45.4 ps), and its final electrical report lists no slew, capacitance or fanout violation; the top's neither. The top's own clock report at the final stage gives 404.0 ps of insertion and 81.9 ps of spread over the spine's and the slices' registers at SS (59.1 ps at FF), against the plan's 650 ps and 120 ps; the project's check-clock, which reads flat timing, was not run.

Run on the same build after ``make THREADS=4`` (logs in the build folder): ``make check-floorplan check-floorplan-fails`` passed (both levels hold at placement; both bad cases rejected on every rule they name); ``make flow-gate`` fails on the slice's setup slack at SS, -56.0 ps, which is not on the open list (the top passes it: +21.8 ps, hold +13.6 ps, 0 violations); ``make spares-fails`` rejects a final slice DEF without one spare flop. ``make equivalence`` proved both final netlists equal to their RTL with scan held off (slice in 33 s, top in 24 s), counting 72 and 48 spare flops that no output reads, and ``make equivalence-fails`` rejected both broken copies. ``signoff run --only structure,equiv,placement`` with the configurations of c530333, in folders of their own under the build, passed at both levels; structure and equiv also pass on the slice with the spare entry taken out of its configuration, so that entry records the cells and their reason and changes no verdict.

``signoff run --only slack,electrical,clocks`` on the slice (folder ``signoff_timing/qsf_slice`` under the build): electrical passed (13 of 13: slew and capacitance, the 60 ps port transitions among them), clocks passed (10 of 10), and slack failed only on setup at SS: -50.8 ps on the set read into the victim tag (230 of 21,086 endpoints) and -19.4 ps on the scan outputs in function mode (6 of 253, from the chains' last flops, which have function loads, against the 769 ps clock's 219 ps left beside the 550 ps output budget). Hold passed at every corner, +9.9 ps the least. The same on the top (``signoff_timing/qsf_top``): electrical passed (13 of 13), clocks passed (10 of 10), setup +15.1 ps and hold +13.6 ps, and slack failed only on the slices' minimum period at SS (-56.0 ps at each slice's clock pin), which their timing view carries from the slice's own setup miss.

The outline is set again from the placed area at RTL freeze, when the slice's retiming for 769 ps has landed, by the calculation in the design plan (section Slice outline).
