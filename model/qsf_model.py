"""Transaction-level reference model of the Quilcene-SF directory, tracker and registers."""

import copy
import os
import re

PKG = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "qsf_pkg.sv")


def package_value(name):
    with open(PKG) as f:
        text = f.read()
    m = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    if not m:
        raise RuntimeError("%s not found in the package" % name)
    return int(m.group(1))


TRACKER_DEPTH = package_value("TRACKER_DEPTH")
HOSTS = 16
SLICES = 4
SETS = 512
WAYS = 8
HOST_CAP = 2

# opcodes and fields
OP_MEM_INV, OP_MEM_RD, OP_MEM_RD_DATA, OP_MEM_CLN_EVCT, OP_MGMT = 0x0, 0x1, 0x2, 0xA, 0xF
OP_MEM_WR, OP_BI_CONFLICT = 0x1, 0x4
SNP_NONE, SNP_DATA, SNP_CUR, SNP_INV = 0, 1, 2, 3
META_INVALID, META_SHARED = 0, 2
BISNP_DATA, BISNP_INV = 0x1, 0x2
OK, BAD_REGISTER, REFUSED = 0, 1, 2

SHARED_READ, EXCLUSIVE_READ, UNCACHED_READ, WRITE_BACK, UNCACHED_WRITE, CLEAN_EVICT, BI_CONFLICT, MANAGEMENT = range(8)
CLASS_NAMES = ["shared read", "exclusive read", "uncached read", "write-back", "uncached write",
               "clean evict", "BIConflict", "management"]

INVALID, SHARED, EXCLUSIVE = 0, 1, 2

# registers
REG_ID, REG_CONTROL, REG_STATUS = 0x00, 0x01, 0x02
REG_HASH0_LO, REG_HASH0_HI, REG_HASH1_LO, REG_HASH1_HI = 0x04, 0x05, 0x06, 0x07
REG_ECC_INJECT = 0x08
REG_DROPPED, REG_STRAY_BIRSP, REG_ECC_CORRECTED, REG_ECC_UNCORRECTABLE = 0x10, 0x11, 0x12, 0x13
REG_WINDOW_LIMIT, REG_WINDOW_COUNT = 0x20, 0x30
ID_VALUE = 0x51534601
MASK32 = 0xFFFFFFFF


def make_hdr(opcode, snoop, meta, host, tag, line, other):
    return (opcode | snoop << 4 | meta << 7 | host << 9 | (tag & 0xFFFF) << 13 |
            (line & ((1 << 46) - 1)) << 29 | (other & ((1 << 53) - 1)) << 75)


def make_mgmt(write, index, data, host, tag, other=0):
    return (OP_MGMT | host << 9 | (tag & 0xFFFF) << 13 | (1 if write else 0) << 29 |
            (index & 0xFF) << 30 | (data & MASK32) << 96 | (other & ((1 << 58) - 1)) << 38)


def field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def hdr_line(h):
    return field(h, 29, 46)


def hdr_host(h):
    return field(h, 9, 4)


def classify(rwd, h):
    opcode = field(h, 0, 4)
    snoop = field(h, 4, 3)
    if rwd:
        if opcode == OP_BI_CONFLICT:
            return BI_CONFLICT
        if snoop == SNP_INV:
            return UNCACHED_WRITE
        return WRITE_BACK
    if opcode == OP_MGMT:
        return MANAGEMENT
    if opcode == OP_MEM_CLN_EVCT:
        return CLEAN_EVICT
    if opcode in (OP_MEM_INV, OP_MEM_RD) and snoop == SNP_INV:
        return EXCLUSIVE_READ
    if opcode == OP_MEM_RD_DATA or (opcode == OP_MEM_RD and snoop == SNP_DATA):
        return SHARED_READ
    return UNCACHED_READ


def parity(x):
    return bin(x).count("1") & 1


def slice_of(line, hash0, hash1):
    upper = line >> 2
    s = line & 3
    s ^= parity(upper & hash0)
    s ^= parity(upper & hash1) << 1
    return s


