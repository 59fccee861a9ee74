#!/usr/bin/env python3
"""Writes the testbench's case files under tests/cases from the reference model."""

import os
import random
import sys

import qsf_model as m
from qsf_case import Case, Suite, line, SEND_DROP, SEND_MAY_DROP

GENERATOR = "model/qsf_cases.py"
TAG_BITS = 35


class Lines:
    """Hands out fresh sets and tags, so that cases do not disturb each other. The upper tag bits
    are random, so that every address bit reaches the BISnp and memory ports."""

    def __init__(self, seed=0):
        self.next_set = [20, 20, 20, 20]
        self.next_tag = 1
        self.rng = random.Random(seed)

    def set(self, s):
        n = self.next_set[s]
        self.next_set[s] += 1
        return n

    def tag(self):
        self.next_tag += 1
        return self.next_tag | self.rng.getrandbits(TAG_BITS - 16) << 16

    def fresh(self, s, set_number=None):
        return line(s, self.set(s) if set_number is None else set_number, self.tag())


def enable(suite, limits=None):
    c = Case(suite, "enable")
    c.mgmt(1, m.REG_CONTROL, 1)
    for h, v in (limits or {}).items():
        c.mgmt(1, m.REG_WINDOW_LIMIT + h, v)
    c.step()


def fill(c, lines, s, set_number, hosts, kind="shared"):
    """Allocates all eight ways of one set, one host each."""
    out = []
    for way in range(m.WAYS):
        l = line(s, set_number, lines.tag())
        c.read(hosts[way % len(hosts)], l, kind)
        out.append(l)
    return out


def hold_tracker(suite, lines, s, count, hosts, victims=None):
    """Leaves count victim entries pending in slice s, their sharers held, and adds their lines to
    victims in entry order.

    Each set is filled and then evicted at once, so that no victim choice sees a way 16 allocations
    old, and the ways go in the order in which they were filled."""
    sets = []
    made = 0
    k = 0
    while made < count:
        set_number = lines.set(s)
        sets.append(set_number)
        c = Case(suite, "tracker_fill")
        for h in hosts:
            c.hold(h)
        filled = []
        for way in range(m.WAYS):
            filled.append(line(s, set_number, lines.tag()))
            c.read(hosts[(k * m.WAYS + way) % len(hosts)], filled[-1])
        c.step()
        c = Case(suite, "tracker_fill")
        for way in range(min(m.WAYS, count - made)):
            c.read(15, line(s, set_number, lines.tag()))
            if victims is not None:
                victims.append(filled[way])
            made += 1
        c.step()
        k += 1
    return sets


def release_all(suite, hosts, name="release"):
    c = Case(suite, name)
    for h in hosts:
        c.hold(h, False, 20, 20)
        c.release(h, every=True)
    c.step()


# ---------------------------------------------------------------- directed

def classes(suite, lines):
    a = lines.fresh(0)
    c = Case(suite, "shared_miss")
    c.read(1, a, "shared", 0)
    c.step()
    c = Case(suite, "shared_hit")
    c.read(2, a, "shared", 1)
    c.step()
    c = Case(suite, "exclusive_hit")
    c.read(3, a, "exclusive", 0)
    c.step()
    c = Case(suite, "uncached_owned")
    c.read(4, a, "uncached", 1)
    c.step()
    c = Case(suite, "uncached_write")
    c.uncached_write(5, a)
    c.step()
    c = Case(suite, "exclusive_miss")
    c.read(6, a, "exclusive", 1)
    c.step()
    c = Case(suite, "wb_keep_shared")
    c.write_back(6, a, shared=True, snoop=m.SNP_DATA)
    c.step()
    c = Case(suite, "clean_evict")
    c.clean_evict(6, a)
    c.step()
    b = lines.fresh(3)
    c = Case(suite, "misses_no_alloc")
    c.read(7, b, "uncached", 0)
    c.uncached_write(8, b)
    c.read(9, b, "uncached", 2)
    c.step()
    c = Case(suite, "owner_rereads")
    c.read(8, b, "exclusive", 0)
    c.step()
    c = Case(suite, "owner_rereads")
    c.read(8, b, "shared", 1)
    c.step()
    c = Case(suite, "owner_rereads")
    c.read(9, b, "exclusive", 1)
    c.step()
    c = Case(suite, "wb_removes")
    c.write_back(9, b)
    c.step()
    d = lines.fresh(2)
    c = Case(suite, "upgrade")
    for h in (1, 2, 3):
        c.read(h, d, "shared")
    c.step()
    c = Case(suite, "upgrade")
    c.read(2, d, "exclusive")
    c.step()


def victims(suite, lines):
    s = 1
    set_number = lines.set(s)
    c = Case(suite, "victim_fill")
    tags = fill(c, lines, s, set_number, list(range(1, 9)))
    c.step()
    for k in range(3):
        c = Case(suite, "victim_oldest")
        c.read(9 + k, line(s, set_number, lines.tag()), "exclusive")
        c.step()
    c = Case(suite, "victim_invalid")
    c.clean_evict(5, tags[4])
    c.step()
    c = Case(suite, "victim_invalid")
    c.read(12, line(s, set_number, lines.tag()))
    c.step()
    c = Case(suite, "victim_sharers")
    c.read(13, tags[5])
    c.step()
    c = Case(suite, "victim_sharers")
    c.read(14, line(s, set_number, lines.tag()))
    c.step()


def window_limits(suite, name, limit=64):
    c = Case(suite, name)
    for h in range(m.HOSTS):
        c.mgmt(1, m.REG_WINDOW_LIMIT + h, limit)
    c.step()


