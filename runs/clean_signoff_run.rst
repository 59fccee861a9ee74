Clean make signoff at 0f9f253
=============================

The closure changes (outline goals in the limits, 60 ps slice port transitions, scan enable repair, the faster flat timing check, the hand-off views and the ``order`` bench run) were committed up to 0f9f253, and one ``make signoff`` was started from a fresh clone of that commit with an empty build folder::

    make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS="--release --record"

It ran from 11:50:11 to 12:42:57 UTC (52.8 minutes) and ended with status 2. The build and views took 13.6 minutes and the project's checks, three at a time, 39 minutes. The sign-off command refused both levels at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``--release`` checks the main figures against ``runs/signoff.csv``, and ``--record`` rewrites that file, so the two may not be given together. No check of the sign-off command ran in this ``make signoff``, and the run signs nothing off. Because the sign-off reports were missing, ``check-ir`` could not read them and failed, as it must. Every other project check passed.

The build is equal to the development build on which the closure changes were judged: the final netlists of both levels have the same md5 (slice 85fd6798..., top 30ffe6dc...). The ``--only`` sign-off runs on that build gave, at the slice, slack, electrical and clocks PASS (setup +35.5 ps at SS, hold +9.6 ps at FF) and, at the top, slack, electrical and clocks PASS (setup +43.2 ps, hold +9.8 ps). Those are partial runs and sign nothing off.

Project checks on the clean build
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - ``check-scan``
     - PASS
     - 8 slice chains in 1,290 shift cycles, 36 top chains in 1,882
   * - ``check-reset``
     - PASS
     - 9 control outputs known in each of 600 cycles after reset
   * - ``check-flat-timing``
     - PASS
     - setup +29.35 ps at SS, hold +19.1 ps at SS and +10.02 ps at FF, 13 of 13 clock gates timed
   * - ``check-clock``
     - PASS
     - insertion 386.6 ps, skew 36.7 ps across the block, 17.9 ps within a slice
   * - ``check-hold-buffers``
     - PASS
     - 0.98% of cell area (4,859 hold buffers)
   * - ``check-slvt``
     - PASS
     - 19.46% (55,795 of 286,690 cells)
   * - ``check-ir``
     - FAIL, could not run
     - no sign-off report of either level
   * - ``check-window``
     - PASS
     - 4 cycles
   * - ``check-floorplan-targets``
     - PASS
     - slice utilization 61.77%, channels 9.82 um
   * - ``check-idle-power``
     - PASS
     - 2.4% (2.759 mW idle against 115.083 mW at full load)

The hold of every crossing between the spine and a slice is in ``build/checks/flat/`` and the table of ``flat_timing.py``. At FF the worst crossing is slice 0 into the spine (``u_bisnp_out.bisnp_msg[2]`` to the spine's snoop FIFO of slice 0) at +11.18 ps, and every crossing is above 10 ps, so none needs the bound that the closure issue asks for below 10 ps. The spine into the slices has +54.27 ps or more. No path runs between two slices. The worst hold of the block, +10.02 ps at FF, lies inside one level.

Whole run at the slice
----------------------

After the clean run, the sign-off command ran whole at the slice on the same build, in the clean clone, with ``signoff run signoff/qsf_slice.toml -j 6 --record`` (14:00 to 14:52 UTC, 52 minutes, with the CI pre-check beside it)::

    SIGNOFF PASS qsf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass
     - Clean build
   * - setup slack at SS
     - +19.2 ps
     - +35.5 ps
   * - hold slack at FF
     - +9.5 ps
     - +9.6 ps
   * - static IR drop
     - 0.63%
     - 0.63% (4.43 mV)
   * - power at full load (memories at the configured figures)
     - 89.9 mW
     - 89.7 mW
   * - cell area
     - 8,764.9 um2
     - 8,842.5 um2
   * - die area (outline goal at most 29,730 um2)
     - 29,725.8 um2
     - 29,725.8 um2, goal passed
   * - lines and branches covered
     - 100% and 99.43%
     - 100% and 99.43%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 93.3% and 95.0%

The run wrote the slice's rows of ``runs/signoff.csv``. Its DRC deck ran on 62 of the slice's 306 windows. The top's whole run with ``--record`` was not made this session, so the top's rows still hold the first full pass's figures, and a run with ``--release`` would fail the top's record check until they are written.

What was left out
-----------------

The sign-off command did not judge this build in ``make signoff``, and judged it whole only at the slice afterwards, so the block is not signed off from it and release 1.0 is not declared. The next clean ``make signoff`` needs ``runs/signoff.csv`` written first by whole runs with ``--record`` on this build, then ``SIGNOFF_ARGS=--release`` alone. As in every run, the command's DRC deck samples windows of the layout, and the memories are black boxes with typical-only timing views, so their figures are estimates.

The top's whole run with ``--record`` on this build and the release run that followed are in ``runs/release_1_0.rst``.
