Slice, first placement
======================

The RTL at commit 51c5a79 was placed on the planned 167.022 x 176.04 um
floorplan (``make slice-place``). The flow read the committed constraints,
swapped 9,277 flops for their scan twins and placed 83,468 cells, of which
6,114 are taps and end caps. The picture of the placed DEF showed the four
directory columns with their capture logic in the 8 um channels and the
logic region filled to the east edge.

Timing-driven global placement buffered and sized the netlist by 737 um2
(+7.7%), and the final density overflow was 0.098. After repair the worst
setup slack was +20.8 ps, but legalizing the nearly full core moved cells by
up to 11 um and left -23.3 ps (TNS -345 ps), all on the lookup's victim
choice from ``u_directory.set_data`` to ``u_pipeline.u_lookup.victim_tag``.
A setup repair after the first legalization, and a second legalization of the
cells that it changed, gave the slack back.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ps)
     - Utilization
   * - global placement
     - -184.1
     - -14,260
     - 
   * - repair
     - +20.8
     - 0
     - 
   * - legalization alone
     - -23.3
     - -345
     - 75.7%
   * - legalization, repair, legalization
     - +32.0
     - 0
     - 75.5%
   * - the same, with pins placed one by one by the flow
     - +32.1
     - 0
     - 76.0%

The placed slack is within the -42 ps that was accepted for a placed,
unrouted slice with an ideal clock. The utilization
target is not: 76.0% against 62 +/- 1%, which ``check_floorplan.py`` reports
as a miss. Even before placement the cells, scan twins and taps take 70% of
the free area, so no setting of the flow reaches 62% on this outline.

A trial with the slice widened to 3,413 sites (184.3 um) and the register
files moved to x = 150 um, from trial settings outside the repository,
placed at 61.8% with +12.4 ps (+31.4 ps in an earlier trial that let the pin
placer choose the pins). The top then grows to 7,938 sites (428.7 um) and
placed with +61.8 ps.

Not run: clock tree, hold, routing, the sign-off checks. The slack rests on
placement estimates, an ideal clock and typical-only macro views.
