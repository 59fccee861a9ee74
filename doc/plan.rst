Quilcene-SF design plan
=======================

Quilcene-SF is the back-invalidate snoop filter of a CXL 3 pooled-memory device. It sits between the CXL.mem transaction layer and the memory controllers of four DDR5-4800 channels, and the device carries two copies of it. The block records which of up to 16 hosts may hold each line, and when a line has to be taken back it sends back-invalidate snoops (BISnp) to those hosts. Requests that meet a line with snoops outstanding are held until the last response (BIRsp) arrives, and a per-host window limits how many snoops each host has outstanding at once. Every request except a management packet is forwarded to memory unchanged, either at once or after its wait.

The block is built in ASAP7 for 1.3 GHz (769 ps), at about 265,000 cells and 40 SRAM macros. Four directory slices, interleaved by line address, are placed around a vertical spine that holds the host and memory ports. What can be seen at the ports and registers is specified in the *Quilcene-SF interface specification*, and the sizes and margins below are derived by arithmetic from the specification and the macro views.

Levels and units
----------------

There are two levels. ``qsf_slice`` is a hardened partition, built once and placed four times as ``u_slice0`` to ``u_slice3``. ``qsf_top`` holds the four slice instances and the spine logic (``qsf_spine``), which is flat at the top. Slices 0 and 1 are the west pair (north and south), and slices 2 and 3 the east pair.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ingress
     - spine
     - Req and RwD header FIFOs of eight entries and a BIRsp FIFO of four, with credits back to the host. Management packets go to a two-entry queue of their own
   * - management
     - spine
     - Decodes management packets, holds the configuration and status registers, answers on the S2M egress
   * - dispatch
     - spine
     - Hashes each line address to a slice and sends at most one header a cycle to each slice, against the slice's credits
   * - window
     - spine
     - Counts each host's outstanding BISnps against its limit and grants snoops to the slices
   * - egress
     - spine
     - Round-robin of the four slices' BISnps and the management responses onto the S2M port, against host credits
   * - response router
     - spine
     - Sends each BIRsp to the slice named in its BITag
   * - memory egress
     - spine
     - Port 0 takes slices 0 and 1, port 1 takes slices 2 and 3. Valid/ready with a skid buffer, and an uncached-write credit back to the host for each uncached write that it transfers
   * - reset and clock control
     - spine
     - Reset synchronizer and distribution, slice wake, clock gates of the spine units
   * - input queues
     - slice
     - A six-entry Req queue and a six-entry RwD queue, each with its own credits
   * - directory
     - slice
     - 512 sets of eight 64-bit ways in eight single-port macros, with the lookup and update pipeline
   * - tracker
     - slice
     - ``TRACKER_DEPTH`` entries. A CAM in flops with three search ports (new request, victim, write-back), the acknowledge masks, and a payload macro
   * - retry queue
     - slice
     - 64 nodes of two macro words each, in linked lists (one per tracker entry and one overflow list). The links are in flops
   * - victim
     - slice
     - Picks a way on a capacity miss and issues the victim's BISnps
   * - initialization
     - slice
     - Writes every directory word to zero after reset

The BITag of a BISnp is the slice number and the tracker index, so the response router needs no table.

Pipeline and latency
--------------------

Latency is counted from port to port. A Req header valid at the host port in cycle 0, on an idle block and with no snoop to wait for, is valid at its memory port in cycle 10. The specification allows eleven. The table gives the ten registers on the way and where they are placed.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Placed in
   * - 1
     - ingress register
     - north edge strip
   * - 2
     - decode, hash and dispatch register
     - spine, beside the slices' request pins
   * - 3
     - slice input register, macro address driven
     - slice, at its pins
   * - 4
     - macro read, CAM search with its bypass, set interlock
     - slice, directory columns and tracker
   * - 5
     - 512 read bits and their SEC-DED syndromes captured
     - slice, pin-side channels of the columns
   * - 6
     - SEC-DED correction, eight tag compares and the victim choice
     - slice, beside the columns
   * - 7
     - hit or victim selection, decision
     - slice, logic region
   * - 8
     - directory write, allocation register, slice memory output register
     - slice, at its memory pins
   * - 9
     - memory arbiter register
     - spine
   * - 10
     - memory output register
     - south edge strip

