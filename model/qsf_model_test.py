#!/usr/bin/env python3
"""Release 1.1 throttle behaviour of the reference model."""

import sys
import unittest

import qsf_model as m

SLICE = 0


def line(set_number, tag):
    return tag << 11 | set_number << 2 | SLICE


class Bench:
    def __init__(self):
        self.block = m.Block()
        self.block.register(1, m.REG_CONTROL, 1)
        self.slice = self.block.slices[SLICE]
        self.serial = 0
        self.tag = 0
        self.set_number = 0

    def new_set(self):
        self.set_number += 1
        return self.set_number

    def fresh(self, set_number):
        self.tag += 1
        return line(set_number, self.tag)

    def read(self, host, address, kind="shared"):
        opcode, snoop = {"shared": (m.OP_MEM_RD, m.SNP_DATA), "exclusive": (m.OP_MEM_RD, m.SNP_INV)}[kind]
        self.serial += 1
        hdr = m.make_hdr(opcode, snoop, 0, host, self.serial, address, 0)
        return self.block.header(0, hdr, self.serial), self.serial

    def clean_evict(self, host, address):
        self.serial += 1
        hdr = m.make_hdr(m.OP_MEM_CLN_EVCT, m.SNP_NONE, 0, host, self.serial, address, 0)
        return self.block.header(0, hdr, self.serial)

    def withdraw(self, address, host):
        self.block.withdraw(SLICE, self.entry_of(address), host)

    def expire(self):
        self.block.expire(SLICE)

    def hold_host(self, host):
        """Host marked and held by the withdrawal of its snoop for a new entry, its count one."""
        address = self.hold([host])
        self.withdraw(address, host)
        return address

    def ways(self, address):
        return self.slice.ways(address)

    def way_of(self, address):
        for i, w in enumerate(self.ways(address)):
            if w.state != m.INVALID and w.tag == m.tag_of(address):
                return i
        return None

    def shared_line(self, hosts):
        """A line in a set of its own, shared by the given hosts, with no entry."""
        address = self.fresh(self.new_set())
        for h in hosts:
            self.read(h, address)
        return address

    def hold(self, hosts, requester=6):
        """A pending entry for a line shared by the given hosts, made by an exclusive read."""
        address = self.shared_line(hosts)
        result, _serial = self.read(requester, address, "exclusive")
        if result != "armed":
            raise AssertionError("the entry for line %x was not made: %s" % (address, result))
        return address

    def entry_of(self, address):
        return self.slice.line_entry.get(address)

    def serials(self, requests):
        return [r.serial for r in requests]

    def example_set(self):
        """Ways 0 to 5 shared by host 3 and ways 6 and 7 by host 9.

        Ways 0, 1 and 6 are allocated again, so that way 2 is the oldest of ways 0 to 5 and of
        the set, and way 7 the older of ways 6 and 7."""
        set_number = self.new_set()
        lines = []
        for way in range(m.WAYS):
            lines.append(self.fresh(set_number))
            self.read(3 if way < 6 else 9, lines[-1])
        for way, host in ((6, 9), (0, 3), (1, 3)):
            self.clean_evict(host, lines[way])
            lines[way] = self.fresh(set_number)
            self.read(host, lines[way])
        for way, address in enumerate(lines):
            assert self.way_of(address) == way
        return set_number, lines


