Hand-off views and their read-back
==================================

The hand-off views of both levels were built with ``make handoff`` from the
routed databases of the first full pass and read back, each in the open tool
that consumes it (``make handoff-check``, ``make handoff-check-fails`` and
``make handoff-liberty-flat`` from ``scripts/handoff/handoff.mk``). The run
used the checkout at 3bb91a0 with the hand-off rules in its working tree, on
a copy of the first full pass's build. The copy is older than the checkout,
so make was given ``-o`` for both ``6_final.odb`` files, and no routed stage
ran. The slice's constraints held an uncommitted change at the time (port
transitions of 60 ps), and the slice's Liberty views and SDC were written
with it.

What the rules build
--------------------

Every view comes from the final database of its level. The slice already had
its GDS, LEF, three Liberty views, netlist and SPEF. The new rules give the
top its own abstract, three Liberty views (each in a session of its own, from
``view_func.sdc`` without driving cells, with the slices' view of the same
corner) and its typical SPEF, and give both levels an SDC for each mode
(``6_final_func.sdc`` and ``6_final_shift.sdc``). No stage reads these files,
so a change to their scripts does not rebuild a routed database.

.. list-table::
   :header-rows: 1

   * - Rule
     - Time
   * - top abstract (``qsf_top.lef``)
     - 1.7 s
   * - top Liberty, slow, typical and fast
     - 5.6 s, 5.2 s and 5.8 s
   * - SDC, slice ``func`` and ``shift``
     - 8.8 s and 6.8 s
   * - SDC, top ``func`` and ``shift``
     - 5.2 s and 4.5 s
   * - slice Liberty views and abstract (existing rules, rerun for the constraint change)
     - 7.4 s, 8.0 s, 7.9 s and 1.1 s
   * - GDS merges of both levels and the top's clock report (existing rules)
     - 292 s together

The SDC sessions read the SPEF of both corners ahead of the constraints, so
the port budgets count from the mean clock arrival on the extracted tree, and
the written file keeps only the resulting reference pin. That pin differs
from the one in ``6_final.sdc``, which is written before extraction. At the
slice it is ``u_tracker.line[1981]`` against ``u_pipeline.staged_entry[0]``,
and at the top ``u_spine.u_management.corrected_seen[3]`` against
``u_spine.u_ingress.u_req.entry_hdr[0][0]``. Each session also
writes the worst port slacks that it times (``reports/6_final_MODE_ports.txt``),
which the read-back compares with.

The top's abstract
------------------

The layout tool's abstract writer closed every layer in use over the whole
outline, M8 and M9 included, and gave VDD and VSS only the slivers where the
rails and straps meet the die edge (on M1, M2, M6 and M8). The device
connects its supply to the M9 straps under the bumps, so
``flow/top/abstract.tcl`` replaces those slivers with the M9 straps
themselves (24 for VDD, 23 for VSS) and takes the M9 blockage away. M8 stays
closed, because its straps are not pins and a device wire there would short
to them. The signal pins are as the writer gave them.

Read-back of the views
----------------------

``make handoff-check-views`` passed. The abstracts were read in OpenROAD,
the layouts in KLayout's Python module, and the Liberty views, the final
netlists and the typical SPEF in OpenSTA.

