Flat timing: crossings, clock gates and run time
================================================

Flat hold at FF was +6.27 ps from slice 3 into the spine on the first full pass, and the three flat timing sessions ran 45 to 54 minutes against a limit of 60. We changed the flat timing check so that each crossing is a path group with both clock paths in its report, every clock gate of both levels is checked to be in the timed tree, and the session limit follows the measured run time.

Inputs were the first full pass's final results, read from a copy of its build: ``6_final.v`` and ``6_final_slow.spef`` of ``qsf_slice`` and ``qsf_top`` (the same files by ``cmp`` as the first full pass's build), with the SDC and scripts of 3bb91a0 plus the changes described here. The run was::

    make -j3 BUILD=<own build folder> SLICE_FINAL_NETLIST=.../qsf_slice/6_final.v \
      TOP_FINAL_NETLIST=.../qsf_top/6_final.v SLICE_SPEF=.../qsf_slice/6_final_slow.spef \
      TOP_SPEF=.../qsf_top/6_final_slow.spef FLAT_TIMEOUT="3600 /usr/bin/time -v" check-flat-timing

The ``FLAT_TIMEOUT`` value put ``/usr/bin/time -v`` in front of each session to read its time and peak memory. ``make checks-fail`` passed on every case, the new ``flat_timing_gates`` case included.

Run time
--------

A reduced script on the hold FF session, run alone before the change, timed each step. Reading the libraries, netlists and parasitics took 108 s, reading the SDC 270 s (its mean-arrival port budgets run a full timing update), and the first worst-slack report a second update of 232 s. Each crossing's ``report_checks -from ... -to ...`` then took 130, 155 and 119 s for the three that were timed. With 20 crossings that is about 45 minutes, which accounts for most of a session. Such a report searches the whole block again from its ``-from`` list for every call.

Each crossing is now a ``group_path`` with the same register lists, defined before the first update, so the search that finds the worst slack also sorts every path into its crossing. A single ``report_checks -group_path_count 1`` then writes all 20 worst paths in 2 to 19 s.

The first full pass's three sessions took 45, 50 and 54 minutes beside sign-off runs. After the change, with the three side by side and no other heavy job on the machine:

.. list-table::
   :header-rows: 1

   * - Session
     - Wall time
     - Peak resident memory
   * - setup at SS, with clock arrivals
     - 12 min 44 s
     - 6.87 GiB
   * - hold at SS
     - 12 min 19 s
     - 6.86 GiB
   * - hold at FF
     - 12 min 13 s
     - 6.86 GiB

The reduced script on the old method peaked at 6.84 GiB, so the path groups cost no memory of note. The limit is now 40 minutes a session, about three times the slowest. Three sessions side by side need about 21 GiB of the machine's 47 GiB, which is fine on a free machine and not beside a sign-off run.

Same figures
------------

Every ``wns_ps``, ``tns_ps`` and ``crossing`` line of the three reports is equal to the first full pass's (``diff`` against that build's reports), and ``clock_arrivals.txt`` is equal byte for byte (``cmp``):

.. list-table::
   :header-rows: 1

   * - Session
     - Worst slack before
     - Worst slack after
   * - setup at SS
     - +7.83 ps
     - +7.83 ps
   * - hold at SS
     - +19.17 ps
     - +19.17 ps
   * - hold at FF
     - +6.27 ps
     - +6.27 ps

No path joins two slices at any corner, as before.

Hold crossings
--------------

The table gives the worst hold path of each crossing as ``flat_timing.py`` prints it. Launch and capture clock paths part at ``htree_root/Y`` for every crossing that starts at a register. Uncommon delays are from there to each register's clock pin, early for the launch and late for the capture.