class VictimChoice(unittest.TestCase):
    def test_empty_mask_takes_oldest_way(self):
        b = Bench()
        set_number, lines = b.example_set()
        result, _ = b.read(9, b.fresh(set_number))
        self.assertEqual(result, "forward")
        self.assertIsNone(b.way_of(lines[2]))
        self.assertEqual(b.slice.entries[b.entry_of(lines[2])].ack, {3})
        self.assertEqual(b.block.snoops[-1], (m.BISNP_INV, 3, lines[2]))

    def test_requester_not_held_takes_older_clear_way(self):
        b = Bench()
        set_number, lines = b.example_set()
        b.hold_host(3)
        new = b.fresh(set_number)
        result, _ = b.read(9, new)
        self.assertEqual(result, "forward")
        self.assertEqual(b.way_of(new), 7)
        self.assertEqual(b.block.snoops[-1], (m.BISNP_INV, 9, lines[7]))
        for way in range(7):
            self.assertEqual(b.way_of(lines[way]), way)

    def test_held_requester_below_cap_takes_own_oldest_way(self):
        b = Bench()
        set_number, lines = b.example_set()
        b.hold_host(3)
        self.assertEqual(b.slice.host_count(3), 1)
        new = b.fresh(set_number)
        snoops = len(b.block.snoops)
        result, _ = b.read(3, new)
        self.assertEqual(result, "forward")
        self.assertEqual(b.way_of(new), 2)
        entry = b.slice.entries[b.entry_of(lines[2])]
        self.assertEqual(entry.ack, {3})
        self.assertEqual(entry.to_snoop, {3})
        self.assertEqual(len(b.block.snoops), snoops)
        self.assertEqual(b.slice.host_count(3), 2)

    def test_every_way_held_takes_oldest(self):
        b = Bench()
        set_number, lines = b.example_set()
        b.hold_host(3)
        b.hold_host(9)
        new = b.fresh(set_number)
        b.read(5, new)
        self.assertEqual(b.way_of(new), 2)

    def test_own_line_before_clear_line(self):
        b = Bench()
        set_number, lines = b.example_set()
        b.hold_host(9)
        new = b.fresh(set_number)
        b.read(9, new)
        self.assertEqual(b.way_of(new), 7)

    def test_flags_stay_after_marks_expire(self):
        b = Bench()
        set_number, lines = b.example_set()
        b.hold_host(3)
        b.expire()
        self.assertEqual(b.slice.throttle_mask, set())
        new = b.fresh(set_number)
        b.read(9, new)
        self.assertEqual(b.way_of(new), 7)

    def equal_age_set(self, b):
        """Ways 0 and 1 with one age stamp, held by hosts 1 and 2, and ways 2 to 7 newer."""
        set_number = b.new_set()
        first = b.fresh(set_number)
        b.read(1, first)
        other = b.new_set()
        for k in range(15):
            if k == m.WAYS:
                other = b.new_set()
            b.read(10, b.fresh(other))
        second = b.fresh(set_number)
        b.read(2, second)
        for host in (11, 13, 14, 15, 0, 5):
            b.read(host, b.fresh(set_number))
        self.assertEqual(b.ways(first)[0].age, b.ways(first)[1].age)
        return set_number, first, second

    def test_lowest_way_among_equal_keys(self):
        b = Bench()
        set_number, first, second = self.equal_age_set(b)
        new = b.fresh(set_number)
        b.read(12, new)
        self.assertEqual(b.way_of(new), 0)
        self.assertEqual(b.way_of(second), 1)

    def test_held_way_loses_a_tie(self):
        b = Bench()
        b.hold_host(1)
        set_number, first, second = self.equal_age_set(b)
        new = b.fresh(set_number)
        b.read(12, new)
        self.assertEqual(b.way_of(new), 1)
        self.assertEqual(b.way_of(first), 0)