def r1(suite, lines, s=0, entry=m.TRACKER_DEPTH - 1):
    """R1: the victim entry that a request matched frees around its search and is taken by the request ahead.

    The victim gets tracker entry `entry`, because every entry below it is held. Only with the last
    entry is the tracker full, so that the request ahead takes the freed entry from the overflow list."""
    held = [1, 2]
    hold_tracker(suite, lines, s, entry, held)
    for offset in range(-2, 11):
        name = "r1_offset_%d" % offset if offset >= 0 else "r1_before_%d" % -offset
        set_number = lines.set(s)
        c = Case(suite, name)
        c.hold(3)
        ws = fill(c, lines, s, set_number, [3])
        w = lines.fresh(s)
        c.read(5, w, "exclusive")
        c.step()
        c = Case(suite, name)
        b = line(s, set_number, lines.tag())
        c.read(4, b)
        c.step()
        c = Case(suite, name)
        c.clean_evict(4, b)
        c.step()
        v = ws[0]
        c = Case(suite, name)
        c.delay(5, 300)
        if offset < 0:
            c.release(3, v)
            c.wait(-offset)
        q = c.read(6, w, "exclusive")
        r = c.read(7, v, "exclusive", deadline=120)
        if offset > 0:
            c.wait(offset)
        if offset >= 0:
            c.release(3, v)
        c.hold(3, False, 20, 20)
        c.step()
        c = Case(suite, name)
        c.delay(5, 20)
        c.step()
    release_all(suite, held, "r1_release")


def r2(suite, lines):
    """R2: a replay from a full tracker needs an entry for its own victim."""
    s = 2
    held = [1, 2]
    hold_tracker(suite, lines, s, m.TRACKER_DEPTH - 1, held)
    set_number = lines.set(s)
    c = Case(suite, "r2_replay")
    c.hold(3)
    ws = fill(c, lines, s, set_number, [3])
    c.step()
    c = Case(suite, "r2_replay")
    c.read(4, line(s, set_number, lines.tag()))
    c.step()
    c = Case(suite, "r2_replay")
    c.read(8, ws[0], "exclusive")
    c.wait(60)
    c.release(3, ws[0])
    c.wait(80)
    c.release(3, ws[1])
    c.step()
    c = Case(suite, "r2_replay")
    c.hold(3, False, 20, 20)
    c.step()
    release_all(suite, held, "r2_release")


def r12(suite, lines):
    """R12: a request for the victim line right behind the request that evicts it."""
    s = 3
    for gap in range(4):
        name = "r12_gap_%d" % gap
        set_number = lines.set(s)
        c = Case(suite, name)
        c.hold(3)
        ws = fill(c, lines, s, set_number, [3])
        c.step()
        c = Case(suite, name)
        c.read(4, line(s, set_number, lines.tag()))
        if gap:
            c.wait(gap)
        c.read(5, ws[0], "exclusive")
        c.wait(80)
        c.waiting()
        c.release(3, ws[0])
        c.step()
        c = Case(suite, name)
        c.hold(3, False, 20, 20)
        c.step()


def r13(suite, lines):
    """R13: one request a cycle into one slice."""
    c = Case(suite, "r13_one_a_cycle")
    for k in range(96):
        c.read(1 + k % 15, line(0, 200 + k, lines.tag()), "shared", k % 2, deadline=40 + k + 16)
    c.step()
    c = Case(suite, "r13_one_a_cycle")
    for k in range(96):
        c.read(1 + (k + 1) % 15, line(0, 200 + k, lines.tag()), "shared", k % 2, deadline=40 + k + 16)
    c.step()


def rwd_first(suite, lines):
    """RwD first: a write-back and a read of its line reach the block in one cycle."""
    for k in range(3):
        a = lines.fresh(k)
        c = Case(suite, "rwd_first")
        c.read(1, a, "exclusive")
        c.step()
        c = Case(suite, "rwd_first")
        wb = c.suite.header(m.OP_MEM_WR, m.SNP_NONE, m.META_INVALID, 1, a)
        rd = c.suite.header(m.OP_MEM_RD, m.SNP_INV, 0, 2, a)
        c.pair(rd, wb)
        c.step()


def passing(suite, lines):
    """A write-back and a clean evict pass requests of their line that wait."""
    a = lines.fresh(1)
    c = Case(suite, "wb_passes")
    c.read(1, a, "exclusive")
    c.read(3, lines.fresh(1))
    c.step()
    c = Case(suite, "wb_passes")
    c.hold(1)
    c.read(2, a, "shared")
    c.wait(60)
    c.write_back(1, a)
    c.wait(60)
    c.waiting()
    c.release(1, a)
    c.step()
    c = Case(suite, "ce_passes")
    c.hold(1, False, 20, 20)
    c.hold(2)
    c.read(4, a, "exclusive")
    c.wait(60)
    c.clean_evict(2, a)
    c.wait(60)
    c.waiting()
    c.release(2, a)
    c.step()
    c = Case(suite, "ce_passes")
    c.hold(2, False, 20, 20)
    c.step()


def list_order(suite, lines):
    """Requests waiting on one entry leave in the order they joined, with re-arms along the way."""
    a = lines.fresh(2)
    c = Case(suite, "list_order")
    c.read(1, a, "exclusive")
    c.step()
    c = Case(suite, "list_order")
    c.hold(1)
    c.read(2, a, "shared")
    for h, kind in ((3, "uncached"), (4, "shared"), (5, "exclusive"), (6, "shared"), (7, "uncached"), (8, "exclusive")):
        c.read(h, a, kind)
    c.wait(30)
    c.uncached_write(9, a)
    c.wait(30)
    c.read(10, a, "shared")
    c.wait(60)
    c.waiting()
    c.hold(1, False, 20, 20)
    c.step()


def case3(suite, lines):
    """Five-case 3: a header for an idle slice behind one for a slice that has no Req credit."""
    owners = [1, 2, 3, 4, 5]
    ls = []
    c = Case(suite, "c3_setup")
    for o in owners:
        l = lines.fresh(0)
        c.read(o, l, "exclusive")
        ls.append(l)
    c.step()
    c = Case(suite, "c3_blocked")
    for o in owners:
        c.hold(o)
    for k, l in enumerate(ls):
        for h in range(6, 18):
            host = h % 16
            if host in owners:
                continue
            c.read(host, l, ("shared", "uncached", "exclusive")[(h + k) % 3])
    c.wait(40)
    c.read(14, lines.fresh(0))
    c.read(15, lines.fresh(1))
    c.wait(300)
    for o, l in zip(owners, ls):
        c.hold(o, False, 20, 20)
        c.release(o, l)
    c.step(timeout=40000)


