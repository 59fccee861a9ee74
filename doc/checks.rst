Check scripts
=============

Sign-off judges each level on its own. A few things it cannot see need the two levels together, a simulation of our own or a target of the specification that it has no check for, and the scripts in ``scripts/checks/`` cover those. Their make targets are in ``scripts/checks.mk``, and the simulator's command lines are in ``tools/checks.mk``. Every target script prints ``FIGURE name value`` and then ``PASS`` or ``FAIL`` against a limit from ``scripts/checks/targets.toml``, which names the section of the specification or plan that sets it.

Each script ends with 0 when everything holds, 1 on a miss, which it prints as a ``MISS`` line or a ``FAIL`` verdict, and 2 when it cannot judge (a missing file, an unread line, a report section that is not there, a simulation that stops early or runs past its time limit). Exit 2 is never a pass. ``make checks-fail`` runs every script on its bad case from ``tests/cases/`` and fails unless each one ends with 1 and prints its miss.

Scripts
-------

.. list-table::
   :header-rows: 1

   * - Script and target
     - What it checks
     - Inputs
     - Limit of the method
     - Bad case
   * - ``scan_shift.py``, ``check-scan-slice`` and ``check-scan-top``
     - A random pattern is shifted through every chain with ``scan_en`` high. Each scan output must give back its input, delayed by the chain's length and inverted by its parity, for 96 cycles after the chain fills. The slice has 8 chains and the top 36. A top chain that passes through a slice adds that slice chain's length and parity.
     - Final netlists, the chain descriptions that scan stitching writes (``scan_chains.json`` of each level), the macro models in ``macros/`` and the kit's cell models where they lie. Low and super-low threshold cells are modelled by their regular twins, because the kit ships models of the regular cells only.
     - Four-state simulation without the cells' timing, so only the order and polarity of each chain are checked. Capture is not exercised.
     - ``check_scan_chains.v``: chain 1 takes its output after the first of its two flops
   * - ``reset_outputs.py`` with ``reset_outputs_tb.sv``, ``check-reset``
     - The RTL of ``qsf_top`` runs in four states with ``rst_n`` low for the minimum 16 cycles and every input idle and known. For 600 cycles after that (past the 256 cycles of initialization), no valid or credit output may be unknown, and ``memN_rwd`` may not be unknown while its valid is high.
     - RTL, macro models, the kit's model of the clock-gate cell
     - The RTL's assertions and its unique and priority checks run too, and one that fires ends the simulation with an error, which fails the check.
     - ``check_reset_top.sv``: ``host_rwd_credit`` comes from a register that reset never reaches
   * - ``flat_timing.tcl`` and ``flat_timing.py``, ``check-flat-timing``
     - Both final netlists are linked flat. Each slice instance takes the slice's SPEF by its path, and the top its own SPEF. The top's function-mode SDC is read with the tree taken as built, and clocks are propagated. Setup at SS, hold at SS and hold at FF each run in a session of their own. The report gives the worst and total negative slack, the worst path of every crossing between the levels with both clock paths, and every clock gate of both levels with the registers behind it (see Flat timing below).
     - Final netlists and SPEF of both levels, ``constraints/qsf_top_func.sdc``, the flow's library lists
     - The port budgets take the mean clock arrival of every register of the block, slices included, where the top's own run sees only its own registers. The memories keep the 10% derate of the slice constraints.
     - ``check_flat_*``: four slices in a row on a 120 ps clock. ``check_flat_gate_*``: slice root gates with the enable tied high, which leaves them out of the timed tree
   * - ``clock_tree.py``, ``check-clock``
     - Insertion delay (latest late arrival at any flop), skew across the block and skew within each slice. Skew is the spread of each flop's arrival midway between early and late, so the derates are not counted as skew.
     - Clock arrivals that the SS setup session writes for every flop's clock pin
     - The spread over all flops is stricter than skew between related flops. Macro clock pins are counted but not judged.
     - ``check_clock_arrivals.txt``: 660 ps insertion and 73 ps within one slice
   * - ``hold_buffers.py``, ``check-hold-buffers``
     - Area of the buffers that hold repair inserted against the standard-cell area of the block (four slices and the top, macros, taps, fill and decap left out).
     - Final netlists and the cell LEFs. Hold buffers are found by their instance name prefix (``HOLD_PREFIX``, ``hold`` by default), or as the buffers that are new against the netlists from ahead of hold repair (``--slice-before``, ``--top-before``).
     - When no cell has the prefix, the script cannot judge and says so, rather than report zero.
     - ``check_cells_*.v``: a hold buffer of 38% of the cell area
   * - ``slvt_cells.py``, ``check-slvt``
     - Share of cells whose master ends in ``_SL``, over the standard cells of the block.
     - Final netlists
     -
     - ``check_cells_*.v``: 57% super-low threshold cells
   * - ``ir_drop.py``, ``check-ir``
     - The static drop of each level as sign-off reports it, and the sum of the two on each rail, against 1% for the slice, 2% for the top and 3% together.
     - ``report.json`` of each level's whole sign-off run
     - Where a report names no rail, its worst net stands for both rails, which overstates the sum.
     - ``check_ir_*.json``: 2.4% on the top's VSS
   * - ``window_monitor.sv`` and ``window_grant.py``, ``check-window``
     - A monitor bound into the window unit measures the cycles from each new window request to its grant at the slice ports of the spine, for requests with no competing slice and a host below its limit. Two registers inside the slice (request and capture) are added. The RTL bound assertion must not fire either.
     - The testbench in Verilator, runs ``workload``, ``latency``, ``random:2`` and ``conflict``
     - Measured on the RTL only. Requests that compete with another slice are counted but not judged.
     - ``check_window_bench.log``: five cycles
   * - ``idle_power.py`` with ``idle_power.tcl`` and ``power_activity_tb.sv``, ``check-idle-power``
     - Standard-cell power in the idle window of the workload run against the load window (see Idle power below)
     - Final netlists and SPEF of both levels, ``constraints/qsf_top_func.sdc``, the testbench built for SAIF
     - RTL activity on registers, clock gates, memory outputs and input ports, propagated through the rest. No glitches.
     - ``check_idle_*``: a clock gate that never closes, 100% of full load
   * - ``port_trace.sv`` and ``port_trace.py``, ``check-port-trace``
     - Every bench run of the sign-off list and two slow-host runs are simulated twice, on the design's RTL and on release 1.1's RTL as it was rolled in (commit b23f7eb, ``TRACE_REF``) with release 2.0's two functional mends patched in (``reference_mends.patch``, in which a request replayed from its victim's list evicts the victim past its own line's entry, and Req and RwD heads take turns at dispatch), with the same testbench. A module bound into ``qsf_top`` writes the values of every block port and every spine-slice wire in each cycle in which one changes, and the two traces must be equal, cycle for cycle. Retimed RTL must pass it, since no port may show a moved cycle.
     - RTL of both versions, the testbench in Verilator
     - Only the runs listed are compared, so a difference that none of them reaches goes unseen. Values inside the levels are not compared.
     - ``check_trace_moved.txt`` against ``check_trace_reference.txt``: one change a cycle late
   * - ``bench-patches`` with ``tests/patches/*.patch``
     - Bench cases that the held testbench does not have yet, for mutants that survive in retimed logic. Each patch is applied to a copy of the testbench, and the runs it adds must pass on the design's RTL and on release 1.1's.
     - RTL of both versions, the patched testbench copies
     - The held testbench does not run these cases, so sign-off's mutant check does not see them.
     - a copy of the RTL with the surviving change made by hand fails ``ecc_sweep`` (``runs/rtl_changes.rst``)
   * - ``floorplan_targets.py``, ``check-floorplan-targets``
     - Runs the floorplan check on the placed slice and on the top's final layout, and states slice utilization at placement and the widest channel between two slices.
     - Placed slice DEF, final top DEF, slice LEF
     - Utilization is judged at placement, where the specification sets the start value. It is 62% within the floorplan check's tolerance of 1%.
     - ``bad_slice.def`` and ``bad_top.def``: the floorplan check's own cases

Flat timing
-----------

The crossings are the paths from the spine into each slice, from each slice into the spine, and from every slice into every other. The spine's side of a crossing is its registers and the block's ports. We pick paths by their registers rather than by the slice's pins, because a hierarchical pin between two slices is also the other slice's pin on the same net. Each crossing is a path group (``group_path``) defined before the first timing update, so that one search serves the worst slack and all 20 crossings. The worst path of each group is kept in the session's report with both clock paths expanded.

``flat_timing.py`` prints one table row for each crossing that has a path:

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - slack
     - Worst slack of the crossing in the session
   * - launch register, capture register
     - Startpoint and endpoint of that path
   * - common point
     - Last pin that the launch and capture clock paths share, where the two part. A path from an input port has none.
   * - launch uncommon, capture uncommon
     - Clock delay from the common point to each register's clock pin, as the report gives it (early or late as the check takes it)
   * - crpr credit
     - Reconvergence pessimism that the analysis gives back, which is the early-late spread up to the common point

Every clock-gating cell (``ICG*``) of both levels is listed with its level and the registers behind it, which are the registers in the fanout of its gated clock. A gate is timed when its gated clock carries an early and a late rising arrival and every register behind it has both too. An untimed gate is a miss, and so is a run of the block's netlists that finds no gate at one of the levels. Note that sta passes no rising edge through an ICG whose enable or scan enable is held at 1, so such a gate drops out of the tree without a warning and its registers are left unconstrained. On the first full pass's results the check finds 13 gates, all timed: the root gate of each slice with 9,536 of the slice's 9,555 registers and memories behind it, and the spine's nine gated groups with 6,835 of its 7,143.

Each session takes one thread and about 6.9 GiB, and took 12.2 to 12.7 minutes with the three running side by side (``make -j3 check-flat-timing`` on the first full pass's results). Most of that is the first timing update, which the mean-arrival port budgets of the SDC start while it is read, and the update of the worst slack. The crossings and gates add under a minute. Before the crossings became path groups, each ``report_checks`` with its register lists searched the block again, for about 2.3 minutes each, and the sessions of the first full pass took 45 to 54 minutes. The session's limit (``FLAT_TIMEOUT``) is 40 minutes. The three sessions together need about 21 GiB, so they should run side by side only when no sign-off run shares the machine.

Idle power
----------

The specification allows the standard cells at most 15% of their full-load power while the block is idle. Sign-off's power check reads only the load window of the workload run, so ``idle_power.py`` with ``idle_power.tcl`` (``check-idle-power``) measures both windows that the run prints (``load_start_ns`` to ``load_end_ns`` and ``idle_start_ns`` to ``idle_end_ns``).

The activity comes from the RTL. ``power_activity_tb.sv`` wraps the testbench and writes SAIF over one window, and the make rule builds it in Verilator with tracing switched on, so the testbench itself never writes a file. The script first runs the workload without a window for its figures and its verdict, then once for each window. Synthesis keeps every register by its RTL name, so the RTL's activity lands directly on the netlists:

.. list-table::
   :header-rows: 1

   * - Annotated pin
     - Netlist name (example)
     - RTL signal
   * - Register output
     - ``u_slice0/u_tracker.line[5]$_DFFE_PP_/QN``
     - ``u_slice0.u_tracker.line[5]``, with the complement's duty on a ``QN``
   * - Clock gate
     - ``u_slice0/u_control.u_root_gate.u_icg/GCLK`` and ``/ENA``
     - the same pins of the gate's model
   * - Memory output
     - ``u_slice0/u_directory.g_bank[0].g_macro[0].u_sram.u_macro/rd_out[5]``
     - the memory model's output
   * - Input port
     - ``host_req_valid``
     - the port of ``qsf_top``

Everything else takes the activity that sta propagates through the logic. Power is then found at the corner of the target (SS, 0.63 V, 100 C), with the SS libraries of the three threshold flavours, the top's function-mode SDC with propagated clocks, and the slow-corner parasitics of both levels (each slice instance reads the slice's SPEF by its path). Standard-cell power is the design's total less the 40 memory instances, whose power ``report_power -instances`` gives. Taps and fill have no Liberty and count nothing.

The script cannot judge, and ends with 2, when the workload run fails or lacks a window figure, when a SAIF file does not end at its window's end or holds a clock count more than 1% off the window's length, when more than 1% of the register outputs or any clock gate finds no activity, or when a netlist cell other than taps and fill has no Liberty. It prints the annotation of every group for each window.

Two limits of the method are worth knowing. Glitches are not counted, as in sign-off. The simulator's SAIF counts a net that is high when its window opens as one transition, which overstates such a net by at most one transition in the window (2,000 cycles for the idle window).

The bad case ``check_idle_*`` is a slice whose clock gate never closes, so its counter runs on when the block is idle (its SAIF files are written by ``check_idle_saif.py``). Idle power there equals full load.

Inputs
------

The final results of the back end are named by make variables, so that a run can point the checks at other files:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``SLICE_FINAL_NETLIST``, ``TOP_FINAL_NETLIST``
     - ``build/qsf_slice/6_final.v``, ``build/qsf_top/6_final.v``
   * - ``SLICE_SPEF``, ``TOP_SPEF``
     - ``build/qsf_slice/6_final_slow.spef``, ``build/qsf_top/6_final_slow.spef`` (the flow extracts both corners with the same rules)
   * - ``TOP_FINAL_DEF``, ``SLICE_PLACED_DEF``
     - ``build/qsf_top/6_final.def``, ``build/qsf_slice/3_3_detail.def``
   * - ``SLICE_CHAINS``, ``TOP_CHAINS``
     - ``build/qsf_slice/scan_chains.json``, ``build/qsf_top/scan_chains.json``
   * - ``SLICE_SIGNOFF``, ``TOP_SIGNOFF``
     - ``build/signoff/qsf_slice/report.json``, ``build/signoff/qsf_top/report.json``

A chain description lists each chain with its ``scan_in`` and ``scan_out`` bits, its ``length`` in flops and its inversion parity (``inverted``, ``parity`` or ``inversions``). A top chain through a slice also has ``through``, with the slice ``instance`` and the slice chain's ``scan_in``, and its own length and parity then count the top's flops and inversions alone:

.. code-block:: json

   {"chains": [
     {"scan_in": "scan_in[0]", "scan_out": "scan_out[0]", "length": 0, "inverted": 0,
      "through": {"instance": "u_slice0", "scan_in": "scan_in[0]"}},
     {"scan_in": "scan_in[32]", "scan_out": "scan_out[32]", "length": 512, "inverted": 0}
   ]}