class SnoopOrder(unittest.TestCase):
    def setUp(self):
        self.b = b = Bench()
        self.lines = [b.hold([4]), b.hold([3]), b.hold([3, 4, 5])]
        self.entries = [b.entry_of(a) for a in self.lines]
        for address, host in zip(self.lines + self.lines[2:], (4, 3, 3, 4)):
            b.withdraw(address, host)

    def test_marked_hosts_are_passed_over(self):
        b = self.b
        self.assertEqual(self.entries, [0, 1, 2])
        self.assertEqual([s for s in b.block.snoops if s[2] in self.lines], [(m.BISNP_INV, 5, self.lines[2])])
        self.assertEqual(b.slice.throttle_mask, {3, 4})
        self.assertEqual(b.slice.held_mask, {3, 4})

    def test_expiry_asks_from_start_wrapping_then_lowest_host(self):
        b = self.b
        self.assertEqual(b.slice.snoop_start, 3)
        start = len(b.block.snoops)
        b.expire()
        self.assertEqual([(s[1], s[2]) for s in b.block.snoops[start:]],
                         [(4, self.lines[0]), (3, self.lines[1]), (3, self.lines[2]), (4, self.lines[2])])

    def test_new_entry_issues_past_marked_entries(self):
        b = self.b
        b.hold_host(8)
        start = len(b.block.snoops)
        address = b.hold([7, 8])
        self.assertEqual([(s[1], s[2]) for s in b.block.snoops[start:]], [(7, address)])

    def test_birsp_for_unsent_snoop_is_stray(self):
        b = self.b
        bitag = SLICE << 6 | self.entries[1]
        self.assertFalse(b.block.birsp(3, bitag))
        self.assertEqual(b.block.stray, 1)
        self.assertEqual(b.slice.entries[self.entries[1]].ack, {3})
        b.expire()
        self.assertTrue(b.block.birsp(3, bitag))
        self.assertEqual(b.block.stray, 1)
        self.assertIsNone(b.entry_of(self.lines[1]))


class SnoopStart(unittest.TestCase):
    def test_start_follows_last_withdrawal(self):
        b = Bench()
        hosts = (3, 4, 5, 7)
        lines = [b.hold([h]) for h in hosts]
        self.assertEqual([b.entry_of(a) for a in lines], [0, 1, 2, 3])
        for k in (3, 2, 0, 1):
            b.withdraw(lines[k], hosts[k])
        self.assertEqual(b.slice.snoop_start, 2)
        start = len(b.block.snoops)
        b.expire()
        self.assertEqual([(s[1], s[2]) for s in b.block.snoops[start:]],
                         [(5, lines[2]), (7, lines[3]), (3, lines[0]), (4, lines[1])])

    def test_start_wraps_after_last_entry(self):
        b = Bench()
        lines = []
        while len(b.slice.entries) < m.TRACKER_DEPTH:
            lines.append(b.hold([1]))
        b.withdraw(lines[5], 1)
        self.assertEqual(b.slice.snoop_start, 6)
        self.assertEqual(b.entry_of(lines[-1]), m.TRACKER_DEPTH - 1)
        b.withdraw(lines[-1], 1)
        self.assertEqual(b.slice.snoop_start, 0)
        start = len(b.block.snoops)
        b.expire()
        self.assertEqual([s[2] for s in b.block.snoops[start:]], [lines[5], lines[-1]])


class HeldHost(unittest.TestCase):
    def setUp(self):
        self.b = b = Bench()
        self.held = [b.hold([3]), b.hold([3])]
        self.spare = b.shared_line([3])
        b.withdraw(self.held[1], 3)

    def test_withdrawal_marks_and_holds(self):
        b = self.b
        entry = b.slice.entries[b.entry_of(self.held[1])]
        self.assertEqual(entry.to_snoop, {3})
        self.assertNotIn((3, self.held[1]), b.block.outstanding)
        self.assertNotIn((m.BISNP_INV, 3, self.held[1]), b.block.snoops)
        self.assertEqual((b.slice.throttle_mask, b.slice.held_mask), ({3}, {3}))
        self.assertEqual(b.slice.host_count(3), 2)

    def test_expiry_leaves_cap_in_force(self):
        b = self.b
        b.expire()
        self.assertEqual(b.slice.throttle_mask, set())
        self.assertEqual(b.slice.held_mask, {3})
        self.assertEqual(b.block.snoops[-1], (m.BISNP_INV, 3, self.held[1]))
        result, serial = b.read(7, self.spare, "exclusive")
        self.assertEqual(result, "parked")
        self.assertEqual(b.serials(b.slice.host_lists[3]), [serial])

    def test_held_bit_clears_when_count_reaches_zero(self):
        b = self.b
        b.block.answer(3, self.held[0])
        self.assertEqual(b.slice.host_count(3), 1)
        self.assertEqual(b.slice.held_mask, {3})
        b.expire()
        b.block.answer(3, self.held[1])
        self.assertEqual(b.slice.host_count(3), 0)
        self.assertEqual(b.slice.held_mask, set())
        for _ in range(3):
            result, _ = b.read(7, b.shared_line([3]), "exclusive")
            self.assertEqual(result, "armed")
        self.assertEqual(b.slice.host_count(3), 3)