def case4(suite, lines):
    """Five-case 4: every way of a set pending, and a request for a new line of that set."""
    s = 1
    set_number = lines.set(s)
    c = Case(suite, "c4_pending")
    ws = fill(c, lines, s, set_number, [1], "exclusive")
    c.step()
    c = Case(suite, "c4_pending")
    c.hold(1)
    for k, l in enumerate(ws):
        c.read(2 + k, l, "exclusive")
    c.wait(60)
    c.read(12, line(s, set_number, lines.tag()))
    c.read(13, line(s, set_number, lines.tag()), "exclusive")
    c.wait(100)
    c.waiting()
    for l in ws:
        c.release(1, l)
        c.wait(40)
    c.hold(1, False, 20, 20)
    c.step()


def case5(suite, lines):
    """Five-case 5: waiting headers differ in every field and must leave bit for bit."""
    a = lines.fresh(3)
    b = lines.fresh(3)
    c = Case(suite, "c5_headers")
    c.read(1, a, "exclusive")
    c.read(1, b, "exclusive")
    c.step()
    c = Case(suite, "c5_headers")
    c.hold(1)
    k = 0
    for h in range(2, 16):
        for l in (a, b) if h < 15 else (a,):
            opcode, snoop = [(m.OP_MEM_RD, m.SNP_DATA), (m.OP_MEM_RD_DATA, 5), (m.OP_MEM_RD, m.SNP_INV),
                             (m.OP_MEM_INV, m.SNP_INV), (m.OP_MEM_RD, m.SNP_CUR), (m.OP_MEM_INV, 6),
                             (0x7, 4), (m.OP_MEM_RD, m.SNP_NONE)][k % 8]
            hdr = c.suite.header(opcode, snoop, k % 4, h, l)
            hdr ^= suite.rng.getrandbits(53) << 75
            c.send(0, hdr)
            k += 1
    # The channels are not ordered against each other, so the writes wait
    # until every Req header has reached its slice and joined its list.
    c.wait(200)
    c.uncached_write(0, a)
    c.uncached_write(15, b)
    c.wait(80)
    c.release(1, a)
    c.release(1, b)
    c.hold(1, False, 20, 20)
    c.step()


def entry_lists(suite, lines):
    """Every tracker entry of every slice holds a waiting request on its list."""
    for s in range(m.SLICES):
        owned = [lines.fresh(s) for _ in range(m.TRACKER_DEPTH)]
        c = Case(suite, "entry_lists")
        for l in owned:
            c.read(1, l, "exclusive")
        c.step()
        c = Case(suite, "entry_lists")
        c.hold(1)
        for l in owned:
            c.read(2, l, "exclusive")
        c.wait(300)
        c.hold(1, False, 20, 20)
        c.release(1, every=True)
        c.step()


def model_cases(suite, lines):
    """Counterexamples of the protocol models."""
    # write-back with meta shared after a snoop
    a = lines.fresh(2)
    c = Case(suite, "wb_shared_snoop")
    c.read(1, a, "exclusive")
    c.step()
    c = Case(suite, "wb_shared_snoop")
    c.hold(1)
    c.read(2, a, "shared")
    c.wait(60)
    c.write_back(1, a, shared=True)
    c.wait(60)
    c.release(1, a)
    c.hold(1, False, 20, 20)
    c.step()
    c = Case(suite, "wb_shared_snoop")
    c.read(3, a, "exclusive")
    c.step()

    # overflow request starved by younger decisions
    s = 3
    held = [1, 2]
    hold_tracker(suite, lines, s, m.TRACKER_DEPTH - 1, held)
    set_number = lines.set(s)
    c = Case(suite, "overflow_first")
    c.hold(3)
    ws = fill(c, lines, s, set_number, [3])
    w = lines.fresh(s)
    c.read(5, w, "exclusive")
    stream = [lines.fresh(s) for _ in range(20)]
    for l in stream:
        c.read(6, l)
    c.step()
    c = Case(suite, "overflow_first")
    c.read(4, line(s, set_number, lines.tag()))
    c.step()
    c = Case(suite, "overflow_first")
    c.hold(5)
    c.hold(6)
    c.read(7, w, "exclusive")
    c.wait(30)
    for k in range(20):
        c.read(8 + k % 8, stream[k], "exclusive")
        if k == 9:
            c.wait(10)
            c.release(3, ws[0])
    c.wait(60)
    c.release(5, w)
    c.wait(100)
    c.waiting()
    for h in (3, 5, 6):
        c.hold(h, False, 20, 20)
    c.step()
    release_all(suite, held, "overflow_first")

    # write-back behind an uncached write
    s = 2
    hold_tracker(suite, lines, s, m.TRACKER_DEPTH - 1, held)
    set_number = lines.set(s)
    c = Case(suite, "wb_behind_uw")
    ws = fill(c, lines, s, set_number, [1], "exclusive")
    u = lines.fresh(s)
    c.read(4, u)
    c.step()
    c = Case(suite, "wb_behind_uw")
    c.hold(1)
    c.read(9, line(s, set_number, lines.tag()))
    c.wait(40)
    c.uncached_write(1, u)
    c.wait(40)
    c.write_back(1, ws[0])
    c.wait(80)
    c.waiting()
    c.release(1, ws[0])
    c.hold(1, False, 20, 20)
    c.step()
    release_all(suite, held, "wb_behind_uw")


def directed(path):
    suite = Suite(path, 11)
    lines = Lines(11)
    enable(suite)
    classes(suite, lines)
    victims(suite, lines)
    window_limits(suite, "r1_limits")
    r1(suite, lines)
    r2(suite, lines)
    r12(suite, lines)
    r13(suite, lines)
    rwd_first(suite, lines)
    passing(suite, lines)
    list_order(suite, lines)
    case3(suite, lines)
    case4(suite, lines)
    case5(suite, lines)
    entry_lists(suite, lines)
    model_cases(suite, lines)
    suite.write(GENERATOR)
    return suite


# ---------------------------------------------------------------- management