def set_of(line):
    return (line >> 2) & 0x1FF


def tag_of(line):
    return line >> 11


class AmbiguousVictim(Exception):
    pass


class Request:
    def __init__(self, rwd, hdr, serial):
        self.rwd = rwd
        self.hdr = hdr
        self.cls = classify(rwd, hdr)
        self.host = hdr_host(hdr)
        self.line = hdr_line(hdr)
        self.meta = field(hdr, 7, 2)
        self.serial = serial

    def __repr__(self):
        return "%s host %d line %012x" % (CLASS_NAMES[self.cls], self.host, self.line)


class Way:
    def __init__(self):
        self.tag = 0
        self.sharers = frozenset()
        self.state = INVALID
        self.age = 0
        self.err = 0

    # Injected errors flip bits 0 and 1, which are tag bits, so the sharer bits read before
    # correction are the stored ones.
    def raw_sharers(self):
        return self.sharers

    def key(self):
        return (self.tag, tuple(sorted(self.sharers)), self.state, self.age, self.err)


class Entry:
    def __init__(self, line, ack, opcode, serial):
        self.line = line
        self.ack = set(ack)
        self.to_snoop = set(ack)
        self.opcode = opcode
        self.waiters = []
        self.serial = serial


def issue_order(held):
    """Order in which a slice issues the headers that wait at its input, given in arrival order.

    Each cycle the older of the Req and RwD queue heads goes. Headers reach a slice one a cycle, so
    two heads never share an arrival. The spine sends the RwD header of a same-cycle pair first
    unless the Req head has already been passed over, which never happens to a pair that meets a
    quiet spine, as every pair of the case scripts does."""
    req = [r for r in held if not r.rwd]
    rwd = [r for r in held if r.rwd]
    arrival = {id(r): n for n, r in enumerate(held)}
    order = []
    while req or rwd:
        if rwd and (not req or arrival[id(rwd[0])] < arrival[id(req[0])]):
            order.append(rwd.pop(0))
        else:
            order.append(req.pop(0))
    return order


