Timing and power report
=======================

This report covers releases 1.0 and 1.1 at 1.2 GHz, from their release runs and the commands named in each section, which are those of their release commits. Release 2.0's figures at 1.3 GHz are in the README and in the run record of its first full pass.

This report gives the block's timing across both levels and its standard-cell power. The section Release 1.1 gives release 1.1's figures from its release run. The rest is from release 1.0's release run: ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of 38f9780 (``runs/release_1_0.rst``), which gave SIGNOFF PASS at both levels. The project checks of that run wrote the flat timing, clock and power reports that the figures below come from; they are equal, byte for byte, to those of the clean build of 0f9f253 (``runs/clean_signoff_run.rst``), whose final netlists are equal by md5. The split of power by level and kind (``make power-by-level``) was run on the clean build only. Every figure through the SRAM macros rests on their typical-only views with a 10% derate and is an estimate.

Release 1.1
-----------

Release 1.1 is an ECO in the slice (``runs/eco_flow.rst``), and its figures come from the release 1.1 run (``runs/release_1_1.rst``): the project checks of that run on the ECO's layouts, and the sign-off command's whole runs at ``qsf_slice_eco`` and ``qsf_top_eco``. The sections after this one are release 1.0's, and hold for release 1.1 only where this section says so.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - slice setup at SS and hold at FF, sign-off
     - +24.5 ps, +9.7 ps
     - +35.5 ps, +9.6 ps
   * - top setup at SS and hold at FF, sign-off
     - +43.2 ps, +9.8 ps
     - +43.2 ps, +9.8 ps
   * - flat setup at SS, hold at SS and at FF
     - +22.44 ps, +17.99 ps, +9.66 ps
     - +29.35 ps, +19.1 ps, +10.02 ps
   * - insertion delay, skew in the block, skew in a slice
     - 386.6 ps, 39.7 ps, 21.0 ps
     - 386.6 ps, 36.7 ps, 17.9 ps
   * - standard-cell power, full load and idle (typical corner)
     - 118.225 mW and 3.454 mW (2.92%)
     - 115.083 mW and 2.759 mW (2.4%)
   * - static IR drop, slice, top and together (VSS)
     - 0.63%, 1.92%, 2.55%
     - 0.63%, 1.90%, 2.53%

The slice's worst setup path is still the set read into the victim tag. It has lost 11 ps against release 1.0 at sign-off, which misses the specification's aim for that path and is listed in ``signoff/pending`` (``runs/eco_flow.rst``, The victim path in the RTL). The flat crossings, worst path of each:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - spine to slice 0
     - +333.07 ps
     - +94.67 ps (from ``scan_in[6]``)
     - +44.45 ps (from ``scan_in[2]``)
   * - slice 0 to spine
     - +147.72 ps
     - +17.99 ps
     - +9.66 ps
   * - spine to slice 1
     - +98.17 ps
     - +181.82 ps
     - +76.95 ps
   * - slice 1 to spine
     - +149.78 ps
     - +57.28 ps
     - +22.60 ps
   * - spine to slice 2
     - +288.36 ps (from ``scan_in[16]``)
     - +129.64 ps (from ``scan_in[22]``)
     - +59.32 ps
   * - slice 2 to spine
     - +229.39 ps
     - +18.31 ps
     - +10.05 ps
   * - spine to slice 3
     - +144.62 ps
     - +184.81 ps
     - +82.15 ps
   * - slice 3 to spine
     - +176.28 ps
     - +42.93 ps
     - +15.04 ps

The thinnest hold crossing is now the slice's window release register (``u_window.win_rel_host``) into the spine's ``release_host`` register at slices 0 and 2, +9.66 ps and +10.05 ps at FF, where release 1.0's were the BISnp and memory outputs into the spine's FIFOs at +11.18 ps and more. The top's layout is release 1.0's, so the clock below the H-tree's root is too, and the spread lies in the slice's new placement of its port registers. The top's layout is release 1.0's, and the top's share of power (its clock, registers and logic) is too.

.. list-table:: Release 1.1, power by level and kind of cell (typical corner)
   :header-rows: 1

   * - Level
     - Kind
     - Full load
     - Idle
   * - four slices
     - clock tree and root gates
     - 26.287 mW
     - 0.569 mW
   * - four slices
     - registers
     - 58.688 mW
     - 0.181 mW
   * - four slices
     - combinational logic and buffers
     - 21.664 mW
     - 1.572 mW
   * - four slices
     - memories (estimate)
     - 160.384 mW
     - 5.156 mW
   * - top (spine)
     - clock tree, H-tree and gates
     - 3.633 mW
     - 0.646 mW
   * - top (spine)
     - registers
     - 6.195 mW
     - 0.459 mW
   * - top (spine)
     - combinational logic and buffers
     - 1.856 mW
     - 0.030 mW
   * - block
     - standard cells
     - 118.322 mW
     - 3.457 mW
   * - block
     - all, memories included
     - 278.609 mW
     - 8.610 mW