def management(path):
    suite = Suite(path, 21)
    lines = Lines(21)
    c = Case(suite, "reset_values")
    for index in [m.REG_ID, m.REG_CONTROL, m.REG_STATUS, m.REG_HASH0_LO, m.REG_HASH0_HI, m.REG_HASH1_LO,
                  m.REG_HASH1_HI, m.REG_ECC_INJECT, m.REG_DROPPED, m.REG_STRAY_BIRSP, m.REG_ECC_CORRECTED,
                  m.REG_ECC_UNCORRECTABLE]:
        c.mgmt(0, index, host=index % 16)
    for h in range(16):
        c.mgmt(0, m.REG_WINDOW_LIMIT + h)
        c.mgmt(0, m.REG_WINDOW_COUNT + h)
    c.step()
    c = Case(suite, "unknown_index")
    for index in (0x03, 0x09, 0x0F, 0x14, 0x1F, 0x40, 0x7F, 0x80, 0xC5, 0xFF):
        c.mgmt(0, index)
        c.mgmt(1, index, 0xFFFFFFFF)
    c.step()
    c = Case(suite, "refused_writes")
    for index in (m.REG_ID, m.REG_STATUS, m.REG_DROPPED, m.REG_STRAY_BIRSP, m.REG_ECC_CORRECTED,
                  m.REG_ECC_UNCORRECTABLE, m.REG_WINDOW_COUNT + 2):
        c.mgmt(1, index, 0x5A5A5A5A)
        c.mgmt(0, index)
    c.mgmt(1, m.REG_ECC_INJECT, 0x13)
    c.mgmt(0, m.REG_ECC_INJECT)
    c.mgmt(1, m.REG_WINDOW_LIMIT + 4, 0)
    c.mgmt(0, m.REG_WINDOW_LIMIT + 4)
    c.step()
    c = Case(suite, "window_limits")
    for h, v in ((5, 3), (6, 255), (7, 1), (8, 0x17)):
        c.mgmt(1, m.REG_WINDOW_LIMIT + h, v)
        c.mgmt(0, m.REG_WINDOW_LIMIT + h)
    c.step()
    c = Case(suite, "hash_write")
    for index, v in ((m.REG_HASH0_LO, 0x00012345), (m.REG_HASH0_HI, 0xABC), (m.REG_HASH1_LO, 0x80C0FFEE),
                     (m.REG_HASH1_HI, 0x123)):
        c.mgmt(1, index, v)
        c.mgmt(0, index)
    c.step()
    c = Case(suite, "disabled_drop")
    for k in range(5):
        c.read(1 + k, lines.fresh(k % 4), flags=SEND_DROP)
    for k in range(3):
        c.uncached_write(6 + k, lines.fresh(k % 4), flags=SEND_DROP)
    c.step()
    c = Case(suite, "disabled_drop")
    c.mgmt(0, m.REG_DROPPED)
    c.mgmt(0, m.REG_CONTROL)
    c.mgmt(0, m.REG_STATUS)
    c.step()
    c = Case(suite, "enable_behind")
    for k in range(6):
        c.read(1 + k, lines.fresh(k % 4), flags=SEND_DROP)
    c.mgmt(1, m.REG_CONTROL, 1)
    for k in range(2):
        c.read(9 + k, lines.fresh(k), "uncached", flags=SEND_MAY_DROP)
    c.wait(300)
    c.settle()
    c.step()
    c = Case(suite, "enable_behind")
    c.mgmt(0, m.REG_DROPPED, plus_settled=True)
    c.mgmt(0, m.REG_STATUS)
    c.mgmt(0, m.REG_CONTROL)
    c.step()
    c = Case(suite, "late_hash")
    for index in (m.REG_HASH0_LO, m.REG_HASH0_HI, m.REG_HASH1_LO, m.REG_HASH1_HI):
        c.mgmt(1, index, 0x0F0F0F0F)
        c.mgmt(0, index)
    c.step()
    c = Case(suite, "hash_traffic")
    ls = [line(k % 4, 40 + k, 1000 + 37 * k) for k in range(12)]
    for k, l in enumerate(ls):
        c.read(1 + k % 8, l, "shared")
    c.step()
    c = Case(suite, "hash_traffic")
    for k, l in enumerate(ls):
        c.read(9 + k % 6, l, "exclusive")
    c.step()
    c = Case(suite, "window_count")
    a = lines.fresh(2)
    c.read(3, a, "exclusive")
    c.step()
    c = Case(suite, "window_count")
    c.hold(3)
    c.read(4, a, "exclusive")
    c.wait(80)
    c.mgmt(0, m.REG_WINDOW_COUNT + 3)
    c.mgmt(0, m.REG_WINDOW_COUNT + 4)
    c.wait(40)
    c.hold(3, False, 20, 20)
    c.step()
    c = Case(suite, "window_count")
    c.mgmt(0, m.REG_WINDOW_COUNT + 3)
    c.step()
    c = Case(suite, "limit_one")
    owned = [lines.fresh(k % 4) for k in range(6)]
    for l in owned:
        c.read(7, l, "shared")
    c.step()
    c = Case(suite, "limit_one")
    for k, l in enumerate(owned):
        c.read(8 + k, l, "exclusive")
    c.step()
    c = Case(suite, "in_order")
    for k in range(12):
        c.mgmt(0, (m.REG_ID, m.REG_CONTROL, m.REG_WINDOW_LIMIT + 6, m.REG_HASH1_LO, 0x33, m.REG_STATUS)[k % 6], host=k)
    c.step()
    c = Case(suite, "disable_again")
    c.mgmt(1, m.REG_CONTROL, 0)
    c.step()
    c = Case(suite, "disable_again")
    for k in range(3):
        c.read(2, lines.fresh(k), "uncached", flags=SEND_DROP)
    c.clean_evict(7, owned[0], flags=SEND_DROP)
    c.step()
    c = Case(suite, "disable_again")
    c.mgmt(0, m.REG_DROPPED, plus_settled=True)
    c.mgmt(1, m.REG_CONTROL, 1)
    c.mgmt(0, m.REG_STATUS)
    c.mgmt(1, m.REG_HASH0_LO, 0)
    c.mgmt(0, m.REG_HASH0_LO)
    c.step()
    suite.write(GENERATOR)
    return suite


