Slice port transitions and the scan enable's slew
=================================================

The slice SDC set no transition limit at its ports, and at global route the slice's outputs reached about 200 ps. We read the routed slice of the first full pass in ``sta`` (final netlist, SS SPEF, the func SDC, propagated clock). The slowest output was ``mem_hdr[81]`` at 185 ps, an ``INVx1`` behind the port register driving 10 fF of wire inside the slice, and the slowest input was ``req_hdr[69]`` at 107 ps, whose pin drove 24 fF of wire straight to a hold buffer beside its register. The flow said as much itself at repair::

    [INFO RSZ-9982] 236 output port(s) have no buffer and no limit of slew; the slowest is mem_hdr[84] at 165.143.

Both slice SDC files now hold every port except ``clk`` to 60 ps (``set_max_transition``), as derived in the constraints document (slice ports). The rebuild (``make handoff THREADS=4`` on 8a928a6's constraints) repaired 176 slew misses at placement where it had found 40, with 152 buffers where it had inserted 31.

The first sign-off run on that slice (``--only slack,electrical,clocks,sdc``) then failed on a limit that the change had not touched::

    FAIL  electrical   11 of 13 items passed, 695 s
            fail slew/func/SS: 66 pins over; worst rebuffer589/A 0.3407 ns (at most 0.32),
                 u_bisnp_out.credits[1]$_SDFF_PP0_/SE 0.3401 ns (at most 0.32)

All 66 pins are on the scan enable's buffer tree. Both modes hold ``scan_en`` by case analysis, so in the flow's sessions the tree carries no slew. Reading the same database in the layout tool gave ``rebuffer589/A`` 43 ps with the case held and 348 ps with it lifted, and the flow's electrical report was empty. The first full pass had passed only because its tree happened to stay under 320 ps. The flow now lifts the case for each ``repair_design``, for the routed ECO and for the final electrical report (``with_scan_enable_free`` in the flow's stage procedures, ce1ecad), so repair sees the tree and the flow's report would show a miss.

.. list-table::
   :header-rows: 1

   * - Slice, routed, SS
     - First full pass
     - 60 ps limit only
     - 60 ps limit and scan enable repaired
   * - slowest output transition
     - 185 ps (``mem_hdr[81]``)
     - within 60 ps
     - 44 ps (``mem_hdr[10]``)
   * - slowest data input transition
     - 107 ps (``req_hdr[69]``)
     - within 60 ps
     - 35 ps (``req_hdr[52]``)
   * - scan enable tree, worst SE pin
     - under 320 ps
     - 341 ps, 66 pins over
     - within 320 ps
   * - sign-off electrical
     - PASS
     - FAIL
     - PASS, 13 of 13 items
   * - setup slack at SS (sign-off)
     - +19.2 ps
     - not judged
     - +35.5 ps
   * - hold slack at FF (sign-off)
     - +9.5 ps
     - not judged
     - +9.6 ps

In the middle column no port is among the 66 pins that sign-off lists over a limit (it reads the SDC's limits), and the other pins of that list are the scan enable tree's buffers rebuffer588 to rebuffer590. The last column's transitions are from ``sta`` on the rebuilt slice. The top was rebuilt on the new slice views, and ``signoff run --only electrical,slack`` passed at the top too. The whole runs are in the clean ``make signoff`` of the release (``runs/release_1_0.rst``).

The input limit is judged with the spine's ``BUFx4`` as the driving cell of each input, the way the SDC models the spine. The hand-off views are written without driving cells, so at the top the transition at a slice input is the one that the spine's own driver and wire give, which the top's electrical check holds to the Liberty limits only.