.. list-table::
   :header-rows: 1

   * - Corner
     - Crossing
     - Slack (ps)
     - Launch register
     - Capture register
     - Launch uncommon (ps)
     - Capture uncommon (ps)
     - CRPR (ps)
   * - FF
     - spine to slice 0
     - 31.56
     - ``u_spine.u_dispatch.slice_req_hdr[61]``
     - ``u_slice0/u_ingress.in_hdr[61]``
     - 143.31
     - 173.07
     - 7.36
   * - FF
     - slice 0 to spine
     - 16.54
     - ``u_slice0/u_window.win_rel_host[1]``
     - ``u_spine.u_window.release_host[1]``
     - 150.97
     - 172.52
     - 7.36
   * - FF
     - spine to slice 1
     - 74.82
     - ``u_spine.u_reset.slice_rst_n[1]``
     - ``u_slice1/u_control.slice_rst_n``
     - 151.29
     - 183.26
     - 7.36
   * - FF
     - slice 1 to spine
     - 15.24
     - ``u_slice1/u_mem_out.mem_hdr[33]``
     - ``u_spine.u_memory0.g_skid[1].u_fifo.entry[0][33]``
     - 149.32
     - 166.75
     - 7.36
   * - FF
     - spine to slice 2
     - 26.18
     - ``u_spine.u_dispatch.slice_req_hdr[317]``
     - ``u_slice2/u_ingress.in_hdr[61]``
     - 144.66
     - 173.07
     - 7.36
   * - FF
     - slice 2 to spine
     - 17.72
     - ``u_slice2/u_bisnp_out.bisnp_msg[2]``
     - ``u_spine.u_egress.g_snoop[2].u_fifo.entry[1][2]``
     - 149.69
     - 166.57
     - 7.36
   * - FF
     - spine to slice 3
     - 71.57
     - ``u_spine.u_memory1.slice_mem_credit[1]``
     - ``u_slice3/u_mem_out.credit_in``
     - 148.77
     - 179.18
     - 7.36
   * - FF
     - slice 3 to spine
     - 6.27
     - ``u_slice3/u_mem_out.mem_hdr[33]``
     - ``u_spine.u_memory1.g_skid[1].u_fifo.entry[1][33]``
     - 149.32
     - 174.94
     - 7.36
   * - SS
     - spine to slice 0
     - 74.10
     - input port ``scan_in[3]``
     - ``u_slice0/u_pipeline.u_lookup.raw_set[39]``
     - none
     - none
     - 0
   * - SS
     - slice 0 to spine
     - 34.61
     - ``u_slice0/u_window.win_req_host[0]``
     - ``u_spine.u_window.request_host[0]``
     - 228.97
     - 275.09
     - 11.94
   * - SS
     - spine to slice 1
     - 180.69
     - ``u_spine.u_reset.slice_rst_n[1]``
     - ``u_slice1/u_control.slice_rst_n``
     - 231.78
     - 274.28
     - 11.94
   * - SS
     - slice 1 to spine
     - 34.19
     - ``u_slice1/u_mem_out.mem_hdr[33]``
     - ``u_spine.u_memory0.g_skid[1].u_fifo.entry[0][33]``
     - 225.19
     - 263.31
     - 11.94
   * - SS
     - spine to slice 2
     - 93.70
     - ``u_spine.u_dispatch.slice_req_hdr[317]``
     - ``u_slice2/u_ingress.in_hdr[61]``
     - 228.26
     - 263.26
     - 11.94
   * - SS
     - slice 2 to spine
     - 34.27
     - ``u_slice2/u_window.win_req_host[3]``
     - ``u_spine.u_window.request_host[11]``
     - 228.55
     - 275.26
     - 11.94
   * - SS
     - spine to slice 3
     - 185.99
     - ``u_spine.u_memory1.slice_mem_credit[1]``
     - ``u_slice3/u_mem_out.credit_in``
     - 231.70
     - 271.36
     - 11.94
   * - SS
     - slice 3 to spine
     - 19.17
     - ``u_slice3/u_mem_out.mem_hdr[92]``
     - ``u_spine.u_memory1.g_skid[1].u_fifo.entry[1][92]``
     - 228.70
     - 279.88
     - 11.94

