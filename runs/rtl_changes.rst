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

Release 2.0: tracker and request read paths at 769 ps
-----------------------------------------------------

Release 1.1's RTL missed the 769 ps clock of release 2.0 at placement. The trial run (``make slice-place slice-endpoints THREADS=4`` at 2e545bc, 70.08% utilization in release 1.0's outline) failed 144 setup endpoints at WNS -30.6 ps. The victim path took 48 of them, and the other 96 ran through the tracker and the issue logic:

.. code-block:: text

   -18.92   1 u_tracker.alloc_entry[*] -> u_tracker.want_host[*]
   -16.74  25 u_ingress.u_rwd_queue.count[*] -> u_pipeline.read_match[*]
   -15.20   3 u_tracker.throttle_mask[*] -> u_tracker.want_host[*]
   -14.84   6 u_tracker.response_host[*] -> u_tracker.host_entries[*]
   -13.45   2 u_tracker.ack[*] -> u_pipeline.read_match[*]
   -12.89   3 u_tracker.response_host[*] -> u_pipeline.capture_match[*]
   -11.93   1 u_tracker.ack[*] -> u_retry.overflow_turn
   -11.51   6 u_tracker.ack[*] -> u_retry.replay_node[*]
    -9.61   1 u_tracker.alloc_entry[*] -> u_pipeline.decision_tracker_entry[*]
    -7.97   1 u_retry.u_nodes.u_macro/rdata_out[*] -> u_pipeline.read_match[*]

Every one of these paths started at a register whose value was known a cycle ahead, and then spent its first gates on decoding or selecting it: a 6-bit entry compared with all 48 entries, a queue head picked by the occupancy count and the read pointer, a host mask ANDed into all 48 to-snoop masks, a BIRsp entry and host compared in every entry. The three changes below move that work into the cycle before, into registers that hold it. They keep every register of release 1.1 and move no cycle at a port, so no pipeline table, register or bypass of the interface specification changes, and the reference model and the pipeline model stand as they are. Because registers were added, equivalence with release 1.1 cannot be proved, and the port traces, the testbench, coverage, mutants and the isolation runs judge the changed RTL instead.

Input queues (280bde0)
~~~~~~~~~~~~~~~~~~~~~~

The slice's Req and RwD heads were ``entries[read_pointer]`` when ``count`` was not zero, else the input register. Both the select and the six-way read sat in front of the tracker search line, the set interlock and the directory macro address. The queue now keeps its head in a register in front of a circular buffer of five entries, which refills the head as it leaves. A push goes straight to the head register when the buffer is empty. The queue still holds six headers, and its head and head valid bit are the same in every cycle as before. The owed credit counts select between two counts made from registers with the late ``req_take`` and ``rwd_take``, rather than adding them.

Retry queue (cb7097d)
~~~~~~~~~~~~~~~~~~~~~

A node is two macro words. The line key (header bits 74:31) spanned both of them, so the word read second drove the tracker search from the macro's output. Line bits 74:64 now trade places with tag bits 23:13 in the stored words, so the word read first, which waits in ``replay_low``, holds the class, the set and the whole key. Only later stages read the tag. The picked entry list and host list select their heads with the pickers' one-hot outputs rather than their encoded indices. The replay offer is registered by its source (``offer_list``, ``offer_overflow``), so only the overflow turn is left to the select of the Req search line.

Tracker (be59a46)
~~~~~~~~~~~~~~~~~

* The allocation register keeps its entry decoded (``alloc_slot``), and so do the write stage's allocation and re-arm (``staged_allocate_slot``, ``staged_rearm_slot``). The CAM bypass, the free-entry choice and the snoop choice then need no comparators. The bypass still compares the allocation register, as the design plan's known risks describe.
* Each entry's ``snoop_ready`` bit (a host to snoop whose mark is clear) is registered from the next to-snoop mask and the next throttle mask. The snoop choice starts from it, and the throttle mask enters only at the host choice, after the entry has been picked.
* Each entry's ``acks_clear`` bit is registered from the next acknowledge mask, so the replay pick, the overflow turn and the freeing no longer reduce 16 acknowledge bits first.
* The BIRsp's entry and host are decoded as the BIRsp is captured (``response_slot``, ``response_host_slot``). The confirmation selects the entry's row of valid, acknowledge and to-snoop bits and then the host's bit. A confirmed BIRsp empties its entry exactly when that host's bit is the only one left, so the confirmation enters the freeing as the last gate. The per-host counts select between a count with the decrement and one without.

