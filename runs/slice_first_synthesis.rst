Slice, first synthesis
======================

Synthesis of ``qsf_slice`` from the RTL at commit 51c5a79 with the function
constraints, slow-corner libraries of all three flavours, registers kept as
written and units kept apart for counting (``make slice-synth slice-count``).
The estimate of the synthesis missed the clock by 71 ps on the path from
``u_pipeline/u_lookup/victim_tag`` to ``u_pipeline/decision_dir_write``. The
placed result below met it, so that estimate did not bind.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um2)
   * - slice top (logic merged across unit borders)
     - 12,403
     - 0
     - 1,104.0
   * - u_retry
     - 21,299
     - 1,291
     - 2,975.5
   * - u_tracker
     - 10,643
     - 3,777
     - 2,055.1
   * - u_pipeline (u_lookup 5,405)
     - 15,622
     - 1,694
     - 2,109.4
   * - u_ingress (two queues)
     - 4,287
     - 1,694
     - 750.9
   * - u_directory (without macros)
     - 1,863
     - 517
     - 310.3
   * - u_directory g_bank scopes (eight macros and their 16 cells)
     - 24
     - 0
     - 11,237.4
   * - u_mem_out, u_bisnp_out, u_control, u_events, u_window
     - 781
     - 304
     - 140.5
   * - total
     - 66,922
     - 9,277
     - 20,683.2

Areas include the macros of their unit (the directory macros under the
``g_bank`` scopes, the retry and payload register files under ``u_retry`` and
``u_tracker``). Standard cells alone come to 8,932 um2.

The plan sized the slice for 60,000 cells of about 0.15 um2 after scan, tree
and repair, 9,000 um2 in all. This netlist has 66,922 cells before scan and
placement, and ``u_retry`` alone has 21,299 against the plan's 8,000 for the
retry queue, victim, input queues and control together. At 167 x 176 um the
free area is 13,956 um2, so these cells start at 64% before the scan swap and
reach 75.5% at placement (see the placement record). Either the RTL shrinks
(the retry lists and the tracker depth are the large terms) or the outline
grows to about 184 x 176 um.