.. list-table::
   :header-rows: 1

   * - Fact
     - ``qsf_slice``
     - ``qsf_top``
   * - abstract outline (um)
     - 168.858 x 176.040
     - 397.764 x 382.050
   * - layout extent (um)
     - 0 -0.023 168.858 176.063
     - 0 -0.023 397.764 382.073
   * - signal pins
     - 433, east edge, 218 on M4 and 215 on M6
     - 730, north 235 on M5 and 233 on M7, south 132 on M5 and 130 on M7
   * - supply pins
     - M1, M2 and M6 (the writer's)
     - M9 straps alone
   * - blockages over the whole outline
     - M1 to M6
     - M1 to M8
   * - Liberty views
     - three, 433 pins each, equal to the netlist's ports
     - three, 730 pins each, equal to the netlist's ports
   * - blocks in the layout
     - 10 memories (empty cells, as the platform has no layout for them)
     - 4 ``qsf_slice``
   * - typical SPEF, drivers without parasitics
     - 41
     - 166

None of the nets is partly annotated. At the top the drivers without
parasitics are 152 slice outputs (``u_sliceN/bisnp_msg``) and 14 tie-cell
outputs, as ``report_parasitic_annotation -report_unannotated`` lists them.
The slice's 41 were counted but not listed.

The SDC read alone
------------------

First read-back (layout tool's files)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each hand-off SDC, then written by the layout tool, was read alone in
OpenSTA on its final netlist with the slow and fast SPEF, as the flow
session reads them (``make handoff-check-sdc``). No file sourced anything,
every port delay carried a value, a clock and a reference pin, and OpenSTA
read every file without a warning. The check compared the worst slacks from
the inputs and to the outputs with the layout tool's, within 1.0 ps, and the
ports that carry no delay (``rst_n`` at the top, which has a bound of one
cycle instead). It failed, on the output ports in ``func`` and on every
figure in ``shift``.

.. list-table::
   :header-rows: 1

   * - File
     - Input setup, alone and flow (ps)
     - Input hold
     - Output setup
     - Output hold
   * - slice ``func``
     - 66.90 and 66.92
     - 16.26 and 16.29
     - 38.99 and 17.85
     - 32.56 and 19.70
   * - slice ``shift``
     - none and 5,683.92
     - none and 16.29
     - none and 5,734.85
     - none and 19.70
   * - top ``func``
     - 20.62 and 20.30
     - 25.59 and 25.62
     - 121.88 and 89.57
     - 45.24 and 27.39
   * - top ``shift``
     - 758.37 and 758.36
     - none and 25.62
     - none and 7,409.49
     - none and 27.39

The input figures agreed, so the resolved delays and reference pins were
read the same way on the launch side. The output figures differed because
the two tools take the reference pin's clock arrival differently when it ends
a path. The layout tool times it as a capture clock, early for setup and late
for hold, with the common part of the tree given back. OpenSTA takes the
same arrival as the data, late for setup and early for hold, with no
pessimism removed. On ``host_birsp_credit`` at the top the capture side reads

.. code-block:: text

   flow:   1155.528 ^ u_spine.u_management.corrected_seen[3]$_DFF_P_/CLK   17.189 clock reconvergence pessimism
   alone:  1205.061 ^ u_spine.u_management.corrected_seen[3]$_DFF_P_/CLK    0.000 clock reconvergence pessimism

and the 49.5 ps between the arrivals, less the 17.2 ps given back, is the
32.3 ps by which OpenSTA finds more output slack. That comparison set two
timers side by side, so it could not tell a fault of a file from a
difference between the tools.

Cause of the ``shift`` miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``shift`` files of that build name ``u_retry.list_head[110]$_DFFE_PP_/CLK``
(slice) and ``u_spine.u_management.window_limit[49]$_DFFE_PP_/CLK`` (top) as
their reference pin. Both registers sit behind a clock gate, and ``shift``
holds ``scan_en``, and with it each gate's scan enable, at 1. OpenSTA passes
no edge through an integrated clock gate whose enable is held at 1, so no
clock arrives at those pins, and every port that counts from them goes
untimed. The layout tool times the same gates, and its copy of the sign-off
helper picks the register nearest the mean over all registers, gated ones
included. Two runs show the cause:

* ``tests/cases/handoff_gated.v``, a two-register block with its first
  register behind an ``ICGx1_ASAP7_75t_R`` whose ``SE`` is held at 1:
  ``report_arrival`` in OpenSTA gives no arrival at that register's clock pin
  and ``(clk ^) r 29.24:30.89`` at the other one, and every port path from
  the gated register is gone.
* The slice's own ``shift`` constraints, which source the helper, read in
  OpenSTA on the same netlist and SPEF: there the helper picks
  ``u_control.wake_seen$_SDFF_PP0_/CLK``, a register on an ungated branch,
  and every port is timed.

Fix: the hand-off SDC written in OpenSTA
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off SDC is now written by ``scripts/handoff/write_sdc.tcl`` in
OpenSTA, the open consumer that the file is for: it reads the final netlist
and the slow and fast SPEF, sources the flow's constraints with the helper,
and writes the result with ``write_sdc``, so the helper's reference pins are
ones that OpenSTA clocks. The session lists each reference pin of the
written file with whether a clock edge arrives there at both corners, and
stops with 1 if one does not. The read-back then compares the file read
alone with the session that wrote it, so that both sides are the same timer
on the same netlist, SPEF and reference pins, and any difference lies in what
the file carries. It also fails a reference pin that has no clock arrival in
the reading session. The layout tool's figures on the flow's constraints
(``flow/common/final_ports.tcl``) are printed beside, and not judged.

The new scripts were run by hand, with the environment that their make
rules give, on the clean build of 0f9f253 in the release clone (the design
files of that commit are those of this one), at 16:13 to 16:37 UTC with the
top's whole sign-off run beside them. The layout tool's column is its
figures from the same build.

.. list-table::
   :header-rows: 1

   * - File
     - Reference pin (clock arrives at both corners)
     - Input setup, alone and as written (ps)
     - Input hold
     - Output setup
     - Output hold
     - Layout tool: input setup, input hold, output setup, output hold
   * - slice ``func``
     - ``u_retry.list_head[111]$_DFFE_PP_/CLK``
     - 55.407 and 55.407
     - 19.770 and 19.770
     - 54.946 and 54.946
     - 30.019 and 30.019
     - 55.411, 19.847, 40.116, 17.402
   * - slice ``shift``
     - ``u_control.wake_seen$_SDFF_PP0_/CLK``
     - 5,745.683 and 5,745.683
     - 22.072 and 22.072
     - 5,816.712 and 5,816.712
     - 40.740 and 40.740
     - 5,672.412, 19.847, 5,757.116, 17.402
   * - top ``func``
     - ``u_spine.u_management.window_limit[49]$_DFFE_PP_/CLK``
     - 40.428 and 40.428
     - 28.753 and 28.753
     - 159.601 and 159.601
     - 41.021 and 41.021
     - 40.304, 28.756, 128.639, 23.554
   * - top ``shift``
     - ``u_spine.u_ingress.u_req.port_hdr[30]$_DFF_P_/CLK``
     - 738.910 and 738.910
     - 59.913 and 59.913
     - 7,474.844 and 7,474.844
     - 58.386 and 58.386
     - 738.933, 28.756, 7,435.726, 23.554

On the release build of 38f9780, ``make -k handoff-check`` built the files by
its make rules and passed with the same figures, at 17:16 to 17:28 UTC
(``runs/release_1_0.rst``).

Each of the four files stands alone: its figures equal the writing
session's to the picosecond's thousandth, no file sources anything, and
every reference pin is clocked. The slice's ``func`` figures alone and from
the flow's constraints in OpenSTA differ by at most 0.013 ps although the
layout tool's file named ``list_head[110]`` and OpenSTA's names
``list_head[111]``, two registers of equal arrival. The same check, run on
the layout tool's ``shift`` files of that build, fails as it must::

   MISS: 6_final_shift.sdc: reference pin u_retry.list_head[110]$_DFFE_PP_/CLK is unclocked alone, so the ports that count from it are not timed
   MISS: 6_final_shift.sdc: reference pin u_spine.u_management.window_limit[49]$_DFFE_PP_/CLK is unclocked alone, so the ports that count from it are not timed

What the figures leave open:

* The outputs read up to 31 ps (top) and 15 ps (slice) looser in OpenSTA
  than in the layout tool in ``func``, for the reason above. A neighbour that
  times the block's output budgets in OpenSTA from this file is optimistic
  by that much against the layout tool's reading of the same budgets.
* In ``shift`` OpenSTA still leaves every register behind a clock gate
  untimed, so its hold figures there (22.1 ps at the slice, 59.9 ps at the
  top) leave out paths that the layout tool times (19.8 and 28.8 ps). That
  is a limit of the reader, not of the file.
* In ``shift`` OpenSTA's helper takes the mean over the ungated registers,
  so the shift budgets count from a different point than the layout
  tool's. The shift budgets are 4,000 ps (slice) and 2,000 ps (top) against a
  10,000 ps period, and 0 ps for hold.
* The writing session takes minutes in OpenSTA (the helper walks the clock
  paths of every register) against seconds in the layout tool, so ``make
  signoff`` builds the hand-off views four rules at a time.

The bad cases of ``make handoff-check-fails`` are a two-register block
(``tests/cases/handoff_block*``) with a good SDC, a copy with a ``source``
line, a copy without the input delays of ``d`` and a copy whose reference
register sits behind a clock gate held open by case analysis
(``tests/cases/handoff_gated.v`` and ``handoff_unclocked.sdc``), and read-back reports of a
top with a pin on the west edge, VDD on M8, an M9 blockage, M7 partly open,
three slices and a Liberty view short of a pin. The good file passed, and
each bad one ended with 1 and its misses, for example

.. code-block:: text

   MISS: handoff_source.sdc: line 6 sources a file: source /opt/signoff/sdc.tcl
   MISS: handoff_no_delay.sdc: input d has no delay alone, but has one as written
   MISS: handoff_unclocked.sdc: reference pin u_first/CLK is unclocked alone, so the ports that count from it are not timed
   MISS: qsf_top: M9 carries a blockage over the power pins

The Liberty view beside flat timing
-----------------------------------

One output arc (``clk`` to ``host_birsp_credit``) and one input check
(``host_req_valid`` against ``clk``) of ``qsf_top_slow.lib`` were set beside
the same paths in flat timing at SS, both netlists with each slice's SPEF,
from the view's own constraints (``make handoff-liberty-flat``). The ports
were put on a table point of the view, 0 ps transitions at both inputs and
5.76 fF on the output, so no value is interpolated. The view's late and
early arcs are the largest and smallest entry of its rising-edge tables at
that point. The target took 509 s (no derates) and 677 s (derates), with
the flat session at 6.0 GB in OpenSTA.

.. list-table::
   :header-rows: 1

   * - Arc
     - View (ps)
     - Flat, 5% derates (ps)
     - Flat, no derates (ps)
   * - ``clk`` to ``host_birsp_credit``, late
     - 472.42
     - 498.41
     - 474.68
   * - ``clk`` to ``host_birsp_credit``, early
     - 449.84
     - 429.22
     - 451.81
   * - ``host_req_valid`` setup
     - -34.34
     - -34.36
     - -60.00
   * - ``host_req_valid`` hold
     - 156.66
     - 156.71
     - 133.77

The checks agree within 0.05 ps, with the flat figures taken as the period
less the slack and the uncertainty (setup) and as the negative slack less the
uncertainty (hold). The output arc does not, by 26.0 ps late and 20.6 ps
early, and the flat run without derates (``LIBERTY_FLAT_DERATES=off``) shows
why. The view's checks carry the 5% derates of the constraints it was written
from, but its clock-to-output arcs are written without them and match the
flat paths without derates within 2.3 ps. That is what a user of the view
needs when it applies its own ``set_timing_derate -cell_delay``, as the top's
constraints do to the slices, since that derate then reaches the arcs once and
leaves the checks alone. With 1.05 and 0.95 on the view's arcs, the output
arc comes within 2.4 ps (late) and 1.9 ps (early) of the derated flat path,
with the view the faster. A device that times the block without a cell derate
of its own would be 26 ps optimistic on this output. The remaining 2 ps was
not traced.

Not run or not checked
----------------------

The hand-off views were not read by the sign-off command, and the device's
own integration was not tried. Only one output and one input of the top's
Liberty view were compared with flat timing, at SS alone. The read-back
checks the top's abstract against the integration notes and the netlist, not
against the DEF's pin shapes. The slice's abstract is the existing one and
was read back unchanged.