class HostCap(unittest.TestCase):
    """Host 3 held with two entries, the second one withdrawn."""

    def setUp(self):
        self.b = Bench()
        self.held = [self.b.hold([3]), self.b.hold([3])]

    def hold_3(self):
        self.b.withdraw(self.held[1], 3)
        self.assertEqual(self.b.slice.host_count(3), 2)

    def test_third_entry_of_held_host_parks(self):
        b = self.b
        address = b.shared_line([3])
        self.hold_3()
        way = b.ways(address)[b.way_of(address)]
        state = lambda: (way.key(), b.slice.counter, len(b.slice.entries), len(b.block.snoops), len(b.block.forwarded))
        before = state()
        result, serial = b.read(7, address, "exclusive")
        self.assertEqual(result, "parked")
        self.assertEqual(b.serials(b.slice.host_lists[3]), [serial])
        self.assertEqual(state(), before)
        self.assertIsNone(b.entry_of(address))

    def test_own_allocation_with_own_victim_parks(self):
        b = self.b
        set_number = b.new_set()
        lines = [b.fresh(set_number) for _ in range(m.WAYS)]
        for address in lines:
            b.read(3, address)
        self.hold_3()
        keys = [w.key() for w in b.ways(lines[0])]
        new = b.fresh(set_number)
        result, serial = b.read(3, new)
        self.assertEqual(result, "parked")
        self.assertEqual([w.key() for w in b.ways(lines[0])], keys)
        self.assertEqual(b.serials(b.slice.host_lists[3]), [serial])

    def test_parks_on_lowest_capped_host(self):
        b = self.b
        address = b.shared_line([4, 3])
        self.hold_3()
        fours = [b.hold([4]), b.hold([4])]
        b.withdraw(fours[0], 4)
        result, serial = b.read(7, address, "exclusive")
        self.assertEqual(result, "parked")
        self.assertEqual(b.serials(b.slice.host_lists[3]), [serial])
        self.assertEqual(b.slice.host_lists[4], [])

    def test_pending_line_joins_its_list_before_cap(self):
        b = self.b
        self.hold_3()
        result, serial = b.read(8, self.held[0], "exclusive")
        self.assertEqual(result, "joined")
        self.assertEqual(b.slice.host_lists[3], [])

    def test_held_host_request_recording_nothing_new_passes(self):
        b = self.b
        address = b.shared_line([3, 5])
        self.hold_3()
        result, _ = b.read(3, address, "exclusive")
        self.assertEqual(result, "armed")
        self.assertEqual(b.slice.entries[b.entry_of(address)].ack, {5})
        self.assertEqual(b.slice.host_lists[3], [])

    def test_host_not_held_is_never_parked(self):
        b = self.b
        self.hold_3()
        for _ in range(6):
            result, _ = b.read(7, b.shared_line([9]), "exclusive")
            self.assertEqual(result, "armed")
        self.assertEqual(b.slice.host_count(9), 6)
        self.assertTrue(all(q == [] for q in b.slice.host_lists))

    def test_host_not_held_with_full_tracker_overflows(self):
        b = self.b
        address = b.shared_line([3])
        self.hold_3()
        while len(b.slice.entries) < m.TRACKER_DEPTH:
            b.hold([1])
        result, serial = b.read(7, b.shared_line([9]), "exclusive")
        self.assertEqual(result, "overflow")
        self.assertEqual(b.serials(b.slice.overflow), [serial])
        result, serial = b.read(7, address, "exclusive")
        self.assertEqual(result, "parked")
        self.assertEqual(b.serials(b.slice.host_lists[3]), [serial])

    def test_replay_when_count_falls(self):
        b = self.b
        address = b.shared_line([3])
        self.hold_3()
        _, serial = b.read(7, address, "exclusive")
        b.block.answer(3, self.held[0])
        self.assertEqual(b.slice.host_lists[3], [])
        self.assertEqual(b.slice.entries[b.entry_of(address)].ack, {3})
        self.assertEqual(b.slice.host_count(3), 2)
        self.assertEqual(b.slice.entries[b.entry_of(address)].waiters[0].serial, serial)

    def test_expiry_does_not_wake_or_lift_the_cap(self):
        b = self.b
        address, address_2 = b.shared_line([3]), b.shared_line([3])
        self.hold_3()
        _, serial = b.read(7, address, "exclusive")
        b.expire()
        self.assertEqual(b.serials(b.slice.host_lists[3]), [serial])
        result, serial_2 = b.read(8, address_2, "exclusive")
        self.assertEqual(result, "parked")
        self.assertEqual(b.serials(b.slice.host_lists[3]), [serial, serial_2])
        b.block.answer(3, self.held[0])
        self.assertEqual(b.serials(b.slice.host_lists[3]), [serial_2])
        self.assertIsNotNone(b.entry_of(address))
        b.block.answer(3, self.held[1])
        self.assertEqual(b.slice.host_lists[3], [])
        self.assertIsNotNone(b.entry_of(address_2))
        self.assertEqual(b.slice.host_count(3), 2)
        self.assertEqual(b.slice.held_mask, {3})


