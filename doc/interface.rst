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
     - Core clock, 1.2 GHz in function, 100 MHz in scan shift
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

The initial Req, RwD, uncached-write and BIRsp credits are returned as pulses after initialization (see Reset). The host may grant S2M credits from the first cycle in which ``host_req_credit`` is high, and holds at most 15 ungranted messages' worth (the block counts at most 15 S2M credits).

A host sends an uncached write only while it holds both an RwD credit and an uncached-write credit, and uses one of each. Write-backs and BIConflict need only an RwD credit, so a write-back never waits behind an uncached write in the transaction layer. At most eight uncached writes are therefore inside the block, and every slice keeps eight retry nodes for them.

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
     - ``rst_n`` is the spine's synchronous reset, active low. ``wake`` opens the slice clock gate (see Clock gating)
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
     - The slice asks for one snoop of the window of that host, and holds the request until the grant. After a grant in cycle g the request is ignored in cycles g and g+1, and from g+2 on it counts as a new request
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
     - 0 invalid, 2 shared (write-back only)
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
     - MemWr with SnpInv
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
     - Meta shared: R stays recorded and the way becomes shared with the same sharers. Meta invalid: remove R, and the way becomes invalid when S is empty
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

BIConflict leaves the directory alone and is forwarded in order behind every request of the same slice forwarded before it. The memory controller answers it with BIConflictAck after the completions of all earlier requests of that line, so the host learns whether its own request was ordered before the snoop.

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

A request that allocates takes the lowest-numbered invalid way. When all eight ways are valid, the victim is the way with the oldest age stamp, counted modulo 16 back from the slice's allocation counter, which steps at every allocation and whose value the new way records. Among equal ages the lowest way wins. Ways with an uncorrectable error are neither hits nor candidates.

If the victim line has no pending tracker entry, the new line takes the way at once, the victim line gets a tracker entry whose acknowledge mask is the victim's sharer vector, every victim sharer gets a BISnpInv, and the request goes on to memory without waiting for them. If the victim line has a pending entry, the request joins that entry's retry list and is replayed after the list drains to it. If no tracker entry is free, the request joins the overflow list and is replayed when an entry frees.

Errors
~~~~~~

Every lookup checks all eight ways. A way with a single-bit error is corrected for the lookup and counted once per lookup in ``ECC_CORRECTED``. A way with a double-bit error is counted once per lookup in ``ECC_UNCORRECTABLE`` and is never a hit or a victim, so the coherence of a line recorded there is lost. The macro word holds two ways (2k and 2k+1), and a write of one way writes the other one back exactly as it was read, so its error stays as it was. A written way is always encoded afresh.

``ECC_INJECT`` arms error injection for the selected slices. An armed slice flips bit 0 (single) or bits 0 and 1 (double) of the next way that a request writes, outside initialization, and then disarms itself.

Tracker
-------

A tracker entry belongs to one line and holds the hosts that still owe a BIRsp (the acknowledge mask), the hosts still to be snooped, the snoop opcode and the retry list of that line. At most one entry exists for a line. The slice has ``TRACKER_DEPTH`` entries, indexed from 0.

