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
     - Loads the input register, taking in order a list head whose entry has no acknowledges outstanding, the overflow head, an RwD header, a Req header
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

The committed models end with no error. Figures are from ``make model`` on this machine with four threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
   * - Message model
     - 1,273,220
     - 5,312,739
     - 42 s
   * - Pipeline model
     - 14,780,337
     - 55,853,046
     - 109 s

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