class RecordPacing(unittest.TestCase):
    """Host 3 held with two entries: a decision that would record it anew parks on its list."""

    def setUp(self):
        self.b = Bench()
        self.held = [self.b.hold([3]), self.b.hold([3])]

    def hold_3(self):
        self.b.withdraw(self.held[1], 3)

    def test_read_hit_that_adds_held_host_parks(self):
        b = self.b
        address = b.shared_line([5])
        self.hold_3()
        way = b.ways(address)[b.way_of(address)]
        before = (way.key(), len(b.block.forwarded))
        result, serial = b.read(3, address)
        self.assertEqual(result, "parked")
        self.assertEqual((way.key(), len(b.block.forwarded)), before)
        self.assertEqual(b.serials(b.slice.host_lists[3]), [serial])

        # below two the list replays, and the read adds host 3
        b.block.answer(3, self.held[0])
        self.assertEqual(b.slice.host_lists[3], [])
        self.assertEqual(b.block.forwarded[-1].serial, serial)
        self.assertEqual(way.sharers, {3, 5})

    def test_read_hit_of_line_owned_by_another_parks(self):
        b = self.b
        address = b.fresh(b.new_set())
        b.read(5, address, "exclusive")
        self.hold_3()
        snoops = len(b.block.snoops)
        result, serial = b.read(3, address)
        self.assertEqual(result, "parked")
        self.assertEqual(len(b.block.snoops), snoops)
        self.assertIsNone(b.entry_of(address))

    def test_exclusive_read_by_held_host_parks(self):
        b = self.b
        address = b.shared_line([5])
        self.hold_3()
        result, serial = b.read(3, address, "exclusive")
        self.assertEqual(result, "parked")
        self.assertIsNone(b.entry_of(address))
        self.assertEqual(b.serials(b.slice.host_lists[3]), [serial])

    def test_miss_into_set_without_own_line_parks(self):
        b = self.b
        set_number = b.new_set()
        lines = [b.fresh(set_number) for _ in range(m.WAYS)]
        for address in lines:
            b.read(5, address)
        self.hold_3()
        keys = [w.key() for w in b.ways(lines[0])]
        counter = b.slice.counter
        result, serial = b.read(3, b.fresh(set_number))
        self.assertEqual(result, "parked")
        self.assertEqual([w.key() for w in b.ways(lines[0])], keys)
        self.assertEqual(b.slice.counter, counter)
        self.assertEqual(b.slice.host_count(5), 0)

    def test_miss_into_invalid_way_parks(self):
        b = self.b
        self.hold_3()
        address = b.fresh(b.new_set())
        result, serial = b.read(3, address)
        self.assertEqual(result, "parked")
        self.assertIsNone(b.way_of(address))

    def test_below_two_records_freely(self):
        b = self.b
        address = b.shared_line([5])
        b.withdraw(self.held[0], 3)
        b.expire()
        b.block.answer(3, self.held[0])
        self.assertEqual((b.slice.host_count(3), b.slice.held_mask), (1, {3}))
        result, _ = b.read(3, address)
        self.assertEqual(result, "forward")
        result, _ = b.read(3, b.fresh(b.new_set()))
        self.assertEqual(result, "forward")


