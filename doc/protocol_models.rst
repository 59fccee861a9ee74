Protocol models
===============

The slice's coherence, ordering and replay rules were model-checked with two Murphi models before the slice RTL was written. The message model (``formal/qsf_protocol.m``) runs the protocol as messages between hosts, one slice and memory, with every step atomic. The pipeline model (``formal/qsf_pipeline.m``) runs one slice clock edge by clock edge, with the tables and the stalls and bypasses of the slice pipeline and nothing else. Both are checked with rumur. ``make model`` builds and runs both, and ``make model-mutants`` runs each model once with a rule broken on purpose, to show that every check can fail.

Running the models
------------------

``formal/model.mk`` holds both targets. ``formal/check.sh`` translates a model with rumur (four threads), compiles the verifier with ``gcc -O2 -mcx16`` and runs it with a five-minute limit. A normal run passes only if the verifier ends with a complete search and "No error found". A missing rumur or compiler, a failed build, a crash, an error or a time-out fails the target. With a switch, the script flips exactly one constant of the model and passes only if the verifier reports an error. Output goes to ``build/formal``.

Message model
-------------

The model holds two hosts, one slice whose directory has one set of one way, two lines of that set, a one-entry tracker with its retry list, the overflow list, per-host windows with a limit of 1, a memory that serves its queue in order, and an ordered response path from memory to each host.

Each host has a cache state per line (invalid, shared, exclusive clean, modified) and can have at most one Req-channel request (shared read, exclusive read, clean evict), one uncached write and one write-back outstanding at a time. A host may drop a clean line silently, store to an exclusive line, and write a modified line back with meta invalid or meta shared. A host that receives a BISnp while its own read of that line is outstanding sends BIConflict and applies the snoop to its state when the BIConflictAck arrives, so the snoop falls after its data if the memory served the read first. A host answers a snoop only after its own write-back of that line has completed at memory.

The slice decides every request atomically on the class table of the specification, with the tracker, retry list, overflow list, victim eviction and replay rules. Data is modelled as a freshness bit per copy, which a store or an uncached write clears on every other copy, on memory and on every write-back and data response in flight.

A message that its receiver does not expect stops the search with an error (for example data for a host with no read outstanding, a second BIConflict, a BIConflictAck without a snoop, or a genuine BIRsp that the slice drops).

Properties:

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
   * - Ownership
     - At most one host holds a line exclusive or modified, and then no other host holds it
   * - Inclusion
     - Every cached copy, and every read data on its way to a cache, is a sharer in the directory or owes a BIRsp to the line's entry
   * - Data
     - Every cached copy is fresh, a caching read returns fresh data, and memory is fresh whenever it serves a read
   * - Order
     - A request of a waiting class is never forwarded while its line's entry has acknowledges outstanding. Lists are replayed from the head only
   * - Deadlock
     - rumur's deadlock check (no state without a successor)
   * - Progress
     - A request replayed more than three times is an error, so a replay loop fails even while states keep changing
   * - Drain
     - Liveness: from every reachable state a state with no host request outstanding, no snoop at a host and no tracker entry can be reached
   * - Window
     - A host handling a snoop holds its window count, and a count never leaves 0 to 1 (rumur checks the range)

Pipeline model
--------------

The pipeline model holds one slice with two sets of one way, three lines (lines 0 and 1 in set 0, line 2 in set 1), one tracker entry with its CAM flops, the allocation register, the retry list, the overflow list and two hosts. Each firing of the rule "clock edge" is one rising edge of ``clk``, and it moves the stage registers 3 to 8 of the latency table in the Latency section of the interface specification:

.. list-table::
   :header-rows: 1

   * - Edge
     - What the model does at the edge
   * - 3
     - Loads the input register, taking in order a list head whose entry has no acknowledges outstanding, the overflow head, and then the RwD or the Req header, either of which may be the older
   * - 4
     - Set interlock, directory read and CAM search. The search compares the CAM flops and the allocation register as they were before the edge
   * - 5, 6
     - Carry the request
   * - 7
     - Decision on the class table, tracker and lists updated, data granted to the host for a forwarded read
   * - 8
     - Directory write, allocation register loaded. The allocation register is written to the CAM flops at the next edge

A request waits in stage 3 while an older request to the same set is in stage 4, 5, 6 or 7. A BIRsp that reaches the slice at an edge is confirmed first, so a release at an edge clears every match to that entry, including the one that the search loads at the same edge. Window grants and BISnps, host answers and new headers happen between edges, in any order.

