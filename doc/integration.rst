Integration notes
=================

Quilcene-SF is delivered as one hardened block, ``qsf_top``, with its four directory slices inside it. The device carries two copies. Each copy stands in front of four DDR5-5200 channels (release 2.0, 1.3 GHz; releases 1.0 and 1.1 serve the DDR5-4800 device at 1.2 GHz) with its own host ports, memory ports, reset and scan chains, and no signal passes between the two copies. A line's directory state lives in one copy only, so the device's address map must send every line to exactly one copy. The ports, messages and registers are specified in the *Quilcene-SF interface specification*, and the floorplan and clocking in the *Quilcene-SF design plan*. These notes list what the block expects from its neighbours.

Outline and pins
----------------

The block is a rectangle of 412.452 x 382.050 um (release 1.0 and 1.1: 397.764 x 382.050 um), with the spine running north to south through its middle and two slices on each side. It routes signals on M1 to M7 and carries its power grid on M5 to M9, so no layer over the block is free for the device's signals. Every signal pin is on the north or the south edge, within the spine's 60 um, and the east and west edges carry none. Each group alternates its bits between M5 and M7 along the edge. The pin positions below are the x coordinates of the first and last pin of each group, from the routed top of release 2.0 (the build of 87f7ef4). Every group is 7.34 um east of its place in releases 1.0 and 1.1, with the spine, and in the same order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - x (um)
   * - north
     - ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``, ``rst_n``
     - M5, M7
     - 177.3 to 185.2
   * - north
     - ``host_birsp_*``, ``host_req_*``
     - M5, M7
     - 185.8 to 205.1
   * - north
     - ``clk``
     - M7
     - 206.2, the centre of the edge
   * - north
     - ``host_rwd_*``, ``host_uwr_credit``, ``host_bisnp_*``
     - M5, M7
     - 207.3 to 235.2
   * - south
     - ``mem0_*`` (slices 0 and 1)
     - M5, M7
     - 177.3 to 205.1
   * - south
     - ``mem1_*`` (slices 2 and 3)
     - M5, M7
     - 207.3 to 234.1

The abstract LEF gives every pin shape. It blocks M1 to M8 over the whole outline, and its supply pins are the M9 straps (24 for ``VDD`` and 24 for ``VSS``, 1.6 um wide, running north to south). M8 stays blocked because its straps are not pins, and a device wire there would short to them.

Transaction layer
-----------------

Every host channel is valid/credit. The block returns its initial credits as single-cycle pulses once reset has ended and every slice has initialized its directory. The first credit pulses come 262 cycles after ``rst_n`` rises. Until then no credit is returned. Input valids are ignored up to two cycles before the first credit pulse, and must stay low until that pulse.

.. list-table::
   :header-rows: 1

   * - Channel
     - Initial credits
     - What the transaction layer must do
   * - Req
     - 8
     - Send a header only while holding a Req credit
   * - RwD
     - 8
     - Send write-backs and BIConflict with an RwD credit alone
   * - uncached write
     - 8
     - Send an uncached write (an RwD header with SnpInv, any opcode but BIConflict) only while holding both an RwD credit and an uncached-write credit, and use one of each
   * - BIRsp
     - 4
     - Send a BIRsp only while holding a BIRsp credit
   * - S2M
     - granted by the host
     - Grant S2M credits on ``host_bisnp_credit``, with at most 15 granted and unused. The block counts every grant from the third cycle after ``rst_n`` rises

The uncached-write credit rule is there to avoid a deadlock. An uncached write can wait inside the block for snoop responses, and a host answers a snoop only after its own write-back of that line has completed at memory. A write-back queued in the transaction layer behind an uncached write that waits for an uncached-write credit can therefore stop the block. Write-backs need only an RwD credit, and the transaction layer must let them pass uncached writes that are waiting for a credit.

BIConflict travels on the RwD header channel, not on the Req channel, because the RwD channel never waits behind a request that is held for a snoop. The block forwards it to memory and leaves the directory unchanged.