class ReplayOrder(unittest.TestCase):
    def test_host_list_joins_overflow_while_it_holds_requests(self):
        b = Bench()
        mixed = {3: b.hold([3, 9]), 4: b.hold([4, 9])}
        withdrawn = {3: b.hold([3]), 4: b.hold([4])}
        line_3, line_4, line_1 = b.shared_line([3]), b.shared_line([4]), b.shared_line([1])
        owned = []
        while len(b.slice.entries) < m.TRACKER_DEPTH:
            owned.append(b.hold([1]))
        b.withdraw(withdrawn[3], 3)
        b.withdraw(withdrawn[4], 4)
        result, parked_4 = b.read(7, line_4, "exclusive")
        self.assertEqual(result, "parked")
        result, parked_3 = b.read(7, line_3, "exclusive")
        self.assertEqual(result, "parked")
        result, overflow = b.read(7, line_1, "exclusive")
        self.assertEqual(result, "overflow")

        # each list replays as its count falls and, finding no free entry, joins the overflow list
        b.block.answer(3, mixed[3])
        self.assertEqual(b.slice.host_count(3), 1)
        self.assertEqual(b.slice.host_lists[3], [])
        self.assertEqual(b.serials(b.slice.overflow), [overflow, parked_3])
        b.block.answer(4, mixed[4])
        self.assertEqual(b.slice.host_lists[4], [])
        self.assertEqual(b.serials(b.slice.overflow), [overflow, parked_3, parked_4])

        # freed entries go in overflow order
        b.block.answer(1, owned[0])
        self.assertIsNotNone(b.entry_of(line_1))
        self.assertEqual(b.serials(b.slice.overflow), [parked_3, parked_4])
        b.block.answer(1, owned[1])
        self.assertEqual(b.slice.entries[b.entry_of(line_3)].ack, {3})
        self.assertEqual(b.serials(b.slice.overflow), [parked_4])
        b.block.answer(1, owned[2])
        self.assertEqual(b.slice.entries[b.entry_of(line_4)].ack, {4})
        self.assertEqual(b.slice.overflow, [])

    def test_replay_needing_no_entry_goes_on_while_overflow_waits(self):
        b = Bench()
        held = [b.hold([3, 9]), b.hold([3])]
        address = b.shared_line([5])
        line_1 = b.shared_line([1])
        while len(b.slice.entries) < m.TRACKER_DEPTH:
            b.hold([1])
        b.withdraw(held[1], 3)
        result, parked = b.read(3, address)
        self.assertEqual(result, "parked")
        result, overflow = b.read(7, line_1, "exclusive")
        self.assertEqual(result, "overflow")
        b.block.answer(3, held[0])
        self.assertEqual(b.slice.host_lists[3], [])
        self.assertEqual(b.block.forwarded[-1].serial, parked)
        self.assertEqual(b.serials(b.slice.overflow), [overflow])

    def test_overflow_request_parks_again_at_cap(self):
        b = Bench()
        mixed = b.hold([3, 9])
        withdrawn = b.hold([3])
        lines = [b.shared_line([3]), b.shared_line([3])]
        owned = []
        while len(b.slice.entries) < m.TRACKER_DEPTH:
            owned.append(b.hold([1]))
        b.withdraw(withdrawn, 3)
        parked = []
        for address in lines:
            result, serial = b.read(7, address, "exclusive")
            self.assertEqual(result, "parked")
            parked.append(serial)
        b.block.answer(3, mixed)
        self.assertEqual(b.serials(b.slice.overflow), parked)

        # the first takes the freed entry and brings host 3 back to its cap, so the second parks
        b.block.answer(1, owned[0])
        self.assertEqual(b.slice.entries[b.entry_of(lines[0])].ack, {3})
        self.assertEqual(b.slice.overflow, [])
        self.assertEqual(b.serials(b.slice.host_lists[3]), parked[1:])