# ---------------------------------------------------------------- errors

def errors(path):
    suite = Suite(path, 31)
    lines = Lines(31)
    enable(suite)
    c = Case(suite, "stray")
    c.raw_birsp(3, 0 << 6 | 5)
    c.raw_birsp(4, 2 << 6 | (m.TRACKER_DEPTH - 1))
    if m.TRACKER_DEPTH < 64:
        c.raw_birsp(5, 1 << 6 | m.TRACKER_DEPTH)
        c.raw_birsp(6, 3 << 6 | 63)
    c.raw_birsp(7, 0x300 | 1 << 6 | 2)
    c.step()
    c = Case(suite, "stray")
    c.mgmt(0, m.REG_STRAY_BIRSP)
    for h in range(3, 8):
        c.mgmt(0, m.REG_WINDOW_COUNT + h)
    c.step()
    a = lines.fresh(1)
    c = Case(suite, "unsnooped")
    c.read(4, a, "exclusive")
    c.read(8, a, "shared")
    c.step()
    c = Case(suite, "unsnooped")
    c.hold(4)
    c.hold(8)
    c.read(5, a, "exclusive")
    c.wait(80)
    c.forge(4, a, 6)
    c.forge(4, a, 9)
    c.forge(4, a, 4, 0x100)
    c.forge(4, a, 4, 0x800)
    c.forge(8, a, 8, 0x400)
    c.wait(60)
    c.waiting()
    c.mgmt(0, m.REG_WINDOW_COUNT + 4)
    c.mgmt(0, m.REG_WINDOW_COUNT + 8)
    c.mgmt(0, m.REG_WINDOW_COUNT + 6)
    c.wait(40)
    c.forge(8, a, 8)
    c.wait(60)
    c.waiting()
    c.mgmt(0, m.REG_WINDOW_COUNT + 8)
    c.hold(4, False, 20, 20)
    c.hold(8, False, 20, 20)
    c.step()
    c = Case(suite, "duplicate")
    c.forge(4, a, 4)
    c.forge(8, a, 8)
    c.step()
    c = Case(suite, "duplicate")
    c.mgmt(0, m.REG_STRAY_BIRSP)
    c.mgmt(0, m.REG_WINDOW_COUNT + 4)
    c.mgmt(0, m.REG_WINDOW_COUNT + 8)
    c.step()
    # a new snoop of the host still counts after the duplicate
    c = Case(suite, "duplicate")
    c.read(4, a, "exclusive")
    c.step()
    c = Case(suite, "duplicate")
    c.mgmt(0, m.REG_WINDOW_COUNT + 5)
    c.mgmt(0, m.REG_STRAY_BIRSP)
    c.step()
    stray_unsent(suite, lines)
    ecc(suite, lines)
    ecc_burst(suite, lines)
    suite.write(GENERATOR)
    return suite


def stray_unsent(suite, lines):
    """A stray BIRsp that names an entry which has not yet sent its BISnp to that host."""
    x = lines.fresh(0)
    y = lines.fresh(0)
    c = Case(suite, "stray_unsent")
    c.mgmt(1, m.REG_WINDOW_LIMIT + 1, 1)
    c.read(1, x)
    c.read(1, y)
    c.step()
    c = Case(suite, "stray_unsent")
    c.hold(1)
    c.read(2, x, "exclusive")
    c.wait(60)
    c.read(3, y, "exclusive")
    c.wait(60)
    c.sweep(1, 0, x)
    c.wait(120)
    c.waiting()
    c.mgmt(0, m.REG_WINDOW_COUNT + 1)
    c.mgmt(0, m.REG_STRAY_BIRSP)
    c.wait(40)
    c.hold(1, False, 20, 20)
    c.step()
    c = Case(suite, "stray_unsent")
    c.mgmt(0, m.REG_WINDOW_COUNT + 1)
    c.mgmt(1, m.REG_WINDOW_LIMIT + 1, 8)
    c.step()


def counters(suite, name):
    c = Case(suite, name)
    for index in (m.REG_ECC_INJECT, m.REG_ECC_CORRECTED, m.REG_ECC_UNCORRECTABLE):
        c.mgmt(0, index)
    c.step()


def ecc(suite, lines):
    s = 0
    set_number = lines.set(s)
    tag = lambda: line(s, set_number, lines.tag())
    c = Case(suite, "ecc_single")
    c.mgmt(1, m.REG_ECC_INJECT, 0x11)
    c.mgmt(0, m.REG_ECC_INJECT)
    c.step()
    x = tag()
    c = Case(suite, "ecc_single")
    c.read(1, x)
    c.step()
    counters(suite, "ecc_single")
    z = [tag() for _ in range(6)]
    c = Case(suite, "ecc_single")
    c.read(2, z[0])
    c.step()
    counters(suite, "ecc_single")
    c = Case(suite, "ecc_single")
    c.read(3, x)
    c.step()
    c = Case(suite, "ecc_single")
    c.read(4, z[1])
    c.step()
    counters(suite, "ecc_single")
    c = Case(suite, "ecc_double")
    c.mgmt(1, m.REG_ECC_INJECT, 0x12)
    c.mgmt(0, m.REG_ECC_INJECT)
    c.step()
    y = tag()
    c = Case(suite, "ecc_double")
    c.read(5, y)
    c.step()
    counters(suite, "ecc_double")
    c = Case(suite, "ecc_double")
    c.read(6, z[2])
    c.step()
    c = Case(suite, "ecc_lost_line")
    c.lost(y)
    c.read(7, y)
    c.step()
    counters(suite, "ecc_lost_line")
    c = Case(suite, "ecc_partner")
    c.clean_evict(4, z[1])
    c.step()
    counters(suite, "ecc_partner")
    c = Case(suite, "ecc_partner")
    c.read(8, z[3])
    c.step()
    counters(suite, "ecc_partner")
    c = Case(suite, "ecc_both_ways")
    c.mgmt(1, m.REG_ECC_INJECT, 0x31)
    c.step()
    c = Case(suite, "ecc_both_ways")
    c.clean_evict(8, z[3])
    c.step()
    counters(suite, "ecc_both_ways")
    c = Case(suite, "ecc_both_ways")
    c.read(9, z[4])
    c.step()
    counters(suite, "ecc_both_ways")
    c = Case(suite, "ecc_other_slice")
    c.read(10, lines.fresh(1))
    c.step()
    counters(suite, "ecc_other_slice")
    c = Case(suite, "ecc_other_slice")
    c.read(11, lines.fresh(1))
    c.read(11, z[5])
    c.step()
    counters(suite, "ecc_other_slice")