A request waits at edge 4 while an older request to the same set is between its read and its write, so no directory data is ever forwarded between requests. The CAM flops are written from the allocation register one cycle after the decision. A same-set request released by the interlock searches in exactly that cycle, which is why the search compares the allocation register as well as the CAM flops. An entry allocated in one cycle is therefore seen by the request in the next.

The eleventh cycle is kept spare on purpose. The longest hop between two registers is the memory header of a north slice on its way down the spine to the arbiter, about 200 um of wire. If placement shows that this hop cannot close in one cycle, we add a repeater register there and the count becomes eleven, which still meets the limit.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Per slice
     - Total
     - Wrapper
   * - directory, banks 0 and 1
     - ``fakeram_256x128``
     - 16.72 x 84
     - 8
     - 32
     - ``qsf_sram_sp_256x128``
   * - tracker payload
     - ``fakeregfile_64x64``
     - 8.36 x 28
     - 1
     - 4
     - ``qsf_sram_tp_64x64``
   * - retry queue
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1
     - 4
     - ``qsf_sram_tp_128x64``

A directory set is split over the four macros of one bank, two ways to each 128-bit word. The bank is set bit 0 and the macro address is set bits 8 to 1, so a lookup reads all 512 bits of a set in one access. Both clocks of a two-port macro are the core clock. Every macro pin is on M4 along one long edge.

We write our own simulation models of all three macros (``macros/``). The platform's register-file models have different ports from their LEF views, and its 256x128 model ORs each write into the stored word. With that model the zeros written at initialization would leave the word unknown, and the directory would never start clean. Our models replace the word on a write and return the old word for a read at the same edge.

The Liberty views of the macros are typical only. Their arcs get a 10% derate in every timing run, and every figure that rests on them is an estimate.

Tracker depth and size
----------------------

``TRACKER_DEPTH`` sets the size of the design. It is 48 in the plan and may take any value from 16 to 64 (the 6-bit index in the BITag allows 64). The specification says that 16 entries take about a third off the total, which gives the cost of one entry:

.. code-block:: text

   265,000 / 3           = 88,300 cells
   4 slices x (48 - 16)  = 128 entries
   88,300 / 128          = 690 cells an entry

.. list-table::
   :header-rows: 1

   * - Slice part
     - Cells at 48 entries
   * - tracker (CAM, masks, allocation), 48 x 690
     - 33,000
   * - directory datapath (capture, eight decoders, compare, update, encode)
     - 14,000
   * - retry queue, victim, input queues, control
     - 8,000
   * - scan, clock gating and repair
     - 5,000
   * - slice
     - 60,000
   * - spine
     - 25,000
   * - block (four slices and the spine)
     - 265,000

The depth is set once, after the first synthesis and placement at 48 entries, to the value that brings the placed total nearest 265,000 cells. Each entry is worth 4 x 690 = 2,760 cells of the block. For example, a first total of 277,000 cells would give 48 - 12,000 / 2,760, or 44 entries after rounding.

Measured size
-------------

The planned figures above were estimates. ``scripts/size_breakdown.py`` counts the cells of both netlists by kind, the slice four times and the top once, and leaves out taps, end caps and filler. These are the counts of the clean ``make signoff`` build at 0f9f253 (``runs/clean_signoff_run.rst``), with ``TRACKER_DEPTH`` at 48.

.. list-table::
   :header-rows: 1

   * - Kind
     - Slice, synthesis
     - Slice, final
     - Top, final
     - Block, final
   * - registers (scan flops in the final netlists)
     - 9,545
     - 9,545
     - 7,143
     - 45,323
   * - logic from synthesis
     - 44,311
     - 43,728
     - 18,484
     - 193,396
   * - repair buffers and sizing
     - 0
     - 9,659
     - 2,939
     - 41,575
   * - clock trees and clock gates
     - 1
     - 214
     - 353
     - 1,209
   * - hold buffers
     - 0
     - 526
     - 2,755
     - 4,859
   * - port and scan port buffers
     - 0
     - 8
     - 296
     - 328
   * - standard cells
     - 53,857
     - 63,680
     - 31,970
     - 286,690

