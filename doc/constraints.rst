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
     - 833 ps (1.2 GHz)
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
     - asynchronous, 833 ps to the synchronizer
     - as ``func``
     -

As an example, a host header bit that leaves the transaction layer 300 ps after the mean clock edge has 833 - 25 - 300 = 508 ps, less the 5% derate, to reach its ingress register. The ingress registers sit in the 10 um strip along the north edge, next to the pins.

The scan ports carry nothing in function, but the first and last flops of each chain are still timed. The 100 ps outside share is what is left of the slice's 450 ps scan budget (below) after the longest top wire to a slice's scan pins. On a 398 x 382 um die, with the slice pins facing the spine, that wire is under about 320 um.

Slice ports
-----------

Every slice port is registered inside the slice, and every slice input is driven by a spine register. A crossing is therefore a spine register, a spine wire, the slice pin and a slice register, or the same path the other way. The slice sits beside the 60 um spine, and the longest spine wire to a slice pin is between 100 and 250 um. The slice budgets split each crossing between the two sides. The input delay of a slice input is the spine's share up to the pin, and the output delay of a slice output is the spine's share after the pin, both counted from the mean clock arrival at the slice's port registers.

A functional crossing has 833 ps. We take off the 25 ps setup uncertainty and keep 58 ps for the clock. The spine registers and the slices hang off matched branches of the H-tree, so about 500 ps of each clock path lies below the root, on a branch of its own. A 5% late derate on the launching branch and a 5% early derate on the capturing one cost 50 ps, and we allow 8 ps more for the spine's mean arrival not matching the slice's exactly. That leaves 750 ps to split.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Dir
     - Slice share
     - Spine share (SDC delay)
   * - control
     - ``rst_n``, ``wake``
     - in
     - 300 ps
     - 450 ps
   * - request
     - ``req_valid``, ``req_rwd``, ``req_hdr``
     - in
     - 300 ps
     - 450 ps
   * - credits and grant
     - ``mem_credit``, ``bisnp_credit``, ``win_grant``
     - in
     - 300 ps
     - 450 ps
   * - response
     - ``birsp_valid``, ``birsp_msg``
     - in
     - 300 ps
     - 450 ps
   * - configuration
     - ``cfg_ecc_inject``
     - in
     - 300 ps
     - 450 ps
   * - scan
     - ``scan_in``
     - in
     - 300 ps
     - 450 ps
   * - request credits
     - ``req_credit``, ``rwd_credit``
     - out
     - 200 ps
     - 550 ps
   * - memory
     - ``mem_valid``, ``mem_rwd``, ``mem_hdr``
     - out
     - 200 ps
     - 550 ps
   * - snoop
     - ``bisnp_valid``, ``bisnp_msg``
     - out
     - 200 ps
     - 550 ps
   * - window
     - ``win_req_valid``, ``win_req_host``, ``win_rel_valid``, ``win_rel_host``
     - out
     - 200 ps
     - 550 ps
   * - status
     - ``stat_*``
     - out
     - 200 ps
     - 550 ps
   * - scan
     - ``scan_out``
     - out
     - 200 ps
     - 550 ps

Inputs give the spine the larger share because its side holds the long wire. The slice's 300 ps covers its pin buffer, the wire to a port register, a load-enable mux, setup and the hold delay that the slice adds to its inputs. Outputs give the spine more again, because the slice outputs enter the spine's arbiters and credit counters before a register, while the slice side is only a clock-to-output delay and a pin buffer.

``constraints/crossing_estimate.tcl`` (run with ``sta -no_init -exit``) times both directions in LVT cells at the SS corner with the 5% late derate and ideal clocks. It drives 250 um of M5 in three repeated segments, and takes M5 resistance and capacitance per micron from the platform's layer settings. It gave these arrivals:

.. list-table::
   :header-rows: 1

   * - Path
     - Part
     - Estimate
     - Share
   * - spine to slice
     - spine register to slice pin
     - 253 ps
     - 450 ps
   * - spine to slice
     - slice pin to port register, with 19 ps setup
     - 83 ps
     - 300 ps
   * - slice to spine
     - slice register to slice pin
     - 101 ps
     - 200 ps
   * - slice to spine
     - slice pin through two levels of spine logic, with 8 ps setup
     - 255 ps
     - 550 ps

The estimate also gives the transition that a crossing's wire sees. A spine repeater (``BUFx4``) driving an 83 um segment of M5 leaves 43 ps at its output and 54 ps at the far end, which is what a slice input pin receives at SS. The spine's share of an output crossing was timed with the slice's own ``BUFx4`` at the pin, whose output has the same 42 ps. Both slice SDC files therefore hold every slice port except ``clk`` to a transition of 60 ps (``set_max_transition``), the 54 ps that the spine presents rounded up. At an output this keeps the slice's internal wire out of the spine's share, because the slice must drive its pin as fast as a spine repeater would. At an input, with the spine's ``BUFx4`` as the driving cell, it keeps a long wire inside the slice from the pin to a distant register, so that the slice's share does not depend on a slow edge that the spine's budget never allowed for. Before this limit, the routed slice had output transitions of up to 185 ps at SS (``mem_hdr[81]``, an ``INVx1`` driving 10 fF of wire inside the slice) and input transitions of up to 107 ps (``req_hdr[69]``, 24 fF of wire from the pin to a hold buffer), from a session in ``sta`` on the final netlist and SPEF of the first full pass (``runs/port_transition.rst``).

Hold is not split. Both minimum delays are 0, so the slice holds its own inputs against a spine that may change right at the mean clock edge, and promises only that its outputs do not change before it. The spine holds what it receives from the slices. The top's timing then checks both directions again with the slice's Liberty views. The slow and fast views of the slice must both come from the build, because at the top the slice is not derated as a typical-only macro.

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
   * - ``set_max_delay -ignore_clock_latency 833`` from ``rst_n``
     - top, both modes
     - ``rst_n`` is the transaction layer's reset and has no timing relation to ``clk``. It enters the two-flop synchronizer ``qsf_sync`` in the spine, so it is bounded to one functional cycle to the first stage instead of being given a port budget.
   * - ``set_false_path -hold`` from ``rst_n``
     - top, both modes
     - A hold check against ``clk`` means nothing for an unrelated edge. The synchronizer handles it.

At the slice, ``rst_n`` is the spine's registered synchronous reset and takes the ordinary input budget. The top configuration lists ``rst_n`` as a synchronizer crossing with its reason.

Neither case analysis times the edge of ``scan_en`` itself, between the last shift and the capture cycle. At 100 MHz that edge has a whole shift cycle to settle.