class Slice:
    """One directory slice: sets, tracker entries with their retry lists, and the overflow list."""

    def __init__(self, number, block):
        self.number = number
        self.block = block
        self.sets = {}
        self.counter = 0
        self.entries = {}
        self.line_entry = {}
        self.overflow = []
        self.inject = 0
        self.entry_serial = 0
        self.held = None
        self.held_groups = []
        self.throttle_mask = set()
        self.held_mask = set()
        self.snoop_start = 0
        self.host_lists = [[] for _ in range(HOSTS)]

    def ways(self, line):
        s = set_of(line)
        if s not in self.sets:
            self.sets[s] = [Way() for _ in range(WAYS)]
        return self.sets[s]

    # one directory read: every way is checked and counted
    def lookup(self, line):
        ways = self.ways(line)
        for w in ways:
            if w.err == 1:
                self.block.ecc_corrected += 1
            elif w.err == 2:
                self.block.ecc_uncorrectable += 1
        for i, w in enumerate(ways):
            if w.err != 2 and w.state != INVALID and w.tag == tag_of(line):
                return ways, i
        return ways, None

    def write(self, way):
        way.err = 0
        if self.inject:
            way.err = self.inject
            self.inject = 0

    def free_index(self):
        for i in range(TRACKER_DEPTH):
            if i not in self.entries:
                return i
        return None

    def arm(self, index, line, ack, opcode):
        if index is None:
            index = self.free_index()
            self.entry_serial += 1
            e = Entry(line, ack, opcode, self.entry_serial)
            self.entries[index] = e
            self.line_entry[line] = index
        else:
            e = self.entries[index]
            e.ack = set(ack)
            e.to_snoop = set(ack)
            e.opcode = opcode
        self.issue()
        return index

    # snoop choice from the start pointer, wrapping
    def issue(self):
        while True:
            choice = None
            for k in range(TRACKER_DEPTH):
                index = (self.snoop_start + k) % TRACKER_DEPTH
                if index not in self.entries:
                    continue
                hosts = sorted(self.entries[index].to_snoop - self.throttle_mask)
                if hosts:
                    choice = index, hosts[0]
                    break
            if choice is None:
                return
            index, host = choice
            e = self.entries[index]
            e.to_snoop.discard(host)
            self.block.snoop(self.number, index, e.opcode, host, e.line)

    # The withdrawn snoop was never sent, so it leaves the record of snoops and goes back to its
    # to-snoop bits.
    def withdraw(self, index, host):
        e = self.entries.get(index)
        if e is None or host not in e.ack or host in e.to_snoop:
            raise RuntimeError("slice %d: no sent snoop of host %d in entry %s to withdraw" % (self.number, host, index))
        snoop = (e.opcode, host, e.line)
        last = len(self.block.snoops) - 1 - self.block.snoops[::-1].index(snoop)
        del self.block.snoops[last]
        del self.block.outstanding[(host, e.line)]
        del self.block.owed[(host, e.line)]
        e.to_snoop.add(host)
        self.throttle_mask.add(host)
        self.held_mask.add(host)
        self.snoop_start = (index + 1) % TRACKER_DEPTH
        self.issue()

    # the mark timer reaches zero: every mark clears, and the held bits stay
    def expire(self):
        self.throttle_mask.clear()
        self.issue()

    def host_count(self, host):
        return sum(1 for e in self.entries.values() if host in e.ack)

    def at_cap(self, host):
        return host in self.held_mask and self.host_count(host) >= HOST_CAP

    def capped_host(self, ack):
        for h in sorted(ack):
            if self.at_cap(h):
                return h
        return None

    # a request parked again on the list that it came from keeps its place at the head
    def park(self, req, host, parked_on):
        if host == parked_on:
            return "parked-again"
        self.host_lists[host].append(req)
        return "parked"

    def allocate(self, ways, way_index, line, sharers, state):
        w = ways[way_index]
        w.tag = tag_of(line)
        w.sharers = frozenset(sharers)
        w.state = state
        w.age = self.counter
        self.counter = (self.counter + 1) % 16
        self.write(w)

    def victim(self, ways, requester):
        own_held = requester in self.held_mask
        chosen = []
        # The model counts every allocation in its stamp, but the block gives an allocation decided
        # directly after another that one's stamp, and the model has no cycles to tell. A choice
        # that a one-step shift of the counter would change is refused; a tie from two such
        # stamps is not caught here.
        for shift in (0, 1):
            best = None
            best_key = None
            for i, w in enumerate(ways):
                if w.err == 2:
                    continue
                sharers = w.raw_sharers()
                own = own_held and requester in sharers
                clear = not (sharers & self.held_mask)
                key = (own, clear, (self.counter - w.age - shift) % 16)
                if best_key is None or key > best_key:
                    best = i
                    best_key = key
            chosen.append(best)
        if chosen[0] != chosen[1] and self.block.strict:
            raise AmbiguousVictim("slice %d: the victim depends on when the allocation counter steps" % self.number)
        return chosen[0]

    def line_of(self, way, line):
        return (way.tag << 11) | (set_of(line) << 2) | (line & 3)

    def update(self, ways, i, sharers, state):
        w = ways[i]
        if not sharers:
            state = INVALID
        w.sharers = frozenset(sharers)
        w.state = state
        self.write(w)

    # input held behind a stalled memory port
    def hold(self):
        self.held = []

    def receive(self, req):
        if self.held is not None:
            self.held.append(req)
            return "held"
        return self.decide(req)

    def resume(self):
        group = issue_order(self.held)
        self.held = None
        self.held_groups.append(group)
        for req in group:
            self.decide(req)

    # A caching miss replayed from the list of its victim's entry evicts that victim even when its
    # own line has an entry, as long as that entry has all its BIRsps.
    def evicts_replaying(self, req, ways, hit, replaying):
        if replaying is None or hit is not None or req.cls not in (SHARED_READ, EXCLUSIVE_READ):
            return False
        if any(w.state == INVALID and w.err != 2 for w in ways):
            return False
        v = self.victim(ways, req.host)
        return v is not None and self.line_entry.get(self.line_of(ways[v], req.line)) == replaying

    def decide(self, req, replaying=None, parked_on=None):
        """Decides one request. Returns forward, joined, armed, rearmed, rearmed-victim, parked, parked-again
        or overflow."""
        line = req.line
        r = req.host
        if req.cls in (WRITE_BACK, CLEAN_EVICT, BI_CONFLICT):
            ways, hit = self.lookup(line)
            if req.cls != BI_CONFLICT and hit is not None:
                w = ways[hit]
                if req.cls == WRITE_BACK and req.meta == META_SHARED:
                    if r in w.sharers:
                        self.update(ways, hit, set(w.sharers), SHARED)
                elif r in w.sharers:
                    self.update(ways, hit, set(w.sharers) - {r}, w.state)
            self.block.forward(self.number, req, None)
            return "forward"

        index = self.line_entry.get(line)
        ways, hit = self.lookup(line)
        if index is not None and index != replaying:
            if self.entries[index].ack or not self.evicts_replaying(req, ways, hit, replaying):
                self.entries[index].waiters.append(req)
                return "joined"

        if hit is not None:
            w = ways[hit]
            snoops = set()
            sharers, state = set(w.sharers), w.state
            opcode = BISNP_INV
            if req.cls == SHARED_READ:
                if w.state == EXCLUSIVE and r not in w.sharers:
                    snoops = set(w.sharers)
                    opcode = BISNP_DATA
                    sharers, state = set(w.sharers) | {r}, SHARED
                elif w.state == SHARED:
                    sharers = set(w.sharers) | {r}
            elif req.cls == EXCLUSIVE_READ:
                snoops = set(w.sharers) - {r}
                sharers, state = {r}, EXCLUSIVE
            elif req.cls == UNCACHED_READ:
                if w.state == EXCLUSIVE and r not in w.sharers:
                    snoops = set(w.sharers)
                    opcode = BISNP_DATA
                    state = SHARED
            elif req.cls == UNCACHED_WRITE:
                snoops = set(w.sharers)
                sharers, state = set(), INVALID
            # record pacing
            if r in sharers and r not in w.sharers and self.at_cap(r):
                return self.park(req, r, parked_on)
            if snoops:
                if replaying is not None and index == replaying:
                    self.update(ways, hit, sharers, state)
                    self.arm(index, line, snoops, opcode)
                    return "rearmed"
                capped = self.capped_host(snoops)
                if capped is not None:
                    return self.park(req, capped, parked_on)
                if self.free_index() is None:
                    self.overflow.append(req)
                    return "overflow"
                self.update(ways, hit, sharers, state)
                new = self.arm(None, line, snoops, opcode)
                self.entries[new].waiters.append(req)
                return "armed"
            if (sharers, state) != (set(w.sharers), w.state):
                self.update(ways, hit, sharers, state)
            self.block.forward(self.number, req, None)
            return "forward"

        if req.cls not in (SHARED_READ, EXCLUSIVE_READ):
            self.block.forward(self.number, req, None)
            return "forward"
        state = SHARED if req.cls == SHARED_READ else EXCLUSIVE
        free_way = any(w.state == INVALID and w.err != 2 for w in ways)
        if free_way and self.at_cap(r):
            return self.park(req, r, parked_on)
        for i, w in enumerate(ways):
            if w.state == INVALID and w.err != 2:
                self.allocate(ways, i, line, {r}, state)
                self.block.forward(self.number, req, None)
                return "forward"
        v = self.victim(ways, r)
        if v is None:
            raise RuntimeError("every way of a set is uncorrectable")
        vw = ways[v]
        vline = self.line_of(vw, line)
        vindex = self.line_entry.get(vline)
        if vindex is not None:
            if vindex == replaying:
                if self.at_cap(r):
                    return self.park(req, r, parked_on)
                sharers = set(vw.sharers)
                self.allocate(ways, v, line, {r}, state)
                self.arm(vindex, vline, sharers, BISNP_INV)
                self.block.forward(self.number, req, None)
                return "rearmed-victim"
            self.entries[vindex].waiters.append(req)
            return "joined"
        if self.at_cap(r):
            return self.park(req, r, parked_on)
        capped = self.capped_host(vw.sharers)
        if capped is not None:
            return self.park(req, capped, parked_on)
        if self.free_index() is None:
            self.overflow.append(req)
            return "overflow"
        sharers = set(vw.sharers)
        self.allocate(ways, v, line, {r}, state)
        self.arm(None, vline, sharers, BISNP_INV)
        self.block.forward(self.number, req, None)
        return "forward"

    def confirm(self, index, host):
        e = self.entries[index]
        e.ack.discard(host)
        if self.host_count(host) == 0:
            self.held_mask.discard(host)
        if not e.ack:
            self.replay(index)
        self.replay_hosts()

    def replay(self, index):
        e = self.entries[index]
        while e.waiters:
            req = e.waiters[0]
            result = self.decide(req, replaying=index)
            if result == "rearmed":
                return
            e.waiters.pop(0)
            if result == "forward":
                self.block.chain(self.number, e.serial, req)
            if result == "rearmed-victim":
                self.block.chain(self.number, e.serial, req)
                return
        del self.entries[index]
        del self.line_entry[e.line]
        waiting, self.overflow = self.overflow, []
        for req in waiting:
            self.decide(req)

    # Host lists replay after the entry lists and the overflow list. Lists that may replay together
    # take turns by host number, one request each, since each list has at most one replay in the
    # pipeline. While the overflow list holds requests every free entry is reserved for it, so a
    # host-list replay that needs an entry finds none and joins the overflow list's tail.
    def replay_hosts(self):
        progress = True
        while progress:
            progress = False
            for h in range(HOSTS):
                queue = self.host_lists[h]
                if not queue or self.at_cap(h):
                    continue
                req = queue[0]
                result = self.decide(req, parked_on=h)
                if result == "parked-again":
                    continue
                queue.pop(0)
                progress = True

    def key(self):
        sets = tuple(sorted((s, tuple(w.key() for w in ws)) for s, ws in self.sets.items()))
        entries = tuple(sorted((e.line, tuple(sorted(e.ack)), tuple(r.serial for r in e.waiters))
                               for e in self.entries.values()))
        to_snoop = tuple(sorted((i, tuple(sorted(e.to_snoop))) for i, e in self.entries.items() if e.to_snoop))
        host_lists = tuple(tuple(r.serial for r in q) for q in self.host_lists)
        return (sets, self.counter, entries, tuple(r.serial for r in self.overflow), self.inject,
                tuple(sorted(self.throttle_mask)), tuple(sorted(self.held_mask)), self.snoop_start, to_snoop,
                host_lists)