Synthesis gives 240,871 standard cells for the block, 9% under the plan, and placement brought that to 265,760 (``runs/tracker_depth.rst``), which is where ``TRACKER_DEPTH`` was set. The final netlists hold 286,690 cells, 8.2% over the plan's 265,000. The extra cells are all buffers and clock cells that the layout adds to a fixed function. Repair buffers for setup, slew, the scan enable's tree and the slice's 60 ps port transitions are 41,575 (14.5% of the block), the clock trees and gates 1,209, hold buffers 4,859 and port and scan port buffers 328. Scan adds no cells of its own, because each flop is swapped for its scan twin and the chains are stitched through the flops' scan inputs. The plan gave scan, clock gating and repair 5,000 cells a slice, and the slice in fact carries 10,407 of them. The logic and the registers match the estimate, so the depth stays at 48.

The architecture plan (slice outline) estimated the 2 um macro halos at about 3,000 um2 a slice and the slice at 167 um by 176 um. The drawn halos take 3,647 um2, as counted in the slice outline above, and the outline was widened to 168.86 um with them.

Floorplan
---------

The outline is a rectangle with the spine running north to south through its middle. Two slices sit on each side of the spine. The west slices are placed R0 and the east slices MY from the same views, so every slice has its pins on the edge that faces the spine. Host ports are on the north edge, where the transaction layer sits, and the memory ports are on the south edge toward the controllers.

Slice outline
~~~~~~~~~~~~~

The slice height comes from its macro columns. The eight directory macros form four columns of two, bank 0 above bank 1, and two 84 um macros with their 2 um halos stack to 2 + 84 + 4 + 84 + 2 = 176 um. In whole rows of 0.27 um that is 652 rows, or 176.04 um.

The width follows from the utilization. The specification asks for slices to start at 62%, and we count utilization as standard-cell area over the core area less the macros and their 2 um halos.

.. code-block:: text

   standard cells     60,000 x 0.15 um2                        =  9,000 um2
   free area at 62%   9,000 / 0.62                             = 14,520 um2

   directory macros   8 x 16.72 x 84                           = 11,236 um2
   payload macro      8.36 x 28                                =    234 um2
   retry macro        8.36 x 33.6                              =    281 um2
   macros                                                      = 11,751 um2

   halo of one macro  (w + 4)(h + 4) - w h
   directory halos    8 x 418.9                                =  3,351 um2
   register files     161.4 + 183.8                            =    345 um2
   less the halos that fall outside the core (two 12.4 x 2 um)  =    -50 um2
   halos                                                       =  3,647 um2

   core area          14,520 + 11,751 + 3,647                  = 29,918 um2
   width              29,918 / 176.04                          = 169.95 um

At 60,000 cells of 0.15 um2 the slice would be 170 um wide. The 0.15 um2 a cell is an estimate that includes scan flops, the clock tree and repair buffers, so the outline is fixed from the placed area instead. Release 1.0 placed 8,853 um2 of standard cells (the run record of the tracker depth, from the placement of ``make ci``), which needed 8,853 / 0.62 = 14,279 um2 of free area, so its slice was 168.86 um wide (3,127 sites of 0.054 um) and 176.04 um tall, 29,726 um2.

The halos as drawn take 3,695 um2, not the 3,647 above: the register files stand 2.016 um off the north and south edges, so their halos lie inside the core as well. The floorplan check counts them so, and the figures below use its count.

Release 2.0 (1.3 GHz, 769 ps) sets the width again from the area that placement at 769 ps gives, since the faster clock adds repair buffers. The slice grows in width only: its height, the macro columns, the pin spans and their order stay as they are, and the two register files keep their distance from the pin edge, so the added width goes to the region between the directory columns and the register files. With the macros and their halos fixed, the free area is a linear function of the width, and the width for 62% follows from one placed area:

.. code-block:: text

   A        standard cells, taps and spare cells at placement   (the floorplan check at 3_3_detail)
   M        macros                                              = 11,750.8 um2
   H        their 2 um halos, as drawn                          =  3,695.3 um2
   h        652 rows of 0.27 um                                 =    176.04 um
   sites    (A / 0.62 + M + H) / h / 0.054, to a whole site