Hosts hold a cache state per line (invalid, shared, exclusive) and issue shared reads and exclusive reads (also as upgrades) and write-backs with meta invalid. Data is not modelled, and a forwarded read is taken to deliver its data at once.

Properties are those of the message model without data and with two more, each checked at the decision:

* The directory read is still current. Every directory write marks the requests of its set that have read before it, and a marked request that reaches its decision is an error.
* The match is still current. The entry that the request carries must be exactly the entry that the tracker holds for its line at the decision, or no entry when it carries none.

The model also checks that a line has at most one entry and that every directory way is well formed.

Results
-------

The committed models end with no error. Figures are from ``make model`` at 342f631 on this machine with four threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
   * - Message model
     - 3,292,480
     - 11,165,184
     - 42 s
   * - Message model, one way
     - 2,206,538
     - 10,278,540
     - 62 s
   * - Pipeline model
     - 14,780,337
     - 60,805,950
     - 102 s

``make model-mutants`` ends with every broken rule caught:

.. list-table::
   :header-rows: 1

   * - Model and switch
     - Broken rule
     - Caught by
   * - Message, ``OLD_WRITEBACK_RULE``
     - Write-back rule as first specified
     - Inclusion
   * - Message, ``FORWARD_WITHOUT_WAIT``
     - A new request ignores a pending entry of its line
     - Order
   * - Message, ``HOLD_OWN_LIST``
     - A replay that needs an entry stays at the head of its own list (a replay that holds its own list)
     - Progress bound
   * - Message, ``LOSE_OVERFLOW_WAKE``
     - A freed entry does not replay the overflow list
     - Deadlock, and drain with the deadlock check off
   * - Message with strays, ``OLD_CONFIRM_RULE``
     - BIRsp confirm rule as first specified
     - Window range
   * - Pipeline, ``NO_INTERLOCK``
     - No set interlock
     - Stale directory read
   * - Pipeline, ``NO_BYPASS``
     - Search ignores the allocation register
     - Stale match
   * - Pipeline, ``KEEP_STALE_MATCH``
     - A release leaves matches in flight (an entry freed under a live match)
     - Stale match
   * - Pipeline, ``UNRESERVED_OVERFLOW``
     - A freed entry can be taken by any decision
     - Progress bound
   * - Pipeline with strays, ``OLD_CONFIRM_RULE``
     - BIRsp confirm rule as first specified
     - Window range

What the models leave out
-------------------------

Both models:

* One slice, two hosts, one way per set and one or two sets. Victim choice among ways, age stamps, SEC-DED errors, initialization, reset, clock gating, management packets and the hash are not modelled.
* Credits of the Req, RwD, memory and snoop channels are not modelled. Queues have room for every message that the hosts can have outstanding.
* Each host has at most one Req-channel request and one uncached write outstanding, and never both at once, so the retry list never holds two requests of one host.
* The spine's window arbiter is a free choice among hosts below their limit. Its four-cycle timing and the order of BISnps between entries are not modelled.

Message model:

* Uncached reads are left out of the committed run (switch ``UNCACHED_READS``). They take the decision path of shared reads without allocation and double the states.
* Stray BIRsps are left out of the committed run (switch ``STRAY_BIRSPS``), because with them the drain check takes close to the five-minute limit. ``make model-mutants`` runs the stray variant only with the broken confirm rule, so the correct model with strays is not part of any target and was not re-run after the mutation switches were added.

Pipeline model:

* Clean evicts, uncached writes and stray BIRsps are left out of the committed run (switches ``CLEAN_EVICTS``, ``UNCACHED_WRITES`` and ``STRAY_BIRSPS``), and so are BIConflict, write-backs with meta shared and data. The message model covers them.
* The drain check is switched off (``DRAIN_CHECK``) because it takes longer than the search. Progress rests on the replay bound, and a slice that stops while its hosts wait is not caught when another host can still make progress.
* Memory is not modelled. The memory output register and the spine are outside the model.
* The directory macro's read and write port conflict is not modelled, and neither is the victim search port as a separate search. The victim's entry is looked up on the tracker state at the decision.

Counterexamples and fixes
-------------------------