* A request that finds a pending entry for its line joins the tail of its retry list, unless its class never waits.
* Each snoop of an entry needs one window grant for its target host. The entry asks for a grant, and the BISnp leaves once the grant is in and a snoop credit is free. Entries of one slice send their BISnps in grant order.
* A BIRsp is confirmed when its tracker index is below ``TRACKER_DEPTH``, that entry is pending, the responding host's acknowledge bit is set, and the BISnp to that host has been sent. A confirmed BIRsp clears the bit and releases one snoop of that host's window. Any other BIRsp is dropped, counted in ``STRAY_BIRSP``, and releases nothing.
* When the last acknowledge bit clears, the entry replays its retry list from the head, one request at a time, in list order, with at most one replay of an entry in the pipeline. Every replayed request is decided again on a fresh directory read, including the request whose own snoops the entry waited for, which then finds nothing more to snoop and is forwarded. A replayed request that needs a new snoop of the same line re-arms the same entry and stays at the head of the list. A replayed request whose line has another pending entry moves to the tail of that entry's list. The entry is freed when its list is empty.
* A request that joined the list of its pending victim V, and is replayed from V's list once V's acknowledges are complete, evicts V: V's entry is re-armed with V's sharers as a victim snoop, the request takes the way and goes on, and the requests behind it stay on V's list.
* A replayed request that needs an entry for another line when none is free leaves its list and joins the tail of the overflow list. An entry that this leaves empty is freed after the decision and is not offered to that same decision.
* An entry that frees while the overflow list holds requests is reserved for the overflow list, and only an overflow replay may take it. The overflow list is replayed from its head, one request at a time. The reservation passes from one overflow request to the next until one of them takes the entry or the list is empty. An overflow request that still finds no entry at its decision goes back to the head of the overflow list.
* A release of an entry clears every match to it that is in flight, including one that the search loads at the same edge. A release before the allocation register has written the entry into the CAM cancels that write. Entry state changes at the decision, and the CAM tag and its valid bit are written from the allocation register one edge later.

The BITag carries no sequence bit. A duplicate BIRsp that arrives after its entry has snooped the same host again is therefore taken as the answer to the new snoop, and the genuine answer is then dropped and counted. Hosts must never send a duplicate BIRsp, and the block only counts those that it can tell apart.

A request that must wait is held in the retry queue, which has 64 nodes of two macro words each. Eight nodes are kept for uncached writes. A Req header enters a slice only with a node reserved for it, so the slice returns a Req credit only while a node is free for every Req header that the spine can send. An RwD header never waits for a node.

Ordering on one line
~~~~~~~~~~~~~~~~~~~~

* Requests that wait for one entry are forwarded in the order in which they joined its list.
* A write-back, clean evict or BIConflict is forwarded at its decision, so it passes requests of the same line that wait.
* A request on the overflow list has not been decided, and later requests of its line can be decided first. Their order is free.
* Each cycle a slice issues one header. It takes a list head whose entry has all its acknowledges first, then the overflow head when it holds a reserved entry, and otherwise the older of its Req and RwD queue heads. A head that may not issue in that cycle (set interlock, overflow turn, or a Req head while a replay waits) lets the other one go.
* A request waits at the input register while an older request of the same set is at edges 4 to 7, so a directory read never meets an older write of its set.
* Between the Req and RwD channels of the host ports the order is free, and so is the order between lines.

A slice receives at most one header a cycle and stamps it on arrival, so its two queue heads are never equally old. When the spine's Req and RwD FIFO heads go to one slice in the same cycle, the RwD header is dispatched first and is the older one in the slice. Taking the older head keeps the slice's arrival order and lets neither queue starve the other. Either order is safe for requests to one line, because the set interlock makes the second decision read the directory state that the first one wrote, and each request is then forwarded or waits as the class table gives for that state. For example, a shared read of a line that host 1 owns, older than host 1's write-back of it, snoops host 1 and waits. The write-back is forwarded and removes host 1, and the read leaves after the BIRsp, which host 1 sends only after its write-back has completed. The other way round, the write-back empties the line and the read allocates it without a snoop. Memory sees the write-back first in both cases. A host that needs an order between its own Req and RwD headers must wait for the completion of the first. The bench run ``test=order`` stops each slice behind its memory port, makes a Req and an RwD header of one line meet at its input both ways round and as a same-cycle pair, and checks the BISnps, the memory headers in port order and the directory state that follows against the reference model.

Window
------

The spine counts each host's outstanding BISnps against its limit (``WINDOW_LIMIT``, 1 to 255, 8 after reset). A count rises at a grant and falls at a confirmed BIRsp. A host with a count at its limit gets no grant until a count falls. With no contention and a count below the limit, a grant reaches the slice four cycles after the slice's request register rises: slice request register, spine arbiter register, spine grant register, slice capture. The spine grants one slice a cycle, round-robin among the slices that ask for a host below its limit. An RTL assertion checks the four-cycle bound in every run. A write of zero to a limit is refused, so every slice can always make progress while hosts answer.