The floorplan check prints this width, in sites, beside the utilization of every placed slice ("outline for 62.0% at this cell area"). To set the outline again, at RTL freeze or after any change of the slice's logic: run ``make slice-place THREADS=4``, read that line, put its sites into ``core_sites`` of the slice settings, the register files' x at 133.0 um plus the growth over 168.858 um, and ``2 x sites + 1112`` and the slice's sites into the top settings; move the top's M7 straps by the growth modulo their 10.8 um pitch (the top settings give the rule); regenerate the bumps (``make bumps``); and place again until the utilization is within the check's one point. Repair at placement varies the area by about 40 um2 from one outline to the next (0.25 of a point), so one or two rounds settle it.

At release 2.0's RTL (release 1.1's logic rolled into the main line, ``TRACKER_DEPTH`` 48), with the spare-cell islands below, the rounds of ``make slice-place`` gave these figures: the first at b23f7eb, the second on the flow of e0f7360 with 3,338 sites and the register files at x 144.394 um, the third at e0f7360, the frozen RTL's at 753cebd, and the mended RTL's at 87f7ef4 with eight threads (the run records of the slice outline at 1.3 GHz and of the mended slice's outline hold the runs):

.. code-block:: text

   release 1.0's outline, 3,127 sites    A = 10,006.9 um2, no spares yet   70.08%
     with the islands' 74.5 um2 and       (10,095 / 0.62 + 15,446.1) / 176.04 / 0.054    = 3,338 sites
     about 14 um2 of taps for the wider rows, A = 10,095 um2
   3,338 sites                           A = 10,033.7 um2                  61.61%   next: 3,327 sites
   3,327 sites                           A =  9,993.6 um2                  61.76%   next: 3,320 sites
   frozen RTL, 3,327 sites               A =  9,461 um2                    58.47%   next: 3,230 sites
   frozen RTL, 3,230 sites               A =  9,482 um2                    62.14%
   frozen RTL, 3,223 sites               A =  9,486 um2                    62.44%   (channels of 8.432 um)
   mended RTL, 3,223 sites               A =  9,691 um2                    63.79%   next: 3,271 sites
   mended RTL, 3,271 sites               A =  9,635 um2                    61.57%   next: 3,263 sites
   mended RTL, 3,263 sites               A =  9,667 um2                    62.08%

The rolled-in RTL settled at 3,327 sites, since the last step (7 sites, 0.38 um) lay within the spread of the repair. The retimed RTL of the freeze (753cebd) placed 5% less cell area and gave 3,230 sites. That width put the slice's last M5 strap 0.06 um from the pin edge, where the edge pins' routes shorted it, and it moved the mirrored east slices' pins off the top's M4 to M6 tracks. The slice therefore grows from release 1.0's width in steps of 0.432 um (8 sites, a whole number of M4 tracks), which gave 3,223 sites for the frozen RTL.

The outline is set from release 2.0's RTL with its two mends (the last three rounds above): 3,263 sites, 136 more than release 1.0, 176.202 um by 176.04 um, 31,019 um2, 62.08% at placement (release 1.0's slice: 168.858 um by 176.04 um, 29,726 um2). The growth over the frozen outline is 2.16 um, one M5 pitch, so the last M5 strap stands 1.65 um off the pin edge, as it did there. The register files move with the pin edge by the same 7.344 um, to x 140.344 um, so they keep their distance from it. The directory channels take 0.432 um of the growth each (8.432 um), because with 8 um the router left one knot of the write data buses over the column nearest the spine. The top's M7 straps take the offset (4.48 + 7.344) modulo 10.8 = 1.024 um and keep their places against the slices' pin edges.

Inside the slice, data flows toward the spine. Each directory column has its pins toward the spine and an 8.432 um channel on its pin side that holds the column's capture flops and write drivers. The four columns with their channels take 2 + 4 x (16.72 + 8.432) = 102.6 um of the width. The remaining 73.6 um hold, in order toward the spine, SEC-DED and compare, victim selection and decision, the tracker CAM and the port registers. The two register files sit against the north and south edges at the ends of that region, beside the tracker, 35.86 um from the pin edge (x 140.344 um). Signal pins are on the spine-facing edge on M4 and M6, with the host-side groups in its north half and the memory group in its south half, so the spine's buses run straight. The clock pin is on M6 at mid-height (88.02 um), which the clock tree below relies on.