Assertions in the tracker and the retry queue check in every bench run that each added register equals the term that it stands for.

Results
~~~~~~~

Each row is the placement of ``make slice-place slice-endpoints THREADS=4`` on the RTL named, at the slow corner. Untouched paths moved by up to 34 ps between these runs, because each change gives a new netlist and a new placement. For example, the BIRsp path into ``host_entries`` went from -14.8 ps to -48.5 ps after the queue change alone. The figures of the middle rows are therefore those of their own runs and do not add up.

.. list-table::
   :header-rows: 1

   * - RTL
     - Slice, failing (WNS, TNS)
     - Tracker CAM and bypass group
     - Other group
     - Victim path group
     - Cells at synthesis, utilization
   * - 2e545bc (release 1.1)
     - 144 (-30.6 ps, -1434.7 ps)
     - 33 (-18.9 ps, -271.1 ps)
     - 63 (-16.7 ps, -325.4 ps)
     - 48 (-30.6 ps)
     - 61,819, 70.08%
   * - 280bde0 (queues)
     - 177 (-51.3 ps, -1991.0 ps)
     - 62 (-48.5 ps, -563.6 ps)
     - 71 (-45.7 ps, -662.7 ps)
     - 44 (-51.3 ps)
     - 62,157, 70.79%
   * - cb7097d (retry queue)
     - 44 (-33.5 ps)
     - 5 (-3.2 ps, -7.8 ps)
     - 2 (-5.9 ps, -6.6 ps)
     - 37 (-33.5 ps)
     - 61,587, 68.81%
   * - be59a46 (tracker)
     - 0
     - 0
     - 0
     - 0
     - 56,926, 67.13%

On be59a46 the paths above have these worst slacks at placement:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack
     - Startpoint
   * - ``u_pipeline.read_match``
     - +18.1 ps
     - ``u_ingress.u_req_queue.head_valid``
   * - ``u_tracker.want_host``
     - +22.5 ps
     - ``u_tracker.snoop_ready``
   * - ``u_retry.replay_node``
     - +29.2 ps
     - ``u_tracker.valid``
   * - ``u_tracker.snoop_ready``
     - +29.4 ps
     - ``u_window.late_grant_cycles``
   * - ``u_retry.overflow_turn``
     - +32.4 ps
     - ``u_tracker.to_snoop``
   * - ``u_pipeline.read_stage``
     - +35.2 ps
     - ``u_retry.replay_node``
   * - ``u_pipeline.decision_tracker_entry``
     - +35.5 ps
     - ``u_pipeline.u_lookup.victim_tag``
   * - ``u_retry.store_node``
     - +36.6 ps
     - ``u_pipeline.decision_valid``
   * - ``u_tracker.host_entries``
     - +39.4 ps
     - ``u_tracker.to_snoop``
   * - directory macro pins
     - +41.3 ps
     - ``u_pipeline.staged_dir_entry``
   * - ``u_pipeline.capture_match``
     - +41.7 ps
     - ``u_tracker.to_snoop``
   * - ``u_tracker.response_slot``
     - +41.3 ps
     - ``birsp_valid`` (port, 450 ps input delay)

The worst of them, the Req head into ``read_match``, spends about 150 ps in the buffers that take each search line bit to its 49 comparators. That is the CAM search with its bypass, which the design plan names as a known risk, and it is the path to watch in the larger outline. The slice's whole placement met timing with no failing endpoint, the victim path included, but the victim path is placed differently in every run and its figure here is not a result of these changes.

What was run
~~~~~~~~~~~~