class VictimReplay(unittest.TestCase):
    """Reads of line A0 wait on A0's victim entry, and the oldest line A1 of the full set has an entry
    of its own. The slice replays the two lists side by side, so a read of A0 may reach A1's list
    while A0's entry still holds the other reads."""

    def setUp(self):
        b = self.bench = Bench()
        set_number = b.new_set()
        self.ways = [b.fresh(set_number) for _ in range(m.WAYS)]
        for way, address in enumerate(self.ways):
            b.read(8 + way, address)
        b.read(1, b.fresh(set_number))
        self.waiting = []
        for host in (2, 3, 4):
            result, serial = b.read(host, self.ways[0])
            self.assertEqual(result, "joined")
            self.waiting.append(serial)
        result, self.owner = b.read(5, self.ways[1], "exclusive")
        self.assertEqual(result, "armed")
        self.own = b.slice.entries[b.entry_of(self.ways[0])]
        self.victim = b.entry_of(self.ways[1])

        # A1's entry has its BIRsp and has forwarded its own read, and the first read of A0 has
        # moved to its list
        entry = b.slice.entries[self.victim]
        entry.ack.clear()
        self.assertEqual(b.slice.decide(entry.waiters[0], replaying=self.victim), "forward")
        entry.waiters.pop(0)
        entry.waiters.append(self.own.waiters.pop(0))

    def test_replay_from_victim_list_evicts_victim(self):
        b = self.bench
        self.own.ack.clear()
        entry = b.slice.entries[self.victim]
        result = b.slice.decide(entry.waiters[0], replaying=self.victim)
        self.assertEqual(result, "rearmed-victim")
        self.assertEqual(b.block.forwarded[-1].serial, self.waiting[0])
        self.assertEqual(entry.ack, {5})
        self.assertEqual(b.serials(self.own.waiters), self.waiting[1:])
        self.assertIsNotNone(b.way_of(self.ways[0]))

    def test_line_entry_with_outstanding_birsps_holds_it(self):
        b = self.bench
        entry = b.slice.entries[self.victim]
        result = b.slice.decide(entry.waiters[0], replaying=self.victim)
        self.assertEqual(result, "joined")
        self.assertEqual(b.serials(self.own.waiters), self.waiting[1:] + self.waiting[:1])
        self.assertIsNone(b.way_of(self.ways[0]))


def main():
    tests = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    if tests.countTestCases() == 0:
        print("no tests found")
        return 1
    result = unittest.TextTestRunner(verbosity=2).run(tests)
    return 0 if result.wasSuccessful() else 1


if __name__ == "__main__":
    sys.exit(main())
