Slice port budgets for 769 ps
=============================

The slice SDC still split each spine-slice crossing as release 1.0 did for 833 ps, with an input delay of 450 ps and an output delay of 550 ps. At 769 ps that leaves the slice 294 ps for an input and 194 ps for an output. Release 1.1's routed slice needs 298 ps at its worst input (``req_hdr[2]``) and 224 ps at its worst chain tail (``scan_out[7]``), so its ports would miss by 4 and 30 ps against those budgets. The crossings themselves still fit, with at least +34 ps in flat timing. We measured both sides of every slice port on release 1.1's layout at 769 ps and split each crossing again, as the constraints document lays out (slice ports). The new budgets are 445 ps for every input, 515 ps for every functional output and 440 ps for ``scan_out``.

Inputs were release 1.1's final results: ``6_final.v`` and ``6_final_slow.spef`` of the ECO build of ``qsf_slice`` and ``qsf_top``. The flat sessions read a copy of ``constraints/qsf_top_func.sdc`` at 769 ps, which differs from release 1.1's only in the period and the reset's bound. ``constraints/crossing_split.tcl`` reads the same netlists at SS and writes, for every slice port, the arrival at its boundary cell from the mean clock arrival of that slice's registers and the worst slack there. Its flat slacks equal the crossing slacks of the flat timing check to the hundredth of a ps. The commands were, with ``R`` the release 1.1 ECO build and ``PLATFORM_DIR`` set::

    make -j3 CHECKS=build/slice_budgets/checks SLICE_FINAL_NETLIST=$R/qsf_slice/6_final.v \
      TOP_FINAL_NETLIST=$R/qsf_top/6_final.v SLICE_SPEF=$R/qsf_slice/6_final_slow.spef \
      TOP_SPEF=$R/qsf_top/6_final_slow.spef TOP_SDC=build/slice_budgets/qsf_top_func_769.sdc \
      FLAT_TIMEOUT="3600 /usr/bin/time -v" check-flat-timing

    SLICE_NETLIST=$R/qsf_slice/6_final.v SLICE_SPEF=$R/qsf_slice/6_final_slow.spef \
      TOP_NETLIST=$R/qsf_top/6_final.v TOP_SPEF=$R/qsf_top/6_final_slow.spef \
      SDC=build/slice_budgets/qsf_top_func_769.sdc FROM_PORTS="mem0_ready mem1_ready" \
      REPORT=build/slice_budgets/split_flat.txt sta -threads 1 -no_init -exit constraints/crossing_split.tcl

    SLICE_NETLIST=$R/qsf_slice/6_final.v SLICE_SPEF=$R/qsf_slice/6_final_slow.spef \
      SDC=constraints/qsf_slice_func.sdc REPORT=build/slice_budgets/split_slice_new.txt \
      sta -threads 1 -no_init -exit constraints/crossing_split.tcl

The slice alone was also read against the old budgets (the slice SDC at 769 ps with 450 and 550 ps). The flat split session took 17 min 46 s and 7.4 GiB, and each slice session about 3 min and 1.5 GiB.

Crossings at 769 ps
-------------------

Every crossing lost exactly the 64 ps of the shorter period, and all still pass. The sides are the worst port of each crossing, from the mean clock arrival of that slice's registers. Slack and the slice's flat side include the 12.58 ps credit for the common clock path above ``htree_root``.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Flat slack at 833 ps
     - Flat slack at 769 ps
     - Spine's side (worst port)
     - Slice's side, flat (worst port)
   * - spine to slice 0
     - +333.07
     - +269.07
     - 251 ps (``mem_credit``)
     - 277 ps (``scan_in[0]``)
   * - spine to slice 1
     - +98.17
     - +34.17
     - 439 ps (``req_hdr[71]``)
     - 292 ps (``req_hdr[2]``)
   * - spine to slice 2
     - +288.36
     - +224.36
     - 299 ps (``mem_credit``)
     - 280 ps (``scan_in[0]``)
   * - spine to slice 3
     - +144.62
     - +80.62
     - 426 ps (``req_hdr[35]``)
     - 286 ps (``req_hdr[2]``)
   * - slice 0 to spine
     - +147.72
     - +83.72
     - 485 ps (``mem_valid``)
     - 202 ps (``rwd_credit``), 244 ps (``scan_out[7]``)
   * - slice 1 to spine
     - +149.78
     - +85.78
     - 473 ps (``mem_valid``)
     - 202 ps (``mem_hdr[98]``), 238 ps (``scan_out[7]``)
   * - slice 2 to spine
     - +229.39
     - +165.39
     - 389 ps (``mem_valid``)
     - 202 ps (``rwd_credit``), 238 ps (``scan_out[7]``)
   * - slice 3 to spine
     - +176.28
     - +112.28
     - 447 ps (``mem_valid``), 375 ps (``scan_out[5]``)
     - 202 ps (``mem_hdr[98]``), 238 ps (``scan_out[7]``)