``rst_n`` is also the transaction layer's reset, and the hosts must see a link reset with it. No header, BIRsp or credit from before a reset may reach the block after it.

Memory controllers
------------------

Each memory port is valid/ready. Once ``memN_valid`` is high, the header and ``memN_rwd`` hold until a cycle in which ``memN_ready`` is high, and ``memN_ready`` may stay low for any number of cycles. A header leaves the block exactly as it arrived, with ``memN_rwd`` high for one that came on the RwD channel.

The headers of one slice leave their port in the order in which the slice forwarded them, and between the two slices of a port the order is free. A BIConflict is forwarded in order behind every request of its slice decided before it, and the memory controller must answer it with BIConflictAck only after the completions of all earlier requests of that line. That is how the host learns whether its own request was ordered before the snoop.

The memory controllers are reset with the block.

Clock
-----

``clk`` is the 1.3 GHz core clock (769 ps), half of the 2.6 GHz DRAM clock, and it enters at the centre of the north edge. In scan shift it runs at 100 MHz. The block has no other clock and no internal crossing. Both neighbours must drive and sample the block's ports on ``clk``. A memory controller that runs on the DRAM clock does so at the phase of ``clk`` at the boundary, so every port is a plain synchronous path.

Port delays count from the mean clock arrival at the block's port registers, not from the clock pin. The chip's clock tree must therefore balance the neighbours' registers to that mean arrival, which is the insertion delay of the block's own tree. On the released layout the spine's registers see the clock 302.8 to 386.5 ps after ``clk`` at SS (191.5 to 251.2 ps at FF), and the slices' registers 330.2 to 397.8 ps (213.6 to 260.9 ps), from the top's final clock report of the release build. The specification's limit is 650 ps. The Liberty views give the port timing from the same tree, so the device's timing of a view needs no clock latency of its own for the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block (``func``)
   * - host inputs (request, RwD, BIRsp, S2M credit)
     - 300 ps
   * - host outputs (credits, BISnp)
     - 320 ps
   * - memory ports, both directions
     - 450 ps

Reset
-----

``rst_n`` is active low and may change at any time, with no relation to ``clk``. It must be held low for at least 16 cycles. The block synchronizes it with two flops in the spine and distributes it through one more register stage in the spine and one in each slice, as a synchronous reset. The timing of ``rst_n`` is bounded to one cycle to the synchronizer's first stage, and it has no hold check.

.. list-table::
   :header-rows: 1

   * - Ports
     - While ``rst_n`` is low
     - After ``rst_n`` rises
   * - output valids (``host_bisnp_valid``, ``memN_valid``)
     - low at most three cycles after ``rst_n`` falls
     - low until the first credit pulse, then as traffic gives
   * - credit outputs (``host_*_credit``)
     - low from the fourth cycle after ``rst_n`` falls, as the valids
     - initial credits as single-cycle pulses once every slice has written its directory to zero (the first pulse cycle is given under Transaction layer)
   * - input valids and headers
     - ignored
     - ignored up to two cycles before the first credit pulse, and must stay low until that pulse
   * - ``host_bisnp_credit``
     - ignored
     - counted from the third cycle after ``rst_n`` rises. The limit of 15 granted and unused credits counts every grant from then on

The control outputs are known from the first cycles of reset, as the four-state reset check of ``make checks`` shows on the RTL. The memory controllers and the transaction layer must be reset with the block.

Scan
----

The block is full scan, with 36 chains at its ports. Bits 8i to 8i+7 of ``scan_in`` and ``scan_out`` belong to slice i, with 1,285 or 1,286 flops a chain in release 2.0 (1,193 or 1,194 in release 1.0 and 1,240 or 1,241 in release 1.1), and bits 32 to 35 to the spine, with 1,783 or 1,784 flops a chain in release 2.0 (1,785 or 1,786 before). The longest chain therefore takes 1,784 shift cycles. ``scan_en`` must be held low in function and high for the whole of a shift, which runs at 100 MHz (``shift`` mode, 10 ns). It also opens every clock gate. The chains are stitched by location, so their order follows the layout and is given in each level's ``scan_chains.json``. ASAP7's scan flop has only an inverted output, so a chain may invert, and the file says which. Every chain was shifted through in simulation on the final netlists (``make check-scan``).

