diff --git a/model/cases.mk b/model/cases.mk
index c17b50e..44992d5 100644
--- a/model/cases.mk
+++ b/model/cases.mk
@@ -6,3 +6,7 @@ CASE_FILES := $(CASE_NAMES:%=tests/cases/%.hex)
 .PHONY: model-cases
 model-cases:
 	$(PYTHON) model/qsf_cases.py tests/cases
+
+.PHONY: model-test
+model-test:
+	$(PYTHON) model/qsf_model_test.py
diff --git a/model/qsf_case.py b/model/qsf_case.py
index 07c1b46..ece14e3 100644
--- a/model/qsf_case.py
+++ b/model/qsf_case.py
@@ -289,6 +289,7 @@ class Case:
         n = 0
         for sl in block.slices:
             n += len(sl.overflow)
+            n += sum(len(q) for q in sl.host_lists)
             for e in sl.entries.values():
                 n += len(e.waiters)
         return n
diff --git a/model/qsf_model.py b/model/qsf_model.py
index 1a842dc..6d4a1a1 100644
--- a/model/qsf_model.py
+++ b/model/qsf_model.py
@@ -21,6 +21,7 @@ HOSTS = 16
 SLICES = 4
 SETS = 512
 WAYS = 8
+HOST_CAP = 2
 
 # opcodes and fields
 OP_MEM_INV, OP_MEM_RD, OP_MEM_RD_DATA, OP_MEM_CLN_EVCT, OP_MGMT = 0x0, 0x1, 0x2, 0xA, 0xF
@@ -134,6 +135,11 @@ class Way:
         self.age = 0
         self.err = 0
 
+    # Injected errors flip bits 0 and 1, which are tag bits, so the sharer bits read before
+    # correction are the stored ones.
+    def raw_sharers(self):
+        return self.sharers
+
     def key(self):
         return (self.tag, tuple(sorted(self.sharers)), self.state, self.age, self.err)
 
@@ -142,6 +148,7 @@ class Entry:
     def __init__(self, line, ack, opcode, serial):
         self.line = line
         self.ack = set(ack)
+        self.to_snoop = set(ack)
         self.opcode = opcode
         self.waiters = []
         self.serial = serial
@@ -179,6 +186,10 @@ class Slice:
         self.entry_serial = 0
         self.held = None
         self.held_groups = []
+        self.throttle_mask = set()
+        self.held_mask = set()
+        self.snoop_start = 0
+        self.host_lists = [[] for _ in range(HOSTS)]
 
     def ways(self, line):
         s = set_of(line)
@@ -221,11 +232,71 @@ class Slice:
         else:
             e = self.entries[index]
             e.ack = set(ack)
+            e.to_snoop = set(ack)
             e.opcode = opcode
-        for h in sorted(ack):
-            self.block.snoop(self.number, index, opcode, h, line)
+        self.issue()
         return index
 
+    # snoop choice from the start pointer, wrapping
+    def issue(self):
+        while True:
+            choice = None
+            for k in range(TRACKER_DEPTH):
+                index = (self.snoop_start + k) % TRACKER_DEPTH
+                if index not in self.entries:
+                    continue
+                hosts = sorted(self.entries[index].to_snoop - self.throttle_mask)
+                if hosts:
+                    choice = index, hosts[0]
+                    break
+            if choice is None:
+                return
+            index, host = choice
+            e = self.entries[index]
+            e.to_snoop.discard(host)
+            self.block.snoop(self.number, index, e.opcode, host, e.line)
+
+    # The withdrawn snoop was never sent, so it leaves the record of snoops and goes back to its
+    # to-snoop bits.
+    def withdraw(self, index, host):
+        e = self.entries.get(index)
+        if e is None or host not in e.ack or host in e.to_snoop:
+            raise RuntimeError("slice %d: no sent snoop of host %d in entry %s to withdraw" % (self.number, host, index))
+        snoop = (e.opcode, host, e.line)
+        last = len(self.block.snoops) - 1 - self.block.snoops[::-1].index(snoop)
+        del self.block.snoops[last]
+        del self.block.outstanding[(host, e.line)]
+        del self.block.owed[(host, e.line)]
+        e.to_snoop.add(host)
+        self.throttle_mask.add(host)
+        self.held_mask.add(host)
+        self.snoop_start = (index + 1) % TRACKER_DEPTH
+        self.issue()
+
+    # the mark timer reaches zero: every mark clears, and the held bits stay
+    def expire(self):
+        self.throttle_mask.clear()
+        self.issue()
+
+    def host_count(self, host):
+        return sum(1 for e in self.entries.values() if host in e.ack)
+
+    def at_cap(self, host):
+        return host in self.held_mask and self.host_count(host) >= HOST_CAP
+
+    def capped_host(self, ack):
+        for h in sorted(ack):
+            if self.at_cap(h):
+                return h
+        return None
+
+    # a request parked again on the list that it came from keeps its place at the head
+    def park(self, req, host, parked_on):
+        if host == parked_on:
+            return "parked-again"
+        self.host_lists[host].append(req)
+        return "parked"
+
     def allocate(self, ways, way_index, line, sharers, state):
         w = ways[way_index]
         w.tag = tag_of(line)
