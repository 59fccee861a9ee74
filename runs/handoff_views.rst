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

Each hand-off SDC was read alone in OpenSTA on its final netlist with the
slow and fast SPEF, as the flow session reads them (``make handoff-check-sdc``).
No file sources anything, every port delay carries a value, a clock and a
reference pin, and OpenSTA read every file without a warning. The check then
compares the worst slacks from the inputs and to the outputs with the
flow's, within 1.0 ps, and the ports that carry no delay (``rst_n`` at the
top, which has a bound of one cycle instead). It failed, on the output ports
in ``func`` and on every figure in ``shift``.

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

The input figures agree, so the resolved delays and reference pins are read
the same way on the launch side. The output figures differ because the two
tools take the reference pin's clock arrival differently when it ends a
path. The layout tool times it as a capture clock, early for setup and late
for hold, with the common part of the tree given back. OpenSTA takes the
same arrival as the data, late for setup and early for hold, with no
pessimism removed. On ``host_birsp_credit`` at the top the capture side reads

.. code-block:: text

   flow:   1155.528 ^ u_spine.u_management.corrected_seen[3]$_DFF_P_/CLK   17.189 clock reconvergence pessimism
   alone:  1205.061 ^ u_spine.u_management.corrected_seen[3]$_DFF_P_/CLK    0.000 clock reconvergence pessimism

and the 49.5 ps between the arrivals, less the 17.2 ps given back, is the
32.3 ps by which OpenSTA finds more output slack. A neighbour that times the
block's output budgets in OpenSTA from this file is therefore optimistic by
up to 32 ps at the top and 21 ps at the slice. The file itself is the same
for both tools, and no change to it was tried.

In ``shift`` OpenSTA found no path at any port that counts from the reference
pin, and ``check_setup`` listed 8,490 unconstrained endpoints, among them
every output and the scan inputs of the spine's scan flops. The clock still
reached the registers (``report_clock_latency`` gave 147.8 to 379.9 ps), and with
``scan_en`` set back to 0 in the same session the path to ``scan_out[32]``
came back. The cause was not found. The flow's own ``shift`` figures are
doubtful as well, because its hold slacks are exactly those of ``func``,
which suggests that the layout tool still times the functional inputs of
the scan flops with ``scan_en`` held high.

The bad cases of ``make handoff-check-fails`` are a two-register block
(``tests/cases/handoff_block*``) with a good SDC, a copy with a ``source``
line and a copy without the input delays of ``d``, and read-back reports of a
top with a pin on the west edge, VDD on M8, an M9 blockage, M7 partly open,
three slices and a Liberty view short of a pin. The good file passed, and
each bad one ended with 1 and its misses, for example

.. code-block:: text

   MISS: handoff_source.sdc: line 6 sources a file: source /opt/signoff/sdc.tcl
   MISS: handoff_no_delay.sdc: input d has no delay alone, but has one in the flow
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
