Release 1.0: make signoff at 38f9780
====================================

Record run at the top
---------------------

Before the release run, the sign-off command ran whole at the top on the clean build of 0f9f253, in the same clone as the slice's run (``runs/clean_signoff_run.rst``), with ``signoff run signoff/qsf_top.toml -j 8 --record``, from 15:40 to 16:46 UTC (65 minutes, its DRC deck 62 of them)::

    SIGNOFF PASS qsf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It wrote the top's rows of ``runs/signoff.csv`` (0fcd7af): setup +43.2 ps at SS, hold +9.8 ps at FF, cell area 5,087 um2, power 369.95 mW, wire length 350,489 um. Both levels' rows then came from the clean build.

The release run
---------------

The hand-off SDC change (38f9780, ``runs/handoff_views.rst``) was committed next, and one ``make signoff`` was started from a fresh clone of 38f9780 with an empty build folder::

    make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release

It ran from 16:51:03 to 19:35:55 UTC (2 h 45 min) and ended with status 0. The CI pre-check of the same commit ran beside it for its first 46 minutes.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (UTC)
   * - both levels to the final database, then the hand-off views four rules at a time
     - 16:51 to 17:12
   * - sign-off command, whole, ``qsf_slice``
     - 17:12 to 17:50
   * - sign-off command, whole, ``qsf_top``
     - 17:50 to 18:57
   * - ``make checks``, three at a time
     - 18:57 to 19:36

The final netlists are equal by md5 to those of the clean build of 0f9f253 (slice 85fd6798..., top 30ffe6dc...), so the record figures were compared with the same layout.

Verdicts, as the command printed them::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS qsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS qsf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and an empty list of checks not run. ``signoff/pending`` is empty.

Figures of the sign-off command (``build/signoff/LEVEL/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qsf_slice``
     - ``qsf_top``
   * - setup at SS, ``func``
     - +35.5 ps (``u_directory.set_data[479]`` to ``u_pipeline.u_lookup.victim_tag[30]``)
     - +43.2 ps (``mem1_ready`` to ``u_spine.u_memory1.mem_hdr[70]``)
   * - hold at FF, ``func`` and ``shift``
     - +9.6 ps (``u_mem_out.mem_hdr[13]`` to ``mem_hdr[30]``, scan input)
     - +9.8 ps (``u_spine.u_memory1.mem_hdr[96]`` to a skid FIFO entry, scan input)
   * - hold at SS
     - +27.1 ps
     - +21.2 ps
   * - static IR drop, VDD and VSS
     - 0.633% and 0.623% (at most 1%)
     - 1.451% and 1.904% (at most 2%)
   * - lines and branches covered
     - 100% and 99.43%
     - 99.69% and 99.28%
   * - mutants caught, all and control
     - 28 of 30 and 19 of 20
     - 27 of 30 and 18 of 20
   * - DRC deck
     - 0 judged markers, on 62 of 306 windows
     - 0 judged markers, on 312 of 1,560 windows
   * - outline goal
     - 29,726 um2 (at most 29,730)
     - 151,966 um2, 1.5197e+05 in the report (at most 152,000)
   * - other goals at the top
     -
     - request to memory 10 cycles (at most 11), snoop round-trip use 0.975 (at least 0.95)

The project's checks
--------------------

Every target of ``make checks`` passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - ``check-scan``
     - 8 slice chains in 1,290 shift cycles, 36 top chains in 1,882, 96 bits out as shifted in on each
   * - ``check-reset``
     - 9 control outputs known in each of 600 cycles after reset
   * - ``check-flat-timing``
     - setup +29.35 ps at SS, hold +19.10 ps at SS and +10.02 ps at FF, 13 of 13 clock gates timed; worst crossing at FF slice 0 into the spine, +11.18 ps
   * - ``check-clock``
     - insertion 386.63 ps, skew 36.68 ps across the block and 17.91 ps within a slice
   * - ``check-hold-buffers``
     - 0.98% of cell area (396.7 of 40,457.0 um2)
   * - ``check-slvt``
     - 19.46% (55,795 of 286,690 cells)
   * - ``check-ir``
     - slice 0.63%, top 1.9%, together 2.08% (VDD) and 2.53% (VSS), at most 3%
   * - ``check-window``
     - 4 cycles
   * - ``check-floorplan-targets``
     - slice utilization 61.77%, channels 9.82 um
   * - ``check-idle-power``
     - 2.4% (2.759 mW idle against 115.083 mW at full load)

Hand-off read-back on the release build
---------------------------------------

``make -k handoff-check`` ran in the release clone from 17:16 to 17:28 UTC, beside the slice's sign-off run, and passed: the abstracts, layouts, Liberty views, netlists and typical SPEF read back as in ``runs/handoff_views.rst``, and each of the four hand-off SDC files stood alone with its reference pin clocked, with the figures of that record. ``make handoff-check-fails`` ran in the CI pre-check of 38f9780 and caught each bad case. ``make top-routed-picture slice-routed-picture`` then drew the routed pictures of the README from this build; they came out equal, byte for byte, to the committed ones from the clean build.

What was left out
-----------------

- The sign-off command's DRC deck ran on a sample of windows at each level (62 of 306 at the slice, 312 of 1,560 at the top); the other windows were not checked in this run.
- The SRAM macros are black boxes in DRC and LVS, and their timing and power rest on typical-only views with a 10% derate, so every figure through them is an estimate.
- At the slice, 1,443 of 30,283 compare points of the sign-off rtl check rest on 20,000 random cycles; ``make equivalence`` proves the final netlists in CI.
- ``make power-by-level`` was not rerun on this build; the split by level and kind in ``doc/timing_and_power.rst`` comes from the clean build of 0f9f253, whose netlists are equal to this build's.
- Hold at FF is thin inside each level (+9.6 ps in the slice, +9.8 ps at the top, +10.02 ps flat), though every target holds.
