Timing constraints
==================

Quilcene-SF has one clock, ``clk``, and two modes. Each level has one SDC file for each mode, and sign-off reads them from the configurations in ``signoff/``. The files are in ps and fF, as the ASAP7 Liberty is. The design descriptions and sign-off give times in ns.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - ``scan_en``
     - Slice
     - Top
   * - ``func``
     - 769 ps (1.3 GHz)
     - 0
     - ``constraints/qsf_slice_func.sdc``
     - ``constraints/qsf_top_func.sdc``
   * - ``shift``
     - 10 ns (100 MHz)
     - 1
     - ``constraints/qsf_slice_shift.sdc``
     - ``constraints/qsf_top_shift.sdc``

Clock and variation
-------------------

Both modes use a setup uncertainty of 25 ps and a hold uncertainty of 8 ps. Cells and nets are derated by 5% early and late. The three memories (``fakeram_256x128``, ``fakeregfile_64x64`` and ``fakeregfile_128x64``) have a typical Liberty view only, so their cell delays are derated by 10% instead. The memories sit inside the slices, so only the slice files name them. Every input, ``clk`` included, is driven by a ``BUFx4_ASAP7_75t_R``.

Every port delay counts from the mean clock arrival at the registers of that level. The files source the sign-off helper ``/opt/signoff/sdc.tcl`` and give each delay the words that ``at_mean_arrival clk`` returns. Before the clock tree is built these are just ``-clock clk``. Once the tree is built they add the register whose clock arrives nearest the mean as ``-reference_pin``. The insertion delay of about 550 ps therefore never comes out of a budget, and a port register pays only its own offset from the mean. For this to hold, the flow must source the SDC again after clock tree synthesis, with ``clock_tree_built`` set.

Top ports
---------

The top budgets are fixed by the specification. Each is the delay outside the block, from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Dir
     - ``func`` max / min
     - ``shift`` max / min
     - Load
   * - host
     - ``host_req_valid``, ``host_req_hdr``, ``host_rwd_valid``, ``host_rwd_hdr``, ``host_birsp_valid``, ``host_birsp_msg``, ``host_bisnp_credit``
     - in
     - 300 / 0 ps
     - 2 / 0 ns
     -
   * - host
     - ``host_req_credit``, ``host_rwd_credit``, ``host_uwr_credit``, ``host_birsp_credit``, ``host_bisnp_valid``, ``host_bisnp_msg``
     - out
     - 320 / 0 ps
     - 2 / 0 ns
     - 4 fF
   * - memory
     - ``mem0_ready``, ``mem1_ready``
     - in
     - 450 / 0 ps
     - 2 / 0 ns
     -
   * - memory
     - ``memN_valid``, ``memN_rwd``, ``memN_hdr``
     - out
     - 450 / 0 ps
     - 2 / 0 ns
     - 8 fF
   * - scan
     - ``scan_in``
     - in
     - 100 / 0 ps
     - 2 / 0 ns
     -
   * - scan
     - ``scan_out``
     - out
     - 100 / 0 ps
     - 2 / 0 ns
     - 4 fF
   * - reset
     - ``rst_n``
     - in
     - asynchronous, 769 ps to the synchronizer
     - as ``func``
     -

As an example, a host header bit that leaves the transaction layer 300 ps after the mean clock edge has 769 - 25 - 300 = 444 ps, less the 5% derate, to reach its ingress register. The ingress registers sit in the 10 um strip along the north edge, next to the pins.

The scan ports carry nothing in function, but the first and last flops of each chain are still timed. The 100 ps outside share is what is left of the slice's 445 ps input delay (below) after the longest top wire to a slice's scan pins. On a 398 x 382 um die, with the slice pins facing the spine, that wire is under about 320 um. In release 1.1's layout at 769 ps, the worst ``scan_in`` reached its slice pin 411 ps after that slice's mean clock arrival, the 100 ps included, and the worst path from a slice's ``scan_out`` to the top's ``scan_out`` had 160 ps of slack, so the share stays at 100 ps.

Slice ports
-----------

Every slice port is registered inside the slice, and every slice input is driven by a spine register. A crossing is therefore a spine register, a spine wire, the slice pin and a slice register, or the same path the other way. The slice sits beside the 60 um spine, and the longest spine wire to a slice pin is between 100 and 250 um. The slice budgets split each crossing between the two sides. The input delay of a slice input is the spine's share up to the pin, and the output delay of a slice output is the spine's share after the pin, both counted from the mean clock arrival at the slice's port registers.

Releases 1.0 and 1.1 split the 833 ps crossing from a pre-layout estimate (below), with an input delay of 450 ps and an output delay of 550 ps. At 769 ps that split would leave the slice 294 and 194 ps, and no room for the clock, so for release 2.0 the budgets were derived again from the routed layout of release 1.1.