Die outline and spine
~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   width    176.202 + 60.048 + 176.202        = 412.452 um   (7,638 sites)
   height   10 + 176.04 + 10 + 176.04 + 10    = 382.05 um    (1,415 rows)
   area     412.452 x 382.05                  = 157,577 um2

Release 1.0's die was 397.764 um by 382.05 um (151,966 um2). The slices keep their corners, their 10 um channels and the 60 um spine between their pin edges, so the spine, its pins and the clock trunk move east with the west slices' growth and are otherwise as they were.

The north and south slices on each side are 10 um apart, which is within the 10 um that the specification allows for a plain channel. Strips of 10 um along the north and south edges hold the port registers.

The spine width is set by its vertical wires, not by its cells. Its 25,000 cells need only about 3,750 um2, a sixth of its area. For the count we place the ingress, dispatch, response router, egress and management units in the north part of the spine, the window unit at its centre and the memory egress in its south part. The busiest cut then runs across the spine between its centre and the north slices' request pins, and these wires cross it:

.. list-table::
   :header-rows: 1

   * - Wires
     - Count
   * - request groups of the two south slices (2 x 132)
     - 264
   * - BIRsp to the south slices (2 x 33)
     - 66
   * - BISnp from the south slices (2 x 98)
     - 196
   * - configuration, status, control and scan of the south slices (2 x 26)
     - 52
   * - window groups of the two north slices (2 x 11)
     - 22
   * - memory groups of the two north slices (2 x 131)
     - 262
   * - window limits and counts between the management registers and the window unit (2 x 16 x 8)
     - 256
   * - total
     - 1,118

We plan for about 1,200 to leave room for the spine's smaller control signals. M3 and M5 are the vertical signal layers below M7, which carries the clock trunk. Over 60 um, M3 at a 0.036 um pitch gives 1,667 tracks and M5 at 0.048 um gives 1,250, together 2,917. We count 60% of them as usable after power straps and via access to M4 and M6, which leaves about 1,750 tracks, and 1,200 wires fill 69% of them. A 50 um spine would give 1,460 usable tracks and be 82% full, so we keep it at 60 um.

Pins
~~~~

The 468 pins of the north edge (the clock, reset, 393 host pins and 73 scan pins) sit over the spine on M5 and M7, each group in a span counted from the spine's west edge (x 176.202 um), in the same order as in release 1.0. Over 60 um, one pin on every third track gives 416 sites on M5 and 312 on M7, 728 in all. The clock enters at the centre of the north edge. The 131 pins of each memory port sit on the south edge, port 0 under the west half of the spine and port 1 under the east half, each in 30 um, where the same rule gives 364 sites.

Layers
~~~~~~

Slices route on M1 to M6 and bring their power out on M6. The top routes signals on M1 to M7 and uses only M7 over the slices. M8 and M9 carry power only. Inside the spine the clock tree uses M7 and M6, and over the slices it uses nothing but M7.

Spare cells
~~~~~~~~~~~

Both levels carry spare-cell islands from the floorplan on, so that a later fix in metal alone can add logic and state. An island is one stretch of a row: a tie cell and twelve gates (two INVx2, a BUFx4, two NAND2, two NOR2, an AOI22, an OAI22, an AO21, an XOR2 and a MAJ), then a second tie cell and two scan flops (SDFHx1). Every input but a flop's clock is on the island's tie cell, every output is open, and the island is 7.67 um long (2.07 um2). The flops are scan flops, so that the scan swap passes them by, and they stay out of the chains with their scan input and enable tied low. They take their clock from the level's own tree: in the slice from the root clock gate, where the slice's registers are, and at the top from the clock port, which the H-tree hangs on the spine's free tap with the port registers. The tree builder places their leaf buffers with the other registers', so a fix finds a clocked register in place.

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Gates
     - Flops
     - Tie cells
     - Area
   * - slice, a grid of 6 by 6 over the core
     - 36
     - 432
     - 72
     - 72
     - 74.5 um2
   * - top, a grid of 2 by 12 over the spine
     - 24
     - 288
     - 48
     - 48
     - 49.7 um2