Write-back with meta shared after a snoop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the message model in the write-back rule as first specified ("meta shared and R exclusive: shared {R}, otherwise remove R"). Host 1 holds line 1 modified. Host 0's shared read of line 1 sends BISnpData to host 1 and writes the way shared {0, 1}. Host 1 writes the line back with meta shared, keeps its shared copy and answers after the write-back completes. The write-back finds the way already shared, so the old rule removes host 1. The directory now says shared {0} while host 1 holds the line, and a later exclusive read by host 0 would not snoop it.

The fix is the rule that the model holds now. A write-back with meta shared never removes its host. If the host is recorded, the way becomes shared with the same sharers, otherwise nothing changes. A write-back with meta invalid removes its host as before.

Bench case: host 1 answers a BISnpData with a meta-shared write-back, then host 0 sends an exclusive read of the line and must see a BISnpInv to host 1.

BIRsp confirmed before its BISnp was sent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the message model with strays, and again by the pipeline model with strays, in the confirm rule as first specified (tracker index in range, entry pending, acknowledge bit set). Host 1 holds line 1. Host 0's exclusive read of line 0 evicts line 1, and entry 0 is allocated with host 1 in its acknowledge mask. A stray BIRsp of host 1 naming entry 0 arrives before the entry's window grant, is confirmed and releases a window count of 0.

The fix: a BIRsp is confirmed only when its host's acknowledge bit is set and its BISnp has been sent, that is, the host is no longer among the hosts still to be snooped.

Bench case: with host 1's window full, a stray BIRsp of host 1 names an entry that waits to snoop host 1; it must be dropped and counted, and the window count must stay unchanged.

Overflow request starved by younger decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model in the overflow rule as first specified ("when an entry frees, the overflow list is replayed from its head"). Host 0's exclusive read of line 2 must snoop host 1 while the only entry is busy, so it joins the overflow list. When the entry frees, the overflow head enters stage 3, but a read of host 1 to set 0 is already in the pipeline ahead of it. That read decides first, misses and takes the free entry for its victim, so the overflow head finds no entry at its decision and goes back to the head of the list. The same happens at the next two releases, and the fourth replay breaks the bound. In the message model the decision is atomic, so the replay always reaches the free entry first and the fault cannot show.

The fix: an entry freed while the overflow list holds requests is reserved for the overflow head. Only an overflow replay may allocate it. An overflow replay that needs no entry leaves the reservation for the next overflow request, and the reservation ends when the list is empty.

Bench case: one tracker entry in use, one request on the overflow list, and a steady stream of requests to other sets that each need an entry; the overflow request must be forwarded at the first release.

Write-back behind an uncached write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first version of the message model let a host have only one RwD header outstanding, and it deadlocked. Host 1's uncached write of line 1 needs an entry and waits on the overflow list. The only entry snoops host 1 for line 0, which it holds modified, and host 1 cannot send the write-back behind its own uncached write. The specification already prevents this (a write-back needs only an RwD credit, and an uncached write's RwD credit is returned when it leaves the ingress FIFO), so the model was corrected to match it.

Bench case: a host has an uncached write waiting on the overflow list while its modified line is evicted; its write-back must reach memory and the snoop must complete.

Decisions for the specification
-------------------------------

The specification was silent or wrong on these points, and both models follow the choices below.

1. A write-back with meta shared never removes its host from the directory. A recorded host stays a sharer and the way becomes shared. A write-back with meta invalid removes its host.
2. A BIRsp is confirmed only when its tracker index is below ``TRACKER_DEPTH``, the entry is pending, the host's acknowledge bit is set and the BISnp to that host has been sent.
3. An entry freed while the overflow list holds requests is reserved for the overflow list. Only an overflow replay may allocate it, and the reservation passes from one overflow request to the next until one allocates it or the list is empty. One overflow request is replayed at a time.
4. An overflow request that still finds no entry at its decision goes back to the head of the overflow list. With rule 3 this happens only while another entry is being taken by an overflow request.
5. A replayed request that needs an entry for another line, when none is free, leaves its entry's list and joins the tail of the overflow list. An entry that this leaves empty is freed after the decision and is not offered to the same decision.
6. Every replayed request is decided again on a fresh read, including the request whose own snoops the entry waited for. That decision finds no further snoop and forwards it.
7. A replayed request whose own line has another pending entry moves to the tail of that entry's list.
8. A release of an entry clears every match to it in flight, including a match that the search loads at the same edge. A release before the allocation register has written the entry to the CAM cancels that write.
9. Entry state (free or allocated) changes at the decision. The CAM tag and its valid bit are written from the allocation register one edge later.
10. The interlock holds a request in stage 3 while an older request of the same set is in stage 4, 5, 6 or 7, so a read never takes place at the edge of an older write.
11. Stage 3 takes, in order, a list head whose entry has all its acknowledges, the overflow head (with a reserved entry), an RwD header and a Req header. An entry has at most one replay in the pipeline.
12. A host that answers BISnpData may keep the line shared and write it back with meta shared, and it answers only after that write-back has completed at memory.
13. The memory controller serves one slice's forwarded stream of a line in order, and its completions and BIConflictAck reach a host in that order.