Power
-----

The top's grid has rails on M1 and M2 and straps on M5, M6 and M7 outside the slices, M8 straps 1.6 um wide at a 10 um pitch across the whole die, and M9 straps 1.6 um wide in bands of three under each bump column. The slices' own grids end on M6, and the top joins them from M7. No bump pads are drawn, because the kit has no pad layer. The device must provide a bump array for each rail at a 50 um pitch in both directions, with pads of at least 16 um on the block's M9 straps, ``VDD`` starting at (22, 16) um from the block's lower left corner and ``VSS`` at (47, 41) um, which is 64 ``VDD`` and 56 ``VSS`` bumps over the release 2.0 block (``flow/top/bumps.csv``). The static IR figures count from feed points on the M9 straps under those pads, nine under each pad. With that array the block's drop is within its 3% budget on each rail, 2.2% in the top grid and 0.8% in a slice at release 2.0 (2% and 1% in releases 1.0 and 1.1). A sparser array, or smaller pads, moves the figures outside what was signed off, and any drop in the device's supply above the pads is outside the block's budget.

Hand-off views
--------------

``make handoff`` builds every view of both levels from their routed databases, and ``make handoff-check`` reads each one back in the open tool that consumes it (``runs/handoff_views.rst``). The views of releases 1.0 and 1.1 are built the same way from a checkout of their release commits. The views are built files and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - What it is for
   * - GDS
     - ``qsf_top`` with the slices merged, and ``qsf_slice``
     - The layout for the device's GDS merge, DRC and LVS. The memories are empty cells, since the kit has no layout for them
   * - abstract LEF
     - both levels
     - The device floorplan and router: outline, pins, blockages on M1 to M8, supply pins on M9 (top) or M6 (slice)
   * - Liberty, slow, typical and fast
     - both levels
     - The port timing for the device's timing before it runs flat. Each corner is written in a session of its own, from constraints without driving cells
   * - netlist
     - both levels
     - Gate-level Verilog with scan stitched, for gate-level simulation, equivalence and the device's scan connection
   * - SPEF, slow, typical and fast
     - both levels
     - Extracted parasitics for flat timing of the device with the block inside it
   * - SDC, ``func`` and ``shift``
     - both levels
     - The block's constraints by mode, written in OpenSTA from the flow's constraints, with every port delay resolved against a reference register that OpenSTA clocks and nothing sourced

Every top port is registered inside the block, so the Liberty arcs run through port registers only and no port path passes through an SRAM macro. The clock-to-output arcs of a view carry no derate, while its setup and hold checks carry the 5% derates of the constraints it was written from. The device must therefore apply its own 5% cell derate to the view, or it times the block's outputs about 26 ps fast at SS (``runs/handoff_views.rst``). The fast views also give clock-to-output arcs that are too long for hold. On the slice's fast view of release 2.0 they were 20 to 27% longer than flat timing of its netlist and parasitics in the second full pass (run record of the mends, not measured again on the third), and the top derates the slice views early by 0.68 for that reason (constraints document, Slice ports). The top's own fast view is written the same way and was not compared with flat timing, so the device should check hold into the block's outputs flat, with the netlists and SPEF, or derate the view as the top does.

Release 1.1
-----------

Release 1.1 is an ECO in the slice alone (interface specification, History). The top's netlist, placement, routing, pins, outline, grid and abstract LEF are release 1.0's, and so is the slice's abstract LEF, so the device floorplan and its routing over and around the block stay as they are. The slice's logic, placement and routing are new, and with them every view that carries its contents or timing. The device must read again:

* the slice's and the top's Liberty views at all three corners, since the top's port timing runs through the slices' ports;
* the slice's and the top's netlists (the top's netlist is release 1.0's, but it is read with the new slice netlist), and the slice's SPEF at all three corners for flat timing;
* the top's GDS, which holds the new slice layout, and the slice's GDS;
* the hand-off SDC of each level and mode, written again from the same constraints on the new views;
* the scan chains of the slice (``scan_chains.json``), whose slice chains are now 1,240 or 1,241 flops long.