``make power-by-level`` was run on the ECO's build of cc8fabc (``CHECK_SLICE``, ``CHECK_TOP``, ``CHECK_SRC`` and ``CHECKS`` set to the ECO's folders, as ``make checks-eco`` sets them), whose final layouts are those of the release 1.1 run byte for byte, and not in the release run itself. The parts add to 0.1 mW more than the block's own session, as in release 1.0. The slices' idle logic power rose from 1.032 to 1.572 mW and their full-load clock power from 25.094 to 26.287 mW, in slices with 9,921 registers against 9,545 and 9,877 um2 of cells against 8,843 (sign-off cell area); the session does not split leakage from switching, so the cause of the idle rise was not measured.

Flat timing
-----------

``make check-flat-timing`` links the top's and the slice's final netlists flat, gives each slice instance the slice's SPEF, reads the top's ``func`` SDC with the tree taken as built and times setup at SS and hold at SS and FF, each in a session of its own in OpenSTA. Cells and nets carry 5% derates, the memories 10%.

.. list-table::
   :header-rows: 1

   * - Session
     - Worst slack
     - Total negative slack
   * - setup, SS
     - +29.35 ps
     - 0
   * - hold, SS
     - +19.1 ps
     - 0
   * - hold, FF
     - +10.02 ps
     - 0

The levels' own timing in the flow's final stage agrees in kind: the slice has +28.0 ps setup and +10.0 ps hold at FF, the top +33.4 ps and +10.3 ps, with the slices by their Liberty views. The sign-off command's whole runs in the release run gave +35.5 ps setup and +9.6 ps hold at FF at the slice, and +43.2 ps and +9.8 ps at the top.

Crossings
~~~~~~~~~

A crossing is a path between a register of the spine (or a block port) and a register of one slice. The table gives the worst path of each crossing in each session. No path runs between two slices.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - spine to slice 0
     - +308.00 ps
     - +109.62 ps (from ``scan_in[7]``)
     - +54.27 ps (from ``scan_in[7]``)
   * - slice 0 to spine
     - +190.38 ps
     - +25.77 ps
     - +11.18 ps
   * - spine to slice 1
     - +139.05 ps
     - +226.64 ps
     - +98.94 ps
   * - slice 1 to spine
     - +200.25 ps
     - +42.22 ps
     - +14.59 ps
   * - spine to slice 2
     - +290.27 ps (from ``scan_in[20]``)
     - +133.38 ps (from ``scan_in[23]``)
     - +66.21 ps
   * - slice 2 to spine
     - +278.59 ps
     - +29.47 ps
     - +13.12 ps
   * - spine to slice 3
     - +162.22 ps
     - +230.21 ps
     - +104.31 ps
   * - slice 3 to spine
     - +226.93 ps
     - +35.69 ps
     - +12.25 ps

Hold between neighbouring registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The thinnest crossings are the slices' outputs into the spine's skid and snoop FIFOs, where a port register of the slice drives a FIFO entry of the spine through a short path. Their launch and capture clock paths part at the H-tree's root buffer (``htree_root/Y``), so everything below it is uncommon and takes the derates. The tables list, for the worst path of each slice-to-spine crossing, the clock delay from the root to each register's clock pin and the reconvergence credit for the common part above it.

.. list-table:: Slice to spine, hold at FF
   :header-rows: 1

   * - Slice
     - Launch (slice) and capture (spine)
     - Launch uncommon
     - Capture uncommon
     - CRPR credit
     - Slack
   * - 0
     - ``u_bisnp_out.bisnp_msg[2]`` to ``u_egress.g_snoop[0].u_fifo.entry[2][2]``
     - 146.52 ps
     - 169.65 ps
     - 7.93 ps
     - +11.18 ps
   * - 1
     - ``u_mem_out.mem_rwd`` to ``u_memory0.g_skid[1].u_fifo.entry[3][128]``
     - 139.22 ps
     - 159.79 ps
     - 7.93 ps
     - +14.59 ps
   * - 2
     - ``u_bisnp_out.bisnp_msg[1]`` to ``u_egress.g_snoop[2].u_fifo.entry[2][1]``
     - 145.98 ps
     - 169.06 ps
     - 7.93 ps
     - +13.12 ps
   * - 3
     - ``u_mem_out.mem_hdr[35]`` to ``u_memory1.g_skid[1].u_fifo.entry[3][35]``
     - 137.90 ps
     - 166.89 ps
     - 7.93 ps
     - +12.25 ps