The 833 ps column is release 1.1's own flat timing run. No path joins two slices. The worst flat setup path of the block is inside the slices (-41.56 ps, total -15,173.80 ps), which the release 2.0 slice must close on its own, and the same -41.57 ps shows in the slice alone. Flat hold is unchanged at +17.99 ps (SS) and +9.66 ps (FF), since no hold check depends on the period.

New split
---------

.. list-table::
   :header-rows: 1

   * - Ports
     - Spine's side, worst
     - Slice's side, worst (flat / alone)
     - Old SDC delay
     - New SDC delay
     - Slice's worst port slack, old / new
   * - every input
     - 439 ps
     - 292 / 298 ps
     - 450 ps
     - 445 ps
     - -4.19 / +0.81 ps (``req_hdr[2]``)
   * - every output but ``scan_out``
     - 485 ps
     - 202 / 189 ps
     - 550 ps
     - 515 ps
     - +5.31 / +40.31 ps (``mem_hdr[98]``)
   * - ``scan_out``
     - 375 ps
     - 244 / 224 ps
     - 550 ps
     - 440 ps
     - -30.19 / +79.81 ps (``scan_out[7]``)

``signoff/qsf_slice_1300.toml`` gives the same figures as the SDC (the ``*`` entry with 0.445 and 0.440 ns, and a tighter 0.515 ns entry for the functional outputs). An early sign-off run on release 1.1's slice DEF judged the new constraints against it::

    signoff run signoff/qsf_slice_1300.toml --early $R/qsf_slice/6_final.def --out build/slice_budgets/signoff_early -j 4

    PASS  exceptions   3 of 3 items passed, 333 s
    PASS  constrained  19 of 19 items passed, 334 s
    PASS  sdc          20 of 20 items passed, 334 s
    SIGNOFF PARTIAL qsf_slice_1300 (not signed off): 5 passed; ...

The top's scan shares stay at 100 ps.

Memory ready inputs
-------------------

``mem0_ready`` and ``mem1_ready`` have an input delay of 450 ps, which leaves 769 - 25 - 450 = 294 ps inside. Release 1.1's layout does not fit it. In the flat block at 769 ps the worst path from ``mem1_ready`` (into ``u_spine.u_memory1.g_skid[1].u_fifo.count[1]``) has -10.06 ps and the one from ``mem0_ready`` -7.12 ps, so they use 304 and 301 ps::

    450.00  809.27 v input external delay
     52.33  862.78 v port_buffer3297/Y (BUFx4_ASAP7_75t_R)
    ...
      0.04 1029.14 ^ u_spine.u_memory1.g_skid[1].u_fifo.count[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
      0.42 1078.67 ^ u_spine.u_memory1.g_skid[1].u_fifo.count[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    -34.59 1019.08   library setup time

Of the 304 ps, 220 ps is the port buffer and eight cells of logic, 35 ps is setup and 50 ps is the capture clock of the memory 1 group arriving early against the reference register. The flat session counts from a slice register (``u_slice0/u_pipeline.check_stage[77]``), because its mean takes in every register of the block. The top's own sign-off counts from a spine register, and in release 1.1's run at 833 ps it found the same input at +43.18 ps into ``u_spine.u_memory1.mem_hdr[70]``, which is 315 ps used and -20.82 ps at 769 ps. The RTL was left as it is, so the release 2.0 layout must gain 10 to 21 ps on these paths, for example by clocking the memory groups' port registers nearer the mean.

What was not checked
--------------------

No full or slack sign-off run was made on the new budgets. Release 1.1's slice misses 769 ps inside by 41.57 ps, so a slack run on it fails whatever the budgets say. The port slacks above come from our own session on the flow's SPEF, not from sign-off's fresh extraction, and the early run has ideal clocks and no parasitics, so it judged the constraints only. Only SS setup was split. Hold was not split, as before. The first slice-alone session on the old budgets stopped with a Tcl error after ``crossing_split.tcl`` had been edited while it ran; a second session of the same script, sourced through a ``catch`` wrapper, completed and gave the old figures above.