Every check below ran on be59a46.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-port-trace TRACE_JOBS=4``
     - pass: all 13 bench runs and both slow-host runs equal to release 1.1 (b23f7eb) at the block's and every slice's ports in every cycle, for example ``tracker`` with 27,169 changes over 62,245 cycles and ``slow_1`` with 231,498 over 240,637
   * - ``make bench``
     - pass, 13 of 13 runs
   * - ``signoff run signoff/qsf_slice_1300.toml --only lock,design,bench,coverage,mutants -j 4``
     - lock, design, bench (15 of 15), coverage and mutants pass. Lines 100% (1,031 of 1,031), branches 99.07% (425 of 429). Mutants 28 of 30 and 19 of 20 in control logic
   * - ``signoff run signoff/qsf_top_1300.toml --only lock,design,bench,coverage,mutants -j 4``
     - lock, design, bench (15 of 15), coverage and mutants pass. Lines 99.73% (1,482 of 1,486), branches 99.05% (627 of 633). Mutants 29 of 30 and 15 of 20 in control logic
   * - ``make bench-isolation``, ``make check-isolation``
     - pass, all 18 runs. Others' rate 1.003 to 1.026 of on time, blocked latency 0.93 to 1.00, own rate 0.900 to 0.948 of its limit, lowest slice share 0.21, the same as release 1.1's record
   * - ``make bench-review``
     - pass, 4 of 4 runs