class Block:
    """The block as the specification describes it, one decision at a time."""

    def __init__(self):
        self.slices = [Slice(i, self) for i in range(SLICES)]
        self.reset_registers()
        self.outstanding = {}
        self.owed = {}
        self.forwarded = []
        self.snoops = []
        self.chains = {}
        self.listener = None
        self.strict = True

    def reset_registers(self):
        self.enabled = False
        self.locked = False
        self.hash = [0, 0, 0, 0]
        self.ecc_mode = 0
        self.dropped = 0
        self.stray = 0
        self.ecc_corrected = 0
        self.ecc_uncorrectable = 0
        self.limit = [8] * HOSTS

    def hash0(self):
        return self.hash[0] | (self.hash[1] & 0xFFF) << 32

    def hash1(self):
        return self.hash[2] | (self.hash[3] & 0xFFF) << 32

    def slice(self, line):
        return slice_of(line, self.hash0(), self.hash1())

    # observations
    def snoop(self, slice_number, index, opcode, host, line):
        self.snoops.append((opcode, host, line))
        self.outstanding[(host, line)] = (slice_number, index)
        self.owed[(host, line)] = (slice_number, index)

    def forward(self, slice_number, req, entry):
        self.forwarded.append(req)
        if self.listener:
            self.listener(req)

    def chain(self, slice_number, serial, req):
        self.chains.setdefault((slice_number, serial), []).append(req)

    # ports
    def header(self, rwd, hdr, serial):
        req = Request(rwd, hdr, serial)
        if req.cls == MANAGEMENT:
            raise RuntimeError("management packets go through register()")
        if not self.enabled:
            self.dropped = (self.dropped + 1) & MASK32
            return "dropped"
        return self.slices[self.slice(req.line)].receive(req)

    def birsp(self, host, bitag):
        s = (bitag >> 6) & 3
        index = bitag & 0x3F
        sl = self.slices[s]
        if (bitag >> 8) != 0 or index >= TRACKER_DEPTH or index not in sl.entries or host not in sl.entries[index].ack \
                or host in sl.entries[index].to_snoop:
            self.stray = (self.stray + 1) & MASK32
            return False
        line = sl.entries[index].line
        del self.outstanding[(host, line)]
        sl.confirm(index, host)
        return True

    # The model does not time windows, so a test withdraws snoops and expires the marks itself.
    def withdraw(self, slice_number, index, host):
        self.slices[slice_number].withdraw(index, host)

    def expire(self, slice_number):
        self.slices[slice_number].expire()

    def answer(self, host, line):
        s, index = self.outstanding[(host, line)]
        return self.birsp(host, (s << 6) | index)

    def window_count(self, host):
        n = sum(1 for (h, _line) in self.outstanding if h == host)
        return min(n, self.limit[host])

    def register(self, write, index, data):
        """Returns (status, read data) of a management packet."""
        data &= MASK32
        if index == REG_ID:
            return (REFUSED, 0) if write else (OK, ID_VALUE)
        if index == REG_CONTROL:
            if write:
                self.enabled = bool(data & 1)
                if self.enabled:
                    self.locked = True
                return OK, 0
            return OK, int(self.enabled)
        if index == REG_STATUS:
            if write:
                return REFUSED, 0
            idle = 0xF
            return OK, 1 | int(self.locked) << 1 | idle << 8
        if REG_HASH0_LO <= index <= REG_HASH1_HI:
            k = index - REG_HASH0_LO
            if write:
                if self.locked:
                    return REFUSED, 0
                self.hash[k] = data if k % 2 == 0 else data & 0xFFF
                return OK, 0
            return OK, self.hash[k]
        if index == REG_ECC_INJECT:
            armed = sum(1 << i for i, sl in enumerate(self.slices) if sl.inject)
            if write:
                mode = data & 3
                if mode == 3:
                    return REFUSED, 0
                self.ecc_mode = mode
                for i, sl in enumerate(self.slices):
                    if data >> (4 + i) & 1:
                        sl.inject = mode
                return OK, 0
            return OK, self.ecc_mode | armed << 4
        counters = {REG_DROPPED: self.dropped, REG_STRAY_BIRSP: self.stray,
                    REG_ECC_CORRECTED: self.ecc_corrected, REG_ECC_UNCORRECTABLE: self.ecc_uncorrectable}
        if index in counters:
            return (REFUSED, 0) if write else (OK, counters[index])
        if REG_WINDOW_LIMIT <= index < REG_WINDOW_LIMIT + HOSTS:
            h = index - REG_WINDOW_LIMIT
            if write:
                if data & 0xFF == 0:
                    return REFUSED, 0
                self.limit[h] = data & 0xFF
                return OK, 0
            return OK, self.limit[h]
        if REG_WINDOW_COUNT <= index < REG_WINDOW_COUNT + HOSTS:
            return (REFUSED, 0) if write else (OK, self.window_count(index - REG_WINDOW_COUNT))
        return BAD_REGISTER, 0

    def key(self):
        return (tuple(sl.key() for sl in self.slices), tuple(sorted(self.outstanding.items())),
                tuple(sorted(self.owed.items())),
                self.dropped, self.stray, self.ecc_corrected, self.ecc_uncorrectable)

    def copy(self):
        return copy.deepcopy(self)
