Idle power and scan shift, first runs on routed netlists
========================================================

The idle power check (see *Check scripts*, Idle power) and the scan shift check were run for the first time on routed netlists. Both used the development run of the back end, because the final netlists of both levels were being rebuilt at the time. The RTL was at 2cc99f7 for both levels, and the testbench was built for SAIF from the same tree.

Inputs
------

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Parasitics
     - Chains
   * - qsf_slice
     - ``build/backend/dev/qsf_slice/6_final.v``
     - ``6_final_slow.spef`` of the same run, read for each of the four instances
     - ``scan_chains.json`` of the same run
   * - qsf_top
     - written from ``build/backend/dev/qsf_top/5_2_route.odb`` (``read_db``, ``write_verilog``), since the top had no final stage yet
     - none: extraction of that route stops on 8 layout faults (wires of one net touching another), so the top has pin loads only
     - traced from the same database with ``trace_chains`` of ``flow/common/scan_stitch.tcl``, as the final stage does

The scan check was also run on the rebuilt final slice (``build/qsf_slice/6_final.v`` of 16:04). The rebuilt top (``build/qsf_top/6_final.v`` and its ``scan_chains.json``) did not exist by the end of this work, so neither check has run on it.

Idle power
----------

The workload run passed and gave a full-load window of 4,800 cycles (2,399.9 to 6,398.3 ns) and an idle window of 2,000 cycles (7,385.4 to 9,051.4 ns). Every register output of both levels found its RTL activity, and so did every clock gate, memory output and input port:

.. code-block:: text

   idle_power: load annotation: register outputs 45279 of 45279 (slices 38136 of 38136, top 7143 of 7143),
     clock gates 13 of 13, memory outputs 4608 of 4608, input ports 332 of 332
   idle_power: load window: standard cells 111.797 mW (sequential 63.053, combinational 22.217, clock 26.613 mW by group),
     memories 160.457 mW left out, total 272.254 mW
   idle_power: idle window: standard cells 2.483 mW (sequential 0.669, combinational 1.101, clock 0.716 mW by group),
     memories 5.156 mW left out, total 7.639 mW
   FIGURE idle_power_pct 2.22
   PASS

.. list-table::
   :header-rows: 1

   * - Standard cells
     - Full load (mW)
     - Idle (mW)
   * - Sequential
     - 63.05
     - 0.67
   * - Combinational
     - 22.22
     - 1.10
   * - Clock network
     - 26.61
     - 0.72
   * - Total
     - 111.80
     - 2.48 (2.22%)

In the idle window every one of the 13 clock gates is closed for all 2,000 cycles, so the clock only runs in the top's tree ahead of the gates. Leakage makes 1.11 mW of the idle figure. The memories' 5.16 mW of leakage is left out, as the target counts standard cells only. The session took 12.8 minutes on one thread, of which reading the slice's SPEF four times took 2.8 and each window about 5.

The check was run once more with the rebuilt final slice (``build/qsf_slice/6_final.v`` and its SPEF, 16:04) in place of the development slice, under the same top. It gave 2.31% (111.70 mW at full load, 2.58 mW idle), with all 45,323 register outputs annotated. The idle clock network rose from 0.72 to 0.95 mW and the memories' idle power from 5.16 to 18.07 mW, and the whole rise is in one directory memory of each slice (``u_directory.g_bank[0].g_macro[2].u_sram.u_macro``, 0.13 to 3.36 mW each). Its clock keeps running in the idle window, which fits the one memory clock pin of that rebuild that the equivalence check found on the ungated tree. The target counts standard cells only, so this does not move the figure, but it costs about 13 mW of idle memory power.

Scan shift
----------

The first run on the development slice stopped before simulating: the routed netlist holds fill and tap cells, which the kit's cell models leave out. The script now gives each of them an empty module, since they carry only the rails. After that every chain came out as shifted in:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Flops a chain
     - Shift cycles
     - Wall time
     - Verdict
   * - development slice
     - 8
     - 1,191 (two, inverted) and 1,192
     - 1,288
     - 2.6 s
     - pass
   * - rebuilt final slice
     - 8
     - 1,193 (seven, inverted) and 1,194
     - 1,290
     - 1.8 s
     - pass
   * - development top
     - 36: 32 through the slices with no top flop, 4 in the spine
     - 1,191 to 1,192 through the slices, 1,785 (inverted) and 1,786 in the spine
     - 1,882
     - 3.0 s
     - pass

Times are for the simulator with two threads and include the build of the harness. The bad cases of every check still end with a miss (``make checks-fail``).

What is open
------------

Both checks must run again on the rebuilt final netlists of both levels (``make check-idle-power`` and ``make check-scan``). The top's idle figure here has no parasitics, which leaves out the wire load of the top's clock tree, the part of the clock that still runs in the idle window. The scan check judges the order and polarity of each chain only, without the cells' timing.