Known weakness
--------------

A duplicate BIRsp cannot be told from a genuine one. If it arrives after the same entry has snooped the same host again, it is confirmed as the answer to the new snoop, and the real answer is then dropped and counted. Both models deliver only strays that name no sent snoop of their host. Closing this would need a sequence bit in the BITag.

Message model with held hosts
-----------------------------

Release 1.1 changed how a slice asks for window grants, which snoop it asks for next, which victim it takes and where a request waits (interface specification, Window and Victim choice). Its message model is now ``formal/qsf_protocol.m`` itself, and ``make model`` runs it at two sizes. The release 1.0 model described above is kept at release 1.0's commit.

We could not check every release 1.1 rule at one size within the five-minute limit, so the model has a constant ``ONE_WAY`` that selects one of two sizes. ``formal/model.mk`` makes the one-way copy with that constant set, and runs both.

.. list-table::
   :header-rows: 1

   * - Setting
     - Two-way size
     - One-way size
   * - Hosts
     - 2
     - 2
   * - Lines, all in one set
     - 3
     - 2
   * - Ways
     - 2
     - 1
   * - Tracker entries
     - 2
     - 1
   * - Window limit
     - 1
     - 1
   * - Cap of entries waiting on a held host
     - 1
     - 1
   * - Window request, grant and withdrawal
     - one step
     - messages in flight, with late grants
   * - Other slices
     - none
     - one agent that holds a count of either host
   * - BIRsp naming the withdrawn snoop
     - none
     - one
   * - Drain check
     - off
     - on
   * - Replay bound
     - off
     - three replays, restarted at each park

The cap is one, not the specification's two, so that it binds with two entries. The two-way size checks the victim flags, the cap, the parking of a held requester and the wait lists. The one-way size checks the withdrawal, the late grants and the BIRsps that meet them, and it parks too, because the cap is checked before the overflow list.

Window request and withdrawal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the one-way size the slice's window request register is idle, asking or withdrawn, and holds the entry and host of one snoop, which leaves the to-snoop bits when the request is raised. Raising the request also sets the spine's copy of it. The spine grants from its copy while the host is below its limit, which raises the count and puts a grant in flight to the slice. A captured grant sends the BISnp, as in release 1.0.

The slice withdraws only while the host's count is at its limit, since below it the spine grants within the eight cycles. The withdrawal marks and holds the host. The spine can still grant from its copy until it sees the withdrawal, and a grant in flight is captured in a late-grant cycle and sends the withdrawn snoop. The late-grant cycles end once the spine's copy is gone and no grant is in flight, which is what the three cycles after a withdrawal cover in the RTL, and only then does the snoop go back to its to-snoop bit. While it is in the register, asking or withdrawn, the snoop counts as unsent, so a BIRsp that names it is dropped.

The model delivers one such BIRsp in a run. It can arrive while the request asks, while the spine still holds the withdrawn request, while a late grant is in flight, or after the snoop went back to its to-snoop bit. The other three slices are one agent that can take one count of a host below its limit and give it back at any time, so the host can be at its limit while the slice's only entry asks for it.

At the two-way size a grant and its BISnp are one step, and so is a withdrawal, which marks and holds the host and leaves the snoop in its to-snoop bit.

Marks, held hosts and the snoop order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A withdrawal sets the host's mark and its held bit. One timer serves every mark, so the model clears all marks in one step, at any time. The held bit clears when the host's last waiting entry has its BIRsp. The slice never asks for a marked host. Among the entries with an unmarked host to snoop, the model lets any entry and any such host go next. That covers the specification's rotating start pointer as well as release 1.0's lowest index, and keeps the pointer out of the state.