def ecc_burst(suite, lines):
    """Of several ways that an armed slice writes back to back, only the first one is marked."""
    s = 3
    c = Case(suite, "ecc_burst")
    c.mgmt(1, m.REG_ECC_INJECT, 0x81)
    c.step()
    burst = [lines.fresh(s) for _ in range(4)]
    c = Case(suite, "ecc_burst")
    for k, l in enumerate(burst):
        c.read(1 + k, l)
    c.step()
    counters(suite, "ecc_burst")
    c = Case(suite, "ecc_burst")
    for k, l in enumerate(burst):
        c.read(6 + k, l, "uncached")
    c.step()
    counters(suite, "ecc_burst")


# ---------------------------------------------------------------- deadlock

def deadlock(path):
    suite = Suite(path, 41)
    lines = Lines(41)
    enable(suite, {1: 1, 2: 64, 3: 64})
    case4(suite, lines)
    r2_stream(suite, lines)
    s = 0
    set_number = lines.set(s)
    c = Case(suite, "r3_setup")
    dirty = fill(c, lines, s, set_number, [1], "exclusive")
    c.step()
    held = [2, 3]
    sets = hold_tracker(suite, lines, s, m.TRACKER_DEPTH - 8, held)
    c = Case(suite, "r3_deadlock")
    for k in range(m.WAYS):
        c.read(7 + k, line(s, set_number, lines.tag()))
    for k in range(16):
        c.read(4 + k % 3, line(s, sets[k % len(sets)], lines.tag()), "exclusive")
    for l in dirty:
        c.write_back(1, l)
    c.wait(3000)
    for h in held:
        c.hold(h, False, 30, 60)
    c.step(timeout=60000, modelled=False)
    c = Case(suite, "c1_uncached")
    owners = list(range(1, 9))
    owned = [lines.fresh(s) for _ in owners]
    for o, l in zip(owners, owned):
        c.read(o, l, "exclusive")
    c.step(modelled=False)
    c = Case(suite, "c1_uncached")
    writers = [9, 10, 11, 12, 13, 14, 15, 0]
    for w, l in zip(writers, owned):
        c.uncached_write(w, l)
    c.uncached_write(9, lines.fresh(s))
    for o, l in zip(owners, owned):
        c.write_back(o, l)
    c.step(timeout=40000, modelled=False)
    suite.write(GENERATOR)
    return suite


def r2_stream(suite, lines):
    """R2 at full size: a full tracker and a stream of requests for the lines just evicted."""
    s = 1
    held = [2, 3]
    hold_tracker(suite, lines, s, m.TRACKER_DEPTH - 8, held)
    set_number = lines.set(s)
    c = Case(suite, "r2_stream")
    filled = fill(c, lines, s, set_number, [4])
    c.step()
    c = Case(suite, "r2_stream")
    c.delay(4, 100)
    victims = list(filled)
    for k in range(24):
        new = line(s, set_number, lines.tag())
        c.read(5 + k % 10, new)
        c.read(5 + (k + 5) % 10, victims[k], "exclusive" if k % 2 else "shared")
        victims.append(new)
    c.wait(1500)
    for h in held:
        c.hold(h, False, 30, 60)
    c.step(timeout=60000, modelled=False)


# ---------------------------------------------------------------- tracker

def entry_search(suite, lines, s):
    """Every tracker entry of a slice is found by its line. An uncached read of each pending victim
    line joins that entry's list, where a search that missed would forward it at once."""
    held = [1, 2]
    victims = []
    hold_tracker(suite, lines, s, m.TRACKER_DEPTH, held, victims)
    c = Case(suite, "entry_search")
    for v in victims:
        c.read(3, v, "uncached")
    c.wait(200)
    c.waiting()
    for h in held:
        c.hold(h, False, 20, 20)
        c.release(h, every=True)
    c.step()


def victim_lists(suite, lines, s, first, count):
    """Tracker entries first to first + count - 1 of a slice are each the pending victim of a request
    for a new line of its set, which joins the entry's list.

    A way of each set is evicted clean behind that request, so that its replay takes the free way,
    and no age stamp that has grown stale since the set was filled decides it. The entries below
    first are held as victim entries, which need no retry node."""
    held = [1, 2]
    hold_tracker(suite, lines, s, first, held)
    c = Case(suite, "victim_lists")
    c.hold(4)
    victims = []
    for _ in range(count):
        set_number = lines.set(s)
        ways = [line(s, set_number, lines.tag()) for _ in range(m.WAYS)]
        c.read(4, ways[0])
        for w in range(1, m.WAYS):
            c.read(4 + w, ways[w])
        c.read(12, ways[0], "exclusive")
        c.read(13, line(s, set_number, lines.tag()))
        c.clean_evict(5, ways[1])
        victims.append(ways[0])
    c.wait(2000)
    c.waiting()
    for v in victims:
        c.release(4, v)
        c.wait(30)
    c.hold(4, False, 20, 20)
    c.step(timeout=20000)
    release_all(suite, held, "victim_lists")


def victim_rearm(suite, lines, s, entry):
    """A request that waits on the entry of its victim line evicts that line at its replay and
    re-arms the entry, whose list it leaves empty."""
    held = [1, 2]
    hold_tracker(suite, lines, s, entry, held)
    set_number = lines.set(s)
    ways = [line(s, set_number, lines.tag()) for _ in range(m.WAYS)]
    c = Case(suite, "victim_rearm")
    c.hold(4)
    c.read(4, ways[0])
    for w in range(1, m.WAYS):
        c.read(4 + w, ways[w])
    c.read(12, ways[0], "exclusive")
    c.read(13, line(s, set_number, lines.tag()))
    c.wait(100)
    c.waiting()
    c.release(4, ways[0])
    c.hold(4, False, 20, 20)
    c.step()
    release_all(suite, held, "victim_rearm")


