Coverage and mutants of the testbench
=====================================

We ran the sign-off command's coverage and mutant checks at both levels on the RTL of 7c780b1, first with the testbench as it stood and again after the bench changes of 2bdb5fc to 1e35009 (the RTL did not change). Coverage already met its bar at both levels, so the work went into the mutants that survived. The draw depends only on the RTL, so both runs of a level judge the same 30 mutants over all modules and 20 in control logic.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Before
     - After
     - Bar
   * - ``qsf_top``
     - lines
     - 99.64% (1,100 of 1,104)
     - 99.64% (1,100 of 1,104)
     - 90%
   * - ``qsf_top``
     - branches
     - 98.68% (448 of 454)
     - 99.12% (450 of 454)
     - 90%
   * - ``qsf_slice``
     - lines
     - 100% (721 of 721)
     - 100% (721 of 721)
     - 90%
   * - ``qsf_slice``
     - branches
     - 98.63% (288 of 292)
     - 99.32% (290 of 292)
     - 90%
   * - ``qsf_top``
     - mutants, all modules
     - 25 of 30
     - 27 of 30
     - 26
   * - ``qsf_top``
     - mutants, control logic
     - 16 of 20
     - 18 of 20
     - 14
   * - ``qsf_slice``
     - mutants, all modules
     - 20 of 30
     - 28 of 30
     - 26
   * - ``qsf_slice``
     - mutants, control logic
     - 16 of 20
     - 19 of 20
     - 14

The figures before come from ``signoff run CONFIG --only coverage`` and ``--only mutants -j 6`` with the outputs ``build/verify/cov_top``, ``cov_slice``, ``mut_top`` and ``mut_slice``, those after from ``cov_top_final``, ``cov_slice_final``, ``mut_top_final`` and ``mut_slice_final``. No coverage exclusion was needed and none was added.

What the new checks catch
-------------------------

Most slice survivors sat at one tracker entry (27, 34, 38, 40 or 41), because the draw picks one bit of an unrolled loop, and the directed cases used only a few entries. The new ``tracker`` run plays a case file of the reference model that fills every entry of every slice and sends a request for each entry's line (its search) and a request whose victim is each entry's line (the victim match). It also re-arms a victim entry, repeats the release race of R1 at entries 10 and 40, replays the overflow head beside a re-armed list at entries 38 and 47, makes each way in turn the oldest at a chosen age distance, and lets 32 snoops of one slice wait for snoop credits while the host withholds S2M credits. Every step is checked against the model, including the number of requests still waiting.

The other checks sit in the existing runs. The latency run now requires exactly 10 cycles, as the latency table counts them, which catches the slice's root gate on an inverted clock (9 cycles). It also stalls memory port 0, so that STATUS must show slice 0 busy while a memory credit is out, and an uncached write that reached slice 0 before a younger read must leave the port first. The random runs read every window count and limit back after draining, and the reset run ends with a reset of a quiet block whose S2M credits are all granted, after which no message may leave before a new grant. The errors run writes four ways back to back in an armed slice, and only the first may carry the injected error. The case files now give every line random upper tag bits.

One fault of the bench itself came to light in four states. It drove random S2M grants during initialization, which no host may do, and the block's 4-bit count of them could wrap. The reset run with seed 1 then lost a management response. The bench no longer drives them, and the reset run passes in four states with seeds 1 and 4.

Survivors
---------

These survive, and we found no check that the specification supports for them.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no port shows it
   * - ``qsf_top``
     - snoop choice during an allocation (tracker, line 224)
     - It only moves a snoop by a cycle or changes which entry snoops first, and neither is specified
   * - ``qsf_top``
     - ``mem_valid || credit_in`` of the memory output's busy term stuck at 0
     - Both terms imply a memory credit out, which the remaining term covers
   * - ``qsf_top``
     - write clock of the BISnp payload macro inverted
     - The word is written half a cycle early, and no entry is read in the cycle it is written
   * - ``qsf_top``
     - two spine gate enables stuck at 1 (management, window)
     - The gate only opens more often, which changes power alone
   * - ``qsf_slice``
     - victim-line select in the branch that joins a list (decide, line 209)
     - The selected line is used only by an allocation or a re-arm, never by a join
   * - ``qsf_slice``
     - bit 62 of the BISnp message register cleared while it holds
     - The spine reads the message only while it is valid, so only a bench of the slice alone would see it
   * - ``qsf_slice``
     - ``mem_valid`` in the memory output's busy term stuck at 0
     - As the top's memory-output survivor

Open items
----------

Coverage leaves the saturation of the slice's ECC event counts (``qsf_slice_events``, two branches) and the dropped window release of the spine (four lines, two branches), which no legal BIRsp reaches, because a release always follows a grant. Neither is excluded.

In four states every run still fails on the window's four-cycle assertion, which fires in the first three cycles while the spine's synchronized reset is unknown. Apart from that line each run ends with BENCH PASS. The 11 Verilator runs take 9.4 s together (sum of their run times, build excluded).