@@ -235,21 +306,25 @@ class Slice:
         self.counter = (self.counter + 1) % 16
         self.write(w)
 
-    def victim(self, ways):
+    def victim(self, ways, requester):
+        own_held = requester in self.held_mask
         chosen = []
         # The specification does not say whether a new way records the counter before or after
         # it steps. The two readings differ only where a way is a multiple of 16 allocations old,
         # so a case that reaches such a choice is refused.
         for shift in (0, 1):
             best = None
-            best_age = -1
+            best_key = None
             for i, w in enumerate(ways):
                 if w.err == 2:
                     continue
-                age = (self.counter - w.age - shift) % 16
-                if age > best_age:
+                sharers = w.raw_sharers()
+                own = own_held and requester in sharers
+                clear = not (sharers & self.held_mask)
+                key = (own, clear, (self.counter - w.age - shift) % 16)
+                if best_key is None or key > best_key:
                     best = i
-                    best_age = age
+                    best_key = key
             chosen.append(best)
         if chosen[0] != chosen[1] and self.block.strict:
             raise AmbiguousVictim("slice %d: the victim depends on when the allocation counter steps" % self.number)
@@ -283,8 +358,9 @@ class Slice:
         for req in group:
             self.decide(req)
 
-    def decide(self, req, replaying=None):
-        """Decides one request. Returns forward, joined, armed, rearmed, rearmed-victim or overflow."""
+    def decide(self, req, replaying=None, parked_on=None):
+        """Decides one request. Returns forward, joined, armed, rearmed, rearmed-victim, parked, parked-again
+        or overflow."""
         line = req.line
         r = req.host
         if req.cls in (WRITE_BACK, CLEAN_EVICT, BI_CONFLICT):
@@ -329,11 +405,17 @@ class Slice:
             elif req.cls == UNCACHED_WRITE:
                 snoops = set(w.sharers)
                 sharers, state = set(), INVALID
+            # record pacing
+            if r in sharers and r not in w.sharers and self.at_cap(r):
+                return self.park(req, r, parked_on)
             if snoops:
                 if replaying is not None and index == replaying:
                     self.update(ways, hit, sharers, state)
                     self.arm(index, line, snoops, opcode)
                     return "rearmed"
+                capped = self.capped_host(snoops)
+                if capped is not None:
+                    return self.park(req, capped, parked_on)
                 if self.free_index() is None:
                     self.overflow.append(req)
                     return "overflow"
@@ -350,12 +432,15 @@ class Slice:
             self.block.forward(self.number, req, None)
             return "forward"
         state = SHARED if req.cls == SHARED_READ else EXCLUSIVE
+        free_way = any(w.state == INVALID and w.err != 2 for w in ways)
+        if free_way and self.at_cap(r):
+            return self.park(req, r, parked_on)
         for i, w in enumerate(ways):
             if w.state == INVALID and w.err != 2:
                 self.allocate(ways, i, line, {r}, state)
                 self.block.forward(self.number, req, None)
                 return "forward"
-        v = self.victim(ways)
+        v = self.victim(ways, r)
         if v is None:
             raise RuntimeError("every way of a set is uncorrectable")
         vw = ways[v]
@@ -363,6 +448,8 @@ class Slice:
         vindex = self.line_entry.get(vline)
         if vindex is not None:
             if vindex == replaying:
+                if self.at_cap(r):
+                    return self.park(req, r, parked_on)
                 sharers = set(vw.sharers)
                 self.allocate(ways, v, line, {r}, state)
                 self.arm(vindex, vline, sharers, BISNP_INV)
@@ -370,6 +457,11 @@ class Slice:
                 return "rearmed-victim"
             self.entries[vindex].waiters.append(req)
             return "joined"
+        if self.at_cap(r):
+            return self.park(req, r, parked_on)
+        capped = self.capped_host(vw.sharers)
+        if capped is not None:
+            return self.park(req, capped, parked_on)
         if self.free_index() is None:
             self.overflow.append(req)
             return "overflow"
@@ -382,8 +474,11 @@ class Slice:
     def confirm(self, index, host):
         e = self.entries[index]
         e.ack.discard(host)
+        if self.host_count(host) == 0:
+            self.held_mask.discard(host)
         if not e.ack:
             self.replay(index)
+        self.replay_hosts()
 
     def replay(self, index):
         e = self.entries[index]
@@ -404,11 +499,34 @@ class Slice:
         for req in waiting:
             self.decide(req)
 