A functional crossing has 769 - 25 = 744 ps after the setup uncertainty. We measured both sides of every slice port at SS on release 1.1's final netlists and parasitics, with the period set to 769 ps (run record "Slice port budgets for 769 ps"). The spine's side was read from the flat block, from the mean clock arrival of that slice's registers. For an input it ends at the first cells inside the slice, and for an output it starts at the slice's own driver of the pin. The slice's side was read twice, from the same flat block and from the slice alone against its own SDC, and we take the larger. Because every register keeps its own derated clock in these figures, they already hold the clock margins that release 1.0 had to assume:

- The 5% derates on the separate H-tree branches. Below ``htree_root``, the branch to a spine register measured about 256 ps and the branch to a slice register about 222 ps without derate, so the derates cost about 24 ps, not the 50 ps that release 1.0 assumed for 500 ps branches. The 12.6 ps credit for the common clock path above ``htree_root`` is counted on the capturing side.
- The part of the derate above the slice's clock pin, which the slice's own sign-off never sees. It makes the slice's output side 13 to 20 ps longer in the flat block than alone, and the larger figure covers it.
- The mismatch between the slice's mean arrival and the reference register that its SDC counts from. The slice alone counts from that register's late arrival, and the flat block from the mean itself.

.. list-table::
   :header-rows: 1

   * - Group
     - Dir
     - Spine's side
     - Slice's side, flat / alone
   * - control (``rst_n``, ``wake``)
     - in
     - 382 ps
     - 144 / 178 ps
   * - request (``req_valid``, ``req_rwd``, ``req_hdr``)
     - in
     - 439 ps
     - 292 / 298 ps
   * - credits and grant (``mem_credit``, ``bisnp_credit``, ``win_grant``)
     - in
     - 325 ps
     - 187 / 195 ps
   * - response (``birsp_valid``, ``birsp_msg``)
     - in
     - 423 ps
     - 217 / 214 ps
   * - configuration (``cfg_ecc_inject``)
     - in
     - 385 ps
     - 189 / 196 ps
   * - scan (``scan_in``)
     - in
     - 411 ps
     - 280 / 279 ps
   * - request credits (``req_credit``, ``rwd_credit``)
     - out
     - 433 ps
     - 202 / 186 ps
   * - memory (``mem_valid``, ``mem_rwd``, ``mem_hdr``)
     - out
     - 485 ps
     - 202 / 189 ps
   * - snoop (``bisnp_valid``, ``bisnp_msg``)
     - out
     - 406 ps
     - 182 / 167 ps
   * - window (``win_req_valid``, ``win_req_host``, ``win_rel_valid``, ``win_rel_host``)
     - out
     - 403 ps
     - 166 / 155 ps
   * - status (``stat_*``)
     - out
     - 428 ps
     - 199 / 186 ps
   * - scan (``scan_out``)
     - out
     - 375 ps
     - 244 / 224 ps

Each figure is the worst port of the group in any of the four slices. The worst ports of a direction need not share a path, so the two worst sides of a direction add up to more than any real crossing uses.

Each budget splits what the two worst sides leave of the 744 ps in half, rounded to 5 ps. Rounding goes the spine's way, because the slice's share is checked at every slice sign-off, while the spine's share is only checked by flat timing once both levels are built.

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst sides, spine + slice
     - Left of 744 ps
     - Spine share (SDC delay)
     - Slice share
   * - every input
     - 439 + 298 ps
     - 7 ps
     - 445 ps
     - 299 ps
   * - every output but ``scan_out``
     - 485 + 202 ps
     - 57 ps
     - 515 ps
     - 229 ps
   * - ``scan_out``
     - 375 + 244 ps
     - 126 ps
     - 440 ps
     - 304 ps

The inputs have almost nothing to spare. Their worst sides are both in the request header (``req_hdr[71]`` from the spine into slice 1, and ``req_hdr[2]`` inside slice 1), and release 1.1's slice meets the 445 ps input delay with under 1 ps. Every output group fits 515 ps with room on both sides. The chain tails at ``scan_out`` take 20 to 40 ps longer inside the slice than any functional output, but have a short way to go outside it, so they get an output delay of their own.

Inputs give the spine the larger share because its side holds the long wire. The slice's share covers its pin buffer, the wire to a port register, a load-enable mux, setup and the hold delay that the slice adds to its inputs. Outputs give the spine more again, because the slice outputs enter the spine's arbiters and credit counters before a register, while the slice side is only a clock-to-output delay and a pin buffer. The worst output, ``mem_valid``, fans out in the spine to every entry of the memory skid buffers.