The unreached branches are the four of release 1.1 (the snoop start pointer's wrap, two saturating event counts and one branch of the decision), and none is in the changed logic. The new assertions held in every run above.

Each new assertion was seen to fail once, in a copy of the RTL outside the repository with one update broken, and the same build passed ``test=tracker`` with the faults off:

.. list-table::
   :header-rows: 1

   * - Assertion
     - Broken update
     - Run, first failure
   * - tracker, cleared-acknowledge bit
     - a re-arm keeps the old ``acks_clear`` bit
     - ``test=throttle``, entry 2 of slice 0
   * - tracker, snoop-ready bit
     - an allocation keeps the old ``snoop_ready`` bit
     - ``test=throttle``, entry 0 of slice 1
   * - retry queue, registered replay offer
     - an overflow head is offered by ``offer_list``
     - ``test=tracker`` and ``test=throttle``
   * - queue, headers behind an empty head register
     - the head valid bit follows the push alone
     - ``test=throttle``, slice 0's Req queue

Mutant survivors
~~~~~~~~~~~~~~~~

Three survivors of the sign-off draws fall in the changed logic. Each stays open.

* Slice, survivor 11: bit 3 of the buffer's next count stuck at 0 (``u_ingress.u_rwd_queue.count``). The buffer holds at most five headers, so the count never reaches 8, and no input can make this mutant change an output. It is an equivalent mutant that the check did not prove within its time. The count of release 1.1's six-entry queue has the same spare bit.
* Top, survivor 96: bit 3 of ``host_entries_up`` inverted for host 10 in slice 0. It changes the count of a host that no run of the sign-off bench holds in slice 0. The held bench reaches it with other plusargs: on the sign-off's own mutated build, ``+test=isolation +seed=1 +slow_host=10 +slow_delay=1920 +slow_limit=8`` fails with requests of host 10 never forwarded and the block not drained after 400,000 cycles. The same plusargs on the unmutated RTL leave only the two failures that a build without the tracker monitor always gives. The sign-off bench list already holds its twelve runs, and ``make bench-isolation`` runs hosts 0 and 9 only.
* Top, survivor 106: the host comparison of ``response_unsent`` inverted in slice 2. Release 1.1 has the same comparison inside the confirmation. It matters only for a BIRsp that arrives while its entry has a snoop unsent, which the sign-off runs do not bring about in slice 2. The review run ``late_birsp`` sends exactly such BIRsps, but it needs the slice monitor, which the sign-off bench may not bind. With the same inversion made by hand in every slice of a copy of the RTL, ``make bench-review`` fails ``late_birsp`` at cycle 336 on the window's check that no withdrawn snoop is confirmed.

No testbench patch was written for these survivors, since the held bench reaches the two that can be caught. Taking either run into the sign-off bench would mean giving up one of its twelve runs.

Release 2.0: memory ready inputs at 769 ps
------------------------------------------

A memory ready input arrives 450 ps after the mean clock edge, which leaves 294 ps inside the spine after the 25 ps uncertainty. In the top's final stage at 769 ps (release 1.1's RTL, slice in release 1.0's outline) ``mem0_ready`` had +15.7 ps into ``u_spine.u_memory0.g_skid[1].u_fifo.count[2]``. The path took the port buffer, the OR of the output register's enable and eight cells of the FIFO's count arithmetic, 199 ps in all, and its capture register's clock arrived 55 ps before the mean arrival that the budget counts from.

The skid FIFO now keeps its occupancy as the difference of two pointers with a wrap bit (2243d38). A pop only steps the read pointer to a value formed from registers, so the ready reaches the pointer through its enable, and the count that the credit and full logic need is formed from the pointers in parallel. Each memory port also forms its two pops from registered state and takes the ready at the last gate. The FIFO serves the management queue and the egress queues too, with the same behaviour. Every FIFO depth is a power of two, which the pointer arithmetic needs, and an elaboration check stops a build with any other depth.

.. list-table::
   :header-rows: 1

   * - Top, final stage at 769 ps (same slice views)
     - Before
     - After
   * - worst ``memN_ready`` path
     - +15.7 ps, into the FIFO count
     - +9.8 ps, into ``slice_mem_credit``
   * - FIFO count endpoints
     - +15.7 ps and up
     - not among the worst 20
   * - top registers at synthesis
     - 7,143
     - 7,135

The count paths left the worst list, and the ready now ends at the credit register, the arbiter and the header register's enable, whose fanout of 128 flops is what is left. The figures come from two runs of ``make build/qsf_top/6_final.odb THREADS=4`` on the same slice views, which differ by a few picoseconds between netlists, so the change is judged by where the path ends rather than by its slack. ``make check-port-trace`` passed on the change: all fifteen runs equal release 1.1's RTL at every port.

Release 2.0 RTL freeze
----------------------

RTL freeze for release 2.0 is declared on the RTL of commit 753cebd: release 1.1's RTL as rolled in, with the input queue heads, the retry queue's word order and one-hot picks, the tracker's decoded entries and early snoop and acknowledge bits, the syndrome ahead of the set capture register, and the spine's pointer-based skid FIFOs. No RTL file has changed since, and an RTL change from here on needs a reason from a report, a review or a failing test, written in its commit and in a record here.

Both levels place at 769 ps with scan flops, clock gates, 5% OCV and the 25 ps uncertainty in, on the floorplan set again from this RTL (slice 3,223 sites with 8.432 um directory channels, ``make all THREADS=8`` at f59d62c):

.. list-table::
   :header-rows: 1

   * - Level
     - Placed setup at SS
     - Failing endpoints
     - Utilization at placement
     - Cells at synthesis
   * - ``qsf_slice``
     - +30.8 ps
     - 0
     - 62.44%
     - 57,165 (10,285 registers)
   * - ``qsf_top``
     - +49.4 ps
     - 0
     - 15.70%
     - 25,726 (7,135 registers)

The rule for the freeze is at least +10 ps at placement, because release 1.1's victim path moved by up to 10 ps from placement to the final stage. The trial before any fix had 76 failing endpoints at -45.4 ps in the slice (``runs/trial_1300.rst``).

What was run on the frozen RTL (the merge of 753cebd and its spine change, on this machine):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make check-port-trace TRACE_JOBS=6``
     - all 15 runs equal to release 1.1's RTL at the block's and every slice's ports, in every cycle
   * - ``make ci-function model-test MUTANT_JOBS=6``
     - both levels pass lock, design, bench, coverage and mutants; slice coverage and mutants as the sign-off report lists, reference model tests 35 of 35
   * - ``make bench-isolation check-isolation``
     - 18 runs pass, isolation targets met
   * - ``make bench-review``
     - 4 of 4 pass
   * - ``make bench-patches``
     - ``ecc_sweep`` passes on the frozen RTL and on release 1.1's

Mutant survivors in logic that release 2.0 changed, from that run: the slice's survivor 11 (bit 3 of an input queue's count, which can never be reached because the buffer holds five), survivor 22 at the slice and survivor 9 at the top (the SEC-DED decode of a tag bit, answered by ``tests/patches/ecc_sweep.patch``), and at the top survivor 96 (a bit of a host's entry count, which the held bench's ``+test=isolation +seed=1 +slow_host=10 +slow_delay=1920 +slow_limit=8`` catches but which is not in the sign-off list of twelve runs), survivor 102 (the count of entries that a decision adds for host 12) and survivor 107 (the host compare of a BIRsp for an unsent snoop, which the review run ``late_birsp`` catches). They stay open until the held testbench takes their cases.
