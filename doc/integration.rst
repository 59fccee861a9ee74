Integration notes
=================

Quilcene-SF is delivered as one hardened block, ``qsf_top``, with its four directory slices inside it. The device carries two copies. Each copy stands in front of four DDR5-4800 channels with its own host ports, memory ports, reset and scan chains, and no signal passes between the two copies. A line's directory state lives in one copy only, so the device's address map must send every line to exactly one copy. The ports, messages and registers are specified in the *Quilcene-SF interface specification*, and the floorplan and clocking in the *Quilcene-SF design plan*. These notes list what the block expects from its neighbours.

Outline and pins
----------------

The block is a rectangle of about 398 x 382 um, with the spine running north to south through its middle and two slices on each side. It routes signals on M1 to M7 and uses M8 and M9 for its power grid, so no layer over the block is free for the device's signals.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Notes
   * - north, centre
     - ``clk``
     - Clock entry of the H-tree
   * - north
     - ``rst_n``, ``host_*``, ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - Over the spine, on M5 and M7, toward the transaction layer
   * - south, west half
     - ``mem0_*``
     - Slices 0 and 1
   * - south, east half
     - ``mem1_*``
     - Slices 2 and 3

The exact pin positions and layers are in the LEF view. The east and west edges carry no pins.

Transaction layer
-----------------

Every host channel is valid/credit. The block returns its initial credits as single-cycle pulses once reset has ended and every slice has initialized its directory, which takes 256 cycles after ``rst_n`` rises. Until then no credit is returned and every input valid is ignored.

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
     - Send an uncached write only while holding both an RwD credit and an uncached-write credit, and use one of each
   * - BIRsp
     - 4
     - Send a BIRsp only while holding a BIRsp credit
   * - S2M
     - granted by the host
     - Grant S2M credits on ``host_bisnp_credit`` from the first cycle in which ``host_req_credit`` is high, with at most 15 granted and unused

The uncached-write credit rule is there to avoid a deadlock. An uncached write can wait inside the block for snoop responses, and a host answers a snoop only after its own write-back of that line has completed at memory. A write-back queued in the transaction layer behind an uncached write that waits for an uncached-write credit can therefore stop the block. Write-backs need only an RwD credit, and the transaction layer must let them pass uncached writes that are waiting for a credit.

BIConflict travels on the RwD header channel, not on the Req channel, because the RwD channel never waits behind a request that is held for a snoop. The block forwards it to memory and leaves the directory unchanged.

``rst_n`` is also the transaction layer's reset, and the hosts must see a link reset with it. No header, BIRsp or credit from before a reset may reach the block after it.

Memory controllers
------------------

Each memory port is valid/ready. Once ``memN_valid`` is high, the header and ``memN_rwd`` hold until a cycle in which ``memN_ready`` is high, and ``memN_ready`` may stay low for any number of cycles. A header leaves the block exactly as it arrived, with ``memN_rwd`` high for one that came on the RwD channel.

The headers of one slice leave their port in the order in which the slice forwarded them, and between the two slices of a port the order is free. A BIConflict is forwarded in order behind every earlier request of its slice, and the memory controller must answer it with BIConflictAck only after the completions of all earlier requests of that line. That is how the host learns whether its own request was ordered before the snoop.

The memory controllers are reset with the block.

Clock
-----

``clk`` is the 1.2 GHz core clock, half of the 2.4 GHz DRAM clock, and it enters at the centre of the north edge. In scan shift it runs at 100 MHz. The block has no other clock and no internal crossing. Both neighbours must drive and sample the block's ports on ``clk``. A memory controller that runs on the DRAM clock does so at the phase of ``clk`` at the boundary, so every port is a plain synchronous path.

Port delays count from the mean clock arrival at the block's port registers, not from the clock pin. The insertion delay inside the block is planned near 550 ps and is at most 650 ps, so the chip's clock tree must balance the neighbours' registers to that mean arrival. The Liberty view gives the figure from the routed block.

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

``rst_n`` is active low and may change at any time, with no relation to ``clk``. It must be held low for at least 16 cycles. The block synchronizes it with two flops in the spine and distributes it as a synchronous reset. An output valid can stay high for up to three cycles after ``rst_n`` falls.

Scan
----

The block is full scan, with 36 chains at its ports. Bits 8i to 8i+7 of ``scan_in`` and ``scan_out`` belong to slice i and bits 32 to 35 to the spine. A slice chain holds about 1,000 flops. ``scan_en`` must be held low in function and high for the whole of a shift, which runs at 100 MHz. It also opens every clock gate.

Power
-----

The block's power grid is on M8 and M9 and is fed through a bump array for each rail at a 50 um pitch, with 16 um pads on M9. The static IR-drop budget of 3% on each rail is counted from those pads, 2% in the block's top grid and 1% inside a slice, so any drop in the device's supply above the pads is outside the block's budget.

Hand-off views
--------------

The hand-off consists of the views below, which the Makefile is to build from the routed database of each level.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - What it is for
   * - GDS
     - ``qsf_top`` with the slices merged, and ``qsf_slice``
     - The layout for the device's GDS merge, DRC and LVS
   * - LEF
     - ``qsf_top``
     - The abstract for the device floorplan and router: outline, pins, routing blockages on M1 to M7, power pins on M9
   * - Liberty
     - ``qsf_top``
     - The timing model of the ports for the device's timing before it runs flat, at the slow and fast corners
   * - netlist
     - both levels
     - Gate-level Verilog with scan stitched, for gate-level simulation, equivalence and the device's scan connection
   * - SPEF
     - both levels
     - Extracted parasitics for flat timing of the device with the block inside it
   * - SDC
     - both levels, ``func`` and ``shift``
     - The block's constraints by mode, and the port budgets that the neighbours must meet

Every top port is registered inside the block, so the Liberty arcs run through port registers only and no port path passes through an SRAM macro. Timing figures of paths through the macros rest on typical-only macro views with a 10% derate and are estimates.