def overflow_pop(suite, lines, s, entry):
    """An overflow replay pops the overflow list alone, while the list of tracker entry `entry`,
    replayed just before it, still holds a request that re-armed that entry. The entries below it
    are held as victim entries, and those above it by requests of other lines."""
    held = [1, 2]
    hold_tracker(suite, lines, s, entry, held)
    a = lines.fresh(s)
    z = lines.fresh(s)
    above = [lines.fresh(s) for _ in range(m.TRACKER_DEPTH - 1 - entry)]
    c = Case(suite, "overflow_pop")
    c.read(3, a, "exclusive")
    c.read(6, z, "exclusive")
    for l in above:
        c.read(8, l, "exclusive")
    c.step()
    c = Case(suite, "overflow_pop")
    for h in (3, 4, 6, 8):
        c.hold(h)
    c.read(4, a, "shared")
    c.read(5, a, "exclusive")
    for l in above:
        c.read(9, l, "exclusive")
    c.read(7, z, "exclusive")
    c.wait(100)
    c.waiting()
    c.release(3, a)
    c.wait(60)
    c.waiting()
    c.release(1, every=True)
    c.wait(120)
    c.waiting()
    for h in (3, 4, 6, 8):
        c.hold(h, False, 20, 20)
    c.step()
    release_all(suite, held, "overflow_pop")


def victim_age(suite, lines, s, way, distance):
    """Way `way` is the oldest of a full set, `distance` allocations back from the counter, and the
    way above it is one allocation younger."""
    set_number = lines.set(s)
    spare = lines.set(s)
    ways = [line(s, set_number, lines.tag()) for _ in range(m.WAYS)]
    c = Case(suite, "victim_age")
    for w, l in enumerate(ways):
        c.read(1 + w, l)
    c.step()
    c = Case(suite, "victim_age")
    for w in range(way):
        c.clean_evict(1 + w, ways[w])
    c.step()
    c = Case(suite, "victim_age")
    for w in range(way):
        c.read(9 + w, line(s, set_number, lines.tag()))
    for _ in range(distance - m.WAYS):
        c.read(15, line(s, spare, lines.tag()))
    c.step()
    c = Case(suite, "victim_age")
    c.read(15, line(s, set_number, lines.tag()))
    c.step()


def snoop_credits(suite, lines):
    """BISnps that wait for a snoop credit keep their BITags. The host first grants no S2M credit,
    and the egress may hold 15 granted ones, so 32 snoops of one slice run the slice's credits out.
    Then the host grants a credit in one cycle of five, so that snoops wait again for varying times."""
    s = 2
    owned = [lines.fresh(s) for _ in range(32)]
    c = Case(suite, "snoop_credits")
    for k, l in enumerate(owned):
        c.read(1 + k % 8, l, "exclusive")
    c.step()
    c = Case(suite, "snoop_credits")
    c.s2m(100, hold=True)
    for k, l in enumerate(owned):
        c.read(9 + k % 7, l, "exclusive")
    c.wait(300)
    c.s2m(20)
    c.step()
    c = Case(suite, "snoop_credits")
    c.s2m(100)
    c.step()


def replay_victim(suite, lines, s):
    """Three reads of line A0 wait on A0's victim entry, and at their replay the oldest line A1 of
    the full set is their victim, whose own entry waits on host 9. The two BIRsps come a cycle
    apart, so slice s replays both lists side by side and a read of A0 can reach A1's list while
    A0's entry still holds the others. Every read must reach memory, and both entries must drain
    within the step."""
    ways = [line(s, 468, lines.tag()) for _ in range(m.WAYS)]
    c = Case(suite, "replay_victim")
    c.hold(8)
    c.hold(9)
    for w, l in enumerate(ways):
        c.read(8 + w, l)
        c.wait(32)
    c.read(1, line(s, 468, lines.tag()))
    c.wait(42)
    for h in (2, 3, 4):
        c.read(h, ways[0])
        c.wait(2)
    c.wait(40)
    c.read(5, ways[1], "exclusive")
    c.wait(42)
    c.release(8, ways[0])
    c.wait(1)
    c.release(9, ways[1])
    c.hold(8, False, 20, 20)
    c.hold(9, False, 20, 20)
    c.step(timeout=2000, list_order=False)

    # every slice idle, so both entries are free
    c = Case(suite, "replay_victim")
    c.mgmt(0, m.REG_STATUS)
    c.step()


def tracker(path):
    suite = Suite(path, 61)
    lines = Lines(61)
    enable(suite, {h: 64 for h in range(m.HOSTS)})
    for s in range(m.SLICES):
        entry_search(suite, lines, s)
    for s in range(m.SLICES):
        victim_lists(suite, lines, s, 0, 24)
        victim_lists(suite, lines, s, 24, m.TRACKER_DEPTH - 24)
    victim_rearm(suite, lines, 0, 41)
    victim_rearm(suite, lines, 3, 6)
    r1(suite, lines, 2, 10)
    r1(suite, lines, 1, 40)
    overflow_pop(suite, lines, 1, 38)
    overflow_pop(suite, lines, 3, m.TRACKER_DEPTH - 1)
    for way, distance in ((0, 10), (1, 15), (2, 11), (3, 14), (4, 13), (5, 10), (6, 15)):
        victim_age(suite, lines, way % m.SLICES, way, distance)
    snoop_credits(suite, lines)
    for s in (2, 0, 1, 3):
        replay_victim(suite, lines, s)
    suite.write(GENERATOR)
    return suite


# ---------------------------------------------------------------- conflict