.. list-table:: Slice to spine, hold at SS
   :header-rows: 1

   * - Slice
     - Launch (slice) and capture (spine)
     - Launch uncommon
     - Capture uncommon
     - CRPR credit
     - Slack
   * - 0
     - ``u_bisnp_out.bisnp_msg[2]`` to ``u_egress.g_snoop[0].u_fifo.entry[2][2]``
     - 217.54 ps
     - 269.10 ps
     - 12.58 ps
     - +25.77 ps
   * - 1
     - ``u_mem_out.mem_rwd`` to ``u_memory0.g_skid[1].u_fifo.entry[3][128]``
     - 209.90 ps
     - 246.57 ps
     - 12.58 ps
     - +42.22 ps
   * - 2
     - ``u_bisnp_out.bisnp_msg[3]`` to ``u_egress.g_snoop[2].u_fifo.entry[1][3]``
     - 217.52 ps
     - 265.89 ps
     - 12.58 ps
     - +29.47 ps
   * - 3
     - ``u_mem_out.mem_hdr[59]`` to ``u_memory1.g_skid[1].u_fifo.entry[0][59]``
     - 209.49 ps
     - 251.77 ps
     - 12.58 ps
     - +35.69 ps

In every slice-to-spine case the spine's register sees the clock 20 to 29 ps after the slice's at FF, measured from the root. That spread and the derates on about 300 ps of uncommon clock path are what hold has to cover. Every crossing is above 10 ps at both corners. The spine-to-slice crossings have 54 ps or more at FF. The worst of them at slices 0 and 2 start at the scan inputs, which are timed from their port budget in ``func``.

Every clock gate is in the timed tree. The flat sessions find 13 gates, each with a clock arrival at its gated output and at every register behind it: the root gate of each slice (9,536 registers each) and the spine's nine gated groups (dispatch 546, egress 1,066, the two ingress queues 1,050 each, management 550, the two memory groups 1,182 each, router 25, window 184).

Insertion delay and skew
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Source
   * - insertion delay, latest arrival at any flop (SS, midway between early and late)
     - 650 ps
     - 386.6 ps
     - ``make check-clock``
   * - skew across the block
     - 120 ps
     - 36.7 ps (325.4 to 362.0 ps)
     - ``make check-clock``
   * - skew within a slice
     - 60 ps
     - 17.9 ps, the same in all four
     - ``make check-clock``
   * - spine registers, late arrival (SS / FF)
     -
     - 302.8 to 386.5 ps / 191.5 to 251.2 ps
     - top's final clock report
   * - slice registers, late arrival (SS / FF)
     -
     - 330.2 to 397.8 ps / 213.6 to 260.9 ps
     - top's final clock report

The slices' mean arrivals are 338.0 ps (slices 0 and 2) and 333.3 ps (slices 1 and 3), and the spine's is 346.6 ps. The spine's spread of 36.7 ps is the block's, since it holds both the gated groups behind the group delay buffers and the free registers.

Power
-----

Power is computed in OpenSTA at the typical corner, on the final netlists with the SS SPEF, with the RTL's activity on every register output, clock gate, memory output and input port from the bench's workload run. The full-load window is 4,800 cycles of sustained snoop traffic and the idle window 2,000 cycles with no traffic, both from the same run (``make check-idle-power``, and ``make power-by-level`` for the split). Macro power is the memories' Liberty figures, and the target counts standard cells only.

.. list-table:: Power by level and kind of cell (typical corner)
   :header-rows: 1

   * - Level
     - Kind
     - Full load
     - Idle
   * - four slices
     - clock tree and root gates
     - 25.094 mW
     - 0.419 mW
   * - four slices
     - registers
     - 56.497 mW
     - 0.176 mW
   * - four slices
     - combinational logic and buffers
     - 21.900 mW
     - 1.032 mW
   * - four slices
     - memories (estimate)
     - 160.398 mW
     - 5.156 mW
   * - top (spine)
     - clock tree, H-tree and gates
     - 3.633 mW
     - 0.646 mW
   * - top (spine)
     - registers
     - 6.195 mW
     - 0.459 mW
   * - top (spine)
     - combinational logic and buffers
     - 1.857 mW
     - 0.030 mW
   * - block
     - standard cells
     - 115.174 mW
     - 2.763 mW
   * - block
     - all, memories included
     - 275.481 mW
     - 7.915 mW

The parts add up to the block's total within 0.1 mW (``scripts/power_by_level.py`` checks 0.1%). The idle check's own standard-cell figure is 115.083 mW at load, 0.09 mW under the sum of the kinds, because it takes the block's groups as OpenSTA forms them and this split classes a cell by its name and master. Clock cells are the gates and the buffers that the tree builder and the H-tree script name. The memories' idle figure is their leakage. The sign-off command's own power check uses fixed memory figures from its configuration instead (3.0 mW for each 256x128 macro and 1.5 mW for each register file), so its block total differs.

The idle share is 2.4% (2.759 mW of 115.083 mW) against the limit of 15%. At idle every slice's root gate and every gated group of the spine is closed, so what remains is leakage and the clock ahead of the gates.