Release 1.0 drew its split from an estimate made before any layout. ``constraints/crossing_estimate.tcl`` (run with ``sta -no_init -exit``) times both directions in LVT cells at the SS corner with the 5% late derate and ideal clocks. It drives 250 um of M5 in three repeated segments, and takes M5 resistance and capacitance per micron from the platform's layer settings. Its arrivals are well under what the routed block used, mostly because the routed spine adds repeaters, hold buffers and a wide fan-out after the pin, and because its clocks are not ideal:

.. list-table::
   :header-rows: 1

   * - Path
     - Part
     - Estimate
     - Share at 769 ps
   * - spine to slice
     - spine register to slice pin
     - 253 ps
     - 445 ps
   * - spine to slice
     - slice pin to port register, with 19 ps setup
     - 83 ps
     - 299 ps
   * - slice to spine
     - slice register to slice pin
     - 101 ps
     - 229 ps
   * - slice to spine
     - slice pin through two levels of spine logic, with 8 ps setup
     - 255 ps
     - 515 ps

The estimate also gives the transition that a crossing's wire sees. A spine repeater (``BUFx4``) driving an 83 um segment of M5 leaves 43 ps at its output and 54 ps at the far end, which is what a slice input pin receives at SS. The spine's share of an output crossing was timed with the slice's own ``BUFx4`` at the pin, whose output has the same 42 ps. Both slice SDC files therefore hold every slice port except ``clk`` to a transition of 60 ps (``set_max_transition``), the 54 ps that the spine presents rounded up. The limit follows the repeaters and not the period, so it stays at 60 ps for 769 ps. At an output this keeps the slice's internal wire out of the spine's share, because the slice must drive its pin as fast as a spine repeater would. At an input, with the spine's ``BUFx4`` as the driving cell, it keeps a long wire inside the slice from the pin to a distant register, so that the slice's share does not depend on a slow edge that the spine's budget never allowed for. Before this limit, the routed slice had output transitions of up to 185 ps at SS (``mem_hdr[81]``, an ``INVx1`` driving 10 fF of wire inside the slice) and input transitions of up to 107 ps (``req_hdr[69]``, 24 fF of wire from the pin to a hold buffer), from a session in ``sta`` on the final netlist and SPEF of the first full pass (run record "Slice port transitions and the scan enable's slew").

Hold is not split. Both minimum delays are 0, so the slice holds its own inputs against a spine that may change right at the mean clock edge, and promises only that its outputs do not change before it. The spine holds what it receives from the slices. The top's timing then checks both directions again with the slice's Liberty views. The slow and fast views of the slice must both come from the build, because at the top the slice is not derated as a typical-only macro. The fast view overstates the slice's clock-to-output arcs, though. On the mended release 2.0 slice the view gave 155 to 169 ps where flat timing of the slice's netlist and parasitics gave 20 to 27% less, so the top read hold from a slice into the spine 31 to 46 ps better than flat timing did (``u_slice2`` ``win_rel_host[2]`` into the spine's window register: +41.2 ps on the views, -4.8 ps flat). Both top modes therefore derate the slice views early by 0.68, 0.95 times 0.72,, which puts the four worst crossings 2 to 15 ps below their flat figures, and the top's hold repair then sees them. Flat timing loads no slice view, so the derate does not apply there.

In shift, each slice port takes 4 ns from the outside, both ways, with 0 minimum. That covers the top's 2 ns port budget and up to 2 ns of top wiring and spine logic, and leaves the slice about 6 ns.

Exceptions
----------

There is no false path, multicycle path or clock group inside ``clk``. The only exceptions are these.

.. list-table::
   :header-rows: 1

   * - Exception
     - Level and mode
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - both levels, ``func``
     - Scan enable is low in function. Every scan flop takes its functional input, and every clock gate follows its enable.
   * - ``set_case_analysis 1`` on ``scan_en``
     - both levels, ``shift``
     - Scan enable is high for the whole load and unload. Every scan flop takes its scan input, and every clock gate is open.
   * - ``set_max_delay -ignore_clock_latency 769`` from ``rst_n``
     - top, both modes
     - ``rst_n`` is the transaction layer's reset and has no timing relation to ``clk``. It enters the two-flop synchronizer ``qsf_sync`` in the spine, so it is bounded to one functional cycle to the first stage instead of being given a port budget.
   * - ``set_false_path -hold`` from ``rst_n``
     - top, both modes
     - A hold check against ``clk`` means nothing for an unrelated edge. The synchronizer handles it.

At the slice, ``rst_n`` is the spine's registered synchronous reset and takes the ordinary input budget. The top configuration lists ``rst_n`` as a synchronizer crossing with its reason.

Neither case analysis times the edge of ``scan_en`` itself, between the last shift and the capture cycle. At 100 MHz that edge has a whole shift cycle to settle.
