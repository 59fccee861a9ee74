Check scripts, first run on the placed levels
=============================================

The check scripts (see *Check scripts*) were run on what the flow gives today: the synthesized and placed netlists of both levels at RTL f6a7ac2, the placed DEFs and the testbench. The routed databases, their SPEF, the stitched chains and a whole sign-off run of each level do not exist yet, so most targets could not be judged. Every script was also run on its bad case (``make checks-fail``), and each ended with 1 and printed its miss.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Input of this run
     - Figure
     - Verdict
   * - control outputs after reset
     - RTL, four states, 600 cycles after a 16-cycle reset
     - 9 of 9 outputs known in every cycle
     - pass
   * - window request to grant
     - RTL in Verilator, runs ``workload``, ``latency``, ``random:2`` and ``conflict``
     - 4 cycles (3,275 uncontended of 4,488 requests)
     - pass
   * - slice utilization at placement
     - ``3_3_detail.def`` of the slice
     - 61.53%
     - pass
   * - channel between slices
     - ``3_3_detail.def`` of the top (placed, not final)
     - 9.82 um
     - pass
   * - SLVT cells
     - netlists written from the placed DEFs
     - 17.65% (slice 19.6%, top 2.1%)
     - pass, as an estimate before the tree and hold repair
   * - scan shift
     - a slice netlist stitched for this run alone (8 chains of 1,190 and 1,192 flops, parity from the flops' inverting outputs)
     - 8 of 8 chains
     - pass, on that netlist only
   * - flat timing
     - netlists written from the placed DEFs, no parasitics, no clock tree
     - not a result (below)
     - not judged
   * - clock insertion and skew
     - as flat timing
     - not a result
     - not judged
   * - hold buffers
     - netlists written from the placed DEFs
     - no ``hold*`` cell, since hold repair has not run
     - cannot check
   * - IR drop
     - no sign-off report with an ``ir`` check
     - none
     - cannot check
   * - idle power
     - no script yet
     - none
     - not run

Flat timing on the placed netlists
----------------------------------

This session only tried the script on the whole hierarchy. It linked all four slices, read a SPEF of each level that holds no net, and wrote 45,319 flop clock pins. It took 3.6 minutes in ``sta`` for setup at SS. With no tree, each slice's clock net drives 9,534 flops straight from its pin, so the propagated clock arrives 13 ns late inside the slices, and the slack is meaningless:

.. code-block:: text

   flat_timing: slow setup: worst slack -20044.67, total negative -191885424.00
   clock_tree: u_slice0: 9534 flops, mean 13326.9 ps, spread 13070.3 ps
   clock_tree: spine: 7143 flops, mean 1551.6 ps, spread 1570.7 ps

What is open
------------

Flat timing, the clock targets, hold buffers, IR drop and the scan shift of the real chains wait for the routed databases (``6_final.v``, ``6_final_slow.spef`` and ``6_final.def`` of each level), the chain descriptions from scan stitching, and a whole sign-off run of each level. No script judges idle power yet.