The islands are placed in the grid stage, fixed, each at the row piece nearest to its grid point with room for it, before any logic is placed, so placement flows the logic around them; the slice's utilization above counts them. Gates and tie cells are dont_touch, so that no repair sizes, buffers or removes them. The flops are not, since the tree builder connects their clock pins. The final stage of each level is followed by a count of every spare in the final DEF against the list that the grid stage wrote, which fails if one is missing; ``make THREADS=4`` at e0f7360 found all 576 of the slice and all 384 of the top in their final layouts. The equivalence check counts the spare flops and proves the rest as it is, since no output reads them, and both sign-off configurations declare them as inserted at layout, with that reason.

Window loop and snoop rate
--------------------------

A snoop leaves a tracker entry only with a window grant for its target host. The loop is four registers: the slice request register, the spine arbiter register, the spine grant register and the slice capture register. With no contention a grant is therefore seen four cycles after the request, which is the specification's limit. The loop crosses the spine twice, once each way, and each crossing has a full cycle between a register on one side and a register on the other. The arbiter sits at the spine's centre, so no crossing is longer than about 210 um (up to 180 um along the spine to the north half of a north slice, and 30 um across).

The sustained workload evicts lines that have one sharer each, while the host model answers every BISnp 480 cycles after it leaves the S2M port. Each slice can have ``TRACKER_DEPTH`` snoops in flight, so its ideal rate is ``TRACKER_DEPTH / 480`` per cycle (one BISnp every ten cycles at 48 entries, 100 per thousand cycles). The goal is 95% of that in the slowest slice. An entry's life is the 480-cycle round trip plus the slice's own time for allocation, window grant, issue and release, and the goal leaves that own time a budget of

.. code-block:: text

   480 / 0.95 - 480 = 25.3 cycles

of which the window grant takes four.

Clocking
--------

Clock tree
~~~~~~~~~~

``clk`` enters at the centre of the north edge (x 206.226 um in the release 2.0 outline) and runs on M7 down the middle of the spine to the root at its centre, 191 um below the edge. From the root the H-tree branches on M7 north and south to the heights of the slice clock pins, then on M6 east and west to the pins. With the slices 10 um from the edges and from each other and the clock pin at mid-height, the pins are at 98.0 um and 284.1 um, and the root at 191.0 um.

.. code-block:: text

   root to north pins   284.06 - 191.04   = 93.0 um on M7, then 30 um on M6
   root to south pins   191.04 -  98.02   = 93.0 um on M7, then 30 um on M6

All four branches are therefore of the same length and buffer depth. The H-tree script takes the trunk from the clock pin and the branches from the slices' clock pins, so the wider outline moves it east with the spine and leaves its lengths as they were: the slices' growth lies on their far side from the spine. The east slices are mirrored, and their branches are mirror images of the west ones. Each slice builds its own tree from its pin through one root clock gate.

The spine's registers take a tap at the root of the same depth as the four branches, and the spine's tree is balanced to the slices' insertion delay. A path between the spine and a slice then sees only local skew. The port registers in the north and south strips are balanced to the same mean.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Budget
     - Limit
     - Planned
   * - insertion delay, clock port to any flop
     - 650 ps
     - about 200 ps to the slice pin and 350 ps inside, 550 ps in all
   * - skew within a slice
     - 60 ps
     - local tree from the slice root gate
   * - skew across the block
     - 120 ps
     - matched branches, spine balanced to the slices

Port delays at both levels count from the mean clock arrival at the port registers, so the tree's insertion is not taken out of the 300, 320 and 450 ps port budgets. The setup uncertainty is 25 ps and the hold uncertainty 8 ps. Paths that cross between the spine and a slice are fixed for hold with delay at the receiving flop, and the 5% OCV applies to the part of the two trees that they do not share.

Clock gating and wake
~~~~~~~~~~~~~~~~~~~~~

Each slice has one root clock gate. It closes when the slice has no queued request, no tracker entry, no pending output, and every credit home. It is held open through reset and initialization. The wake, reset-stage and credit flops of a slice sit on the ungated branch ahead of the root gate, so a credit or a reset is never sent to a stopped clock.

The spine raises ``wake`` to all slices from one register. It is set in the cycle after any host valid input is high, and it stays set while either header ingress FIFO, the BIRsp FIFO or the dispatch register holds anything. A header that waits in a FIFO behind traffic for another slice therefore still finds its slice awake. Because ``wake`` is registered straight from the host valid inputs, it rises at edge 1 with the ingress register, and the slice gate is open well before the slice input register loads at edge 3, so gating adds no cycle.

