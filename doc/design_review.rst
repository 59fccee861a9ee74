Design review
=============

Before any design work, the plan was reviewed from the specification and the plan alone. The review worked concrete cases through the plan step by step (area and pin counts against the floorplan, timing budgets across the boundaries and corners, the clock and power plans, and the design's own hazards), recomputed its budgets, and kept only the faults it could show with a failing case. Rows R1 to R13 are those faults. The plan was then fixed, and a second review of the fixed plan found the cases S1 to S5, which are settled in the *Quilcene-SF interface specification*. The design sizes and budgets that the fixes rest on are derived in the *Quilcene-SF design plan*.

The last column names where each case is tested, and whether each test passes is recorded in the run records and in the results table of the README.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 35 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A request for line V matches tracker entry 5 at its search. V's last BIRsp frees entry 5 in the next cycle, and the request ahead allocates it for line W. The request then joins W's list on a stale match, or is lost if the entry stays free.
     - serious
     - A match carries its entry index, and a release of that entry before the request's decision clears the match. The request then decides as a miss on its own directory read, which is still current because retirement does not write the directory.
     - pipeline model, directed (BIRsp one, two and three cycles after the search)
   * - R2
     - Two hosts, one set of one way, one tracker entry. G's read of X waits for X's eviction, replays, misses and has to evict Y. The only entry is X's, which stays allocated until its list drains, and its list holds this same request. At 48 entries the same wait closes once the head of every list is such a replay.
     - serious
     - No request waits in the pipeline for an entry. A request or replay that finds no free entry joins the overflow list and is replayed when an entry frees.
     - message model (one-entry tracker), deadlock (full tracker, stream that reuses victims)
   * - R3
     - Host H has a window limit of 1 and holds dirty lines that are all victims. The tracker fills, the next request stalls the pipeline, and H's write-back waits behind it in the shared queue. H answers a snoop only after its write-back has completed at memory, so the block deadlocks.
     - serious
     - RwD headers get their own queue and credits in every slice, and a Req header enters a slice only with a retry node reserved for it. Write-backs need neither a node nor an entry.
     - message model (deadlock), deadlock (window limit 1, full tracker, dirty victims)
   * - R4
     - On an idle block, two cycles of wake before the slice input register put the first header on the memory port in cycle 12, against a limit of 11. Counted port to port, the plan's own table already came to 11.
     - serious
     - One wake for all slices, registered straight from the host valid inputs, so the slice gate is open when the input register loads. Ten registers port to port, counted in the plan.
     - latency (idle, gated block)
   * - R5
     - Reset clears every busy condition, so the slice root gate stays closed through the 256-cycle initialization and the block hangs. A credit returned to a closed slice is lost.
     - serious
     - The root gate is held open through reset and initialization and until every credit is home. The wake, reset-stage and credit flops are on the ungated branch.
     - reset (each reset alone, mid-traffic, first access after reset, reset after scan shift)
   * - R6
     - Host 3's copy of X is recorded in slice 0. A rehash moves X to slice 2, where host 5's exclusive read misses, and host 3 is never snooped. A disabled block also held requests in front of the packet that would enable it.
     - serious
     - The hash can be written only before the enable is first set after reset, as XOR terms on slice bits 1 and 0, so the stored tag still names one line. While disabled, the spine drops other headers and counts them, and management packets have a queue of their own.
     - management (late hash write refused, traffic while disabled counted, enable packet behind traffic)
   * - R7
     - A duplicate BIRsp at a count of zero wraps the window counter, and the host is never granted again. At 48 entries an index of 48 to 63 also fits the BITag, and a BIRsp from before a reset could clear a bit of a reused entry.
     - serious
     - A window count is released only when a slice confirms a BIRsp against a pending entry with the host's acknowledge bit set. Any other BIRsp is dropped and counted. ``rst_n`` is also the transaction layer's reset.
     - errors (stray, duplicate, out-of-range and unsnooped-host BIRsps)
   * - R8
     - The platform's 256x128 model ORs each write into the word, so initialization leaves it unknown. With no write mask, re-encoding the other way of a word would hide its double-bit error.
     - minor
     - The project has its own models of all three macros. The other way of a word is written back exactly as it was read.
     - errors (single and double errors in both ways of a word)
   * - R9
     - A slice 150 um wide leaves about 11,000 um2 beside the macros and their 2 um halos, so its 9,000 um2 of cells would sit at about 82%, not 62%.
     - serious
     - The slice outline is derived from 62% over the core less the macros and their halos, and the die grows with it.
     - floorplan check script in CI (utilization at placement)
   * - R10
     - Counted from the clock port, the 450 ps memory output budget and the 25 ps uncertainty leave 833 - 450 - 25 = 358 ps of the cycle, less than the 550 ps of insertion alone.
     - note
     - No change to a budget, since the budgets are the specification's. Port delays count from the mean clock arrival at the port registers, and the edge registers are balanced to that mean.
     - sign-off sdc and clocks checks at the top
   * - R11
     - If 16 entries take about a third off the total, an entry costs about 690 cells, not 500, and the size table does not add up.
     - minor
     - The size table is split again at 690 cells an entry, with the slice still at 60,000 cells.
     - first synthesis record in runs/ (cells by unit)
   * - R12
     - With the set interlock, an entry allocated at a decision is already in the CAM flops before any request that could match it searches. A bypass at the decision lengthens the decision path and never fires.
     - minor
     - The allocation is registered and written to the CAM one cycle after the decision, and the search compares that register. A same-set request released by the interlock searches in exactly that cycle.
     - directed (request for a victim line right behind its eviction), pipeline model
   * - R13
     - With four credits, the loop of dispatch, slice input, credit out and credit in takes four cycles, so any added stage holds a slice below one request a cycle.
     - minor
     - Six entries and six credits for each slice queue.
     - workload (one request a cycle into one slice)
   * - S1
     - Uncached writes that wait for owners' BIRsps hold the RwD credits and the RwD retry nodes. The owners' write-backs can then not enter, and an owner answers only after its write-back has completed, so nothing moves.
     - serious
     - Eight uncached-write credits of the block's own, each returned when an uncached write is transferred on a memory port. A write-back needs only an RwD credit, RwD credits return when a header leaves the ingress FIFO, and every slice keeps eight retry nodes for uncached writes.
     - message model (deadlock), deadlock (owners with write-backs behind uncached writes)
   * - S2
     - A snoop of X overtakes the data of an earlier read of X, and the host answers with BIConflict, for which the plan had no class or path.
     - serious
     - A BIConflict class on the RwD channel. It needs no node or entry, leaves the directory alone, and is forwarded in order on the memory port. The memory controller sends BIConflictAck after the completions of the earlier requests of that line.
     - message model, conflict
   * - S3
     - A header waits in an ingress FIFO after the host valid inputs have gone low. Wake drops, the target slice's gate closes, and the header that is dispatched to it is lost.
     - serious
     - Wake is also held while either header ingress FIFO, the BIRsp FIFO or the dispatch register holds a header.
     - directed (header for an idle slice queued behind a burst to another slice), random (seeds 1 and 2)
   * - S4
     - A request whose victim V is pending joins V's list. When V's acknowledges are complete the request replays, finds V still pending because its own place in the list keeps V's entry alive, joins the list again, and replays forever.
     - serious
     - A request that is replayed from V's list once V's acknowledges are complete evicts V. V's entry is re-armed with V's sharers as a victim snoop, the request takes the way and goes on, and the requests behind it stay on V's list.
     - message model, pipeline model, deadlock
   * - S5
     - A retry node of one 64-bit macro word cannot hold the 128-bit header that it must replay to memory.
     - serious
     - Two macro words a node, so 64 nodes, of which 56 are for Req headers and eight for uncached writes. The links are kept in flops.
     - directed and random (seeds 1 and 2), each forwarded header checked in all 128 bits after a wait

The review found these parts of the plan sound: the SEC-DED width (57 data and 7 check bits), the initialization time, the BITag width at 64 entries, the macro area and column height, the pin counts against the edges, the spine track count, the macro read path, the four-cycle window loop, the 25-cycle allowance behind the snoop-rate goal, an insertion delay near 550 ps, the split of the IR budget between the levels, and the idle power estimate against the 15% limit.

The models named above are the two Murphi models in ``formal/``, one of the message protocol and one of the slice pipeline, cycle by cycle.

Release 1.1
-----------

The design plan's change for release 1.1 (a slow host held to its own window) was reviewed before its specification was written, from the requirements, the plan, the specification of release 1.0, the slow-host run record and the RTL that the change touches. Rows R14 to R18 are its faults, and the plan's release 1.1 section is the fixed one. The specification's release 1.1 section was then reviewed once more, before any release 1.1 RTL, from the requirements, the plan and the specification alone, hunting failures in ordinary operation, at limits and mode changes, and against the budgets. Rows N1 to N8 are those faults, and the specification was fixed for every one of them before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 35 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R14
     - In the slow-host run each set of a slice holds one host's lines, so a set of host 0 has every way marked and a victim preference never changes a choice. With hosts mixed in a set, host A's own allocations keep adding ways that are never evicted, the sets become all A, and in steady state A's lines are evicted at its allocation rate, which it cannot answer.
     - serious
     - The slow host pays for its own allocations. While it is held, its allocation takes its own line as victim, and a request that would make an entry wait on it beyond a per-host cap waits on a retry list of that host's own.
     - isolation (hosts 0 and 9, three seeds, limits 8 and 1, to steady state), throttle
   * - R15
     - Release 1.0 does not pass over pending lines, and only the chosen victim is searched in the CAM. Testing every way for a pending line needs seven more 48-entry search ports, and a mask test after the SEC-DED correction adds a reduction and a select to the slice's worst path (set read into victim tag).
     - serious
     - The pending clause is dropped. The per-way flags come from the captured sharer bits and the registered mask at the SEC-DED stage and lead the age comparison.
     - the ECO slice's timing at placement and in its sign-off (set read into victim tag): +26.7 ps at placement against release 1.0's +25.7 ps, met; +24.5 ps in sign-off against +35.5 ps, missed after three kinds of attempt and listed in ``signoff/pending`` (``runs/eco_flow.rst``)
   * - R16
     - Entry 5's request for host A is withdrawn at edge w. A BIRsp from A naming entry 5 arrives at w+1, finds neither the snoop bit nor an unsent snoop, clears A's acknowledge bit and lowers A's count, and A's genuine answer after a late grant at w+2 is then dropped.
     - serious
     - The withdrawn snoop stays unsent until the late-grant cycles end, and only then is it returned to the to-snoop bits.
     - late_birsp (a BIRsp in each of the three late-grant cycles, and after them)
   * - R17
     - With a fixed mark time, the slice that won a freed count asks again at a fixed offset from its grant and wins about two thirds of the host's snoops at a limit of 1, so the other slices' entries for that host drain at a third of their rate.
     - medium
     - The mark time differs from slice to slice with its own traffic.
     - isolation (each slice's share of the slow host's snoops, over at least 200)
   * - R18
     - Choosing the oldest entry needs age state that the tracker lacks. An age matrix over 48 entries is 1,128 flops in a slice at 61.8% of its fixed area.
     - medium
     - No age order. The snoop choice takes the first eligible entry from a rotating start (row N4), with marked hosts passed over.
     - isolation, limit_one, workload
   * - N1
     - Host 0 answers in 480 cycles at a limit of 1. Every time the one mark timer expires, host 0 is unmarked until its next withdrawal nine or more cycles later, and decisions in that gap are neither capped nor steered. Those uncapped entries alone reach host 0's answer rate in the slice, so its count never falls below the cap, its wait list never replays, and with two throttled hosts the entries that wait on the second grow by one in about 1,700 cycles until the tracker is full.
     - serious
     - A held mask, set with the mark at a withdrawal and cleared only when the host's count of waiting entries in the slice reaches zero. The cap and the victim flags use the held mask, and the mark and its timer steer only the snoop choice.
     - isolation at a limit of 1, two_slow
   * - N2
     - A held host's misses into sets without its line, and its read hits that add it as a sharer, record it at memory speed without any entry waiting on it. At a one-sixteenth share 61% of its misses are such, so its share of the directory grows (doubling in about 230,000 cycles), and with it the leak of row N1.
     - serious
     - While a host is held and its count is two or more, a decision that would record it in a way that does not already record it parks on its own list, whatever the victim.
     - isolation (tracker entries by host), throttle (parks by the record rule)
   * - N3
     - Host lists replayed only while the overflow list was empty. Under sustained load the tracker is the bottleneck and the overflow list never empties, so parked requests starve, hold the Req nodes, and the Req credit stops every host.
     - serious
     - A host list replays while its host may take an entry, and a host-list replay that would take a free entry while the overflow list holds requests joins the overflow list, so parked requests take freed entries in turn.
     - isolation, throttle (a host-list replay joins the overflow list)
   * - N4
     - Every host at a limit of 1. One timer clears all marks at once, the choice restarts from the lowest entry, and each withdrawal holds the window path for 11 cycles, so a slice polls only its first 7 to 12 hosts in a round. Snoops for the other hosts are never asked for.
     - serious
     - The snoop choice starts from the entry after the last withdrawn one, so every waiting entry is asked for within 48 withdrawals.
     - limit_one (every host at a limit of 1, every acknowledge and read within a starvation bound)
   * - N5
     - The flags make each pairwise comparison of the victim choice one complex-gate level longer after the age compare, on the path that had +28 to +35.5 ps at SS in release 1.0.
     - medium
     - The specification states the added level and where the flags are formed, and the ECO's timing must show the set-to-victim path no worse than in release 1.0.
     - the ECO slice's timing at placement and in its sign-off (set read into victim tag): +26.7 ps at placement against release 1.0's +25.7 ps, met; +24.5 ps in sign-off against +35.5 ps, missed after three kinds of attempt and listed in ``signoff/pending`` (``runs/eco_flow.rst``)
   * - N6
     - The stated bound (16 headers per throttled host, two hosts) counts only the throttled hosts' own headers. Two throttled hosts with 16 parked headers each and 28 other hosts' exclusive reads that need host 0 take 60 nodes against 56, and eight uncached writes that need a slow host hold every uncached-write credit for its answer time.
     - medium
     - The bound counts every Req header in a slice that needs a held host, and the block-wide uncached-write credits are listed among the limits of isolation.
     - specification only
   * - N7
     - Clean evictions are Req headers, so they stop with the Req credit, against the text.
     - minor
     - Text corrected.
     - specification only
   * - N8
     - A line whose pending entry waits on a held host has no held sharer left, so it looks clear to the victim choice, and an on-time miss that picks it waits for the slow host.
     - minor
     - None. It is stated as a limit of release 1.1, because the directory has no spare bit to mark such a way and such lines are few.
     - specification only

The second review found these parts sound: the late-grant cycles and the single late grant, the withdrawal bound of eight cycles, BIRsps and duplicate BIRsps in every late-grant cycle, two or four slices withdrawing for one host, limits rewritten while marks are set, reset and scan during a withdrawal, bit errors in the sharer bits used for the flags, the absence of a deadlock cycle once nodes run out, the four-cycle request-to-grant bound, the cost in flops against the slice area, and idle power with marks set.

The release 1.1 runs named above are bench runs on the patched RTL: ``isolation`` by ``make bench-isolation`` and ``make check-isolation``, and ``late_birsp``, ``limit_one``, ``two_slow`` and ``throttle`` by ``make bench-review``. ``throttle`` also runs in the release 1.1 sign-off bench. Their results are in the run record *Slow host isolation, release 1.0 and release 1.1* and in the README.

Release 2.0
-----------

The design plan's section for release 2.0 (the 1.3 GHz grade of the DDR5-5200 device) was reviewed before any work on it, from the requirements, the plan and release 1.1's run records. Rows R19 to R23 are its faults, and the plan's release 2.0 section is the fixed one. The runs named below are those of release 2.0's first full pass (``runs/first_pass_1300.rst``) unless another record is named.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 35 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R19
     - The slice cannot start at 62% in release 1.0's outline. Its free core of 14,328 um2 allows 8,883 um2 of cells at 62%, and release 1.1's logic placed 10,303 um2 (71.91%). Without any repair buffer it would still be at 65%. Stating the figure instead of judging it was the ECO's exemption, and cutting ``TRACKER_DEPTH`` to about 36 would cut the snoop rate that the faster device needs.
     - serious
     - The outline is derived again from a 62% start with ``TRACKER_DEPTH`` at 48, with the pins on the same edges and in the same order, and set from the placed area of release 2.0's RTL with its two mends. The outline joins the sign-off goals.
     - the floorplan check on the new outline: 62.08% at placement in 3,263 sites and 10 um channels; ``die_area_um2`` goals of 31,020 um2 and 157,580 um2 in the sign-off configurations
   * - R20
     - The held testbench leaves no answer to a mutant that survives in retimed logic. Release 1.1's first whole slice run caught 25 of 30 mutants against a bar of 26, with four survivors in new logic, and passed only after four bench cases were added.
     - serious
     - A survivor is answered first by more runs of the held bench (plusargs in the bench list), and otherwise by a case kept as a testbench patch that runs on a copy of the bench with both release 1.1's RTL and the new one, listed as open until the held bench takes it.
     - sign-off mutants at both levels; ``tests/patches/ecc_sweep.patch`` by ``make bench-patches`` on both RTLs (``runs/rtl_changes.rst``)
   * - R21
     - Freezing the RTL "within about 5%" of timing can freeze a design that does not close. 5% of 769 ps is 38 ps, and release 1.1's victim path moved by up to 10 ps from placement to the final stage and by 2 to 7.5 ps into sign-off.
     - serious
     - RTL freeze only at placed setup of at least +10 ps at SS, with scan flops, clock gates, OCV and uncertainty in.
     - placed setup at SS recorded at the freeze: +30.8 ps in the slice with no failing endpoint (``runs/rtl_changes.rst``, RTL freeze)
   * - R22
     - The victim-path budget put the work on the failing stage. The path starts at the capture register and spends 652 ps after it, against 612 ps available at 769 ps, while the stage from the macro to the capture register has about 470 ps spare. The memory ready input has 294 ps inside after the uncertainty, and release 1.0's path used 315 ps.
     - minor
     - The plan states both budgets with these figures. The syndrome moves ahead of the capture register, and the memory ports' skid FIFOs take the ready as a late select.
     - placed and signed-off timing of both paths at 769 ps (``runs/rtl_changes.rst``, ``runs/first_pass_1300.rst``)
   * - R23
     - The spine-slice crossings were listed as failing paths, but flat timing had +98 ps on them at 833 ps. Only the slice budget split (450 + 550 ps of 833) no longer fits in 769 ps.
     - minor
     - The slice port budgets are derived again for 769 ps from the flat paths (445 ps in, 515 ps out, 440 ps at ``scan_out``). No RTL change there.
     - ``runs/slice_budgets_1300.rst`` (flat crossings at 769 ps on release 1.1's layout, worst +34.17 ps); slice sign-off against the new budgets; flat timing of the first full pass
