RTL changes of the first full pass, and RTL freeze
==================================================

The first full pass took the first full-size netlist, until then only
placed, through every stage at both levels. These are the RTL changes made from the trial
netlist's placement runs on, each with the lines of the run or report that
asked for it, in the order they landed. The reasons are quoted from the
commit messages and the run records named.
RTL freeze is declared at the last of them (README, status); after it, an RTL
change needs a reason from a report, a review or a failing test, written in
its commit and in a record here.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - What asked for it
   * - 783983d
     - Slice: directory write stage, issue of the older of the Req and RwD
       heads by arrival stamp, overflow turn by state, faster snoop issue
     - bench run ``test=directed``: the checks ``list_order`` (a later RwD
       header passed queued Req headers) and ``r1_offset_3`` (a header that
       joined the overflow list in the cycle its entry freed waited for
       ever); bench run ``test=workload``: 128 cycles for 96 requests to
       alternating banks, and 93.96 BISnps per thousand cycles
   * - f6a7ac2
     - Retry queue: one pop and one append a cycle share one link read and
       one link write
     - slice synthesis (``slice-third-placement``): the retry queue at 40,462
       of the slice's 97,071 cells in a quick mapping
   * - 8b8089b
     - Slice overflow list: free entries reserved for it while it holds a
       request; the node behind its head read while the head is decided
     - bench run ``test=workload``: an entry freed under load taken again
       14.2 cycles later on average; the protocol model notes (rule 3)
   * - 7c3f2c9
     - Retry queue: the list-empty test of the appended list stays in range
       at every tracker depth
     - the tracker-depth synthesis runs at depths 16 and 32
       (``tracker-depth``)
   * - 2cc99f7
     - Slice priority choices through a log-depth lowest-bit finder; the
       snoop choice registered
     - quick mapping at the SS corner: the snoop choice through the
       to-snoop update at 1,396 ps against the 833 ps period
   * - 16bd2f4
     - Protocol assertions armed only once reset has been seen low, by a
       flag under ``ifndef SYNTHESIS``
     - slice sign-off, gatesim, every one of its 20 runs: ``qsf_spine_dispatch:
       slice 0 returned too many Req credits`` at time 0 (the all-ones start);
       ``make bench-4state``: the window bound assertion in the first cycles
   * - 9e699db
     - The same flag without the ``ifndef SYNTHESIS``: only the assertions
       read it, so synthesis leaves it out, and both levels' synthesized
       netlists are the same, byte for byte, as with the switch
     - slice sign-off, design: ``fail rtl/tool_switches: 8 places where one
       tool reads other code than another, assertions aside``
       (``rtl/slice/qsf_slice_bisnp_out.sv:69`` and seven more)
   * - bcf75f5
     - The flag also disarms while ``scan_en`` is high and arms again after
       four cycles in a row of ``rst_n`` low; the nine modules with
       assertions that had no ``scan_en`` take it as an input that only the
       assertions read. The bench's reset test shifts scan only once the
       block's reset stage has taken ``rst_n`` (a bench change). Both levels'
       synthesized netlists are again the same, byte for byte.
     - slice sign-off, gatesim: ``fail final/test=reset: fails from seed1,
       seed2, seed3, ones: qsf_spine_dispatch: slice 0 returned too many Req
       credits``; top sign-off, gatesim: ``fail final/test=reset: ...
       qsf_slice_window: grant without a request``. A rebuilt copy of the
       sign-off's gate simulation showed the slice netlist's outputs change
       in the cycle after the bench raised ``scan_en``, three cycles before
       the spine's reset stage had taken ``rst_n``

The last two change no gate: the synthesized netlists were compared by md5
with those of the RTL before them, at both levels, and were equal.

RTL freeze
----------

RTL freeze is declared at bcf75f5. The whole sign-off runs of both levels
recorded in ``first-full-pass`` ran on this RTL.

Release 2.0: SEC-DED syndrome ahead of the capture register
-----------------------------------------------------------

At 769 ps the slice's worst group was the path from the set capture register into the victim registers of the lookup stage. The placement trial on the rolled-in RTL (``make slice-place slice-endpoints THREADS=4`` at 2e545bc, current outline) had 144 failing endpoints, 48 of them in this group::

   -30.6  u_directory.set_data[472]$_DFFE_PP_ -> u_pipeline.u_lookup.victim_tag[7]$_DFFE_PP_