Register names are shown without their ``$_DFF...`` suffix. In every crossing the capture clock is later than the launch clock, so skew works against hold in both directions. The spine's registers sit behind the spine's gated groups, fed through the H-tree's group delay buffers, and a slice's registers sit behind its root gate. The setup rows at SS are in the same printout, with the common point also at ``htree_root/Y`` and a credit of 11.94 ps.

All 13 clock gates are in the timed tree in each session: the root gate of each slice (``u_control.u_root_gate.u_icg``, with 9,536 of the 9,555 registers and memories that sta finds in a slice behind it) and the spine's nine gated groups (6,835 of the spine's 7,143). Every register behind a gate has an early and a late clock arrival.

Slice 3 into the spine at FF
----------------------------

This is the only crossing within 10 ps. Its path runs from ``mem_hdr[33]`` of slice 3's memory output through one inverter in the slice and one AO32 in the spine's memory 1 skid buffer, 47.7 ps in all with no hold buffer. Lines from the report:

::

    1.29  205.04 ^ u_slice3/u_mem_out.mem_hdr[33]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
   27.08  232.12 ^ u_slice3/u_mem_out.mem_hdr[33]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
    6.82  238.94 v u_slice3/_24923_/Y (INVx1_ASAP7_75t_L)
   13.73  252.67 v u_spine.u_memory1.g_skid[1].u_fifo._1403_/Y (AO32x1_ASAP7_75t_R)
  ...
   20.54  154.12 ^ htree_group_delay5216/Y (BUFx4_ASAP7_75t_SL)
   15.16  169.28 ^ htree_group_delay5219/Y (BUFx4_ASAP7_75t_SL)
   15.61  184.89 ^ u_spine.u_memory1.u_clock_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)
  ...
    2.34  238.02 ^ u_spine.u_memory1.g_skid[1].u_fifo.entry[1][33]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    8.00  246.02   clock uncertainty
   -7.36  238.66   clock reconvergence pessimism
    7.78  246.44   library hold time

What bounds it is the skew between the two clock paths after ``htree_root``. The capture clock pin is 33.0 ps later than the launch clock pin, 25.6 ps after the reconvergence credit. Dividing each uncommon delay by its derate (0.95 early, 1.05 late, on every clock cell and net) gives about 157.2 ps for the launch and 166.6 ps for the capture, so about 9.4 ps of that is skew of the built tree and about 16 ps is the 5% OCV on some 320 ps of uncommon clock path. Slice 1 reaches the spine's memory 0 group by the same launch path and the same data cells and has +15.24 ps, because the memory 1 gate's clock is 12.9 ps later than memory 0's (184.89 against 171.95 ps). The top's sign-off, which times the slice from its timing view, reports no hold path under +12.9 ps, so it reads this one at least 6.6 ps better than the flat analysis does. We did not read the top's hold repair logs.

What we would do next (none of it was tried here):

- Add hold margin on the slice outputs into the spine's memory groups in the top's ECO stage, for example one buffer on each ``mem_hdr`` net from slice 3 and slice 1 on the spine side, and judge the result with this check. The same crossing has +158.44 ps of setup at SS, so a buffer of 15 to 20 ps costs nothing there.
- Find why the slice view gives at least 6.6 ps more hold than the flat analysis on this path. If the view's minimum clock-to-output is optimistic at FF, the top's hold repair will miss by that much on every slice output.
- Shortening the capture clock instead (one group delay buffer fewer ahead of memory 1's gate) would also work, but it moves the spine's insertion and skew, so it needs a new clock tree run and is the larger change.

What was not checked
--------------------

Only the worst path of each crossing is reported, so the other bits of the same bus (``mem_hdr`` from slice 3 and slice 1) are not listed, though they are likely close. The SS worst hold path into slice 0 starts at the ``scan_in[3]`` port, so it has no common point in the table. The run time before the change comes from the first full pass's record and from three of the 20 crossings in the reduced script. The old sessions were not run again in full. The two timing updates, one inside the SDC's port budgets and one for the worst slack, now take about 9.5 of the 12 minutes, and we left them alone.