def conflict(path):
    suite = Suite(path, 51)
    lines = Lines(51)
    enable(suite)
    c = Case(suite, "c2_data_late")
    c.memcfg(0, 100, 300, 300)
    a = lines.fresh(0)
    c.read(1, a, "shared")
    c.wait(40)
    c.read(2, a, "exclusive")
    c.step()
    c = Case(suite, "c2_data_late")
    c.conflicts(1)
    c.step()
    c = Case(suite, "upgrade_race")
    c.read(3, a, "shared")
    c.step()
    c = Case(suite, "upgrade_race")
    c.read(4, a, "exclusive")
    c.wait(3)
    c.read(3, a, "exclusive")
    c.step()
    c = Case(suite, "upgrade_race")
    c.conflicts(2)
    c.step()
    b = lines.fresh(1)
    c = Case(suite, "snoop_data_race")
    c.read(5, b, "exclusive")
    c.wait(40)
    c.read(6, b, "shared")
    c.step()
    c = Case(suite, "snoop_data_race")
    c.conflicts(1)
    c.step()
    d = lines.fresh(0)
    c = Case(suite, "evict_race")
    c.memcfg(0, 100, 8, 30)
    c.read(7, d, "shared")
    c.step()
    c = Case(suite, "evict_race")
    c.read(8, d, "exclusive")
    c.wait(2)
    c.clean_evict(7, d)
    c.step()
    c = Case(suite, "evict_race")
    c.conflicts(1)
    c.memcfg(0, 100, 8, 30)
    c.step()
    suite.write(GENERATOR)
    return suite


# ---------------------------------------------------------------- order

# Fillers that stop a slice behind its stalled port: the port's output register and the skid FIFO
# take five, the decision register and the three stages before it four more, and the rest wait
# in the Req queue ahead of the headers under test.
FILLERS = 12


def meeting(suite, lines, s, name, sends, probe):
    """Headers of one line that wait together at slice s, sent in the listed order, then an
    exclusive read by host 15 whose snoops show the directory state that they left."""
    c = Case(suite, name)
    c.stall(s)
    for _ in range(FILLERS):
        c.read(14, lines.fresh(s), "uncached")
    c.wait(40)
    for send in sends:
        send(c)
        c.wait(30)
    c.resume(s)
    c.step()
    c = Case(suite, name)
    c.read(15, probe, "exclusive")
    c.step()


# A Req head that meets RwD headers for its slice in every cycle waits for at most one of them at
# dispatch. The reads below are sent 40 cycles into a stream of write-backs to one slice and must
# reach memory within READ_BOUND cycles of being sent, the idle latency of 10 cycles, the slice's
# six queued RwD headers that are older, and some margin.
WRITE_BACKS = 240
READ_BOUND = 24


def write_back_stream(suite, lines, s):
    """Reads of slice s and the next slice sent while the hosts write back lines of slice s in
    every cycle."""
    owned = [lines.fresh(s) for _ in range(WRITE_BACKS)]
    c = Case(suite, "rwd_stream")
    for k, a in enumerate(owned):
        c.read(k % m.HOSTS, a, "exclusive")
    c.step()
    c = Case(suite, "rwd_stream")
    for k, a in enumerate(owned):
        c.write_back(k % m.HOSTS, a)
    c.wait(40)
    c.read(1, lines.fresh(s), "uncached", deadline=40 + READ_BOUND)
    c.wait(1)
    c.read(2, lines.fresh((s + 1) % m.SLICES), "uncached", deadline=41 + READ_BOUND)
    c.step()


def order(path):
    suite = Suite(path, 71)
    lines = Lines(71)
    enable(suite)

    # a read and a write-back of an owned line, both ways round, and as a same-cycle pair
    for s, name, read_first in ((0, "req_older", True), (1, "rwd_older", False), (2, "req_older", True),
                                (3, "rwd_older", False)):
        a = lines.fresh(s)
        c = Case(suite, name)
        c.read(1, a, "exclusive")
        c.step()
        read = lambda c, a=a: c.read(2, a, "shared")
        write_back = lambda c, a=a: c.write_back(1, a)
        meeting(suite, lines, s, name, (read, write_back) if read_first else (write_back, read), a)
    for s in range(m.SLICES):
        a = lines.fresh(s)
        c = Case(suite, "pair_held")
        c.read(1, a, "exclusive")
        c.step()
        pair = lambda c, a=a: c.pair(c.suite.header(m.OP_MEM_RD, m.SNP_INV, 0, 2, a),
                                     c.suite.header(m.OP_MEM_WR, m.SNP_NONE, m.META_INVALID, 1, a))
        meeting(suite, lines, s, "pair_held", (pair,), a)

    # an uncached read and an uncached write of a shared line: only the port order differs
    for s, name, read_first in ((1, "ur_older", True), (0, "uw_older", False), (3, "ur_older", True),
                                (2, "uw_older", False)):
        a = lines.fresh(s)
        c = Case(suite, name)
        c.read(5, a, "shared")
        c.step()
        read = lambda c, a=a: c.read(7, a, "uncached")
        write = lambda c, a=a: c.uncached_write(6, a)
        meeting(suite, lines, s, name, (read, write) if read_first else (write, read), a)

    # an exclusive read and an uncached write, each snooping a sharer
    for s, name, read_first in ((2, "xr_older", True), (1, "xw_older", False)):
        a = lines.fresh(s)
        c = Case(suite, name)
        c.read(8, a, "shared")
        c.read(9, a, "shared")
        c.step()
        read = lambda c, a=a: c.read(9, a, "exclusive")
        write = lambda c, a=a: c.uncached_write(10, a)
        meeting(suite, lines, s, name, (read, write) if read_first else (write, read), a)

    for s in (3, 0, 1, 2):
        write_back_stream(suite, lines, s)
    suite.write(GENERATOR)
    return suite


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(__file__), "..", "tests", "cases")
    os.makedirs(out, exist_ok=True)
    for name, build in (("directed", directed), ("management", management), ("errors", errors),
                        ("deadlock", deadlock), ("conflict", conflict), ("tracker", tracker),
                        ("order", order)):
        suite = build(os.path.join(out, name + ".hex"))
        print("%s.hex: %d cases, %d records, %d steps with alternatives" %
              (name, len(suite.cases), len(suite.records), suite.alternative_steps))


if __name__ == "__main__":
    main()
