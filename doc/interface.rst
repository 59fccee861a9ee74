Quilcene-SF interface specification
===================================

Quilcene-SF sits between the CXL.mem transaction layer and the memory controllers of four DDR5 channels. It records which of up to 16 hosts may cache each line, takes lines back from hosts with back-invalidate snoops (BISnp), holds requests that collide with a pending snoop, and limits the snoops that each host has outstanding. This page specifies what can be seen at the ports and registers of the block (``qsf_top``) and of its directory slice (``qsf_slice``), closely enough to build a testbench from it. Where two requests can meet on one line or resource, the outcome is given, or the order is stated to be free.

All ports are synchronous to ``clk``. Every port is registered on its own side. A cycle is one period of ``clk``, and "cycle N" means the cycle that begins with rising edge N.

Block ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.3 GHz (769 ps) in function, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Block reset, active low, may change at any time (synchronized inside)
   * - ``host_req_valid``, ``host_req_hdr``
     - in
     - 1, 128
     - M2S Req header, one per cycle, needs a Req credit
   * - ``host_req_credit``
     - out
     - 1
     - One Req credit each cycle it is high
   * - ``host_rwd_valid``, ``host_rwd_hdr``
     - in
     - 1, 128
     - M2S RwD header (write-back, uncached write, BIConflict), needs an RwD credit
   * - ``host_rwd_credit``
     - out
     - 1
     - One RwD credit each cycle it is high
   * - ``host_uwr_credit``
     - out
     - 1
     - One uncached-write credit each cycle it is high
   * - ``host_birsp_valid``, ``host_birsp_msg``
     - in
     - 1, 32
     - M2S BIRsp, needs a BIRsp credit
   * - ``host_birsp_credit``
     - out
     - 1
     - One BIRsp credit each cycle it is high
   * - ``host_bisnp_valid``, ``host_bisnp_msg``
     - out
     - 1, 96
     - S2M BISnp or management response, one per cycle, uses an S2M credit
   * - ``host_bisnp_credit``
     - in
     - 1
     - The host grants one S2M credit each cycle it is high
   * - ``mem0_valid``, ``mem0_rwd``, ``mem0_hdr``
     - out
     - 1, 1, 128
     - Requests of slices 0 and 1 to the memory controllers
   * - ``mem0_ready``
     - in
     - 1
     - Transfer on ``mem0_valid`` and ``mem0_ready`` both high
   * - ``mem1_valid``, ``mem1_rwd``, ``mem1_hdr``, ``mem1_ready``
     - out, out, out, in
     - 1, 1, 128, 1
     - As port 0, for slices 2 and 3
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, held low in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36, 36
     - Scan chains. Bits 8i to 8i+7 belong to slice i, bits 32 to 35 to the spine

Valid/credit channels
~~~~~~~~~~~~~~~~~~~~~

A sender may raise ``valid`` only while it holds a credit of that channel, and each valid cycle uses one. Credits are returned as single-cycle pulses, at most one a cycle on each credit port. A credit is never returned twice, and credits never expire.

.. list-table::
   :header-rows: 1

   * - Channel
     - Credits after initialization
     - A credit is returned when
   * - Req
     - 8
     - a header leaves the Req ingress FIFO (to a slice, to the management queue, or dropped)
   * - RwD
     - 8
     - a header leaves the RwD ingress FIFO
   * - Uncached write
     - 8
     - an uncached write is transferred on a memory port, or dropped while the block is disabled
   * - BIRsp
     - 4
     - a BIRsp leaves the BIRsp ingress FIFO (routed or dropped)
   * - S2M
     - 0, granted by the host
     - (the host grants them with ``host_bisnp_credit``)

The initial Req, RwD, uncached-write and BIRsp credits are returned as pulses after initialization (see Reset and initialization). The block counts the S2M credits granted on ``host_bisnp_credit`` from the third cycle after ``rst_n`` rises. It holds at most 15, and that limit of 15 granted and unused credits counts every grant from then on.

An uncached write is an RwD header with snoop type SnpInv and any opcode but BIConflict (see Request classes). A host sends one only while it holds both an RwD credit and an uncached-write credit, and uses one of each. Write-backs and BIConflict need only an RwD credit, so a write-back never waits behind an uncached write in the transaction layer. At most eight uncached writes are therefore inside the block, and every slice keeps eight retry nodes for them.

Memory ports
~~~~~~~~~~~~

A memory port is valid/ready. Once ``memN_valid`` is high, it and ``memN_hdr`` and ``memN_rwd`` hold until the cycle in which ``memN_ready`` is high. ``memN_ready`` may be low for any number of cycles. Every forwarded header leaves exactly as it arrived, all 128 bits, with ``memN_rwd`` high for a header that came on the RwD channel. The headers of one slice leave their port in the order in which the slice forwarded them. Between the two slices of a port the order is free (round-robin).

Slice ports
-----------

The slice is placed four times. Its inputs come from spine registers and its outputs leave from slice registers. A credit or grant is a single-cycle pulse.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Dir
     - Description
   * - control
     - ``clk``, ``rst_n``, ``wake``
     - in
     - ``rst_n`` is the spine's synchronous reset, active low. ``wake`` opens the slice clock gate (see Clock gating and idle)
   * - request
     - ``req_valid``, ``req_rwd``, ``req_hdr[127:0]``
     - in
     - One header a cycle, ``req_rwd`` selects the RwD queue
   * - request
     - ``req_credit``, ``rwd_credit``
     - out
     - Credits of the Req and RwD queues, six each after initialization
   * - memory
     - ``mem_valid``, ``mem_rwd``, ``mem_hdr[127:0]``
     - out
     - A forwarded header, one a cycle, uses a memory credit
   * - memory
     - ``mem_credit``
     - in
     - The spine returns a memory credit. The slice holds four after reset
   * - snoop
     - ``bisnp_valid``, ``bisnp_msg[95:0]``
     - out
     - A BISnp, uses a snoop credit. Message bits 15:14 and 21:20 are zero, and the spine fills in the slice number and the two low line bits
   * - snoop
     - ``bisnp_credit``
     - in
     - The spine returns a snoop credit. The slice holds four after reset
   * - response
     - ``birsp_valid``, ``birsp_msg[31:0]``
     - in
     - A BIRsp for this slice, never back-pressured
   * - window
     - ``win_req_valid``, ``win_req_host[3:0]``
     - out
     - The slice asks for one snoop of the window of that host. A request that is not granted within eight cycles is withdrawn (see Window request and withdrawal). After a grant in cycle g the request is ignored in cycles g and g+1, and from g+2 on it counts as a new request
   * - window
     - ``win_grant``
     - in
     - The request is granted, one pulse
   * - window
     - ``win_rel_valid``, ``win_rel_host[3:0]``
     - out
     - A confirmed BIRsp releases one snoop of that host's window
   * - configuration
     - ``cfg_ecc_inject[1:0]``
     - in
     - Error injection armed for this slice (1 single-bit, 2 double-bit)
   * - status
     - ``stat_ecc_injected``, ``stat_ecc_corrected``, ``stat_ecc_uncorrectable``, ``stat_stray_birsp``
     - out
     - Event pulses that the spine counts
   * - status
     - ``stat_init_done``, ``stat_idle``
     - out
     - Levels: directory initialized, slice idle
   * - scan
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - Eight chains

