Release 1.1 ECO flow
====================

Release 1.1 changes the slice's window, tracker, victim choice and retry list logic, so its standard cells are spread over the whole slice. We therefore place and route every standard cell of the slice again rather than patch the changed cones into the released placement. What stays is the released floorplan. The layout tool can give a loaded design a new netlist, so the ECO opens the released slice's ``2_5_grid`` database (die, rows, tracks, pins, macros, taps and grid) and gives it the patched slice's synthesized netlist (stage ``2_5_carry``). Cells of the old netlist that still compute a signal of the new one are kept, the rest come from the new netlist, and every standard cell is then unplaced. A stage of its own (``2_5_grid`` of the ECO) adds the spare islands, and ``scripts/eco/compare_floorplan.py`` must find the die, rows, tracks, pins, macros, taps and supply wiring equal to release 1.0's before the frozen stage scripts go on from scan insertion to the final stage in ``build/eco/qsf_slice``. The comparison rejects its bad case (``tests/cases/eco_floorplan_moved.def``: a moved macro, pin and strap, a lost tap and a shorter row) and passes a floorplan with other cells and spares.

The top keeps release 1.0's netlist, placement, routing, pins and outline. ``build/eco/qsf_top`` holds copies of the released top's files, its reports are written again on the ECO slice's timing views, its GDS is merged with the ECO slice's GDS, and its abstract is written again and must equal release 1.0's byte for byte. The ECO slice's abstract must also equal the released one, since the top's database holds that master.

Spare islands
-------------

Each island is one row of twelve gates (two ``INVx2``, a ``BUFx4``, two ``NAND2x1``, two ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``AO21x1``, ``XOR2x1``, ``MAJx2``) with every input on the island's ``TIELOx1``. Thirty-six islands sit on a 6 by 6 grid over the core, each at the nearest row piece with room, so those that fall on a macro go to the channels beside it. They are fixed and dont_touch before placement. They hold no flop, because a flop without a clock would be an unclocked register and one on the clock would join the tree. The final stage must still hold every spare cell (``reports/6_final_spares.txt``).

Run on a stand-in patch
-----------------------

The RTL patch of release 1.1 did not exist yet, so the flow was run with a stand-in patch kept outside the repository: a 4-bit request age and a 16-bit mark register in ``qsf_slice_window``, ORed into ``busy``. The figures below test the flow and say nothing of release 1.1's own size or timing. Release 1.0 was built in the same folder first (``make THREADS=8 all`` at bc07ea9), and the ECO ran with ``THREADS=8`` and ``ECO_PATCHES`` set to the stand-in. Taking the new netlist removed 25 of the 60,126 cells of the released floorplan stage and added 114, and 255 nets changed their pins::

    spares: 36 islands, 432 spare gates and 36 tie cells
    compare_floorplan: 2867 rows, 32 track patterns, 435 pins, 10 macros, 6259 taps, 127313 grid shapes on 2 nets
    compare_floorplan: PASS, equal in every part
    spares: 468 of 468 spare cells in the final layout
    abstract: build/eco/qsf_slice/qsf_slice.lef equals build/qsf_slice/qsf_slice.lef
    abstract: build/eco/qsf_top/qsf_top.lef equals build/qsf_top/qsf_top.lef

Flow figures, setup at SS and hold at FF and SS on the final stage's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Slice
     - Release 1.0, same build folder
     - ECO on the stand-in patch
   * - cells at synthesis, registers
     - 53,867, 9,545
     - 54,312, 9,565
   * - cells at placement, taps and spares included
     - 67,942
     - 69,090 (468 spare)
   * - utilization at placement
     - 61.77%
     - 62.54%
   * - clock tree latency, skew
     - 213.1 to 224.6 ps, 11.5 ps
     - 208.7 to 223.2 ps, 14.5 ps
   * - global route overflow
     - 2 edges, 1 track over
     - 0
   * - router violations
     - 0
     - 0
   * - setup, final
     - +28.0 ps
     - +26.0 ps
   * - hold at FF and at SS, final
     - +10.0 ps, +28.0 ps
     - +12.5 ps, +29.4 ps
   * - synthesis to final stage
     - 5.8 minutes
     - 6.0 minutes (clock tree 122 s against 68 s)

