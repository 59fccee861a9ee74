Trial at 769 ps, before any fix
===============================

We synthesized and placed both levels at 769 ps with release 1.1's RTL as it was rolled in (the RTL of commit b23f7eb, unchanged), on the first floorplan of release 2.0 (slice 3327 sites by 652 rows, 179.658 x 176.040 um, with its 36 spare islands; top 419.364 x 382.050 um) and with the slice port budgets derived for 769 ps (input 445 ps, output 515 ps, ``scan_out`` 440 ps). Scan flops were swapped in, the clock gates are in the netlist, and the timing used the flow's 5% OCV derate and 25 ps setup uncertainty at SS. The clock is ideal at placement. The run was ``make slice-place slice-endpoints top-place top-endpoints THREADS=4`` on a branch that merged the floorplan (c530333), the report tools (2e545bc) and the budgets (cf3027d), on 2026-12-25.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis
     - Placed standard cells
     - Of them flops
     - Spare cells
     - Utilization at placement
   * - ``qsf_slice``
     - 61,819
     - 73,596
     - 9,921
     - 576
     - 61.62% of 16,181 um2
   * - ``qsf_top`` (spine)
     - 25,447
     - 28,381
     - 7,143
     - 384
     - 15.62% of 31,561 um2
   * - block, four slices and the spine
     - 272,723
     - 322,765
     - 46,827
     - 2,688
     -

Placed standard cells exclude taps, spares and macros. The block is 22% over the plan's estimate of 265,000 cells at placement, as release 1.1 was, since the tracker depth stays at 48.

Setup at placement, slow corner
-------------------------------

The slice fails 76 endpoints at WNS -45.4 ps and TNS -626.9 ps. The top, which sees the slice through its Liberty view, has no failing endpoint (WNS +37.4 ps, on the spine's management counters). The slice's endpoints by group, from ``scripts/timing_groups.py``:

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - WNS (ps)
     - TNS (ps)
   * - set capture to victim
     - 38
     - -45.4
     - -473.5
   * - tracker CAM and bypass
     - 23
     - -12.3
     - -80.6
   * - window loop
     - 0
     -
     -
   * - spine crossings
     - 0
     -
     -
   * - memory ready (top)
     - 0
     -
     -
   * - other
     - 15
     - -13.1
     - -72.8

"Other" holds the RwD and Req queue counts into the read match (-13.1 ps, 7 endpoints), the retry node macro into the read match (-5.2 ps) and the victim tag into the decision register (-5.0 ps). The ten worst all start at the set capture register and end at the victim tag or its valid bit:

.. code-block:: text

   -45.4  u_directory.set_data[472] -> u_pipeline.u_lookup.victim_tag[7]
   -33.2  u_directory.set_data[505] -> u_pipeline.u_lookup.victim_tag[5]
   -24.3  u_directory.set_data[391] -> u_pipeline.u_lookup.victim_tag[32]
   -21.8  u_directory.set_data[391] -> u_pipeline.u_lookup.victim_tag[3]
   -18.9  u_directory.set_data[391] -> u_pipeline.u_lookup.victim_tag[19]
   -17.9  u_directory.set_data[472] -> u_pipeline.u_lookup.victim_tag[28]
   -17.7  u_directory.set_data[391] -> u_pipeline.u_lookup.victim_tag[31]
   -16.7  u_directory.set_data[472] -> u_pipeline.u_lookup.victim_valid
   -16.0  u_directory.set_data[391] -> u_pipeline.u_lookup.victim_tag[0]
   -15.8  u_directory.set_data[505] -> u_pipeline.u_lookup.victim_tag[22]

The same slice, placed in release 1.0's outline at 70.08% (``make slice-place`` at b23f7eb), failed 144 endpoints at WNS -30.6 ps, so the placement of this path moves by about 15 ps from one netlist or outline to the next, and a figure within that of the target is not a margin.

Beyond placement
----------------

The trial's slice went on to the final stage for the top's views: WNS -60.8 ps, TNS -6,636 ps at SS, hold +10.3 ps at FF. It lost 15 ps from placement to the final stage on the victim path, where the capture registers' leaf is reached about 40 ps before the set capture registers' in the built tree.

The top at the final stage, on the slice of release 1.0's outline, had +15.7 ps on ``mem0_ready`` into the memory port's skid FIFO count (a build of b23f7eb). The memory ready inputs leave 294 ps inside after the 450 ps budget and the uncertainty, and the path used 199 ps of cells from the port plus the capture register's 55 ps early clock against the mean arrival.