Victim choice and the cap
~~~~~~~~~~~~~~~~~~~~~~~~~

A miss takes the lowest invalid way. In a full set the victim has the greatest key {own, clear, age}, where own is set for a line of a held requester, clear for a line that no held host shares, and age is the older of the two ways. A decision goes through the checks in the order that the specification gives: a pending entry of its line, a pending entry of its victim, a held requester at its cap that would be recorded in a new way, a new entry that would wait on a held host at its cap, no free entry, and then allocation. A parked request leaves the directory unchanged and joins the wait list of its host. A wait list replays while its host is not held or is below its cap, and while no free entry is reserved for the overflow list. A replay that parks on the same host again keeps its place at the head of that list.

Properties added in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The properties of release 1.0 are kept, except the replay bound and the drain check at the two-way size, and the window property of release 1.0 gives way to the window count below. The model adds these:

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
   * - Window count
     - Each host's count equals its granted snoops that are in flight, at the host or answered with the BIRsp on its way, plus a count held by another slice. rumur also checks that the count stays between zero and the limit
   * - Unsent snoop
     - A host still to be snooped owes a BIRsp. The snoop in the window request register owes one too, and is not also in the to-snoop bits
   * - Held host
     - A held host has an entry waiting on it
   * - Cap
     - No new entry waits on a held host at its cap, and no held requester at its cap is recorded in a way that did not record it. Both are checked where the decision takes the entry or writes the way
   * - Unexpected messages
     - A grant with no request in the register, a second BISnp at a host, a dropped answer and a confirmed stray BIRsp are errors
   * - Throttled host served
     - The drain check at the one-way size. From every reachable state, including every state in which a host is marked or held and its requests wait on its own list, a state with no request outstanding, no snoop at a host and no entry can be reached

rumur's liveness is reachability. It shows that the throttled host's requests can always complete, not that they will under a fair schedule, and a parked request can be passed by later requests without bound (see the findings below).

Cover properties show that the cases of release 1.1 are reached, and each fails the run if it is not: a grant in flight for a withdrawn request, a BIRsp for the withdrawn snoop while the spine still holds the request and while a late grant is in flight, a request on a host's wait list, a marked host and a held host that is no longer marked with requests outstanding, a held host reading a new line into a full set that holds one line of its own, and another host doing so where one line is a held host's. Each cover holds trivially at the size that leaves its case out.

Release 1.1 results
~~~~~~~~~~~~~~~~~~~

Both sizes end with no error and every cover reached. The figures are from ``formal/check.sh`` with two threads on this machine, and the run time is the verifier's alone (translation and compilation take about another minute).

.. list-table::
   :header-rows: 1

   * - Size
     - States
     - Rules fired
     - Run time
   * - Two-way
     - 3,292,480
     - 11,165,184
     - 180 s
   * - One-way
     - 2,206,538
     - 10,278,540
     - 199 s

Each broken rule is caught:

.. list-table::
   :header-rows: 1

   * - Size and switch
     - Broken rule
     - Caught by
   * - One-way, ``RETURN_AT_ONCE``
     - The withdrawn snoop goes back to its to-snoop bit at the withdrawal, not after the late-grant cycles
     - Unsent snoop (the snoop in the register is also in the to-snoop bits)
   * - Two-way, ``CAP_IGNORES_HELD``
     - The cap and the parking read no held bit
     - Cap (a held host at its cap is recorded in a new way)
   * - One-way, ``OLD_CONFIRM_RULE``
     - BIRsp confirm rule as first specified, which does not exclude the snoop in the window request register
     - Window range (a BIRsp for the asking snoop is confirmed at a count of zero)
   * - One-way, ``HOLD_OWN_LIST``
     - As in release 1.0
     - Progress bound
   * - One-way, ``LOSE_OVERFLOW_WAKE``
     - As in release 1.0
     - Deadlock
   * - Two-way, ``FORWARD_WITHOUT_WAIT``
     - As in release 1.0
     - Order

What the release 1.1 model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beyond what both release 1.0 models leave out:

* Stores, write-backs, clean evicts, upgrades, uncached reads and writes and silent drops are left out at both sizes (switches ``STORES``, ``SHARED_WRITEBACKS``, ``CLEAN_EVICTS``, ``UPGRADES``, ``UNCACHED_READS``, ``UNCACHED_WRITES`` and ``SILENT_DROPS``). Lines leave a cache only by a snoop, and memory serves each request at once. Release 1.1 does not change the data or write-back rules, and the release 1.0 message model checks them.
* The two-way size takes a grant or a withdrawal as one step and has no drain check, no replay bound and no stray BIRsp. The one-way size has one way and one entry, so it checks no victim choice and no cap between two entries.
* Nothing is timed: the eight-cycle bound, the mark time and the four-cycle loop are not modelled. The slice withdraws whenever the host is at its limit, and marks expire at any time, all together.
* The snoop order among entries and among the hosts of one entry is free.
* Retry nodes and credits are not modelled, so the bound on outstanding requests under which isolation holds is not checked, and nothing in the model measures rates.
* Reset and scan during a withdrawal are not modelled.

Release 1.1 findings
~~~~~~~~~~~~~~~~~~~~

A request can be replayed without bound
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The release 1.0 bound of three replays fails at two ways and two entries, even without the release 1.1 rules. In the failing trace host 1's shared read of line 1 waits on line 1's entry. When that entry drains, the read misses, and its victim has a pending entry, so it joins that entry's list. Host 0's exclusive read of line 1 is decided in the meantime and takes the line. When the victim's entry drains, the read finds no free entry and joins the overflow list. Its overflow replay must snoop host 0, and its fourth replay, after that snoop, breaks the bound. Every step is allowed, since a request on another line's list or on the overflow list is undecided and later requests of its line may pass it. Release 1.1 adds passing on purpose (a parked request can be passed by new requests of its host once the held bit clears). The two-way size therefore has no replay bound, and the one-way size restarts the bound at each park. Progress then rests on the drain check, which shows that every request can complete, not that it will. The specification gives no bound on how often one request can be passed.

Late grants and the unsent snoop
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The model follows the specification. The withdrawn snoop stays in the window request register, unsent, until no grant can arrive, and only then goes back to its to-snoop bit. A BIRsp for it is dropped in each late-grant case that the model reaches (while the spine still holds the request, while a late grant is in flight, and after the snoop is back in its bit), and every count stays between zero and the limit.

With ``RETURN_AT_ONCE`` the snoop is back in its to-snoop bit at the withdrawal while the register still holds it for a late grant, and the unsent-snoop check fails at once. We also ran a copy of that variant without the check, to see the fault it stands for. Host 1 holds line 1, and host 0's exclusive read of it arms entry 0 to snoop host 1. The spine grants, the slice withdraws before it captures the grant, and the late grant sends the BISnp. Host 1 answers, but its BIRsp finds the to-snoop bit set and is dropped as unsent. Host 1's count is then never released, so at a limit of 1 it is never granted again, and the entry would snoop it a second time. The bench case of the specification (a BIRsp for the withdrawn snoop in each late-grant cycle, dropped and counted) should be joined by a late grant followed by the genuine answer, which must be confirmed.

The cap is a rule of rate
^^^^^^^^^^^^^^^^^^^^^^^^^

With ``CAP_IGNORES_HELD`` no decision parks. The first failure is a held host at its cap recorded in a new way. Host 1 holds lines 1 and 2 and two entries wait on it, one with its snoop sent and one withdrawn, so host 1 is held. Its shared read of line 0, which host 0 holds, then adds it to line 0's way. The model checks the cap as the rule it is, where a decision takes an entry or writes a way, because an ignored cap costs rate and not correctness, and the model measures no rates. The run stops at this first error, so it does not show what would follow.

What the checks cannot show at these sizes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A broken rule that leaves the block able to move but not to drain is caught only by the drain check. rumur proves the drain check of the correct one-way model in about 100 seconds, but on a model that fails it the proof is far slower. With the deadlock check off, ``LOSE_OVERFLOW_WAKE`` ran into the five-minute limit with 1.38 of 2.01 million drain constraints still open, and a variant whose marks never expire (the slice then never asks for a marked host again) had 953,000 of 1.13 million open when we stopped it, 217 seconds after the run started. Neither is kept as a target, and no broken rule of release 1.1 is shown to fail the drain check.

At the one-way size the other slices take a count only while this slice asks. An agent that could take and return counts at any time would always have a step to take, so rumur's deadlock check (a state with no successor) could never fail. With the restriction, ``LOSE_OVERFLOW_WAKE`` ends in a deadlock as in release 1.0.