The ports, their timing budgets, the clock, reset, scan ports, supplies and bump array are unchanged, and so are the management registers and status pulses. A BIRsp dropped for a withdrawn snoop is counted in the existing ``STRAY_BIRSP`` register.

Release 2.0
-----------

Release 2.0 is the block of the DDR5-5200 device, at 1.3 GHz (769 ps), with release 1.1's ports and function and two mends, which the interface specification's History section gives: a request replayed from its victim's list evicts the victim past its own line's completed entry, and the spine's dispatch lets Req and RwD headers for one slice take turns. The device reads a new block, not an update of release 1.1's:

* The outline is 412.452 x 382.050 um (157,577 um2). Each slice grew 7.344 um in width for a 62% start, so the spine, its pins and the clock trunk sit 7.34 um further east. The pins keep their edges, groups, layers and order (table above).
* The bump array is generated for the new die (``flow/top/bumps.toml``), 64 ``VDD`` and 56 ``VSS`` bumps at the same 50 um pitch.
* ``clk`` runs at 769 ps. The port budgets are unchanged in absolute time: host inputs 300 ps, host outputs 320 ps, memory ports 450 ps, from the mean clock arrival at the block's port registers. The memory ready inputs therefore have less time inside the block than at 1.2 GHz (294 ps after the uncertainty).
* The static IR drop budget of 3% per rail is split 2.2% for the top grid and 0.8% for a slice grid.
* Each slice holds 36 spare-cell islands and the spine 24, each with twelve gates and two scan flops on the local clock tree, every input on a tie cell, for a later fix in metal alone. The spare flops are outside the scan chains. A slice's eight chains now hold 1,285 or 1,286 flops each.
* Every view of both levels is new: GDS, abstract LEF, Liberty at three corners, netlists, SPEF and SDC.

Known limits
------------

These hold for the released block, in both releases unless an item says otherwise.

* A duplicate BIRsp that arrives after its entry has snooped the same host again is taken as the new answer, because the BITag carries no sequence bit. The interface specification states this as a limit.
* Release 1.0: each slice asks for one window grant at a time. A host at its window limit therefore holds back that slice's snoops to every other host, and one slow host paces the snoops of the whole block (interface specification, window, slow hosts). Release 1.1 removes this limit.
* Release 1.1: a slow host is held to its own window only while the Req headers in a slice that need held hosts hold at most 40 of its 56 Req retry nodes. Beyond that the shared Req credit stops every host's requests, and the block is paced by the slow host's answers as in release 1.0 until it answers (interface specification, Outstanding requests and isolation).
* Release 1.1: a line whose pending entry waits on a held host, but which no held host shares any more, looks clear to the victim choice, so a miss that takes it waits for the slow host although other ways were clear (interface specification, Victim choice).
* Release 1.1: the slice's worst setup path, from the set read into the victim tag, has +24.5 ps of slack at SS in sign-off against +35.5 ps in release 1.0, and the slice's utilization in release 1.0's outline is 71.91% at placement against 61.77%. The slack meets the timing target but misses the specification's aim of no loss against release 1.0, and is listed in ``signoff/pending``. The utilization is stated and not judged, since the outline is release 1.0's.
* The memories have typical timing views only, derated by 10%, so every timing and power figure through them is an estimate. They are black boxes in the DRC and LVS of the GDS, which the kit gives no layout for.
* The hand-off SDC is written in OpenSTA, and each port delay counts from a register that OpenSTA clocks in that mode. OpenSTA passes no edge through a clock gate whose scan enable is held at 1, so in ``shift`` it still leaves the registers behind the gates untimed, and its shift hold figures leave those paths out. In ``func`` OpenSTA takes a reference register that ends a path at its late arrival for setup, so it reads the output budgets up to 31 ps more loosely than the layout tool does (``runs/handoff_views.rst``).