Its path left the capture flop at 60.5 ps and spent 167 ps in five XOR levels of the syndrome before the correction, the age comparison, the oldest-way reduction and the tag select reached the flop at 755.7 ps. The syndrome depends on the read word alone, so we now form it from the macro outputs after the bank select and register it with the set (``set_syndrome``, the six Hamming bits and the overall parity of each way, 56 flops). The lookup stage keeps the correction, the tag compares and the victim choice. The partner of a written way still comes from the set as captured, and no cycle moves at any port.

.. list-table::
   :header-rows: 1

   * - Placement at SS, ideal clock
     - Before (2e545bc)
     - After (700bc95)
   * - set capture to victim: failing endpoints, WNS, TNS
     - 48, -30.6 ps, -838.1 ps
     - 0, +34.3 ps, 0
   * - lookup registers to the decision register, worst
     - -7.4 ps (``victim_tag[32]`` to ``decision_append``)
     - +35.1 ps
   * - ``check_match`` to ``decision_partner``, worst
     - -2.8 ps
     - +41.0 ps
   * - macros to the capture registers, worst
     - not in the report
     - +23.7 ps (``rd_out[48]`` to ``set_syndrome[34]``)
   * - whole slice: failing endpoints, WNS, TNS
     - 144, -30.6 ps, -1,434.6 ps
     - 0, +10.5 ps, 0
   * - cells and registers at synthesis, utilization at placement
     - 61,819 and 9,921, 70.08%
     - 59,656 and 9,977, 69.26%

The decision stage has no RTL change of its own. Its paths run from ``victim_tag`` through a fanout tree to the 48 victim compares of the tracker and on through the decision, and they gained 42 ps in the new netlist through the same logic, where the fanout tree and the compares came out faster. That gain is a result of the new placement and not a fix. The tracker and ingress groups, which are not part of this change, also passed in that run. The slice's worst path after the change is ``u_tracker.response_host[2]`` to ``u_retry.overflow_turn`` at +10.5 ps. The syndrome's own stage shows only +23.7 ps because placement repair left its XOR chain of eight cells at low-leakage threshold, with nothing to repair.

What was run on 700bc95: ``make check-port-trace TRACE_JOBS=4`` (all 15 runs equal to release 1.1's RTL at every port in every cycle), ``make bench`` (13 runs pass), ``make model-test``, and ``signoff run`` with ``--only lock,design,bench,coverage,mutants -j 4`` on ``qsf_slice_1300`` and ``qsf_top_1300``. Both passed every check run. ``make bench-isolation`` and ``make check-isolation`` passed all 18 runs with release 1.1's figures (others' rate 1.003 to 1.026, blocked latency 0.93 to 1.00, own rate 0.90 to 0.95, lowest share 0.21). Coverage is 100% of lines and 99.01% of branches at the slice, and 99.72% and 99.01% at the top. The mutants caught 28 of 30 and 19 of 20 at the slice, and 27 of 30 and 17 of 20 at the top. One survivor of each draw is in the changed correction::

   slice, survivor 22 (all): rtl/slice/qsf_slice_secded_check.sv:22: bit 1 of a constant inverted in
   'syndrome[5:0] == secded_column(i)', in the logic of u_pipeline.u_lookup.g_way[5].u_check.data
   top, survivor 9 (all): rtl/slice/qsf_slice_secded_check.sv:22: 'syndrome[5:0] == secded_column(i)'
   stuck at 0 in 'parity_error && syndrome[5:0] == secded_column(i)', in the logic of
   u_slice0.u_pipeline.u_lookup.g_way[2].u_check.data

The first moves the decode of data bit 27 in way 5 from syndrome 34 to 32, and the second never corrects data bit 15 (syndrome 21) of way 2, both in the tag. More runs of the held bench cannot reach either, because error injection flips only bits 0 and 1 of a way. The case is kept as ``tests/patches/ecc_sweep.patch``, which ``make bench-patches`` applies to a copy of the testbench and runs with the design's RTL and with release 1.1's. The run ``test=ecc_sweep`` flips one stored bit at a time through the macro models, in each data and check bit of the eight ways of one set of slice 0, and the next exclusive read of that way's line must snoop exactly its owner, which the bench's own checks judge. It passed on both RTLs (28,346 cycles, 480 BISnps). On a copy of the RTL whose decode of data bit 27 answers syndrome 32 in every way, the slice survivor's change, the run failed at the first planted error in that bit::

   BENCH FAIL cycle 2017: exclusive read of line 0000000fa094 by host 1 forwarded while host 2 holds it

The age bits are left out, since their correction shows only in a victim choice, so a survivor there would need a victim case. Both survivors stay open until the case reaches the held bench.