Field layouts
-------------

Request and RwD header (128 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - opcode
     - Req: MemInv 0x0, MemRd 0x1, MemRdData 0x2, MemClnEvct 0xA, management 0xF. RwD: MemWr 0x1, BIConflict 0x4
   * - 6:4
     - snoop type
     - 0 none, 1 SnpData, 2 SnpCur, 3 SnpInv
   * - 8:7
     - meta value
     - 0 invalid, 2 shared (write-back only). Other values are taken as invalid
   * - 12:9
     - host
     - Requesting host, 0 to 15
   * - 28:13
     - tag
     - Host's transaction tag, carried to memory
   * - 74:29
     - line address
     - Physical address bits 51:6
   * - 127:75
     - other fields
     - Carried to memory unchanged

The line address is 46 bits (``line[45:0]``). Its low two bits, after the hash, give the slice, ``line[10:2]`` the directory set and ``line[45:11]`` the 35-bit directory tag. Because the hash only changes which slice a line goes to, set and tag are the same bits in every slice.

The transaction layer carries BIConflict on the RwD header channel, because that channel never waits behind a request that is held for a snoop.

Management packet (Req channel, opcode 0xF)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - opcode 0xF
   * - 12:9
     - host
   * - 28:13
     - tag
   * - 29
     - write (1) or read (0)
   * - 37:30
     - register index
   * - 127:96
     - write data

Other bits are ignored.

S2M message (96 bits)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - BISnp
     - Management response
   * - 3:0
     - opcode: BISnpData 0x1, BISnpInv 0x2
     - opcode 0xF
   * - 7:4
     - target host
     - host of the packet
   * - 19:8
     - BITag: bits 13:8 tracker index, bits 15:14 slice, bits 19:16 zero
     - bits 23:8 the packet's tag
   * - 65:20
     - line address
     - bits 25:24 status (0 done, 1 unknown register, 2 refused), bits 63:32 read data
   * - 95:66
     - zero
     - zero

A management response has zeros in every bit that the table does not name. Read data is zero for a write and for a status other than done.

BIRsp (32 bits)
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - opcode (BIRspI 0x0, BIRspS 0x1, BIRspE 0x2), not used by the block
   * - 7:4
     - responding host
   * - 19:8
     - BITag copied from the BISnp
   * - 31:20
     - ignored

The BIRsp opcode does not change the directory, because the directory was written when the snoop was decided (see Directory).

Request classes
---------------

Every header is sorted into a class by its channel, opcode and snoop type (``classify`` in the package).

.. list-table::
   :header-rows: 1

   * - Channel
     - Opcode and snoop type
     - Class
   * - Req
     - MemRd with SnpData, or MemRdData
     - shared read
   * - Req
     - MemRd or MemInv with SnpInv
     - exclusive read
   * - Req
     - MemClnEvct
     - clean evict
   * - Req
     - 0xF
     - management
   * - Req
     - any other
     - uncached read
   * - RwD
     - BIConflict
     - BIConflict
   * - RwD
     - SnpInv, any opcode but BIConflict
     - uncached write
   * - RwD
     - any other
     - write-back

The class decides the directory update at the request's decision and whether the request waits for snoop responses. R is the requesting host, S the recorded sharers and O the exclusive owner.

.. list-table::
   :header-rows: 1

   * - Class
     - Line recorded (hit)
     - Line not recorded (miss)
     - Waits
   * - shared read
     - Exclusive with O not R: BISnpData to O, state shared {O, R}. Exclusive with O = R: no change. Shared: add R
     - Allocate a way, shared {R}
     - Only when O was snooped
   * - exclusive read
     - BISnpInv to every host of S other than R, state exclusive {R}
     - Allocate a way, exclusive {R}
     - When a host other than R was snooped
   * - uncached read
     - Exclusive with O not R: BISnpData to O, state shared {O}. Otherwise no change
     - No allocation
     - Only when O was snooped
   * - write-back
     - Meta shared: R stays recorded and the way becomes shared with the same sharers. From a host that the way does not record, it changes nothing. Meta invalid: remove R, and the way becomes invalid when S is empty
     - No change
     - Never
   * - uncached write
     - BISnpInv to every host of S, way invalid
     - No change
     - When S is not empty
   * - clean evict
     - Remove R, invalid when S is empty
     - No change
     - Never
   * - BIConflict
     - No change, no lookup effect
     - No change
     - Never
   * - management
     - Handled in the spine, never forwarded
     -
     -

A request that does not wait is forwarded to memory at its decision. A request that waits gets a tracker entry for its line whose acknowledge mask is the set of snooped hosts, joins that entry's retry list, and is forwarded after the entry's last BIRsp (see Tracker). Write-back, clean evict and BIConflict never wait, need no retry node and no tracker entry, and are forwarded at their decision even when their line has a pending entry.

BIConflict leaves the directory alone and is forwarded in order behind every request of its slice decided before it. A BIConflict reads no directory set: it counts no ECC error and the set interlock does not hold it. The memory controller answers it with BIConflictAck after the completions of all earlier requests of that line, so the host learns whether its own request was ordered before the snoop.

The protocol rests on two duties of the neighbours. A host answers a BISnp only after its own write-back of that line has completed at memory, and a host that answers BISnpData may keep the line shared and write it back with meta shared. The memory controller serves the forwarded stream of one line in order, and its completions and BIConflictAck reach a host in that order.

Directory
---------

Each slice holds 512 sets of eight ways. An entry is 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 34:0
     - tag (``line[45:11]``)
   * - 50:35
     - sharer vector, bit h for host h
   * - 52:51
     - state: 0 invalid, 1 shared, 2 exclusive
   * - 56:53
     - age stamp for the victim choice
   * - 63:57
     - SEC-DED check bits over bits 56:0

The code is an extended Hamming (64,57) code whose all-zero word is valid, so the initialization writes zeros and every way starts invalid. A way is valid when its state is shared or exclusive, and a valid way always has at least one sharer; an update that leaves no sharer writes the invalid state. An exclusive way has exactly one sharer, its owner.

Allocation and victims
~~~~~~~~~~~~~~~~~~~~~~

A request that allocates takes the lowest-numbered invalid way. When all eight ways are valid, it takes a victim (see Victim choice). Ways with an uncorrectable error are neither hits nor candidates.

If the victim line has no pending tracker entry, the new line takes the way at once, the victim line gets a tracker entry whose acknowledge mask is the victim's sharer vector, every victim sharer gets a BISnpInv, and the request goes on to memory without waiting for them. If the victim line has a pending entry, the request joins that entry's retry list and is replayed after the list drains to it. If no tracker entry is free, the request joins the overflow list and is replayed when an entry frees. A request that would make a new entry wait on a held host at its cap, or would record such a host in a way that does not record it yet, parks on that host's wait list instead (see Per-host cap and wait lists, which gives the order of these checks).

Victim choice
~~~~~~~~~~~~~

The victim of a full set is chosen by two flags and the age stamp. The flags are made from the captured sharer bits of each way, before correction, and from the held mask (see Throttle marks and held hosts):

* own: the requester's held bit is set and the way's sharer bit of the requester is set;
* clear: no sharer of the way is held.

The victim is the way with the greatest key {own, clear, age distance}. The age distance is the way's age stamp counted modulo 16 back from the slice's allocation counter, which steps at every allocation. The new way records the counter as its decision is registered (edge 7), which does not yet count an allocation that leaves the decision register at that edge, so an allocation decided directly after another records the same stamp. The age distance uses the counter at edge 6, which does not yet count an allocation decided in the two cycles before. Among equal keys the lowest way wins. While no host is held, every way has the same flags, and the victim is the oldest line. The choice is, in order of preference:

.. list-table::
   :header-rows: 1

   * - Requester
     - 1st
     - 2nd
     - 3rd
     - 4th
   * - held
     - lowest invalid way
     - its own oldest line
     - oldest line with no held sharer
     - oldest line shared by a held host
   * - not held
     - lowest invalid way
     - oldest line with no held sharer
     - oldest line shared by a held host
     -

For example, take a set of eight valid ways in which ways 0 to 5 are shared by host 3 and ways 6 and 7 by host 9. While host 3 is held, an allocation by host 9 takes the older of ways 6 and 7, and an allocation by host 3 takes the oldest of ways 0 to 5 (while host 3 is below its cap, see Per-host cap and wait lists). A flag that a bit error makes wrong changes only the preference, since the snoop mask of the victim comes from the corrected data.

The flags are formed in the cycle that begins at edge 5, from the capture register and the held mask, and the victim way and its tag are registered at edge 6 with the tag compares. Written as 28 pairwise comparisons of the whole key, way i beats way j when its flags are greater, or when the flags are equal and its age is greater. That puts one complex-gate level (an AND-OR or OAI) behind every age comparison, on the path from the set read into the victim tag. The RTL avoids that level. It first marks the contenders, the live ways that no live way beats on flags alone, and then runs the plain age comparison among the contenders, with the contender bit in place of the live bit. All contenders carry the same flags, so the result is the same. The flag terms and the contender bits take two or three gate levels after the live bits, in parallel with the correction and the modulo-16 subtraction, so the late age term passes through the same gates as in an age comparison without flags.

Errors
~~~~~~

Every lookup checks all eight ways. A way with a single-bit error is corrected for the lookup and counted once per lookup in ``ECC_CORRECTED``. A way with a double-bit error is counted once per lookup in ``ECC_UNCORRECTABLE`` and is never a hit or a victim, so the coherence of a line recorded there is lost. The macro word holds two ways (2k and 2k+1), and a write of one way writes the other one back exactly as it was read, so its error stays as it was. A written way is always encoded afresh.

``ECC_INJECT`` arms error injection for the selected slices. A write arms each slice whose bit in 7:4 is set, with the mode in bits 1:0, and disarms the others. An armed slice flips bit 0 (single) or bits 0 and 1 (double) of the next way that a request writes, outside initialization, and then disarms itself.

Tracker
-------

A tracker entry belongs to one line and holds the hosts that still owe a BIRsp (the acknowledge mask), the hosts still to be snooped, the snoop opcode and the retry list of that line. At most one entry exists for a line. The slice has ``TRACKER_DEPTH`` entries (48), indexed from 0.

* A request that finds a pending entry for its line joins the tail of its retry list, unless its class never waits.
* Each snoop of an entry needs one window grant for its target host. The entry asks for a grant (see Order of snoops), and the BISnp leaves once the grant is in and a snoop credit is free. Entries of one slice send their BISnps in grant order.
* A BIRsp is confirmed when its tracker index is below ``TRACKER_DEPTH``, that entry is pending, the responding host's acknowledge bit is set, and the BISnp to that host has been sent. A confirmed BIRsp clears the bit and releases one snoop of that host's window. Any other BIRsp is dropped, counted in ``STRAY_BIRSP``, and releases nothing.
* When the last acknowledge bit clears, the entry replays its retry list from the head, one request at a time, in list order, with at most one replay of an entry in the pipeline. Every replayed request is decided again on a fresh directory read, including the request whose own snoops the entry waited for, which then finds nothing more to snoop and is forwarded. A replayed request that needs a new snoop of the same line re-arms the same entry and stays at the head of the list. A replayed request whose line has another pending entry moves to the tail of that entry's list, unless it evicts its victim as the next item gives. The entry is freed when its list is empty.
* A request that joined the list of its pending victim V, and is replayed from V's list once V's acknowledges are complete, evicts V: V's entry is re-armed with V's sharers as a victim snoop, the request takes the way and goes on, and the requests behind it stay on V's list. This rule wins over the pending entry E of the request's own line as long as E has all its acknowledges, and E then keeps its list and replays it as before. While E still waits for a BIRsp, the request moves to the tail of E's list instead, because E may be taking the line back from a host that holds it dirty. The slice replays the lists of E and V side by side, so a request that always went back to E's list could pass between the two lists without end, and neither entry would be freed.
* A replayed request that needs an entry for another line when none is free leaves its list and joins the tail of the overflow list. An entry that this leaves empty is freed after the decision and is not offered to that same decision.
* An entry that frees while the overflow list holds requests is reserved for the overflow list, and only an overflow replay may take it. The overflow list is replayed from its head, one request at a time. The reservation passes from one overflow request to the next until one of them takes the entry or the list is empty. An overflow request that still finds no entry at its decision goes back to the head of the overflow list.
* A release of an entry clears every match to it that is in flight, including one that the search loads at the same edge. A release before the allocation register has written the entry into the CAM cancels that write. Entry state changes at the decision, and the CAM tag and its valid bit are written from the allocation register one edge later.

The BITag carries no sequence bit. A duplicate BIRsp that arrives after its entry has snooped the same host again is therefore taken as the answer to the new snoop, and the genuine answer is then dropped and counted. Hosts must never send a duplicate BIRsp, and the block only counts those that it can tell apart.

A request that must wait is held in the retry queue, which has 64 nodes of two macro words each. Eight nodes are kept for uncached writes. A Req header enters a slice only with a node reserved for it, so the slice returns a Req credit only while a node is free for every Req header that the spine can send. An RwD header never waits for a node.

Ordering on one line
~~~~~~~~~~~~~~~~~~~~

* Requests that wait for one entry are forwarded in the order in which they joined its list.
* A request that moved from its own line's list to its victim's list leaves the order of the requests still on its own line's list. The two lists replay side by side, so the order between them is free.
* A write-back, clean evict or BIConflict is forwarded at its decision, so it passes requests of the same line that wait.
* A request on the overflow list has not been decided, and later requests of its line can be decided first. Their order is free.
* A request on its victim's list has not been decided either, and later requests of its line can be decided first.
* Each cycle a slice issues one header. It takes a list head whose entry has all its acknowledges first, then the overflow head when it holds a reserved entry, then the head of a host wait list that may replay (see Per-host cap and wait lists), and otherwise the older of its Req and RwD queue heads. A head that may not issue in that cycle (set interlock, overflow turn, or a Req head while a replay waits) lets the other one go.
* A request waits at the input register while an older request of the same set is at edges 4 to 7, so a directory read never meets an older write of its set.
* Between the Req and RwD channels of the host ports the order is free, and so is the order between lines.

A slice receives at most one header a cycle and stamps it on arrival, so its two queue heads are never equally old. When the spine's Req and RwD FIFO heads can both go to one slice in the same cycle, each with a credit of its slice queue, the RwD header is dispatched first and is the older one in the slice, unless the Req head has already been passed over in this way. The Req header then goes first. Under a steady stream of both to one slice the two take turns, so a Req head waits for at most one RwD header at dispatch, and write-backs to one slice cannot hold up the Req FIFO that all hosts share. Taking the older head keeps the slice's arrival order and lets neither queue starve the other. Either order is safe for requests to one line, because the set interlock makes the second decision read the directory state that the first one wrote, and each request is then forwarded or waits as the class table gives for that state. For example, a shared read of a line that host 1 owns, older than host 1's write-back of it, snoops host 1 and waits. The write-back is forwarded and removes host 1, and the read leaves after the BIRsp, which host 1 sends only after its write-back has completed. The other way round, the write-back empties the line and the read allocates it without a snoop. Memory sees the write-back first in both cases. A host that needs an order between its own Req and RwD headers must wait for the completion of the first. The bench run ``test=order`` stops each slice behind its memory port, makes a Req and an RwD header of one line meet at its input both ways round and as a same-cycle pair, and checks the BISnps, the memory headers in port order and the directory state that follows against the reference model. It also sends uncached reads of slices 3 and 0 into a stream of write-backs to slice 3, one in every cycle, and each read must reach its memory port within 24 cycles.

Window
------

The spine counts each host's outstanding BISnps against its limit (``WINDOW_LIMIT``, 1 to 255, 8 after reset). A count rises at a grant and falls at a confirmed BIRsp. A host with a count at its limit gets no grant until a count falls. With no contention and a count below the limit, a grant reaches the slice four cycles after the slice's request register rises: slice request register, spine arbiter register, spine grant register, slice capture. The spine grants one slice a cycle, round-robin among the slices that ask for a host below its limit. An RTL assertion checks the four-cycle bound in every run. A write of zero to a limit is refused, so every slice can always make progress while hosts answer.

A slice asks for one grant at a time, for the snoop that its tracker chooses (see Order of snoops), and withdraws a request that is not granted within eight cycles, so a host at its limit holds back only the snoops that need it (see Slow hosts).

Slow hosts
~~~~~~~~~~

A host that answers slowly, or has a small limit, is held to its own window. It keeps at most its limit of snoops outstanding, its own requests wait for its own answers, and the other hosts go on at their own pace. The slices do this alone, in four ways:

* A window request that is not granted within eight cycles is withdrawn. The host is then marked in a 16-bit throttle mask for a time that depends on the slice's own traffic, and held in a 16-bit held mask until no tracker entry of the slice waits on it.
* The snoop choice passes over marked hosts and starts from the entry after the last withdrawn one.
* The victim choice prefers lines that no held host shares, and a held host's own allocation takes one of its own lines.
* While a held host has two or more entries waiting on it in the slice, a decision that would make a new entry wait on it, or that would record it in a way that does not record it yet, parks the request on a retry list of that host's own.

The marks, the held bits, the flags and the wait lists steer only the order of snoops, the choice of victim and where a request waits. The count and the limit in the spine alone decide a grant, so a stale or wrong mark costs time and never breaks the window or the protocol. For a host below its limit and without contention the grant reaches the slice four cycles after the request register rises, as above. Requests that need the throttled host itself, such as an exclusive read of a line that it shares, still wait for its answers. Isolation holds up to a bound on the requests that wait (see Outstanding requests and isolation).

The bench run ``test=isolation`` (``make bench-isolation``, judged by ``make check-isolation``) runs closed-loop hosts to steady state with host 0 or host 9 slow, answering in 1,920 cycles at a limit of 8 or in 480 cycles at a limit of 1. Against the all-on-time run, the other hosts keep 1.003 to 1.026 of their snoop rate, their blocked reads wait 0.93 to 1.00 times as long, and the slow host runs at 0.90 to 0.95 of its limit over its answer time. The run record *Slow host isolation, release 1.0 and release 1.1* gives the settings, the targets and every run.

Window request and withdrawal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window loop has one register on each side and none in the top: the slice request register, the spine arbiter register, the spine grant register and the slice capture register. Take a request raised at edge r, so ``win_req_valid`` is high from cycle r. With no contention the spine grants in cycle r+1, ``win_grant`` is high in cycle r+2 and the slice captures it at edge r+3. With four slices asking for hosts below their limits the round robin grants it at the latest in cycle r+4, and the slice captures it at edge r+6 at the latest.

If no grant has been captured in cycles r to r+7, the request is withdrawn at edge w = r+8, so ``win_req_valid`` is low from cycle w. We chose eight cycles because it is one cycle more than the worst capture of a host below its limit, so only a host at its limit is ever withdrawn. The eight cycles count from the first cycle that the spine takes as a new request. If ``win_req_valid`` stays high across a grant in cycle g, that is cycle g+2 (see Slice ports), and r is g+2. The slice lowers its request after every grant, so its r is always a rising edge.

The spine saw the request in its arbiter register up to cycle w, so a grant can still be at the slice port in cycles w-1, w and w+1, and be captured at edge w, w+1 or w+2. At most one grant arrives, because the spine masks a slice's request for the three cycles after a grant. Cycles w, w+1 and w+2 are the late-grant cycles. In them the slice:

* raises no window request, so the earliest new request rises at edge w+3;
* keeps the withdrawn snoop unsent, with its entry and host, so a BIRsp from that host naming that entry is dropped and counted in ``STRAY_BIRSP`` and releases nothing;
* sends a grant that is captured in one of these cycles to the withdrawn snoop, which then leaves as any granted snoop does.

A captured late grant ends the late-grant cycles, and the slice goes on as after any other grant, so its next request rises three cycles or more after the grant was at the port. If no grant was captured in the late-grant cycles, the snoop is returned to the to-snoop bits of its entry at edge w+3. From cycle w+3 a BIRsp for it finds its to-snoop bit set and is again dropped and counted, so there is no cycle in which such a BIRsp is confirmed. The entry cannot be freed or re-armed in between, because its acknowledge bit for that host stays set throughout.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``win_req_valid``
     - Grant at the port
     - Slice
   * - r to r+7
     - high
     - possible from r+2
     - a grant captured at r+3 to r+7 ends the request
   * - w = r+8
     - low
     - possible
     - withdrawn, host marked and held, late-grant cycle 1
   * - w+1
     - low
     - possible
     - late-grant cycle 2
   * - w+2
     - low
     - none
     - late-grant cycle 3 (last possible capture)
   * - w+3
     - may rise
     - none
     - snoop back in its to-snoop bits unless it was granted

Throttle marks and held hosts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice keeps a registered 16-bit throttle mask, bit h for host h, and one 7-bit mark timer. A withdrawal at edge w sets the bit of the withdrawn host at edge w. If no mark was set in cycle w-1, or the timer reaches zero at edge w, the timer loads at edge w with the mark time, 64 + 4 x (a XOR e) cycles, where a is the slice's allocation counter (the 4-bit counter that stamps the ages) and e the low four bits of the withdrawn entry's index, both in cycle w-1. The mark time is therefore 64 to 124 cycles. A withdrawal while other marks are set adds its bit and leaves the timer running. The timer counts down once a cycle, and at the edge at which it reaches zero every bit of the mask clears, except a bit that a withdrawal sets at that same edge, which starts a new time. Reset clears the mask and the timer. Nothing else clears a mark: a late grant, a confirmed BIRsp of the host and a new window limit leave it set.

The time is at least 64 cycles because every withdrawal keeps the slice's single window request busy for eleven cycles (eight of request and three late-grant cycles), and a shorter time would spend more than a sixth of that path on a host at its limit. It depends on the slice's own allocations and entries so that the four slices come back to a throttled host at different times, and no slice keeps winning its freed count. A confirmed BIRsp does not clear the mark, because that would hand each freed count to the slice whose snoop was answered. We keep one timer for all marks, so a mark set while others are running lasts only until they expire. That costs at most an early poll, and saves fifteen timers.

The slice also keeps a 16-bit held mask. A withdrawal sets the host's held bit together with its mark. The held bit clears at the edge at which the host's count of waiting entries (see Per-host cap and wait lists) reaches zero, and at reset, and never when the timer expires. The throttle mask and its timer steer only the snoop choice. The held mask steers the cap, the parking and the victim flags. We keep the two apart because a mark lapses every 64 to 124 cycles so that the slice polls the host again, and a cap that lapsed with it would let new entries for the slow host pile up in every gap. A host is held from its first withdrawal until its last entry in the slice has all its BIRsps.

The slice root gate stays open while any mark is set, so the timer counts every cycle and ``stat_idle`` is low while a mark is set. A held host always has an entry in the slice, which keeps the gate open too.

Order of snoops
~~~~~~~~~~~~~~~

The snoop choice passes over marked hosts and starts from a rotating point. The slice keeps a 6-bit start pointer, zero after reset, which each withdrawal sets to the entry after the withdrawn one (entry 0 after entry ``TRACKER_DEPTH`` - 1). In each cycle the tracker takes the first entry at or after the pointer, wrapping, that has a to-snoop host whose mark is clear, and that entry's lowest such host. Within an entry, marked hosts are passed over and the others are asked for in host order, and an entry whose to-snoop hosts are all marked is passed over. When every to-snoop host of every entry is marked, the slice raises no window request until the timer expires and clears the marks. Asking for a marked host at once would make the slices poll it at fixed offsets again.

Without withdrawals the pointer stays at zero, and the order is lowest index first. With many hosts at their limit (every host throttled, or the reset limit of 8 under full load) each withdrawal takes eleven cycles of the window path, so a lowest-index choice that restarts at every expiry of the timer polls only the hosts of the first seven to twelve entries, and the snoops of the other hosts' entries are never asked for. With the pointer, an entry whose host stays unmarked is asked for within ``TRACKER_DEPTH`` withdrawals.

The choice is registered before the request is raised, and no request is raised in the cycle of a withdrawal, so a request never rises for a host whose mark was set at the edge before. There is no age order among entries, since the tracker holds no age state.

Per-host cap and wait lists
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice counts, for every host h, the entries waiting on h: the valid tracker entries whose acknowledge bit h is set, whether the snoop is sent, still to be sent or withdrawn. The count rises as the decision register acts on an allocation or a re-arm whose acknowledge mask holds h, and falls when a confirmed BIRsp clears the bit. A host is at its cap while its held bit is set and its count is two or more, counting the decision in the decision register. We chose two because eight, the reset window limit, spread over four slices is two, and because sixteen capped hosts then hold at most 32 of the 48 entries.

While host h is at its cap, two kinds of decision park on h's wait list:

* A decision that would take a new tracker entry, for its own line's snoops or for its victim, whose acknowledge mask holds h. This caps the entries of other hosts' requests that would wait on h. When the mask holds several hosts at their cap, the request parks on the lowest of them.
* A decision that would record h in a way that does not record it yet, whatever the victim: a shared or exclusive read by h that misses and allocates a way, a shared read by h that hits and adds h, and an exclusive read by h of a line that h does not share. This paces the host's new directory records by its own answers, as well as its entries, since every line that it adds must in time be evicted with a snoop to it.

A parked request leaves the directory unchanged. A re-arm takes no new entry, so only the record rule (check 3 below) can park it. The checks at a decision come in this order:

#. The line has a pending entry: join its list. A caching miss replayed from its victim's list goes on to the next check when that entry has all its acknowledges (see Tracker).
#. The victim has a pending entry: join its list, or evict the victim when the request is replayed from that list (see Tracker).
#. The request would record its held requester at its cap: park on the requester's list.
#. The new entry would wait on a host at its cap: park on that host's list.
#. No entry is free: join the overflow list.
#. Otherwise allocate, or go on as the class table gives.

A host's wait list may replay while its held bit is clear or its count is below two. Parked requests wait until their host's count falls below two, which a confirmed BIRsp of that host brings about even while the entry that it answers still waits on other hosts, and the expiry of a mark does not wake them. The retry queue replays one list at a time, in this order of priority: the lowest entry whose list waits and whose acknowledges are all in, then the overflow list when a free entry is reserved for it, then the lowest-numbered host list that may replay. A host list may replay while the overflow list holds requests. Its replay then finds no free entry, since free entries are reserved for the overflow list, so a replay that needs a new entry joins the tail of the overflow list, as any replay that finds no entry does. Parked requests therefore take freed entries in turn with the others, and a replay that needs no entry goes on at once. At most one replay of a host list is in the pipeline. A replayed request is decided again on a fresh directory read. If it parks on the same host again it stays at the head of that list. If it parks on another host it moves to the tail of that host's list. Otherwise it leaves the list. A wait list blocks no other host's list and no entry list.

Outstanding requests and isolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A parked request, like every waiting Req header, holds one of the slice's 56 Req retry nodes (the 64 less the eight kept for uncached writes), and the slice returns a Req credit only while a node is free for every Req header that the spine can send it. Isolation holds in a slice while the Req headers there that need held hosts, their own and other hosts', hold at most 40 nodes, leaving 16 for the other hosts' waits and the slice's credit loop. A host's headers may all go to one slice, and other hosts' exclusive reads of lines that a held host shares count too, so the bound is on the sum.

Beyond the bound the Req credit, which all hosts share, ends isolation. When waiting headers take the last nodes of a slice, that slice returns no Req credit. The spine's Req ingress FIFO is in order for all hosts, so the first header for that slice stops every host's Req headers, and the whole block is paced by the slow host's answers. RwD headers keep their own queue, credits and nodes, so write-backs, BIConflict and BIRsps still flow, and the block recovers as the slow host answers. Clean evictions are Req headers and wait with the others.

The block-wide uncached-write credits end isolation in the same way. An uncached write to a line that a held host shares waits for that host's answer and keeps its credit until it is transferred to memory, so eight such writes stop every host's uncached writes for the slow host's answer time.

A line whose pending entry waits on a held host, but which no held host shares any more (after another host's exclusive read of it, for example), looks clear to the victim choice, because the directory has no spare bit to mark it. A miss that takes it as victim joins that entry's list and waits for the slow host, although other ways were clear. Such lines are at most the capped entries of the slice, so this is rare, and it is a known limit.

Meeting requests
~~~~~~~~~~~~~~~~

* A withdrawal and a late grant: the grant is captured in a late-grant cycle and the snoop leaves as granted. The host's mark and held bit stay set.
* A BIRsp and a withdrawal: a BIRsp for the withdrawn snoop is dropped and counted in every cycle from the withdrawal until the snoop is sent. A BIRsp of the same host for another entry's sent snoop is confirmed as usual, releases one count and leaves the mark set.
* Two slices withdrawing for one host, in the same cycle or not: each marks the host in its own mask with its own time. Which slice wins the next freed count is free.
* A withdrawal and a confirmed BIRsp of the withdrawn host in the same cycle: both take effect.
* A count that rises and falls in the same cycle: both apply. The held bit clears only if the count is zero after both.
* A mark that expires while the host is held: the held bit, the cap and the parking stay, and only the snoop choice may ask for the host again.
* A held bit that clears while requests of its host are parked: the list may replay, and new requests of that host are no longer parked and can pass the parked ones. Their order is free, since parked requests are undecided.
* A held bit set or cleared between a request's lookup and its decision: the victim uses the held mask of the cycle after edge 5, and the parking uses the held mask and counts of the decision cycle. Either order is free.
* A window limit rewritten while marks are set: the marks run out on their timer. The spine applies the new limit to the next grant.
* A reset during a withdrawal or a late-grant cycle: the reset clears the request, the late-grant state, both masks, the timer, the start pointer, the counts and the wait lists in the slice, and the grant registers in the spine, so nothing of the withdrawal is left. A scan shift leaves any state, and function restarts only through a reset.

Management
----------

Management packets take their own two-entry queue in the spine and are answered in arrival order on the S2M port. Registers are 32 bits.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x51534601
     - Block identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 enable
   * - 0x02
     - ``STATUS``
     - RO
     -
     - Bit 0 initialized, bit 1 hash locked, bits 11:8 slice idle
   * - 0x04, 0x05
     - ``HASH0_LO``, ``HASH0_HI``
     - RW until locked
     - 0
     - Mask of ``line[45:2]`` for slice bit 0 (HI holds mask bits 43:32 in its bits 11:0)
   * - 0x06, 0x07
     - ``HASH1_LO``, ``HASH1_HI``
     - RW until locked
     - 0
     - Mask of ``line[45:2]`` for slice bit 1
   * - 0x08
     - ``ECC_INJECT``
     - RW
     - 0
     - Bits 1:0 mode (1 single, 2 double), bits 7:4 slices still armed
   * - 0x10
     - ``DROPPED``
     - RO
     - 0
     - Headers dropped while the block was disabled
   * - 0x11
     - ``STRAY_BIRSP``
     - RO
     - 0
     - BIRsps dropped
   * - 0x12
     - ``ECC_CORRECTED``
     - RO
     - 0
     - Ways with a corrected error, per lookup
   * - 0x13
     - ``ECC_UNCORRECTABLE``
     - RO
     - 0
     - Ways with an uncorrectable error, per lookup
   * - 0x20 + h
     - ``WINDOW_LIMIT``
     - RW
     - 8
     - Limit of host h, bits 7:0, zero refused
   * - 0x30 + h
     - ``WINDOW_COUNT``
     - RO
     - 0
     - Outstanding BISnps of host h

Counters are 32 bits and wrap. Bits outside the fields are ignored and read as zero. A ``WINDOW_LIMIT`` write whose bits 7:0 are zero, a write to a read-only register, a write of a hash register after the lock, and a write of mode 3 to ``ECC_INJECT`` are refused (status 2) and change nothing. An index not in the table answers status 1.

The slice is ``line[1:0]`` XOR the parity of ``line[45:2]`` masked by ``HASH0`` (bit 0) and ``HASH1`` (bit 1). The hash locks when the enable is first set after reset, and stays locked until the next reset, so a line recorded in one slice is never looked up in another. While the enable is clear, the spine drops every header that is not a management packet, returns its credit and counts it in ``DROPPED``. BIRsps are routed whether the block is enabled or not. A management packet that sets the enable takes effect for every header that leaves the Req or RwD ingress FIFO after the response has been sent.

Slice registers
---------------

Each slice keeps these registers for the window request, the marks, the held hosts and the wait lists. The names are those of the slice RTL.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Reset
     - Meaning
   * - ``request_cycles``
     - 3
     - 0
     - cycles the window request has been up, up to the withdrawal
   * - ``late_grant_cycles``
     - 2
     - 0
     - late-grant cycles left after a withdrawal (3, 2, 1 in cycles w to w+2)
   * - ``throttle_mask``
     - 16
     - 0
     - mark of each host
   * - ``mark_timer``
     - 7
     - 0
     - cycles until every mark clears
   * - ``held_mask``
     - 16
     - 0
     - held bit of each host
   * - ``snoop_start``
     - 6
     - 0
     - entry at which the snoop choice starts
   * - ``host_entries[h]``
     - 16 x 6
     - 0
     - entries waiting on host h
   * - ``host_list_head[h]``, ``host_list_tail[h]``
     - 16 x 6 each
     - none
     - first and last node of host h's wait list
   * - ``host_list_nonempty``, ``host_list_in_flight``
     - 16 each
     - 0
     - list holds a node, list head is in the pipeline
   * - replay source kind
     - 5
     - none
     - a host list as the source of a replay, in the replay register and each pipeline stage
   * - park flag in the decision register
     - 1
     - none
     - the request joins a host list, whose number is in the field that otherwise names the entry list to join

That is 376 flops in each slice. The withdrawn snoop's entry and host stay in the request registers of the window unit. The flags need no register, since they are made and used in the cycle after edge 5.

None of these registers can be read through management, and none has a status pulse of its own. A BIRsp dropped for a withdrawn snoop is counted in ``STRAY_BIRSP`` through the ``stat_stray_birsp`` pulse. The testbench reads the registers above by their hierarchical names.

Reset and initialization
------------------------

The block has one clock domain and one reset, ``rst_n``. It is also the transaction layer's reset, and hosts see a link reset with it, so no header, BIRsp or credit from before a reset arrives after it. A reset discards every directory entry, tracker entry, queued request, credit and count, and returns every register to its reset value.

``rst_n`` must be held low for at least 16 cycles. It is synchronized by two flops in the spine and reaches every register through one more stage in the spine and one in each slice. After ``rst_n`` rises, every slice writes its directory to zero, which takes 256 cycles. Until reset has ended and every slice has initialized, no credit is returned and no valid is raised. Input valids are ignored up to two cycles before the first credit pulse, and must stay low until that pulse. Then the block returns its initial credits, and a header sent in the first cycle after the first ``host_req_credit`` pulse is accepted. A reset that arrives mid-traffic ends every transfer at once: an output valid can stay high for at most three cycles after ``rst_n`` falls, because of the synchronizer and the reset stage. The memory controllers and hosts are reset with the block.

Since the block has a single clock, there is no transfer between clocks for a reset to cut.

Clock gating and idle
---------------------

Each slice gates its own clock behind one root gate. The gate closes when the slice has no queued request, no tracker entry, no pending output, no throttle mark set and every credit home, and is held open during reset and initialization. The spine raises ``wake`` to all slices in the cycle after any host valid input is high, and while either ingress FIFO, the BIRsp FIFO or the dispatch register holds a header, so a slice always has its gate open in the cycle in which its input register loads. Clock gating changes no port behaviour and no latency.

Spine clock gates
~~~~~~~~~~~~~~~~~

The spine gates its own registers by unit, with seven gates. Each enable is high in every cycle in which the spine's reset stage is asserted, and otherwise exactly while one of the conditions below holds. The ingress port registers and the S2M credit register run on the free clock, so no arrival is missed while a gate is closed. A stuck-at-1 fault on an enable changes no port, only power, so the testbench checks each enable directly (``u_clock_gate.enable`` of the instance named in the table) through a monitor bound into the spine. The sign-off command's own bench may not reach inside the design, so only the project's bench builds carry that monitor.

The closing times count from the last event of the kind named, and assume that the event that follows it (a dispatch, a send or a transfer) is not held back. In the table, c is the last cycle in which ``host_req_valid`` or ``host_rwd_valid`` is high, b the last cycle in which ``host_birsp_valid`` is high, k the last cycle in which ``host_bisnp_credit`` is high, and s the last cycle in which any slice raises a status pulse (``stat_ecc_injected``, ``stat_ecc_corrected``, ``stat_ecc_uncorrectable`` or ``stat_stray_birsp``).

.. list-table::
   :header-rows: 1

   * - Group (instance in ``u_spine``)
     - Enable high while
     - Low at the latest from
   * - Req ingress FIFO (``u_ingress.u_req``)
     - the port register holds a header, or the FIFO stores one
     - cycle c+2, or the cycle after the last stored header leaves
   * - RwD ingress FIFO (``u_ingress.u_rwd``)
     - as the Req FIFO, for RwD headers
     - as the Req FIFO
   * - dispatch (``u_dispatch``)
     - a header is at the head of either FIFO, the dispatch register holds a header for a slice, a header is being dropped, or any slice returns a Req or RwD credit
     - cycle c+3, and the cycle after the last ``req_credit`` or ``rwd_credit`` pulse of any slice
   * - response router (``u_router``)
     - the BIRsp port register holds a BIRsp, the router register holds one for a slice, or a stray pulse is registered
     - cycle b+3
   * - management (``u_management``)
     - a header (of any opcode) is at the head of the Req FIFO, the management queue holds a packet, a response waits for the egress, a header is being dropped, the router reports a stray BIRsp, any slice raises a status pulse, or the registered copy of a slice's corrected, uncorrectable or stray pulse is set
     - cycle c+3, cycle b+3, cycle s+2, and the cycle after the egress takes the last management response
   * - window (``u_window``)
     - any slice raises ``win_req_valid`` or ``win_rel_valid``, the arbiter register holds a request or a release, or a grant is in the grant register or in either of the two cycles after it
     - cycle v+5, where v is the last cycle in which any slice's ``win_req_valid`` is high, and cycle l+2, where l is the last cycle in which any slice's ``win_rel_valid`` is high
   * - egress (``u_egress``)
     - the S2M credit register holds a credit, any slice raises ``bisnp_valid``, a BISnp waits in the egress queue of a slice, a management response waits, or ``host_bisnp_valid`` is high
     - cycle k+2, and the cycle after the last cycle in which ``host_bisnp_valid`` is high
   * - memory port 0 and 1 (``u_memory0``, ``u_memory1``)
     - either slice of the pair raises ``mem_valid``, a header waits in the port's buffer, ``memN_valid`` is high, or an uncached write was transferred in the cycle before
     - two cycles after the last transfer on ``memN``

The requirement that the testbench checks is therefore, for example: on an initialized block with no host header since cycle c, no BIRsp since cycle b, no S2M credit since cycle k, no management response waiting and no slice status pulse since cycle s, the management enable is low in every cycle from the latest of c+3, b+3 and s+2. With no slice window request since cycle v and no slice window release since cycle l, the window enable is low in every cycle from the later of v+5 and l+2. A window gate that stays open while every slice is idle, or a management gate that stays open on an idle block, is a fault. A withdrawn request lets the window gate close while the slices wait for their marks to clear (see Window request and withdrawal).

Latency
-------

On an idle, enabled block, a Req header valid at the host port in cycle 0 that needs no snoop and no wait is valid on its memory port in cycle 10, with ``memN_ready`` high. The limit is 11. An RwD header that needs no wait reaches its memory port in the same 10 cycles. The count is:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 1
     - ingress register at the north edge
   * - 2
     - decode, hash and dispatch register
   * - 3
     - slice input register, macro address driven
   * - 4
     - macro read, CAM search with its bypass, set interlock
   * - 5
     - 512 read bits captured, with the SEC-DED syndrome of each way
   * - 6
     - SEC-DED correction, eight tag compares and the victim choice
   * - 7
     - hit or victim selection, decision
   * - 8
     - directory write, allocation register, slice memory output register
   * - 9
     - spine memory arbiter register
   * - 10
     - memory output register at the south edge

The syndromes are formed from the macro outputs in the cycle that ends at edge 5 and are registered beside the read bits, seven bits a way (the six Hamming bits and the overall parity). The cycle that follows then holds only the correction, the tag compares and the victim choice, which is the slice's longest path. The partner of a written way is still taken from the read bits as captured, so its error stays as it was read.

A BISnp whose entry is allocated at a decision in cycle 7 reaches the S2M port no earlier than its window grant allows. The sustained snoop rate goal is 95% of ``TRACKER_DEPTH`` snoops per 480 cycles in every slice, with one sharer for every evicted line and every BISnp answered 480 cycles after it leaves the S2M port.

History
-------

Release 1.0 is commit 38f9780 and release 1.1 is commit fbd45cf. Both ran at 1.2 GHz (833 ps).

In release 1.0 a slice asked for one window grant at a time and held the request until it was granted. A slice whose next snoop was for a host at its limit therefore sent no BISnp to any other host until that host's count fell, and a host that answered slowly or had a small limit paced the snoops of every slice to all hosts. A host's window limit and its answer time, together, bounded the snoop rate of the whole block, because about one snoop in 16 goes to each host when lines are spread over the hosts. The window gate stayed open while any slice waited for a host at its limit. Release 1.0 had no throttle marks, held bits or host wait lists. Its snoop choice took the lowest entry with a host to snoop, and that entry's lowest host. Its victim in a full set was the way with the oldest age stamp, counted modulo 16 back from the allocation counter, and among equal ages the lowest way won.

The bench run ``test=slowhost`` (``make bench-slowhost``) measured this on release 1.0's RTL, frozen at bcf75f5. It drives the workload's stream of evictions with every host's lines in every slice, and between them exclusive reads of lines that an on-time host owns. Those reads wait for one on-time BIRsp each and are the blocked requests below. Host 0 is the slow host, and every other host answers in 480 cycles with a limit of 64. Rates are BISnps to the other hosts per 1,000 cycles, summed over the four slices, in a window of 9,600 cycles.

.. list-table::
   :header-rows: 1

   * - Host 0
     - Rate, other hosts
     - Rate, host 0
     - Blocked reads, mean (cycles)
     - Blocked reads, worst (cycles)
   * - On time (480 cycles, limit 64)
     - 359.0
     - 22.3
     - 1,042
     - 1,172
   * - Answers in 1,920 cycles, limit 64
     - 307.5
     - 19.2
     - 1,159
     - 1,284
   * - Answers in 1,920 cycles, limit 8
     - 71.0
     - 4.2
     - 4,695
     - 7,540
   * - Answers in 480 cycles, limit 1
     - 28.4
     - 2.1
     - 12,803
     - 15,219

With a limit of 64, a slow host does not reach its limit, and it costs the others about 14% of their rate through the tracker entries that wait for it. Once it is at its limit, host 0 runs at exactly its limit over its answer time (8 in 1,920 cycles, or 1 in 480), and the other hosts get 14 to 17 snoops for each of its snoops. The run record *Slow host and the window* gives the commands and the reading of these figures.

Release 1.1 held a slow host to its own window. It changed the slice alone and kept the spine, the top, every port and every management register of release 1.0. It added the withdrawal with its late-grant cycles, the throttle marks and the held mask, the rotating snoop start, the victim flags, and the per-host cap with its wait lists, 376 flops in each slice. It also asked that the path from the set read into the victim tag, the slice's worst, keep the 28 to 35.5 ps of slack at the slow corner that it had in release 1.0.

Releases 1.0 and 1.1 always dispatched the RwD header first when both FIFO heads went to one slice in the same cycle, so a steady stream of RwD headers to one slice held every host's Req headers for as long as it lasted. Release 2.0 lets the two heads take turns (see Ordering on one line). In releases 1.0 and 1.1 a request replayed from its victim's list went back to its own line's list whenever that line's entry was allocated, even when the entry had all its acknowledges, and two such lists could pass their requests between them without end. Release 2.0 lets the request evict its victim in that case (see Tracker).

Otherwise release 2.0 keeps release 1.1's function and runs at 769 ps (1.3 GHz).
