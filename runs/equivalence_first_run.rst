First equivalence run
=====================

These runs proved the routed netlists of both levels equal to their RTL for
the first time, with scan held off. The equivalence checker compares a
reference written from the RTL with a copy of the netlist, where the
memories and, in the top, the four slices are black boxes compared at their
pins. Synthesis keeps its inner stages beside the netlist, and the checker
takes them as hints, though nothing in them is trusted. The make targets and their settings are
described in tools/README.rst, and every run here used 4 threads.

Netlists
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Origin
     - RTL
     - Cells (without fill and taps)
   * - qsf_slice
     - development run, ``6_final.v``
     - routed and finished slice of the first route, chains stitched
     - f6a7ac2
     - 60,410
   * - qsf_top
     - written from the development run's ``5_2_route.odb``
     - routed top of the first route (18 router violations), spine chains
       stitched, no fill yet
     - 2cc99f7
     - 33,195
   * - qsf_slice
     - ``build/qsf_slice/6_final.v`` of 16:04
     - the slice's clean rebuild through GDS
     - 2cc99f7
     - 62,894
   * - qsf_top
     - ``6_final.v`` of 16:43 in the top's development folder
     - the top's fourth development run through its final stage, on the
       rebuilt slice's views, with fill
     - 2cc99f7
     - 31,800

The RTL of each development netlist was found by synthesizing the candidate
commits again. At f6a7ac2 the slice's 9,535 register names match the routed
netlist one for one, and at 2cc99f7 the top's 7,152 do, so the hints of those
runs belong to these netlists. For the rebuilt slice and the top's fourth
run, synthesis with stages wrote netlists identical to theirs, byte for
byte.

Settings
--------

.. list-table::
   :header-rows: 1

   * - Port or register
     - Treatment
     - Reason
   * - ``scan_en``
     - held at 0
     - function mode only; with it low every scan flop takes its data pin
   * - ``scan_out``
     - left out of the reference, a plain wire in the netlist copy
     - the RTL ties it to zero, while the netlist drives it from the last
       flop of each chain
   * - ``scan_in``
     - none
     - unread in both designs once ``scan_en`` is low
   * - fill and tap cells
     - left out of the netlist copy
     - they have no connections
   * - ingress queue entries, retry list heads and tails (slice)
     - an x of the RTL may take any value
     - the six-entry queues and the 48-entry lists are read by pointers that
       can pass the end, which the RTL leaves as x (synthesis warns of it at
       ``qsf_slice_queue.sv`` line 46 and ``qsf_slice_retry.sv``)
   * - the top
     - x of the RTL must match whatever it holds
     - its reference holds x only as the default arm of eleven case
       selections, and the proof holds without that freedom

No register needed a rule of its own. The proof lets every power-up state of
the netlist stand for some state of the RTL, and it pairs registers by
behaviour rather than by name. It gives no sign-off of clock-domain
crossings, and the design has the single clock ``clk``.

With the x of the slice's RTL held strictly the checker gave no answer after
15 minutes, even with the hints, and left 256 bits of the request queue's
entries without a partner. Two earlier runs held x strictly and had no hints:
one that paired registers by name gave no answer in 8 minutes, and one in the
default settings none in 14.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Wall (s)
     - CPU (s)
     - Peak memory (MB)
   * - development slice
     - equivalent
     - 17
     - 38
     - 1,409
   * - development top
     - equivalent
     - 16
     - 26
     - 707
   * - development slice, broken
     - different at ``bisnp_msg[0]``, in cycle 8 of the trace
     - 137
     - 192
     - 1,523
   * - development top, broken
     - different at ``host_bisnp_msg[0]``
     - 7
     - 10
     - 499
   * - rebuilt slice
     - different at a directory macro's clock pin, in cycle 1,080 of the
       trace
     - 697
     - 1,782
     - 1,656
   * - rebuilt slice, that pin moved back by hand
     - equivalent
     - 16
     - 44
     - 1,431
   * - final top of the fourth run
     - equivalent
     - 11
     - 20
     - 587
   * - final top of the fourth run, broken
     - different at ``host_bisnp_msg[0]``
     - 7
     - 12
     - 511

The top's next run in the same folder, the first with synthesis keeping its
stages, wrote the same final netlist byte for byte. It proved equal in 10 s
with the stages from that run, and its broken copy was found different in 9 s.

The broken copies carry one inverter before the data pin of
``u_bisnp_out.bisnp_msg[0]`` (slice) and ``u_spine.u_egress.host_bisnp_msg[0]``
(top). A budget of 5 s ended as no answer and failed the target, and so did a
missing netlist and a missing stage folder.

Macro clock on the free-running tree
------------------------------------

The rebuilt slice failed. In it the clock pin of
``u_directory.g_bank[0].g_macro[2]`` hangs on ``clknet_leaf_0_clk``, a leaf of
the ungated tree that clocks the reset stage, ``wake_seen`` and ``stat_idle``,
while the RTL clocks every memory from the root gate. The clock-tree stage
made the change (the macro is on the gated net at ``3_4_stitch`` and on the
ungated leaf from ``4_1_cts`` on):

.. code-block:: text

   clock: u_directory.g_bank\[0\].g_macro\[2\].u_sram.u_macro/clk on clknet_leaf_0_clk, 2.4 um from its nearest register

The step that hangs the memories on the register tree after the tree is built
takes the leaf nearest to each clock pin from either tree and does not look
at the net the pin came from. In the development run every memory landed on
a gated leaf by chance. With the pin moved back to a gated leaf in a scratch
copy, the rest of the netlist proved equal in 16 s, so that is the only
difference. The memory then receives clock edges while the root gate is
closed. The fix belongs in
the clock-tree stage, which should take only leaves fed from the net that the
pin was detached from.

Open
----

- ``build/qsf_top/6_final.v`` had not been written by the end of these
  runs. The top was proved on the fourth development run's final netlist,
  which was built on the rebuilt slice's views, with the faulty slice as a
  black box.
- The broken-copy check was not run on the rebuilt slice, which already
  fails.
- ``scan_out`` is left out of both sides, so the wiring of the slices' chains
  through the top to its scan ports is not covered here. The scan shift check
  covers it.
- The slice was not tried with the freedom for x but without hints, so it is
  not known whether the hints alone are needed there.
- The slice's proof lets an x of the RTL take any value, so a netlist that
  reads past the end of the queues or lists in a different way still passes.