+    # Host lists replay after the entry lists and the overflow list. Lists that may replay together
+    # take turns by host number, one request each, since each list has at most one replay in the
+    # pipeline. While the overflow list holds requests every free entry is reserved for it, so a
+    # host-list replay that needs an entry finds none and joins the overflow list's tail.
+    def replay_hosts(self):
+        progress = True
+        while progress:
+            progress = False
+            for h in range(HOSTS):
+                queue = self.host_lists[h]
+                if not queue or self.at_cap(h):
+                    continue
+                req = queue[0]
+                result = self.decide(req, parked_on=h)
+                if result == "parked-again":
+                    continue
+                queue.pop(0)
+                progress = True
+
     def key(self):
         sets = tuple(sorted((s, tuple(w.key() for w in ws)) for s, ws in self.sets.items()))
         entries = tuple(sorted((e.line, tuple(sorted(e.ack)), tuple(r.serial for r in e.waiters))
                                for e in self.entries.values()))
-        return (sets, self.counter, entries, tuple(r.serial for r in self.overflow), self.inject)
+        to_snoop = tuple(sorted((i, tuple(sorted(e.to_snoop))) for i, e in self.entries.items() if e.to_snoop))
+        host_lists = tuple(tuple(r.serial for r in q) for q in self.host_lists)
+        return (sets, self.counter, entries, tuple(r.serial for r in self.overflow), self.inject,
+                tuple(sorted(self.throttle_mask)), tuple(sorted(self.held_mask)), self.snoop_start, to_snoop,
+                host_lists)
 
 
 class Block:
@@ -473,7 +591,8 @@ class Block:
         s = (bitag >> 6) & 3
         index = bitag & 0x3F
         sl = self.slices[s]
-        if (bitag >> 8) != 0 or index >= TRACKER_DEPTH or index not in sl.entries or host not in sl.entries[index].ack:
+        if (bitag >> 8) != 0 or index >= TRACKER_DEPTH or index not in sl.entries or host not in sl.entries[index].ack \
+                or host in sl.entries[index].to_snoop:
             self.stray = (self.stray + 1) & MASK32
             return False
         line = sl.entries[index].line
@@ -481,6 +600,13 @@ class Block:
         sl.confirm(index, host)
         return True
 
+    # The model does not time windows, so a test withdraws snoops and expires the marks itself.
+    def withdraw(self, slice_number, index, host):
+        self.slices[slice_number].withdraw(index, host)
+
+    def expire(self, slice_number):
+        self.slices[slice_number].expire()
+
     def answer(self, host, line):
         s, index = self.outstanding[(host, line)]
         return self.birsp(host, (s << 6) | index)