The spine gates its own registers by unit. When the block is idle, only the ingress front stays clocked. The specification allows idle standard-cell power of at most 15% of full load.

Every clock gate is an ICG cell behind ``qsf_clock_gate`` with its test enable tied to ``scan_en``, so the whole tree runs during shift.

Power grid and IR drop
----------------------

The specification allows a static IR drop of 3% on each rail. Because the drops of the two levels add, the budget is split between them. Power grows with the clock: release 1.1's drops at 1.2 GHz, 0.63% in a slice and 1.92% in the top grid, scale to about 0.68% and 2.08% at 1.3 GHz, so this grade gives the top grid the larger share (releases 1.0 and 1.1 split it 2% and 1%):

.. list-table::
   :header-rows: 1

   * - Part
     - Share
     - At 0.63 V
   * - top grid, bumps down to the slice power pins
     - 2.2%
     - 13.9 mV
   * - slice grid, power pins down to the cells
     - 0.8%
     - 5.0 mV
   * - total per rail
     - 3%
     - 18.9 mV

The top grid is fed from a modeled bump array for each rail at a 50 um pitch, with 16 um pads on M9, which gives 8 by 8 VDD and 8 by 7 VSS bumps over the release 2.0 die (``scripts/make_bumps.py`` writes them from the top settings). M8 and M9 carry the top grid, which reaches the slices' M6 power pins through M7. Each 256x128 macro is counted at 3 mW and each two-port macro at 1.5 mW at full activity, 27 mW per slice and 108 mW for the block. These are estimates from the specification, not from the macro views. The standard-cell power for the analysis comes from the activity of the sustained workload.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - ``scan_en``
   * - ``func``
     - 1.3 GHz (769 ps)
     - 0
   * - ``shift``
     - 100 MHz (10 ns)
     - 1

There are no asynchronous clocks. Every flop is a scan flop. A slice has eight chains of about 1,000 flops each and the spine has four, and all 36 chains reach top ports (bits 8i to 8i+7 of ``scan_in`` and ``scan_out`` belong to slice i, bits 32 to 35 to the spine).

Reset and initialization
------------------------

``rst_n`` is synchronized by two flops in the spine. It then reaches every register as a synchronous reset through one pipeline stage in the spine and one in each slice. Counting one edge for a slice root gate to open, the reset reaches the last register within five edges of the synchronizer first sampling it low, so the minimum reset of 16 cycles leaves a wide margin.

After reset, every slice writes zeros to its directory. Each macro has 256 words and the eight macros of a slice are written in parallel, so initialization takes 256 cycles. No credit is returned and no valid is raised until reset has ended and every slice has initialized.

Slice port budgets
------------------

Every path between the spine and a slice crosses the slice boundary once, and its 769 ps are shared between the two levels. The budgets that each slice port gets, and their derivation, are given in *Timing constraints*, section Slice ports.

Known risks
-----------

The specification names five risks. This is how the design handles each of them.

* The window-credit loop crosses the spine twice within four cycles. Every crossing runs from a register to a register with a full cycle, the arbiter sits at the spine's centre, and an RTL assertion checks the four-cycle bound in every testbench run.
* A request must see a tracker entry allocated in the cycle before it, so the CAM match and its bypass share one cycle beside the directory macros. The CAM sits near the ports and the input register that drives it, while the macro address runs to the columns in the same cycle. The bypass compares the allocation register, a flop, rather than the decision logic, and the match is registered at edge 4 and carried to the decision at edge 7.
* Hold between spine and slice flops is where the H-tree, idle clock control and OCV meet. The spine is balanced to the slices' insertion, the wake and credit flops run on the ungated branch, and crossing paths are fixed at the receiving flop and checked at the fast corner with the 8 ps hold uncertainty.
* The spine's own logic hangs off the trunk at another depth than the slices. It takes a tap at the root of the same depth as the slice branches, and its tree is balanced to the slices' insertion delay.
* The full-set read fans 512 bits into compare and victim selection next to the macros. The 512 bits are captured with their syndromes in the channels beside the columns, corrected and compared in the next cycle, and the selection has a cycle of its own, so the wide bus travels only from a column to its channel.