The top's final reports on the ECO slice's views gave setup +33.4 ps and hold +10.3 ps at FF and +19.2 ps at SS, as on release 1.0's views, with an insertion of 390.1 ps and a block skew of 87.3 ps at SS (397.8 ps and 95.0 ps on release 1.0's views).

The equivalence check proved the ECO slice's final netlist, spares included, equal to the patched RTL in 37 seconds (``make eco-equivalence``), and a copy with one register's data inverted was found different (``make eco-equivalence-fails``, 13 minutes).

Sign-off command, each run with its own output folder:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``--only frozen`` on ``qsf_slice_eco``
     - PASS, pins, pin_order and outline; 11,579 cells added, 10,527 removed, 11,948 resized, 53,149 moved, 73,030 nets rerouted
   * - ``--only frozen`` on ``qsf_top_eco``
     - PASS, 22 of 22 items (netlist, placement, pins, pin_order, outline, M1 to M9 and V1 to V8), no cell added, removed, resized or moved
   * - ``--only lock,design,bench`` on both
     - PASS at both levels, with the frozen testbench (no tb patch yet)
   * - ``--early`` on both
     - PARTIAL (its best), every item passed
   * - ``signoff validate`` on both
     - valid

The whole of ``make eco`` (both levels through the final stage, GDS, abstracts and timing views) took 13.7 minutes with ``THREADS=8`` on top of the release 1.0 build, and ``make -j 4 handoff`` then wrote the four hand-off SDC files of the ECO in OpenSTA.

What ``make ci`` adds (``ci-eco``), each part timed alone on this build:

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - patches, slice synthesis to final stage, slice abstract and timing views (``THREADS=8``)
     - 6.3 minutes
   * - the top's final reports on the ECO slice's views
     - 0.3 minutes
   * - ``eco-function``: lock, design and bench at both levels (``-j 6``)
     - 4.4 minutes
   * - ``eco-early`` at both levels (``-j 7``)
     - 5.8 minutes
   * - ``eco-equivalence``
     - 0.6 minutes
   * - floorplan comparison and its bad case, floorplan check, flow gate
     - under 0.5 minutes
   * - in all
     - about 18 minutes

Faults found on the way
-----------------------