diff --git a/model/qsf_model_test.py b/model/qsf_model_test.py
new file mode 100644
index 0000000..e264364
--- /dev/null
+++ b/model/qsf_model_test.py
@@ -0,0 +1,608 @@
+#!/usr/bin/env python3
+"""Release 1.1 throttle behaviour of the reference model."""
+
+import sys
+import unittest
+
+import qsf_model as m
+
+SLICE = 0
+
+
+def line(set_number, tag):
+    return tag << 11 | set_number << 2 | SLICE
+
+
+class Bench:
+    def __init__(self):
+        self.block = m.Block()
+        self.block.register(1, m.REG_CONTROL, 1)
+        self.slice = self.block.slices[SLICE]
+        self.serial = 0
+        self.tag = 0
+        self.set_number = 0
+
+    def new_set(self):
+        self.set_number += 1
+        return self.set_number
+
+    def fresh(self, set_number):
+        self.tag += 1
+        return line(set_number, self.tag)
+
+    def read(self, host, address, kind="shared"):
+        opcode, snoop = {"shared": (m.OP_MEM_RD, m.SNP_DATA), "exclusive": (m.OP_MEM_RD, m.SNP_INV)}[kind]
+        self.serial += 1
+        hdr = m.make_hdr(opcode, snoop, 0, host, self.serial, address, 0)
+        return self.block.header(0, hdr, self.serial), self.serial
+
+    def clean_evict(self, host, address):
+        self.serial += 1
+        hdr = m.make_hdr(m.OP_MEM_CLN_EVCT, m.SNP_NONE, 0, host, self.serial, address, 0)
+        return self.block.header(0, hdr, self.serial)
+
+    def withdraw(self, address, host):
+        self.block.withdraw(SLICE, self.entry_of(address), host)
+
+    def expire(self):
+        self.block.expire(SLICE)
+
+    def hold_host(self, host):
+        """Host marked and held by the withdrawal of its snoop for a new entry, its count one."""
+        address = self.hold([host])
+        self.withdraw(address, host)
+        return address
+
+    def ways(self, address):
+        return self.slice.ways(address)
+
+    def way_of(self, address):
+        for i, w in enumerate(self.ways(address)):
+            if w.state != m.INVALID and w.tag == m.tag_of(address):
+                return i
+        return None
+
+    def shared_line(self, hosts):
+        """A line in a set of its own, shared by the given hosts, with no entry."""
+        address = self.fresh(self.new_set())
+        for h in hosts:
+            self.read(h, address)
+        return address
+
+    def hold(self, hosts, requester=6):
+        """A pending entry for a line shared by the given hosts, made by an exclusive read."""
+        address = self.shared_line(hosts)
+        result, _serial = self.read(requester, address, "exclusive")
+        if result != "armed":
+            raise AssertionError("the entry for line %x was not made: %s" % (address, result))
+        return address
+
+    def entry_of(self, address):
+        return self.slice.line_entry.get(address)
+
+    def serials(self, requests):
+        return [r.serial for r in requests]
+
+    def example_set(self):
+        """Ways 0 to 5 shared by host 3 and ways 6 and 7 by host 9.
+
+        Ways 0, 1 and 6 are allocated again, so that way 2 is the oldest of ways 0 to 5 and of
+        the set, and way 7 the older of ways 6 and 7."""
+        set_number = self.new_set()
+        lines = []
+        for way in range(m.WAYS):
+            lines.append(self.fresh(set_number))
+            self.read(3 if way < 6 else 9, lines[-1])
+        for way, host in ((6, 9), (0, 3), (1, 3)):
+            self.clean_evict(host, lines[way])
+            lines[way] = self.fresh(set_number)
+            self.read(host, lines[way])
+        for way, address in enumerate(lines):
+            assert self.way_of(address) == way
+        return set_number, lines
+
+
+class VictimChoice(unittest.TestCase):
+    def test_empty_mask_takes_oldest_way(self):
+        b = Bench()
+        set_number, lines = b.example_set()
+        result, _ = b.read(9, b.fresh(set_number))
+        self.assertEqual(result, "forward")
+        self.assertIsNone(b.way_of(lines[2]))
+        self.assertEqual(b.slice.entries[b.entry_of(lines[2])].ack, {3})
+        self.assertEqual(b.block.snoops[-1], (m.BISNP_INV, 3, lines[2]))
+
+    def test_requester_not_held_takes_older_clear_way(self):
+        b = Bench()
+        set_number, lines = b.example_set()
+        b.hold_host(3)
+        new = b.fresh(set_number)
+        result, _ = b.read(9, new)
+        self.assertEqual(result, "forward")
+        self.assertEqual(b.way_of(new), 7)
+        self.assertEqual(b.block.snoops[-1], (m.BISNP_INV, 9, lines[7]))
+        for way in range(7):
+            self.assertEqual(b.way_of(lines[way]), way)
+
+    def test_held_requester_below_cap_takes_own_oldest_way(self):
+        b = Bench()
+        set_number, lines = b.example_set()
+        b.hold_host(3)
+        self.assertEqual(b.slice.host_count(3), 1)
+        new = b.fresh(set_number)
+        snoops = len(b.block.snoops)
+        result, _ = b.read(3, new)
+        self.assertEqual(result, "forward")
+        self.assertEqual(b.way_of(new), 2)
+        entry = b.slice.entries[b.entry_of(lines[2])]
+        self.assertEqual(entry.ack, {3})
+        self.assertEqual(entry.to_snoop, {3})
+        self.assertEqual(len(b.block.snoops), snoops)
+        self.assertEqual(b.slice.host_count(3), 2)
+
+    def test_every_way_held_takes_oldest(self):
+        b = Bench()
+        set_number, lines = b.example_set()
+        b.hold_host(3)
+        b.hold_host(9)
+        new = b.fresh(set_number)
+        b.read(5, new)
+        self.assertEqual(b.way_of(new), 2)
+
+    def test_own_line_before_clear_line(self):
+        b = Bench()
+        set_number, lines = b.example_set()
+        b.hold_host(9)
+        new = b.fresh(set_number)
+        b.read(9, new)
+        self.assertEqual(b.way_of(new), 7)
+
+    def test_flags_stay_after_marks_expire(self):
+        b = Bench()
+        set_number, lines = b.example_set()
+        b.hold_host(3)
+        b.expire()
+        self.assertEqual(b.slice.throttle_mask, set())
+        new = b.fresh(set_number)
+        b.read(9, new)
+        self.assertEqual(b.way_of(new), 7)
+
+    def equal_age_set(self, b):
+        """Ways 0 and 1 with one age stamp, held by hosts 1 and 2, and ways 2 to 7 newer."""
+        set_number = b.new_set()
+        first = b.fresh(set_number)
+        b.read(1, first)
+        other = b.new_set()
+        for k in range(15):
+            if k == m.WAYS:
+                other = b.new_set()
+            b.read(10, b.fresh(other))
+        second = b.fresh(set_number)
+        b.read(2, second)
+        for host in (11, 13, 14, 15, 0, 5):
+            b.read(host, b.fresh(set_number))
+        self.assertEqual(b.ways(first)[0].age, b.ways(first)[1].age)
+        return set_number, first, second
+
+    def test_lowest_way_among_equal_keys(self):
+        b = Bench()
+        set_number, first, second = self.equal_age_set(b)
+        new = b.fresh(set_number)
+        b.read(12, new)
+        self.assertEqual(b.way_of(new), 0)
+        self.assertEqual(b.way_of(second), 1)
+
+    def test_held_way_loses_a_tie(self):
+        b = Bench()
+        b.hold_host(1)
+        set_number, first, second = self.equal_age_set(b)
+        new = b.fresh(set_number)
+        b.read(12, new)
+        self.assertEqual(b.way_of(new), 1)
+        self.assertEqual(b.way_of(first), 0)
+
+
+class SnoopOrder(unittest.TestCase):
+    def setUp(self):
+        self.b = b = Bench()
+        self.lines = [b.hold([4]), b.hold([3]), b.hold([3, 4, 5])]
+        self.entries = [b.entry_of(a) for a in self.lines]
+        for address, host in zip(self.lines + self.lines[2:], (4, 3, 3, 4)):
+            b.withdraw(address, host)
+
+    def test_marked_hosts_are_passed_over(self):
+        b = self.b
+        self.assertEqual(self.entries, [0, 1, 2])
+        self.assertEqual([s for s in b.block.snoops if s[2] in self.lines], [(m.BISNP_INV, 5, self.lines[2])])
+        self.assertEqual(b.slice.throttle_mask, {3, 4})
+        self.assertEqual(b.slice.held_mask, {3, 4})
+
+    def test_expiry_asks_from_start_wrapping_then_lowest_host(self):
+        b = self.b
+        self.assertEqual(b.slice.snoop_start, 3)
+        start = len(b.block.snoops)
+        b.expire()
+        self.assertEqual([(s[1], s[2]) for s in b.block.snoops[start:]],
+                         [(4, self.lines[0]), (3, self.lines[1]), (3, self.lines[2]), (4, self.lines[2])])
+
+    def test_new_entry_issues_past_marked_entries(self):
+        b = self.b
+        b.hold_host(8)
+        start = len(b.block.snoops)
+        address = b.hold([7, 8])
+        self.assertEqual([(s[1], s[2]) for s in b.block.snoops[start:]], [(7, address)])
+
+    def test_birsp_for_unsent_snoop_is_stray(self):
+        b = self.b
+        bitag = SLICE << 6 | self.entries[1]
+        self.assertFalse(b.block.birsp(3, bitag))
+        self.assertEqual(b.block.stray, 1)
+        self.assertEqual(b.slice.entries[self.entries[1]].ack, {3})
+        b.expire()
+        self.assertTrue(b.block.birsp(3, bitag))
+        self.assertEqual(b.block.stray, 1)
+        self.assertIsNone(b.entry_of(self.lines[1]))
+
+
+class SnoopStart(unittest.TestCase):
+    def test_start_follows_last_withdrawal(self):
+        b = Bench()
+        hosts = (3, 4, 5, 7)
+        lines = [b.hold([h]) for h in hosts]
+        self.assertEqual([b.entry_of(a) for a in lines], [0, 1, 2, 3])
+        for k in (3, 2, 0, 1):
+            b.withdraw(lines[k], hosts[k])
+        self.assertEqual(b.slice.snoop_start, 2)
+        start = len(b.block.snoops)
+        b.expire()
+        self.assertEqual([(s[1], s[2]) for s in b.block.snoops[start:]],
+                         [(5, lines[2]), (7, lines[3]), (3, lines[0]), (4, lines[1])])
+
+    def test_start_wraps_after_last_entry(self):
+        b = Bench()
+        lines = []
+        while len(b.slice.entries) < m.TRACKER_DEPTH:
+            lines.append(b.hold([1]))
+        b.withdraw(lines[5], 1)
+        self.assertEqual(b.slice.snoop_start, 6)
+        self.assertEqual(b.entry_of(lines[-1]), m.TRACKER_DEPTH - 1)
+        b.withdraw(lines[-1], 1)
+        self.assertEqual(b.slice.snoop_start, 0)
+        start = len(b.block.snoops)
+        b.expire()
+        self.assertEqual([s[2] for s in b.block.snoops[start:]], [lines[5], lines[-1]])
+
+
+class HeldHost(unittest.TestCase):
+    def setUp(self):
+        self.b = b = Bench()
+        self.held = [b.hold([3]), b.hold([3])]
+        self.spare = b.shared_line([3])
+        b.withdraw(self.held[1], 3)
+
+    def test_withdrawal_marks_and_holds(self):
+        b = self.b
+        entry = b.slice.entries[b.entry_of(self.held[1])]
+        self.assertEqual(entry.to_snoop, {3})
+        self.assertNotIn((3, self.held[1]), b.block.outstanding)
+        self.assertNotIn((m.BISNP_INV, 3, self.held[1]), b.block.snoops)
+        self.assertEqual((b.slice.throttle_mask, b.slice.held_mask), ({3}, {3}))
+        self.assertEqual(b.slice.host_count(3), 2)
+
+    def test_expiry_leaves_cap_in_force(self):
+        b = self.b
+        b.expire()
+        self.assertEqual(b.slice.throttle_mask, set())
+        self.assertEqual(b.slice.held_mask, {3})
+        self.assertEqual(b.block.snoops[-1], (m.BISNP_INV, 3, self.held[1]))
+        result, serial = b.read(7, self.spare, "exclusive")
+        self.assertEqual(result, "parked")
+        self.assertEqual(b.serials(b.slice.host_lists[3]), [serial])
+
+    def test_held_bit_clears_when_count_reaches_zero(self):
+        b = self.b
+        b.block.answer(3, self.held[0])
+        self.assertEqual(b.slice.host_count(3), 1)
+        self.assertEqual(b.slice.held_mask, {3})
+        b.expire()
+        b.block.answer(3, self.held[1])
+        self.assertEqual(b.slice.host_count(3), 0)
+        self.assertEqual(b.slice.held_mask, set())
+        for _ in range(3):
+            result, _ = b.read(7, b.shared_line([3]), "exclusive")
+            self.assertEqual(result, "armed")
+        self.assertEqual(b.slice.host_count(3), 3)
+
+
+class HostCap(unittest.TestCase):
+    """Host 3 held with two entries, the second one withdrawn."""
+
+    def setUp(self):
+        self.b = Bench()
+        self.held = [self.b.hold([3]), self.b.hold([3])]
+
+    def hold_3(self):
+        self.b.withdraw(self.held[1], 3)
+        self.assertEqual(self.b.slice.host_count(3), 2)
+
+    def test_third_entry_of_held_host_parks(self):
+        b = self.b
+        address = b.shared_line([3])
+        self.hold_3()
+        way = b.ways(address)[b.way_of(address)]
+        state = lambda: (way.key(), b.slice.counter, len(b.slice.entries), len(b.block.snoops), len(b.block.forwarded))
+        before = state()
+        result, serial = b.read(7, address, "exclusive")
+        self.assertEqual(result, "parked")
+        self.assertEqual(b.serials(b.slice.host_lists[3]), [serial])
+        self.assertEqual(state(), before)
+        self.assertIsNone(b.entry_of(address))
+
+    def test_own_allocation_with_own_victim_parks(self):
+        b = self.b
+        set_number = b.new_set()
+        lines = [b.fresh(set_number) for _ in range(m.WAYS)]
+        for address in lines:
+            b.read(3, address)
+        self.hold_3()
+        keys = [w.key() for w in b.ways(lines[0])]
+        new = b.fresh(set_number)
+        result, serial = b.read(3, new)
+        self.assertEqual(result, "parked")
+        self.assertEqual([w.key() for w in b.ways(lines[0])], keys)
+        self.assertEqual(b.serials(b.slice.host_lists[3]), [serial])
+
+    def test_parks_on_lowest_capped_host(self):
+        b = self.b
+        address = b.shared_line([4, 3])
+        self.hold_3()
+        fours = [b.hold([4]), b.hold([4])]
+        b.withdraw(fours[0], 4)
+        result, serial = b.read(7, address, "exclusive")
+        self.assertEqual(result, "parked")
+        self.assertEqual(b.serials(b.slice.host_lists[3]), [serial])
+        self.assertEqual(b.slice.host_lists[4], [])
+
+    def test_pending_line_joins_its_list_before_cap(self):
+        b = self.b
+        self.hold_3()
+        result, serial = b.read(8, self.held[0], "exclusive")
+        self.assertEqual(result, "joined")
+        self.assertEqual(b.slice.host_lists[3], [])
+
+    def test_held_host_request_recording_nothing_new_passes(self):
+        b = self.b
+        address = b.shared_line([3, 5])
+        self.hold_3()
+        result, _ = b.read(3, address, "exclusive")
+        self.assertEqual(result, "armed")
+        self.assertEqual(b.slice.entries[b.entry_of(address)].ack, {5})
+        self.assertEqual(b.slice.host_lists[3], [])
+
+    def test_host_not_held_is_never_parked(self):
+        b = self.b
+        self.hold_3()
+        for _ in range(6):
+            result, _ = b.read(7, b.shared_line([9]), "exclusive")
+            self.assertEqual(result, "armed")
+        self.assertEqual(b.slice.host_count(9), 6)
+        self.assertTrue(all(q == [] for q in b.slice.host_lists))
+
+    def test_host_not_held_with_full_tracker_overflows(self):
+        b = self.b
+        address = b.shared_line([3])
+        self.hold_3()
+        while len(b.slice.entries) < m.TRACKER_DEPTH:
+            b.hold([1])
+        result, serial = b.read(7, b.shared_line([9]), "exclusive")
+        self.assertEqual(result, "overflow")
+        self.assertEqual(b.serials(b.slice.overflow), [serial])
+        result, serial = b.read(7, address, "exclusive")
+        self.assertEqual(result, "parked")
+        self.assertEqual(b.serials(b.slice.host_lists[3]), [serial])
+
+    def test_replay_when_count_falls(self):
+        b = self.b
+        address = b.shared_line([3])
+        self.hold_3()
+        _, serial = b.read(7, address, "exclusive")
+        b.block.answer(3, self.held[0])
+        self.assertEqual(b.slice.host_lists[3], [])
+        self.assertEqual(b.slice.entries[b.entry_of(address)].ack, {3})
+        self.assertEqual(b.slice.host_count(3), 2)
+        self.assertEqual(b.slice.entries[b.entry_of(address)].waiters[0].serial, serial)
+
+    def test_expiry_does_not_wake_or_lift_the_cap(self):
+        b = self.b
+        address, address_2 = b.shared_line([3]), b.shared_line([3])
+        self.hold_3()
+        _, serial = b.read(7, address, "exclusive")
+        b.expire()
+        self.assertEqual(b.serials(b.slice.host_lists[3]), [serial])
+        result, serial_2 = b.read(8, address_2, "exclusive")
+        self.assertEqual(result, "parked")
+        self.assertEqual(b.serials(b.slice.host_lists[3]), [serial, serial_2])
+        b.block.answer(3, self.held[0])
+        self.assertEqual(b.serials(b.slice.host_lists[3]), [serial_2])
+        self.assertIsNotNone(b.entry_of(address))
+        b.block.answer(3, self.held[1])
+        self.assertEqual(b.slice.host_lists[3], [])
+        self.assertIsNotNone(b.entry_of(address_2))
+        self.assertEqual(b.slice.host_count(3), 2)
+        self.assertEqual(b.slice.held_mask, {3})
+
+
+class RecordPacing(unittest.TestCase):
+    """Host 3 held with two entries: a decision that would record it anew parks on its list."""
+
+    def setUp(self):
+        self.b = Bench()
+        self.held = [self.b.hold([3]), self.b.hold([3])]
+
+    def hold_3(self):
+        self.b.withdraw(self.held[1], 3)
+
+    def test_read_hit_that_adds_held_host_parks(self):
+        b = self.b
+        address = b.shared_line([5])
+        self.hold_3()
+        way = b.ways(address)[b.way_of(address)]
+        before = (way.key(), len(b.block.forwarded))
+        result, serial = b.read(3, address)
+        self.assertEqual(result, "parked")
+        self.assertEqual((way.key(), len(b.block.forwarded)), before)
+        self.assertEqual(b.serials(b.slice.host_lists[3]), [serial])
+
+        # below two the list replays, and the read adds host 3
+        b.block.answer(3, self.held[0])
+        self.assertEqual(b.slice.host_lists[3], [])
+        self.assertEqual(b.block.forwarded[-1].serial, serial)
+        self.assertEqual(way.sharers, {3, 5})
+
+    def test_read_hit_of_line_owned_by_another_parks(self):
+        b = self.b
+        address = b.fresh(b.new_set())
+        b.read(5, address, "exclusive")
+        self.hold_3()
+        snoops = len(b.block.snoops)
+        result, serial = b.read(3, address)
+        self.assertEqual(result, "parked")
+        self.assertEqual(len(b.block.snoops), snoops)
+        self.assertIsNone(b.entry_of(address))
+
+    def test_exclusive_read_by_held_host_parks(self):
+        b = self.b
+        address = b.shared_line([5])
+        self.hold_3()
+        result, serial = b.read(3, address, "exclusive")
+        self.assertEqual(result, "parked")
+        self.assertIsNone(b.entry_of(address))
+        self.assertEqual(b.serials(b.slice.host_lists[3]), [serial])
+
+    def test_miss_into_set_without_own_line_parks(self):
+        b = self.b
+        set_number = b.new_set()
+        lines = [b.fresh(set_number) for _ in range(m.WAYS)]
+        for address in lines:
+            b.read(5, address)
+        self.hold_3()
+        keys = [w.key() for w in b.ways(lines[0])]
+        counter = b.slice.counter
+        result, serial = b.read(3, b.fresh(set_number))
+        self.assertEqual(result, "parked")
+        self.assertEqual([w.key() for w in b.ways(lines[0])], keys)
+        self.assertEqual(b.slice.counter, counter)
+        self.assertEqual(b.slice.host_count(5), 0)
+
+    def test_miss_into_invalid_way_parks(self):
+        b = self.b
+        self.hold_3()
+        address = b.fresh(b.new_set())
+        result, serial = b.read(3, address)
+        self.assertEqual(result, "parked")
+        self.assertIsNone(b.way_of(address))
+
+    def test_below_two_records_freely(self):
+        b = self.b
+        address = b.shared_line([5])
+        b.withdraw(self.held[0], 3)
+        b.expire()
+        b.block.answer(3, self.held[0])
+        self.assertEqual((b.slice.host_count(3), b.slice.held_mask), (1, {3}))
+        result, _ = b.read(3, address)
+        self.assertEqual(result, "forward")
+        result, _ = b.read(3, b.fresh(b.new_set()))
+        self.assertEqual(result, "forward")
+
+
+class ReplayOrder(unittest.TestCase):
+    def test_host_list_joins_overflow_while_it_holds_requests(self):
+        b = Bench()
+        mixed = {3: b.hold([3, 9]), 4: b.hold([4, 9])}
+        withdrawn = {3: b.hold([3]), 4: b.hold([4])}
+        line_3, line_4, line_1 = b.shared_line([3]), b.shared_line([4]), b.shared_line([1])
+        owned = []
+        while len(b.slice.entries) < m.TRACKER_DEPTH:
+            owned.append(b.hold([1]))
+        b.withdraw(withdrawn[3], 3)
+        b.withdraw(withdrawn[4], 4)
+        result, parked_4 = b.read(7, line_4, "exclusive")
+        self.assertEqual(result, "parked")
+        result, parked_3 = b.read(7, line_3, "exclusive")
+        self.assertEqual(result, "parked")
+        result, overflow = b.read(7, line_1, "exclusive")
+        self.assertEqual(result, "overflow")
+
+        # each list replays as its count falls and, finding no free entry, joins the overflow list
+        b.block.answer(3, mixed[3])
+        self.assertEqual(b.slice.host_count(3), 1)
+        self.assertEqual(b.slice.host_lists[3], [])
+        self.assertEqual(b.serials(b.slice.overflow), [overflow, parked_3])
+        b.block.answer(4, mixed[4])
+        self.assertEqual(b.slice.host_lists[4], [])
+        self.assertEqual(b.serials(b.slice.overflow), [overflow, parked_3, parked_4])
+
+        # freed entries go in overflow order
+        b.block.answer(1, owned[0])
+        self.assertIsNotNone(b.entry_of(line_1))
+        self.assertEqual(b.serials(b.slice.overflow), [parked_3, parked_4])
+        b.block.answer(1, owned[1])
+        self.assertEqual(b.slice.entries[b.entry_of(line_3)].ack, {3})
+        self.assertEqual(b.serials(b.slice.overflow), [parked_4])
+        b.block.answer(1, owned[2])
+        self.assertEqual(b.slice.entries[b.entry_of(line_4)].ack, {4})
+        self.assertEqual(b.slice.overflow, [])
+
+    def test_replay_needing_no_entry_goes_on_while_overflow_waits(self):
+        b = Bench()
+        held = [b.hold([3, 9]), b.hold([3])]
+        address = b.shared_line([5])
+        line_1 = b.shared_line([1])
+        while len(b.slice.entries) < m.TRACKER_DEPTH:
+            b.hold([1])
+        b.withdraw(held[1], 3)
+        result, parked = b.read(3, address)
+        self.assertEqual(result, "parked")
+        result, overflow = b.read(7, line_1, "exclusive")
+        self.assertEqual(result, "overflow")
+        b.block.answer(3, held[0])
+        self.assertEqual(b.slice.host_lists[3], [])
+        self.assertEqual(b.block.forwarded[-1].serial, parked)
+        self.assertEqual(b.serials(b.slice.overflow), [overflow])
+
+    def test_overflow_request_parks_again_at_cap(self):
+        b = Bench()
+        mixed = b.hold([3, 9])
+        withdrawn = b.hold([3])
+        lines = [b.shared_line([3]), b.shared_line([3])]
+        owned = []
+        while len(b.slice.entries) < m.TRACKER_DEPTH:
+            owned.append(b.hold([1]))
+        b.withdraw(withdrawn, 3)
+        parked = []
+        for address in lines:
+            result, serial = b.read(7, address, "exclusive")
+            self.assertEqual(result, "parked")
+            parked.append(serial)
+        b.block.answer(3, mixed)
+        self.assertEqual(b.serials(b.slice.overflow), parked)
+
+        # the first takes the freed entry and brings host 3 back to its cap, so the second parks
+        b.block.answer(1, owned[0])
+        self.assertEqual(b.slice.entries[b.entry_of(lines[0])].ack, {3})
+        self.assertEqual(b.slice.overflow, [])
+        self.assertEqual(b.serials(b.slice.host_lists[3]), parked[1:])
+
+
+
+def main():
+    tests = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
+    if tests.countTestCases() == 0:
+        print("no tests found")
+        return 1
+    result = unittest.TextTestRunner(verbosity=2).run(tests)
+    return 0 if result.wasSuccessful() else 1
+
+
+if __name__ == "__main__":
+    sys.exit(main())
