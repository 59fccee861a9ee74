Release 1.1: make signoff at fbd45cf
====================================

Record runs
-----------

The record check of a release run compares its figures with ``runs/signoff.csv``. The rows of ``qsf_slice_eco`` came from the third whole slice run on the kept ECO layout (2026-12-25, 03:24 to 04:22 UTC, ``--record``) and those of ``qsf_top_eco`` from the first whole top run on the same build (05:50 to 07:04 UTC, ``--record``), both in ``runs/eco_flow.rst``. Both were committed in fbd45cf.

The release run
---------------

One ``make signoff`` was started from a fresh clone of fbd45cf, with an empty build folder (a link to a new folder under ``/var/cache``) and the thread count pinned::

    make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release

It ran from 07:11:39 to 10:28:36 UTC (3 h 17 min) and ended with status 0. The CI pre-check of the same commit ran beside it for its first 58 minutes, and passed (status 0).

.. list-table::
   :header-rows: 1

   * - Part
     - Time (UTC)
   * - release 1.0, both levels to the final database
     - 07:11 to 07:20
   * - ECO: patched sources, slice synthesis to final stage, top reports, then the hand-off views of both levels four rules at a time
     - 07:20 to 07:33
   * - read-back of the ECO's hand-off views (``make handoff-check-eco``)
     - 07:33 to 07:35
   * - sign-off command, whole, ``qsf_slice_eco``
     - 07:35 to 08:17
   * - sign-off command, whole, ``qsf_top_eco``
     - 08:17 to 09:41
   * - ``make checks`` on the ECO's layouts, three at a time
     - 09:41 to 10:29

The run rebuilt the layouts that were signed off before it, byte for byte: release 1.0's final slice and top DEF (sha256 df3b0668... and 69869729...) and the ECO slice's (3da69944...) equal those of the ECO's build of cc8fabc, on which the record runs were made. The ECO slice built a second time at ``THREADS=8`` in another folder gave the same DEF as well.

Verdicts, as the command printed them::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS qsf_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       22 of 22 items passed, 207 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS qsf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both reports carry ``"release": true`` and an empty list of checks not run. ``signoff/pending`` holds one row of the project's own, ``targets/qsf_slice_eco/victim_path_slack``, which names no check of the sign-off command: the victim path target of the specification (review row R15), missed (``runs/eco_flow.rst``).

Figures of the sign-off command (``build/signoff/LEVEL/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qsf_slice_eco``
     - ``qsf_top_eco``
   * - setup at SS, ``func``
     - +24.5 ps (``u_directory.set_data[501]`` to ``u_pipeline.u_lookup.victim_tag[32]``)
     - +43.2 ps (``rst_n`` to the reset synchronizer's first stage, as budgeted at the port)
   * - hold at FF, ``func`` and ``shift``
     - +9.7 ps (``u_mem_out.mem_hdr[104]`` to ``u_retry.node_rwd[58]``)
     - +9.8 ps (``u_spine.u_memory1.mem_hdr[96]`` to a skid FIFO entry)
   * - hold at SS
     - +25.5 ps
     - +21.2 ps
   * - static IR drop, VDD and VSS
     - 0.633% and 0.623% (at most 1%)
     - 1.467% and 1.924% (at most 2%)
   * - lines and branches covered
     - 100% and 99.01%
     - 99.72% and 99.01%
   * - mutants caught, all and control
     - 29 of 30 and 19 of 20
     - 28 of 30 and 17 of 20
   * - DRC deck
     - 0 judged markers, on 62 of 306 windows
     - 0 judged markers, on 312 of 1,560 windows
   * - frozen against release 1.0
     - pins, pin order and outline (3 of 3)
     - netlist, placement, pins, pin order, outline and every layer M1 to M9 (22 of 22)
   * - goals
     - workload rate 1.0 of release 1.0's (within 2%), outline
     - request to memory 10 cycles (at most 11), snoop round-trip use 0.975 (at least 0.95), workload rate 1.0 of release 1.0's, outline

The project's checks
--------------------

Every target of ``make checks`` passed on the ECO's layouts, with the slice's utilization stated and not judged (``--released-outline``, since the outline is release 1.0's). The figures equal those of the same checks on the ECO's build of cc8fabc (``runs/eco_flow.rst``).

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - ``check-scan``
     - 8 slice chains and 36 top chains, 96 bits out as shifted in on each
   * - ``check-reset``
     - 9 control outputs known in each of 600 cycles after reset
   * - ``check-flat-timing``
     - setup +22.44 ps at SS, hold +17.99 ps at SS and +9.66 ps at FF; worst crossing at FF slice 0 into the spine (``u_window.win_rel_host[1]`` to ``u_spine.u_window.release_host[1]``)
   * - ``check-clock``
     - insertion 386.63 ps, skew 39.66 ps across the block and 20.95 ps within a slice
   * - ``check-hold-buffers``
     - 0.93% of cell area
   * - ``check-slvt``
     - 20.61% (66,107 of 320,722 cells)
   * - ``check-ir``
     - slice 0.63%, top 1.92%, together 2.10% (VDD) and 2.55% (VSS), at most 3%
   * - ``check-window``
     - 4 cycles
   * - ``check-floorplan-targets``
     - slice utilization 71.91% at placement, stated; channels 9.82 um
   * - ``check-idle-power``
     - 2.92% (3.454 mW idle against 118.225 mW at full load)

The read-back of the ECO's hand-off views (``make handoff-check-eco``) passed in the same run: the abstracts, layouts, Liberty views at three corners, netlists and typical SPEF of both levels read back and agreed, and each of the four hand-off SDC files stood alone in OpenSTA with its reference pin clocked.

What was left out
-----------------

- The sign-off command's DRC deck ran on a sample of windows at each level (62 of 306 at the slice, 312 of 1,560 at the top); the other windows were not checked in this run.
- The SRAM macros are black boxes in DRC and LVS, and their timing and power rest on typical-only views with a 10% derate, so every figure through them is an estimate.
- At the slice, 1,362 of 31,411 compare points of the sign-off rtl check rest on 20,000 random cycles; the ECO's equivalence check (``make eco-equivalence``, in CI) proves the final slice netlist equal to the patched RTL.
- The isolation runs of release 1.1 (``make bench-isolation``, ``make check-isolation``) are not part of ``make signoff``; their record is ``runs/slow_host_isolation.rst``.
- ``make power-by-level`` was not run in the release clone; it ran on the ECO's build of cc8fabc, whose layouts equal this run's (``doc/timing_and_power.rst``).
- The slice's utilization (71.91% at placement) is stated and not judged, since the ECO keeps release 1.0's outline.
- The victim path target (R15) is missed: +24.5 ps against release 1.0's +35.5 ps at sign-off, in ``signoff/pending``.
- Hold at FF stays thin inside each level (+9.7 ps in the slice, +9.8 ps at the top, +9.66 ps flat), though every target holds.