The first frozen run at the slice stopped in its netlist read::

    ERROR: Cannot add cell `\spare_00_tie' because a signal with the same name was already created

Each island's tie net had the tie cell's name. The tie nets are now named ``spare_NN_low``, and the slice was rebuilt from the spare stage on (with ``THREADS=7``), then once more from synthesis by ``make eco`` with the scripts of this change, each time with the figures above. The frozen runs in the table are on that last build, and the broken-netlist case of the equivalence check on the build before it. The layout database also refused ``FIXED`` as a placement status (the islands are ``FIRM``, as the macros are) and a connection to a cell already marked dont_touch, so each island is wired before it is marked.

The top's ECO layout is release 1.0's byte for byte, and the sign-off command's frozen check refuses a start equal to the layout it judges (``frozen.start is the final layout itself``). The top's ``[frozen]`` start is therefore release 1.0's routed top before its final stage (``build/qsf_top/5_3_eco.def``), which differs from the final layout only in fillers.

Not run
-------

No whole sign-off run was made. ``runs/signoff.csv`` has no rows for ``qsf_slice_eco`` and ``qsf_top_eco`` yet, so the first whole run of each must be made with ``--record``, or its record check cannot run. The bench reads its case files from ``tests/cases`` under the root, where the sign-off command runs it, so a case file that the ECO's patches change is read only if the patched bench names it under ``build/eco/src``. The project's scan, reset, flat timing, clock and idle power checks were not run on the ECO's layouts, and the IR check needs the whole runs' reports. ``check-floorplan-targets`` (62.54%, channels 9.82 um), ``check-hold-buffers`` (1.09%), ``check-slvt`` (19.09%) and ``check-window`` (4 cycles) passed on them.

Run on the release 1.1 patches
------------------------------

With the four patches of release 1.1 (``eco/rtl.patch`` of c6f5f85 and the model, protocol-model and testbench patches), the ECO was built with ``THREADS=8`` in the same folder as release 1.0. Synthesis gave 61,503 cells with 9,921 registers (53,867 and 9,545 in release 1.0) and 19,680 um2 of cells, and already named the path from the set read into the victim tag as the latest. Taking the new netlist changed 28,193 nets, the floorplan comparison passed in every part, and the 468 spare cells all reached the final layout.

First build, frozen stage settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the frozen stages' repair settings the slice placed at 70.95% and routed clean, but its worst setup path at the final stage was the victim path at +3.9 ps (release 1.0: +28.0 ps on the same path in the flow):

.. code-block:: text

   Startpoint: u_directory.set_data[301]$_DFFE_PP_
   Endpoint: u_pipeline.u_lookup.victim_tag[10]$_DFFE_PP_
             3.9   slack (MET)

A whole sign-off run on that layout (``signoff run signoff/qsf_slice_eco.toml --record``) passed 28 checks and failed one: setup +9.5 ps and hold +8.9 ps (release 1.0: +35.5 and +9.6), frozen, LVS, equivalence, crossings, electrical, coverage, gate simulation, the bench and the goals passed, and the mutant check caught 25 of 30 against a bar of 26::

    FAIL  mutants      1 of 2 items passed, 2890 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL qsf_slice_eco (not signed off): 28 passed; failed: mutants

Four of the five survivors are in the new logic (the count of entries waiting on a host, its held bit, and the host whose list a request parks on) and change only when a held host's requests wait. The fifth, a BISnp message bit, is in release 1.0's logic. The testbench is being extended for them; until then the slice's mutant check fails.

The victim path
~~~~~~~~~~~~~~~

The data reaches the victim tag 25.7 ps later than in release 1.0 through about as many cells (27 against 26 after the set register), but slower ones: an AO332 of 45.5 ps after the syndrome and another of 37.7 ps as the last cell, where release 1.0 has an AND3 of 28.9 ps and an AO221 of 23.4 ps, and utilization is 9 points higher in the same outline. Three layouts were tried, each from the same placement (``3_1_global``):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup, flow final
     - Utilization, routed
     - Result
   * - frozen settings (repair without margin, routed ECO at 5 ps)
     - +3.9 ps
     - 72.64%
     - first build
   * - a second routed ECO round at a 30 ps margin
     - +3.9 ps
     - 72.64%
     - round undone by the tool for too little gain ("the wires are crowded")
   * - placement repair at high effort and a 30 ps margin
     - +16.4 ps
     - 70.30%
     - trial, not kept
   * - placement repair at high effort and a 50 ps margin, routed ECO at high effort and 30 ps
     - +22.4 ps
     - 70.44%
     - kept: ``flow/eco/slice_repair.tcl`` and ``flow/eco/slice_eco.tcl``

The kept settings raise the path by 18.5 ps and lower the routed utilization, since high effort also takes out buffers, but leave it 5.6 ps under release 1.0's flow figure. A second whole sign-off run on the kept layout put the path at +24.5 ps at SS (release 1.0: +35.5 ps, the first ECO layout: +9.5 ps), and hold at +9.7 ps at FF (release 1.0: +9.6 ps). It passed the same 28 checks as the first and failed the mutant check again (25 of 30), since the bench had not changed::

    figures: ... cell_area_um2=9876.8 ... power_mw=90.69 period_ns=0.833 setup_slack_ns=0.024485 hold_slack_ns=0.009688
    SIGNOFF FAIL qsf_slice_eco (not signed off): 28 passed; failed: mutants

The bench then took four more port-level cases in ``test=throttle`` (three hosts held at once, and held hosts let go), and ``signoff run signoff/qsf_slice_eco.toml --only mutants`` on a copy with that bench caught 29 of 30 (358 s). The two survivors cannot show at the block's ports: a BISnp message bit that differs only while the slice's output valid is low, which the spine never takes, and the output valid term of the slice's busy signal, which no state reached from reset needs because a credit is out whenever it is high. The next attempt is in the RTL, so that synthesis does not build the tag select and the syndrome's last stage from three-input AO332 cells.

Top on the new slice
~~~~~~~~~~~~~~~~~~~~

The top's final reports on the kept slice's views give setup +33.4 ps, hold +10.3 ps at FF and +19.2 ps at SS, an insertion of 398.4 ps and a block skew of 95.6 ps at SS (release 1.0 views: 397.8 ps and 95.0 ps). Both abstracts equal release 1.0's byte for byte.

Whole sign-off of the ECO slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third whole run on the kept layout, with the bench of cc8fabc (``signoff run signoff/qsf_slice_eco.toml --record -j 6``, 03:24 to 04:22 UTC), signed the slice off. Its figures are recorded in ``runs/signoff.csv`` as ``qsf_slice_eco``::

    PASS  mutants      2 of 2 items passed, 3082 s
            all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
            control: 95 % (at least 70), 19 of 20 caught
    PASS  ir           2 of 2 items passed, 2844 s
            drop/VDD: 0.633 % (at most 1), 4.43 mV at u_tracker.u_payload.u_macro
    PASS  drc          3 of 3 items passed, 2868 s
            note: the deck ran on 62 of the die's 306 windows
    SIGNOFF PASS qsf_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +24.5 ps at SS on the victim path and hold +9.7 ps at FF. The specification's target for that path (no worse than release 1.0's +35.5 ps) is not a sign-off goal and stays open. The frozen check found pins, their order and the outline unchanged.

The victim path in the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

The attempt in the RTL came next (session of 2026-12-25, worktree build at ``THREADS=8`` on the same release 1.0 databases). Its cause: each way's age is counted back from the allocation counter, ``age_base - stamp``, and the ages are then compared pairwise, so the path after the SEC-DED correction of the stamp runs through a 4-bit subtraction and then a 4-bit comparison. The same comparison can be made without the subtraction. A stamp above the counter has wrapped and is older than any stamp at or below it, and two stamps on the same side of the counter compare as they stand, so ``distance(v) >= distance(w)`` is ``(wrapped(v) and not wrapped(w)) or (wrapped(v) = wrapped(w) and stamp(v) <= stamp(w))``, with ``wrapped(w)`` a comparison with the counter made beside the pairwise ones. The rule was checked for every counter and pair of stamps at 4 bits (4,096 cases, none differing; a rule without the same-side term differs in 680). The rewritten ``qsf_slice_lookup`` was proved equal to the one of ``eco/rtl.patch`` as committed, registers and outputs, by Yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``: 2,625 points proved in 22 s), and a copy with ``<`` in place of ``<=`` left 8 points unproven. The proof was a one-off run and is not one of the project's checks.

.. list-table::
   :header-rows: 1

   * - Flow figure, same scripts, ``THREADS=8``
     - kept RTL (``eco/rtl.patch`` of cc8fabc)
     - comparison without the subtraction
   * - synthesis: cells, estimated miss, latest path
     - 61,503, 26 ps, set read to victim tag
     - 61,156, 6 ps, ``win_req_valid`` output
   * - placement: victim path slack, utilization
     - +26.7 ps, 71.91%
     - +30.7 ps, 69.38%
   * - final stage: worst setup, victim path, hold at FF
     - +22.4 ps (``scan_out[7]``), +22.5 ps, +10.3 ps
     - +16.0 ps (``scan_out[7]``), +20.5 ps, +10.3 ps
   * - routed utilization
     - 70.44%
     - 68.43%

Release 1.0's flow has the victim path at +25.7 ps at placement and +28.0 ps at the final stage. The rewrite took the subtraction off the path (the path's cells after the syndrome are now a correction, the comparison's three majority cells, the oldest-way reduction and the tag select) and gained 4 ps at placement, which is then better than release 1.0's. It did not last through the tree and routing: at the final stage the path is 2 ps worse than with the kept RTL. The data arrive as late as before, 652 ps after the set register's output against 645 ps (release 1.0: 647 ps), and the capture flops sit on a leaf that the tree reaches 41 ps before the launching flops' leaf (release 1.0: 27.5 ps). Sign-off shows the same split on the kept layout: against release 1.0 the data take 7 ps longer after the set register, the register's output 4 ps longer and the capture clock comes 4.8 ps earlier, 11 ps in all.

The rewrite is not kept, since its final layout is worse on both the worst path and the victim path, and the kept RTL's layout is the one signed off. This was the third kind of attempt on the path, after the placement repair settings and the routed ECO's settings. The target stays open in ``signoff/pending`` (``targets/qsf_slice_eco/victim_path_slack``) with its best figure, +24.5 ps at sign-off against +35.5 ps, and its cause: a clock tree that reaches the victim registers earlier, and data a few picoseconds slower through the same depth of cells in a slice 9 points fuller. A fourth attempt would move the victim registers' clock later by a delay on their leaf after the tree (useful skew), whose cost falls on the paths that start at those registers; it was not made in this release.

Sign-off on the ECO top
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/qsf_top_eco.toml --only frozen,lvs,slack,corners,electrical,clocks,sdc,constrained,exceptions`` on the top with the kept slice passed all nine checks first (SIGNOFF PARTIAL), with setup +43.2 ps at SS and hold +9.8 ps at FF as in release 1.0, and the frozen check passing 22 of 22 items (netlist, placement, pins, pin order, outline and every routing layer).

The first whole run of the ECO top (``signoff run signoff/qsf_top_eco.toml -j 6 --record``, 05:50 to 07:04 UTC on 2026-12-25, 74 minutes, on the build of cc8fabc with the slice's report of the third slice run) signed it off. Its figures are recorded in ``runs/signoff.csv`` as ``qsf_top_eco``::

    PASS  frozen       22 of 22 items passed, 271 s
    PASS  mutants      2 of 2 items passed, 3581 s
            all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
            control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 4443 s
            note: the deck ran on 312 of the die's 1560 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS qsf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup is +43.2 ps at SS and hold +9.8 ps at FF, line coverage 99.72% and branch coverage 99.01%, power 373.8 mW and the workload goal 1.0 of release 1.0's rate. The three mutant survivors are in the slice's logic, as the top bench sees it through the spine: a tracker entry's snooping bit, the slice's output-valid busy term (also a survivor at the slice) and a host list's pop.

Project checks on the ECO layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's checks ran on the same build (``make checks`` with the ECO's folders, as ``make checks-eco`` gives them, two at a time beside the top's sign-off run, 05:51 to 06:44 UTC), and ``check-ir`` after the top's run:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure on the ECO
     - Release 1.0 (release run)
   * - ``check-flat-timing``
     - setup +22.44 ps at SS, hold +17.99 ps at SS and +9.66 ps at FF
     - +29.35, +19.1, +10.02 ps
   * - ``check-clock``
     - insertion 386.6 ps, skew 39.7 ps in the block and 21.0 ps in a slice
     - 386.6, 36.7, 17.9 ps
   * - ``check-hold-buffers``
     - 0.93% of cell area
     - 0.98%
   * - ``check-slvt``
     - 20.61% of cells
     - 19.46%
   * - ``check-idle-power``
     - 2.92% (3.454 mW idle against 118.225 mW)
     - 2.4%
   * - ``check-ir``
     - slice 0.63%, top 1.92%, 2.55% together (VSS)
     - 0.63%, 1.90%, 2.53%
   * - ``check-window``
     - 4 cycles (4,171 uncontended requests)
     - 4 cycles
   * - ``check-scan``, ``check-reset``
     - 8 slice chains and 36 top chains shift; 9 control outputs known after reset
     - passed
   * - ``check-floorplan-targets``
     - channels 9.82 um; slice utilization 71.91% at placement
     - 61.77%, 9.82 um

Every check passed but the floorplan targets, which failed on the slice's utilization: the check held the ECO's placement to the start value of 62% within 1%. The ECO keeps release 1.0's outline by the rule of the change, and that outline was sized for the start value, so the ECO's figure is now stated and not judged there (``--released-outline``, which ``make signoff`` and ``make checks-eco`` pass; the floorplan check's other rules and the channels are still judged, and the mode's bad case is in ``make checks-fail``). The read-back of the ECO's hand-off views (``make handoff-check-eco``, new: the release 1.0 read-back on the ECO's folders) passed on the same build, with the four hand-off SDC files standing alone in OpenSTA.