Slow hosts
~~~~~~~~~~

In release 1.0 a slice asks for one window grant at a time and holds the request until it is granted. A slice whose next snoop is for a host at its limit therefore sends no BISnp to any other host until that host's count falls, and a host that answers slowly or has a small limit paces the snoops of every slice to all hosts. This is a limit of the release, and the RTL keeps it. A host's window limit and its answer time, together, bound the snoop rate of the whole block, because about one snoop in 16 goes to each host when lines are spread over the hosts.

The bench run ``test=slowhost`` (``make bench-slowhost``) measured this with the RTL at bcf75f5. It drives the workload's stream of evictions with every host's lines in every slice, and between them exclusive reads of lines that an on-time host owns. Those reads wait for one on-time BIRsp each and are the blocked requests below. Host 0 is the slow host, and every other host answers in 480 cycles with a limit of 64. Rates are BISnps to the other hosts per 1,000 cycles, summed over the four slices, in a window of 9,600 cycles.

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

Counters are 32 bits and wrap. A write to a read-only register, a write of zero to a window limit, a write of a hash register after the lock, and a write of mode 3 to ``ECC_INJECT`` are refused (status 2) and change nothing. An index not in the table answers status 1.

The slice is ``line[1:0]`` XOR the parity of ``line[45:2]`` masked by ``HASH0`` (bit 0) and ``HASH1`` (bit 1). The hash locks when the enable is first set after reset, and stays locked until the next reset, so a line recorded in one slice is never looked up in another. While the enable is clear, the spine drops every header that is not a management packet, returns its credit and counts it in ``DROPPED``. BIRsps are routed whether the block is enabled or not. A management packet that sets the enable takes effect for every header that leaves the Req or RwD ingress FIFO after the response has been sent.

Reset and initialization
------------------------

The block has one clock domain and one reset, ``rst_n``. It is also the transaction layer's reset, and hosts see a link reset with it, so no header, BIRsp or credit from before a reset arrives after it. A reset discards every directory entry, tracker entry, queued request, credit and count, and returns every register to its reset value.

``rst_n`` must be held low for at least 16 cycles. It is synchronized by two flops in the spine and reaches every register through one more stage in the spine and one in each slice. After ``rst_n`` rises, every slice writes its directory to zero, which takes 256 cycles. Until reset has ended and every slice has initialized, no credit is returned, no valid is raised, and every input valid is ignored. Then the block returns its initial credits, and a header sent in the first cycle after the first ``host_req_credit`` pulse is accepted. A reset that arrives mid-traffic ends every transfer at once: an output valid can stay high for at most three cycles after ``rst_n`` falls, because of the synchronizer and the reset stage. The memory controllers and hosts are reset with the block.

Since the block has a single clock, there is no transfer between clocks for a reset to cut.

Clock gating and idle
---------------------

Each slice gates its own clock behind one root gate. The gate closes when the slice has no queued request, no tracker entry, no pending output and every credit home, and is held open during reset and initialization. The spine raises ``wake`` to all slices in the cycle after any host valid input is high, and while either ingress FIFO, the BIRsp FIFO or the dispatch register holds a header, so a slice always has its gate open in the cycle in which its input register loads. Clock gating changes no port behaviour and no latency.

Latency
-------

On an idle, enabled block, a Req header valid at the host port in cycle 0 that needs no snoop and no wait is valid on its memory port in cycle 10, with ``memN_ready`` high. The limit is 11. The count is:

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
     - 512 read bits captured
   * - 6
     - SEC-DED check and eight tag compares
   * - 7
     - hit or victim selection, decision
   * - 8
     - directory write, allocation register, slice memory output register
   * - 9
     - spine memory arbiter register
   * - 10
     - memory output register at the south edge

A BISnp whose entry is allocated at a decision in cycle 7 reaches the S2M port no earlier than its window grant allows. The sustained snoop rate goal is 95% of ``TRACKER_DEPTH`` snoops per 480 cycles in every slice, with one sharer for every evicted line and every BISnp answered 480 cycles after it leaves the S2M port.
