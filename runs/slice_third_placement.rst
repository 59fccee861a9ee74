Slice, third placement
======================

The retry queue at commit f6a7ac2 shares one link read and write between a
pop and an append, and its unit fell from 21,049 to 4,957 cells. The slice
and the top were run again on that RTL (``make slice-place slice-views
top-place``), with the flow as of commit c0dbee9.

.. list-table::
   :header-rows: 1

   * - Figure
     - ef3ae0e
     - f6a7ac2
   * - slice cells at synthesis
     - 67,175
     - 51,825
   * - u_retry cells (with its register file)
     - 21,049
     - 4,957
   * - slice cells placed, taps included
     - 85,625
     - 65,346
   * - timing-driven growth in global placement
     - +7.8%
     - +6.4%
   * - slice utilization
     - 77.1%
     - 61.5%
   * - placed slice WNS (ps)
     - +31.8
     - +25.9
   * - placed top WNS (ps)
     - +33.6
     - +40.7

The slice now sits within a point of the planned 62% on the planned
167.022 x 176.04 um outline, so the outline stays, and ``check_floorplan.py``
passes at both levels. The worst slice paths are still the victim choice from
``u_directory.set_data`` to ``u_pipeline.u_lookup.victim_tag``, and the worst
top paths lie inside the spine (management response into the egress
register, RwD header into the credit counters). The picture of the slice shows
the capture logic in the channels of columns 1 to 3, part of column 0's
channel left empty, and the logic region filled up to the register files.

The slice has 51,825 cells against the plan's 60,000 before scan, tree and
repair. The slice top holds 12,206 of them, logic that synthesis moved across
unit borders.

The early sign-off run (``signoff run ... --early`` on each placed DEF) gave
SIGNOFF PARTIAL at both levels with lock, placement (taps), exceptions,
constrained and sdc passed, and 9,534 slice scan inputs still without a
driver, as expected before stitching.

Not run: clock tree, hold, routing, the sign-off checks beyond the early run.
The slack rests on placement estimates, an ideal clock and typical-only macro
views.
