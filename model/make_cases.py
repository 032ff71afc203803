#!/usr/bin/env python3

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fandango_model as fm

# RECORD KINDS
END = 0x00
ACTIVATE = 0x01
PRECHARGE = 0x02
PRECHARGE_ALL = 0x03
READ = 0x04
WRITE = 0x05
WAIT = 0x06
BURST = 0x07
COUNT = 0x08
CTRL = 0x09
PF_READY = 0x0A
HOLD = 0x0B
SWEEP = 0x0C
FILL = 0x0D
QUIET = 0x0E
SLOT = 0x0F
SEEN = 0x10
RESERVED = 0x11

# BENCH OBSERVATIONS THAT A CASE CAN REQUIRE
WITHDRAWALS = 0
EARLY_READY_DROPS = 1
FILL_RELEASES = 2

# The bench spends at least this long in a quiet or counter step, so the model
# advances by no more than that.
QUIET_CYCLES = 32
COUNT_CYCLES = 16

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


class Scenario:
    def __init__(self, name, exact_buffer=False):
        self.name = name
        self.model = fm.Fandango(exact_buffer)
        self.records = []
        self.gap = 0

    # RECORDS

    def _emit(self, kind, address=0, arg=0, arg2=0, aux=0, strict=False):
        while self.gap > 0xFFFF:
            self.records.append(WAIT << 120 | 0xFFFF << 104)
            self.gap -= 0xFFFF
        word = (kind << 120 | self.gap << 104 | int(strict) << 103 | (aux & 0x7F) << 96
                | (arg & 0xFFFFFFFF) << 64 | (arg2 & 0xFFFFFFFF) << 32 | address & 0x7FFFFFFF)
        self.records.append(word)
        self.gap = 0

    def _step(self, gap):
        self.gap += gap
        self.model.advance(gap)

    def wait(self, cycles):
        self._step(cycles)

    # EVENTS

    def activate(self, subch, bank, row, gap=1, strict=False):
        self._flush(fm.bank_index(subch, bank))
        self._step(gap)
        self.model.activate(subch, bank, row)
        self._emit(ACTIVATE, fm.line_address(subch, bank, row, 0), strict=strict)

    def precharge(self, subch, bank, gap=1, strict=False):
        self._step(gap)
        self.model.precharge(subch, bank)
        self._emit(PRECHARGE, fm.line_address(subch, bank, 0, 0), strict=strict)

    def precharge_all(self, subch, gap=1, strict=False):
        self._step(gap)
        self.model.precharge_all(subch)
        self._emit(PRECHARGE_ALL, fm.line_address(subch, 0, 0, 0), strict=strict)

    def reserved(self, subch, bank, row, gap=1, strict=False):
        self._step(gap)
        self.model.advance(0)
        self._emit(RESERVED, fm.line_address(subch, bank, row, 0), strict=strict)

    def read(self, subch, bank, row, line, req_id, gap=1, strict=False, write=0):
        self._step(gap)
        planned = self.model.time
        expect = self.model.demand(subch, bank, row, line, req_id, write)
        if strict and (self.model.time != planned or planned <= self.model.loose_until):
            raise fm.Ambiguous("%s: strict demand at %d meets a replay" % (self.name, planned))
        self._emit(WRITE if write else READ, fm.line_address(subch, bank, row, line),
                   arg=req_id, aux=expect, strict=strict)
        return expect

    def write(self, subch, bank, row, line, req_id, gap=1, strict=False):
        return self.read(subch, bank, row, line, req_id, gap, strict, write=1)

    def ctrl(self, value, gap=1):
        self._step(gap)
        self.model.set_ctrl(value)
        self._emit(CTRL, arg=value)
        self._step(COUNT_CYCLES)

    def pf_ready(self, level, gap=1, strict=False, delay=0):
        """pf_ready takes level delay edges after the record's own edge."""
        self._step(gap)
        self.model.set_pf_ready(level)
        self._emit(PF_READY, arg=level, arg2=delay, strict=strict)

    def hold(self, hold, gap=1):
        self._step(gap)
        self.model.hold_fills(hold)
        self._emit(HOLD, arg=hold)

    def sweep(self):
        self._step(1)
        self.model.sweep_done()
        self._emit(SWEEP)

    def raw_fill(self, slot, address, gap=1):
        self._step(gap)
        self.model.raw_fill(slot, address)
        self._emit(FILL, address, arg=slot)

    def quiet(self, gap=1):
        self._step(gap)
        self.model.quiet()
        self._emit(QUIET)
        self._step(QUIET_CYCLES)
        self.model.quiet()

    # EXPECTATIONS

    def burst(self, subch, bank, row, region, must_lines=0, may_lines=0):
        must, may = self.model.burst_expectation(subch, bank, row, region)
        if bin(must).count("1") < must_lines or bin(may).count("1") < may_lines:
            raise fm.Ambiguous("%s: burst of bank %d region %d is %x and %x, too small"
                               % (self.name, fm.bank_index(subch, bank), region, must, may))
        self._emit(BURST, fm.line_address(subch, bank, row, region * 32), arg=must, arg2=may)
        return must, may

    def _flush(self, index=None):
        """Burst checks for every burst of the model not yet checked."""
        for key in sorted(self.model.expected):
            if index is None or key[0] == index:
                must, may = self.model.expected.pop(key)
                bank, row, region = key
                self._emit(BURST, fm.line_address(bank >> 5, bank & 31, row, region * 32),
                           arg=must, arg2=may)

    def slots(self, subch, bank, row, lines):
        for line in lines:
            slot = self.model.slot_of(subch, bank, line)
            if slot is not None:
                self._emit(SLOT, fm.line_address(subch, bank, row, line), arg=slot)

    def seen(self, observation, least):
        """The bench must have observed this at least least times."""
        self._emit(SEEN, aux=observation, arg=least)

    def counts(self):
        for number, (low, high) in enumerate(self.model.counters):
            self._emit(COUNT, aux=number, arg=low, arg2=high)
            self._step(COUNT_CYCLES)

    # COMPOSITE STEPS

    def open_region(self, subch, bank, row, region, key, offsets, gap=2):
        offset, req_id, write = key
        self.read(subch, bank, row, region * 32 + offset, req_id, gap, write=write)
        for other in sorted(set(offsets) - {offset}):
            self.read(subch, bank, row, region * 32 + other, 0x3A5 ^ other, gap)

    def train(self, subch, bank, row, regions):
        """Regions is a list of (region, key, offsets); every region trains its key."""
        self.activate(subch, bank, row, gap=4)
        for region, key, offsets in regions:
            self.open_region(subch, bank, row, region, key, offsets)
        self.quiet()
        self.precharge(subch, bank, gap=4)
        self.quiet(gap=fm.TRAIN_SETTLE + 8 * len(regions) + 8)

    def text(self):
        self._flush()
        self._emit(END)
        lines = ["// generated by model/make_cases.py from model/fandango_model.py, do not edit"]
        lines += ["%032x" % word for word in self.records]
        return "\n".join(lines) + "\n"


# ADDRESS AND KEY SEARCH

def row_for_set(subch, bank, region, target, start=0x100):
    """First row from start whose region starts at buffer set target."""
    for row in range(start, start + 0x4000):
        if fm.buffer_set(fm.line_address(subch, bank, row, region * 32)) == target:
            return row
    raise ValueError("no row for set %d" % target)


def row_for_block(subch, bank, region, block, start=0x100):
    """A row whose region covers the 32 sets of block (sets 32*block to 32*block+31)."""
    return row_for_set(subch, bank, region, block * 32, start)


def row_with_free_sets(model, subch, bank, region, offsets, start=0x100):
    """A row whose lines at offsets all fall into sets with both ways invalid."""
    for row in range(start, start + 0x4000):
        sets = [fm.buffer_set(fm.line_address(subch, bank, row, region * 32 + o)) for o in offsets]
        if all(model.buffer.state[index] == [fm.INVALID, fm.INVALID]
               and not model.buffer.uncertain[index] for index in sets):
            return row
    raise ValueError("no row with free sets")


def row_with_known_sets(model, subch, bank, lines, start=0x100):
    """A row whose lines fall into sets where the model knows which way a reservation takes."""
    for row in range(start, start + 0x4000):
        sets = [fm.buffer_set(fm.line_address(subch, bank, row, line)) for line in lines]
        if all(not model.buffer.uncertain[index] and model.buffer.replace_known[index]
               and fm.PENDING not in model.buffer.state[index]
               and fm.POISONED not in model.buffer.state[index] for index in sets):
            return row
    raise ValueError("no row with known sets")


def key_in_set(offset, write, index, tag_bits=0):
    """Key (offset, req_id, write) whose pattern set is index."""
    sig_high = ((write << 2) | tag_bits) & 7
    low = index ^ (((offset & 31) << 3) | sig_high)
    req_id = ((sig_high & 3) << 8) | low
    key = (offset, req_id, write)
    assert fm.pattern_index(offset, fm.signature(write, req_id)) == index
    return key


# SCENARIOS

def training():
    s = Scenario("training", exact_buffer=True)

    # Triggers in the sweep find nothing to burst
    s.activate(0, 1, 0x0040, gap=8)
    s.open_region(0, 1, 0x0040, 0, (3, 0x011, 0), [3, 4, 5])
    s.open_region(0, 1, 0x0040, 1, (7, 0x2F0, 1), [7, 8])
    s.wait(20)
    s.burst(0, 1, 0x0040, 0)
    s.burst(0, 1, 0x0040, 1)
    s.sweep()
    s.precharge(0, 1, gap=4)
    s.quiet(gap=120)

    # Bursts with pf_ready low fill every burst slot and the last finds none. Demands
    # reach lines still held in the slots.
    shuffle = random.Random(7)
    for round_number in range(2):
        held_bursts(s, round_number, shuffle)
    held_bursts(s, 2, shuffle, sparse=True)

    # Footprints with offset 0 in every region, where the trigger is elsewhere
    edges = [(region, (5, 0x140 + region, 0), [5, 0, 31 - region, 16 + region]) for region in range(4)]
    s.train(0, 6, 0x0610, [(region, key_in_set(key[0], 0, 0x48 + region), offsets)
                           for region, key, offsets in edges])
    s.activate(0, 6, 0x0611, gap=4)
    for region in range(4):
        s.read(0, 6, 0x0611, region * 32 + 5, key_in_set(5, 0, 0x48 + region)[1], gap=30)
    s.quiet(gap=60)
    for region in range(4):
        s.burst(0, 6, 0x0611, region, must_lines=3)
    s.precharge(0, 6, gap=4)
    s.quiet(gap=200)

    # First training and the burst it predicts
    key = (4, 0x021, 0)
    first = [4, 6, 9, 15, 20, 31]
    s.train(0, 2, 0x0100, [(1, key, first)])
    s.activate(0, 2, 0x0101, gap=4)
    s.read(0, 2, 0x0101, 32 + 4, 0x021, gap=4)
    s.quiet(gap=40)
    s.burst(0, 2, 0x0101, 1)
    s.slots(0, 2, 0x0101, [32 + n for n in first])
    for offset in first[1:]:
        s.read(0, 2, 0x0101, 32 + offset, 0x100 + offset, gap=3)
    s.read(0, 2, 0x0101, 32 + 10, 0x111, gap=3)
    s.quiet()
    s.precharge(0, 2, gap=4)
    s.quiet(gap=100)

    # Confidence rises when every predicted line was demanded
    s.activate(0, 2, 0x0102, gap=4)
    s.read(0, 2, 0x0102, 32 + 4, 0x021, gap=4)
    s.quiet(gap=40)
    s.burst(0, 2, 0x0102, 1)
    s.read(0, 2, 0x0102, 32 + 6, 0x006, gap=3)
    s.read(0, 2, 0x0102, 32 + 9, 0x009, gap=3)
    s.quiet()
    s.precharge(0, 2, gap=4)
    s.quiet(gap=100)

    # Confidence fell to 1: conf_min 2 stops the burst
    s.ctrl(0x21)
    s.activate(0, 2, 0x0103, gap=4)
    s.read(0, 2, 0x0103, 32 + 4, 0x021, gap=4)
    s.read(0, 2, 0x0103, 32 + 6, 0x006, gap=20)
    s.read(0, 2, 0x0103, 32 + 9, 0x009, gap=3)
    s.quiet(gap=40)
    s.burst(0, 2, 0x0103, 1)
    s.precharge(0, 2, gap=4)
    s.quiet(gap=100)

    # Back at confidence 2 the burst returns
    s.activate(0, 2, 0x0104, gap=4)
    s.read(0, 2, 0x0104, 32 + 4, 0x021, gap=4)
    s.quiet(gap=40)
    s.burst(0, 2, 0x0104, 1)

    # Enable off stops every burst
    s.ctrl(0x10)
    s.read(0, 2, 0x0104, 64 + 3, 0x011, gap=4)
    s.quiet(gap=40)
    s.burst(0, 2, 0x0104, 2)
    s.ctrl(0x11)
    s.precharge(0, 2, gap=4)
    s.quiet(gap=100)
    s.counts()

    # Write bit and requester ID make separate signatures
    read_key = (0, 0x3FF, 0)
    write_key = (0, 0x3FF, 1)
    s.train(0, 5, 0x0200, [(0, read_key, [0, 1, 2, 3]), (2, write_key, [0, 8, 9, 10, 11])])
    s.activate(0, 5, 0x0201, gap=4)
    s.write(0, 5, 0x0201, 0, 0x3FF, gap=4)
    s.read(0, 5, 0x0201, 96, 0x3FF, gap=40)
    s.read(0, 5, 0x0201, 64, 0x3FE, gap=40)
    s.quiet(gap=40)
    s.burst(0, 5, 0x0201, 0)
    s.burst(0, 5, 0x0201, 3)
    s.burst(0, 5, 0x0201, 2)
    s.precharge(0, 5, gap=4)
    s.quiet(gap=100)

    # Replacement: four banks closed at once train in bank order, a fifth key evicts rank 3
    same_set = [key_in_set(offset, 0, 0x5A) for offset in (1, 2, 3, 4, 5)]
    for position in range(4):
        bank = 8 + position
        s.activate(1, bank, 0x0300 + position, gap=4)
        s.open_region(1, bank, 0x0300 + position, position, same_set[position],
                      [same_set[position][0], 10 + position, 20])
    s.quiet()
    s.precharge_all(1, gap=4)
    s.quiet(gap=200)
    s.train(1, 12, 0x0310, [(0, same_set[4], [same_set[4][0], 14, 20])])
    for position, key in enumerate(same_set):
        s.activate(1, 13 + position, 0x0320 + position, gap=4)
        s.read(1, 13 + position, 0x0320 + position, key[0], key[1], gap=4)
        s.wait(40)
    s.quiet(gap=40)
    for position in range(5):
        s.burst(1, 13 + position, 0x0320 + position, 0)
    s.precharge_all(1, gap=4)
    s.quiet(gap=300)
    s.counts()

    # Confidence of every way of one pattern set, with complementary patterns. In the
    # last pass ways 0 and 2 miss one predicted line and fall, ways 1 and 3 rise.
    for rotation, index in enumerate((0x6C, 0x6D)):
        confidence_per_way(s, rotation, index)
    return s


def held_bursts(s, round_number, shuffle, sparse=False):
    """A burst of its own shape in every burst slot, held by pf_ready, and one more that finds no slot."""
    slots = fm.BURST_SLOTS
    first_target = 16 + slots // 4
    other_bank = first_target + slots // 4 + 1
    assert slots % 4 == 0 and other_bank < 32 and 0x80 + 3 * slots <= 0xD0
    keys = [key_in_set(0, 0, 0x80 + round_number * slots + number) for number in range(slots)]

    # Bursts on one buffer block share its offsets out, so no set takes two reservations.
    targets = [(first_target + number // 4, number % 4) for number in range(slots + 1)]
    bases = {bank: 0x80 * ((bank - first_target) % 2) for bank, _ in targets}
    sharing = {}
    for number, (bank, region) in enumerate(targets[:slots]):
        sharing.setdefault((bases[bank] >> 5) ^ region, []).append(number)
    shapes = [1] * slots
    for numbers in sharing.values():
        offsets = list(range(1, 32))
        shuffle.shuffle(offsets)
        if sparse:
            for number in sorted(numbers, key=lambda n: n != 6):
                shapes[number] = sparse_shape(shuffle, offsets, number)
            continue
        for position, offset in enumerate(offsets):
            shapes[numbers[position % len(numbers)]] |= 1 << offset

    for bank in range(slots // 4):
        s.train(0, 16 + bank, 0x0400 + round_number * 8 + bank,
                [(region, keys[bank * 4 + region], fm.bits(shapes[bank * 4 + region])) for region in range(4)])
    rows = {bank: row_for_set(0, bank, 0, base, 0x500 + round_number * 0x1000) for bank, base in bases.items()}
    for bank in sorted(rows):
        s.activate(0, bank, rows[bank], gap=2)
    s.activate(0, other_bank, 0x0444 + round_number, gap=2)
    s.pf_ready(0, gap=4)
    s.wait(20)
    for number, (bank, region) in enumerate(targets):
        s.read(0, bank, rows[bank], region * 32, keys[number % slots][1], gap=3)
    s.wait(30)

    # Lines above the two lowest of a held burst are still in its slot.
    for number, (bank, region) in enumerate(targets[:slots]):
        held = fm.bits(shapes[number])
        s.read(0, bank, rows[bank], region * 32 + held[-1 if sparse else -1 - number % 3], 0x0C0 + number, gap=2)
    s.precharge(0, other_bank, gap=4)
    s.wait(10)
    s.pf_ready(1)
    s.quiet(gap=200)
    for number, (bank, region) in enumerate(targets):
        s.burst(0, bank, rows[bank], region, must_lines=3 if number < slots else 0)
    for bank in sorted(rows):
        s.precharge(0, bank, gap=2)
    s.quiet(gap=300)
    s.counts()


def sparse_shape(shuffle, free, number):
    """Trigger offset 0 and four lines from free: the lowest, one at b, one at k and one
    above. The lines below k all lie in b's window of a prefix search stage of span w, so a
    lowest-line search that loses that stage at k finds two lines. The burst in slot 6
    takes k 19 and w 16."""
    for _ in range(1000):
        span = 16 if number == 6 else shuffle.choice((1, 2, 4, 8, 16))
        top = 19 if number == 6 else shuffle.randrange(3, 31)
        window = [b for b in range(max(2, top - 2 * span), top - span) if b in free]
        if not window:
            continue
        second = shuffle.choice(window)
        lowest = [a for a in range(1, second) if a in free]
        above = [c for c in range(top + 1, 32) if c in free]
        if not lowest or not above or top not in free:
            continue
        lines = [shuffle.choice(lowest), second, top, shuffle.choice(above)]
        for line in lines:
            free.remove(line)
        return 1 | sum(1 << line for line in lines)
    raise ValueError("no sparse shape for burst %d" % number)


def confidence_per_way(s, rotation, index):
    """Four keys of one pattern set. The second rotation swaps complementary patterns."""
    patterns = [0x55555555, 0xAAAAAAAA, 0x33333333, 0xCCCCCCCC]
    triggers = [0, 1, 4, 2]
    if rotation:
        patterns = [patterns[1], patterns[0], patterns[3], patterns[2]]
        triggers = [1, 0, 2, 4]
    same = [key_in_set(triggers[way], 0, index) for way in range(4)]
    for step, footprints in enumerate((patterns, patterns,
                                       [p & ~(1 << 30) for p in patterns[:2]] + [p & ~(1 << 29) for p in patterns[2:]])):
        rows = [row_for_set(1, 24 + way, 0, (4 + way) * 32, 0x0900 + step * 0x100) for way in range(4)]
        for way in range(4):
            s.activate(1, 24 + way, rows[way], gap=4)
            s.read(1, 24 + way, rows[way], triggers[way], same[way][1], gap=4)
        s.quiet(gap=60)
        for way in range(4):
            row = rows[way]
            if step > 0:
                s.burst(1, 24 + way, row, 0, must_lines=15)
            for offset in fm.bits(footprints[way]):
                if offset != triggers[way]:
                    s.read(1, 24 + way, row, offset, 0x3A5 ^ offset, gap=2)
        s.quiet()
        s.precharge_all(1, gap=4)
        s.quiet(gap=300)
    s.ctrl(0x21)
    rows = [row_for_set(1, 24 + way, 0, (4 + way) * 32, 0x0C00) for way in range(4)]
    for way in range(4):
        s.activate(1, 24 + way, rows[way], gap=4)
        s.read(1, 24 + way, rows[way], triggers[way], same[way][1], gap=4)
    s.quiet(gap=60)
    for way in range(4):
        s.burst(1, 24 + way, rows[way], 0)
    s.precharge_all(1, gap=4)
    s.quiet(gap=300)
    s.counts()
    s.ctrl(0x11)


def buffer():
    s = Scenario("buffer", exact_buffer=True)
    s.sweep()

    # Lines dropped when both ways of their sets are reserved
    narrow = (2, 0x0AA, 0)
    s.train(1, 3, 0x0600, [(0, narrow, [2, 3, 4, 5, 6])])
    holders = [(1, 4, 0), (1, 5, 0), (1, 6, 0)]
    first_row = row_with_free_sets(s.model, 1, 4, 0, range(2, 7), 0x700)
    base = fm.buffer_set(fm.line_address(1, 4, first_row, 0))
    block_row = {bank: row_for_set(subch, bank, region, base, 0x700)
                 for subch, bank, region in holders}
    for subch, bank, region in holders:
        s.activate(subch, bank, block_row[bank], gap=2)
    s.hold(1, gap=4)
    for subch, bank, region in holders:
        s.read(subch, bank, block_row[bank], 2, 0x0AA, gap=4)
        s.wait(30)
    s.quiet(gap=10)
    for subch, bank, region in holders:
        s.burst(subch, bank, block_row[bank], region)
        s.slots(subch, bank, block_row[bank], [3, 4, 5, 6])
    s.read(1, 4, block_row[4], 3, 0x001, gap=4)
    s.hold(0, gap=4)
    s.quiet()
    s.read(1, 4, block_row[4], 3, 0x002, gap=4)
    s.read(1, 5, block_row[5], 3, 0x003, gap=4)
    s.read(1, 6, block_row[6], 3, 0x004, gap=4)
    s.quiet()
    for subch, bank, region in holders:
        s.precharge(subch, bank, gap=2)
    s.quiet(gap=200)
    s.counts()

    keys = [key_in_set(0, 0, index) for index in (0x11, 0x22, 0x33, 0x44)]
    lines = list(range(16))
    s.train(0, 30, 0x0800, [(region, keys[region], lines) for region in range(4)])

    # Hits, misses and a write invalidation
    row_a = row_for_block(0, 10, 0, 1, 0x900)
    s.activate(0, 10, row_a, gap=4)
    s.read(0, 10, row_a, 0, keys[0][1], gap=4)
    s.quiet(gap=40)
    s.burst(0, 10, row_a, 0)
    s.slots(0, 10, row_a, lines)
    s.read(0, 10, row_a, 1, 0x001)
    s.read(0, 10, row_a, 16, 0x002)
    s.read(0, 10, row_a, 1, 0x003)
    s.write(0, 10, row_a, 2, 0x004)
    s.read(0, 10, row_a, 2, 0x005, gap=3)
    s.read(0, 10, row_a, 3, 0x006, gap=1)
    s.quiet()

    # A second row on the same sets while its fills are held: poison
    row_b = row_for_block(0, 11, 0, 1, 0xA00)
    s.activate(0, 11, row_b, gap=4)
    s.hold(1, gap=2)
    s.read(0, 11, row_b, 0, keys[0][1], gap=4)
    s.quiet(gap=40)
    s.burst(0, 11, row_b, 0)
    s.slots(0, 11, row_b, lines)
    s.read(0, 11, row_b, 5, 0x010, gap=4)
    s.write(0, 11, row_b, 5, 0x011, gap=4)
    s.write(0, 11, row_b, 7 + 64, 0x012, gap=4)
    s.read(0, 10, row_a, 4, 0x013, gap=4)
    s.hold(0, gap=4)
    s.quiet()
    for line in (4, 5, 6, 7, 8):
        s.read(0, 10, row_a, line, 0x020 + line, gap=2)
        s.read(0, 11, row_b, line, 0x030 + line, gap=2)
    s.quiet()

    # A third row on the same sets replaces by the replacement bit
    row_c = row_for_block(0, 12, 0, 1, 0xB00)
    s.activate(0, 12, row_c, gap=4)
    s.read(0, 12, row_c, 0, keys[0][1], gap=4)
    s.quiet(gap=40)
    s.burst(0, 12, row_c, 0)
    s.slots(0, 12, row_c, lines)
    for line in range(1, 16):
        s.read(0, 10, row_a, line, 0x040 + line, gap=2)
        s.read(0, 11, row_b, line, 0x050 + line, gap=2)
        s.read(0, 12, row_c, line, 0x060 + line, gap=2)
    s.quiet()

    # Fills into invalid and valid slots are dropped and change nothing
    victim = fm.line_address(0, 12, row_c, 9)
    s.raw_fill(fm.buffer_set(victim) | 0x100, fm.line_address(0, 10, row_a, 9), gap=4)
    s.raw_fill(fm.buffer_set(victim), fm.line_address(0, 10, row_a, 9), gap=4)
    s.raw_fill(0x1F3, fm.line_address(1, 2, 3, 4), gap=4)
    s.quiet()
    s.read(0, 12, row_c, 9, 0x070, gap=2)
    s.read(0, 10, row_a, 9, 0x071, gap=2)
    s.read(0, 11, row_b, 9, 0x072, gap=2)
    s.quiet()

    # One line in both ways, then one write clears both
    row_d = row_for_block(0, 13, 1, 5, 0xC00)
    s.activate(0, 13, row_d, gap=4)
    s.read(0, 13, row_d, 32, keys[1][1], gap=4)
    s.quiet(gap=40)
    s.burst(0, 13, row_d, 1)
    s.slots(0, 13, row_d, [32 + n for n in lines])
    s.read(0, 13, row_d, 64, keys[2][1], gap=4)
    s.quiet(gap=40)
    s.burst(0, 13, row_d, 2)
    s.precharge(0, 13, gap=4)
    s.quiet(gap=120)
    s.activate(0, 13, row_d, gap=4)
    s.read(0, 13, row_d, 32, keys[3][1], gap=4)
    s.quiet(gap=40)
    s.burst(0, 13, row_d, 1, must_lines=15)
    s.slots(0, 13, row_d, [32 + n for n in lines])
    s.read(0, 13, row_d, 32 + 3, 0x080, gap=4)
    s.write(0, 13, row_d, 32 + 3, 0x081, gap=4)
    s.read(0, 13, row_d, 32 + 3, 0x082, gap=4)
    s.read(0, 13, row_d, 32 + 4, 0x083, gap=4)
    s.quiet()

    # With one way valid and the other pending the valid way is taken, although the
    # replacement bit names the pending one. A dropped fill leaves the bit alone.
    rows = {bank: row_for_block(0, bank, 0, 7, 0xE00) for bank in (14, 15, 16, 17)}
    s.activate(0, 14, rows[14], gap=4)
    s.read(0, 14, rows[14], 0, keys[0][1], gap=4)
    s.quiet(gap=40)
    s.burst(0, 14, rows[14], 0, must_lines=15)
    s.activate(0, 15, rows[15], gap=4)
    s.activate(0, 16, rows[16], gap=2)
    s.hold(1, gap=4)
    s.read(0, 15, rows[15], 0, keys[0][1], gap=4)
    s.quiet(gap=40)
    s.burst(0, 15, rows[15], 0, must_lines=15)
    s.slots(0, 15, rows[15], lines)
    s.read(0, 16, rows[16], 0, keys[0][1], gap=4)
    s.quiet(gap=40)
    s.burst(0, 16, rows[16], 0, must_lines=15)
    s.slots(0, 16, rows[16], lines)
    s.hold(0, gap=4)
    s.quiet()
    held = fm.line_address(0, 15, rows[15], 5)
    s.raw_fill(0x100 | fm.buffer_set(held), held, gap=4)
    s.quiet()
    s.activate(0, 17, rows[17], gap=4)
    s.read(0, 17, rows[17], 0, keys[0][1], gap=4)
    s.quiet(gap=40)
    s.burst(0, 17, rows[17], 0, must_lines=15)
    s.slots(0, 17, rows[17], lines)
    for line in (5, 6):
        for bank in (14, 15, 16, 17):
            s.read(0, bank, rows[bank], line, 0x090 + bank * 2 + line, gap=2)
    s.quiet()

    for bank in range(10, 18):
        s.precharge(0, bank, gap=2)
    s.quiet(gap=200)
    s.counts()
    return s


def precharge():
    s = Scenario("precharge")

    # Closes wait for the sweep, so a reopen certainly drops the training of a close that
    # touched nothing. Precharges of closed banks take no trainer entry and leave
    # sch_ready high.
    s.activate(1, 15, 0x0300, gap=8)
    s.precharge(1, 15, gap=4)
    s.activate(1, 15, 0x0301, gap=4)
    s.precharge(1, 15, gap=4)
    for number in range(12):
        s.precharge(1, 16 + number % 8, gap=1, strict=True)
    s.precharge_all(1, gap=1, strict=True)
    s.activate(1, 15, 0x0302, gap=4)
    s.counts()
    s.sweep()

    keys = [key_in_set(0, 0, 0xA0 + number) for number in range(16)]
    for bank in range(4):
        s.train(1, bank, 0x0100 + bank,
                [(region, keys[bank * 4 + region], list(range(32))) for region in range(4)])

    # Reserved operations are taken and change nothing, on a bank with a burst running or
    # on others
    row = row_with_known_sets(s.model, 1, 9, range(64), 0x0260)
    s.activate(1, 9, row, gap=4)
    s.read(1, 9, row, 0, keys[13][1], gap=4, strict=True)
    for number in range(6):
        s.reserved(number % 2, 9 if number < 3 else 5 + number, row + number % 3, gap=1, strict=True)
    s.read(1, 9, row, 32, keys[14][1], gap=4)
    s.quiet(gap=60)
    s.burst(1, 9, row, 0, must_lines=31)
    s.burst(1, 9, row, 1, must_lines=31)
    s.precharge(1, 9, gap=4)
    s.quiet(gap=150)

    # A demand right after the trigger to its lowest predicted line, so the burst starts at
    # the next one, for next lines all over the region
    seconds = list(range(2, 32, 3))
    window_keys = [key_in_set(0, 0, 0xB0 + number) for number in range(len(seconds))]
    for group in range(0, len(seconds), 4):
        s.train(1, 16 + group // 4, 0x0270 + group,
                [(number - group, window_keys[number], [0, seconds[number] - 1, seconds[number], 31])
                 for number in range(group, min(group + 4, len(seconds)))])
    for number, second in enumerate(seconds):
        bank, region = 20 + number // 4, number % 4
        if region == 0:
            lines = [r * 32 + o for r, n in enumerate(range(number, min(number + 4, len(seconds))))
                     for o in (seconds[n], 31)]
            row = row_with_known_sets(s.model, 1, bank, lines, 0x0280)
            s.activate(1, bank, row, gap=4)
        s.read(1, bank, row, region * 32, window_keys[number][1], gap=4, strict=True)
        s.read(1, bank, row, region * 32 + second - 1, 0x2C0 + number, gap=1, strict=True)
        s.quiet(gap=40)
        s.burst(1, bank, row, region, must_lines=2)
    for bank in range(20, 20 + (len(seconds) + 3) // 4):
        s.precharge(1, bank, gap=2)
    s.quiet(gap=200)

    # Precharge at E1, E2 and E3 of a trigger
    for number, delay in enumerate((1, 2, 3)):
        row = 0x0200 + number
        s.activate(1, 8, row, gap=4)
        s.read(1, 8, row, number * 32, keys[number][1], gap=6, strict=True)
        s.precharge(1, 8, gap=delay, strict=True)
        s.quiet(gap=40)
        s.burst(1, 8, row, number)
        s.quiet(gap=120)

    # A precharge at the trigger's E0 comes first: the demand waits for its row and triggers
    # when the row opens again
    s.activate(1, 8, 0x0204, gap=4)
    s.precharge(1, 8, gap=6, strict=True)
    s.read(1, 8, 0x0204, 0, keys[12][1], gap=0, strict=True)
    s.quiet(gap=40)
    s.burst(1, 8, 0x0204, 0)
    s.activate(1, 8, 0x0204, gap=4)
    s.quiet(gap=60)
    s.burst(1, 8, 0x0204, 0, must_lines=20)
    s.precharge(1, 8, gap=4)
    s.quiet(gap=120)

    # Precharge while the burst runs
    s.activate(1, 9, 0x0210, gap=4)
    s.read(1, 9, 0x0210, 96, keys[3][1], gap=6, strict=True)
    s.precharge(1, 9, gap=12, strict=True)
    s.quiet(gap=40)
    s.burst(1, 9, 0x0210, 3, may_lines=31)
    s.quiet(gap=120)

    # Commands waiting on pf_ready when the precharge comes
    for number, ready_delay in enumerate((0, 1, 2)):
        row = 0x0220 + number
        region = number
        s.activate(1, 10 + number, row, gap=4)
        s.pf_ready(0, gap=2)
        s.read(1, 10 + number, row, region * 32, keys[4 + number][1], gap=4, strict=True)
        s.pf_ready(1, gap=20, delay=ready_delay, strict=True)
        s.precharge(1, 10 + number, gap=0, strict=True)
        s.quiet(gap=40)
        s.burst(1, 10 + number, row, region, may_lines=31)
        s.quiet(gap=120)

    # Streaming demands behind a trigger
    row = row_with_free_sets(s.model, 1, 13, 3, range(32), 0x0230)
    s.activate(1, 13, row, gap=4)
    s.read(1, 13, row, 96, keys[7][1], gap=6, strict=True)
    for offset in range(1, 21):
        s.read(1, 13, row, 96 + offset, 0x200 + offset, gap=1, strict=True)
    s.quiet(gap=40)
    s.burst(1, 13, row, 3, must_lines=11)
    s.precharge(1, 13, gap=4)
    s.quiet(gap=150)

    # A demand reaches the burst's lowest line at the edge that would pick it, so the pick
    # takes the next line and the burst goes on
    row = row_with_known_sets(s.model, 1, 4, range(96, 128), 0x0290)
    s.activate(1, 4, row, gap=4)
    s.read(1, 4, row, 96, keys[15][1], gap=6, strict=True)
    s.read(1, 4, row, 96 + 2, 0x2E2, gap=3, strict=True)
    s.quiet(gap=60)
    s.burst(1, 4, row, 3, must_lines=30)
    s.precharge(1, 4, gap=4)
    s.quiet(gap=150)

    # Precharge all stops bursts of several banks at one edge
    for bank in (5, 6, 7):
        s.activate(1, bank, 0x0240 + bank, gap=2)
    s.read(1, 5, 0x0245, 0, keys[8][1], gap=6, strict=True)
    s.read(1, 6, 0x0246, 32, keys[9][1], gap=1, strict=True)
    s.read(1, 7, 0x0247, 64, keys[10][1], gap=1, strict=True)
    s.precharge_all(1, gap=10, strict=True)
    s.activate(1, 15, 0x0303, gap=1)
    s.quiet(gap=40)
    s.burst(1, 5, 0x0245, 0, may_lines=31)
    s.burst(1, 6, 0x0246, 1, may_lines=31)
    s.burst(1, 7, 0x0247, 2, may_lines=31)
    s.seen(WITHDRAWALS, 1)
    s.quiet(gap=300)

    # A key that was not touched still bursts in full
    row = row_with_free_sets(s.model, 1, 14, 3, range(32), 0x0250)
    s.activate(1, 14, row, gap=4)
    s.read(1, 14, row, 96, keys[11][1], gap=4)
    s.quiet(gap=60)
    s.burst(1, 14, row, 3, must_lines=31)
    s.precharge(1, 14, gap=4)
    s.quiet(gap=150)
    s.counts()
    return s


def early():
    s = Scenario("early")
    s.sweep()
    first = (5, 0x101, 0)
    second = (9, 0x202, 0)
    third = (0, 0x303, 1)
    fourth = (3, 0x144, 0)
    fifth = (3, 0x145, 0)
    s.train(0, 0, 0x0100, [(0, first, [5, 6, 7, 8, 9, 10, 11]),
                           (1, second, [9, 12, 13, 14, 15]),
                           (2, third, [0, 1, 2, 3]),
                           (3, fourth, [3, 4, 6, 8, 10])])
    s.train(0, 0, 0x0101, [(3, fifth, [3, 4, 6, 8, 10])])

    # The demand that opens the row triggers after the activate
    s.read(0, 1, 0x0110, 5, 0x101, gap=4)
    s.activate(0, 1, 0x0110, gap=5)
    s.quiet(gap=40)
    s.burst(0, 1, 0x0110, 0)

    # Several demands to one region before the activate: the oldest triggers
    s.read(0, 2, 0x0120, 5, 0x101, gap=4)
    s.read(0, 2, 0x0120, 7, 0x0F7, gap=1)
    s.read(0, 2, 0x0120, 8, 0x0F8, gap=1)
    s.activate(0, 2, 0x0120, gap=6)
    s.quiet(gap=40)
    s.burst(0, 2, 0x0120, 0)

    # A demand at the activate's edge joins the queue behind the older one
    s.read(0, 3, 0x0130, 32 + 9, 0x202, gap=4)
    s.activate(0, 3, 0x0130, gap=6, strict=True)
    s.read(0, 3, 0x0130, 32 + 13, 0x101, gap=0, strict=True)
    s.quiet(gap=40)
    s.burst(0, 3, 0x0130, 1)

    # With no queued entry a demand at the activate's edge sees the row open
    s.activate(0, 4, 0x0140, gap=4, strict=True)
    s.write(0, 4, 0x0140, 64, 0x303, gap=0, strict=True)
    s.quiet(gap=40)
    s.burst(0, 4, 0x0140, 2)

    # Overflow: the fifth waiting demand is not tracked. The banks open youngest first,
    # so entries replay from every position of the queue.
    for number in range(5):
        s.read(0, 8 + number, 0x0150, (1 + 2 * (number % 2)) * 32 + 5, 0x101, gap=2)
    for number in reversed(range(5)):
        s.activate(0, 8 + number, 0x0150, gap=3)
    s.quiet(gap=60)
    for number in range(5):
        s.burst(0, 8 + number, 0x0150, 1 + 2 * (number % 2))

    # A demand is held only behind entries of its own bank, wherever they stand in the
    # queue. Entries for rows 0x0158 of banks 5, 6, 7 and 13 leave in that order.
    for bank in (5, 6, 7, 13):
        s.activate(0, bank, 0x0150, gap=2)
    for bank in (5, 6, 7, 13):
        s.read(0, bank, 0x0158, 64 + 5, 0x0E0 + bank, gap=2)
    for bank in (5, 6, 7, 13):
        s.precharge(0, bank, gap=2)
    for bank in (5, 6, 7, 13):
        s.activate(0, bank, 0x0158, gap=2)
    s.quiet(gap=40)
    s.read(0, 29, 0x01F0, 5, 0x0E1, gap=4)
    s.read(0, 30, 0x01F0, 5, 0x0E2, gap=2)
    s.read(0, 13, 0x0158, 32 + 9, 0x202, gap=30)
    s.quiet(gap=40)
    s.burst(0, 13, 0x0158, 1)
    for bank, key, waiting in ((24, fourth, ()), (25, fifth, (31,))):
        for other in waiting:
            s.read(0, other, 0x01F0, 5, 0x0E3, gap=4)
        s.read(0, bank, 0x015A, key[0], key[1], gap=4)
        s.activate(0, bank, 0x015A, gap=4, strict=True)
        s.read(0, bank, 0x015A, 4, 0x0F4, gap=1, strict=True)
        s.quiet(gap=40)
        s.burst(0, bank, 0x015A, 0)
    for bank in (29, 30, 31):
        s.activate(0, bank, 0x01F0, gap=2)
    s.quiet(gap=40)

    # Replayed demands write offset 0 into the footprints of regions 2 and 3
    for region, key in ((2, (5, 0x1E5, 0)), (3, (6, 0x1E6, 0))):
        bank = 24 + region
        s.read(0, bank, 0x01B0, region * 32 + key[0], key[1], gap=4)
        s.read(0, bank, 0x01B0, region * 32, 0x0B0, gap=1)
        s.read(0, bank, 0x01B0, region * 32 + 31, 0x0B1, gap=1)
        s.activate(0, bank, 0x01B0, gap=4)
        s.quiet(gap=40)
        s.precharge(0, bank, gap=4)
        s.quiet(gap=150)
        s.activate(0, bank, 0x01B1, gap=4)
        s.read(0, bank, 0x01B1, region * 32 + key[0], key[1], gap=4)
        s.quiet(gap=40)
        s.burst(0, bank, 0x01B1, region, must_lines=2)

    # A demand that reaches the bank while its waiting demand replays
    for number in range(4):
        bank = 20 + number
        s.read(0, bank, 0x01A0, 32 + 5, 0x101, gap=4)
        s.activate(0, bank, 0x01A0, gap=4, strict=True)
        s.read(0, bank, 0x01A0, 32 + 8, 0x0A8, gap=1 + number, strict=True)
        s.quiet(gap=40)
        s.burst(0, bank, 0x01A0, 1, must_lines=3)

    # A precharge keeps an entry that waits for another row, an activate of another row drops it
    s.activate(0, 14, 0x015F, gap=4)
    s.read(0, 14, 0x0160, 5, 0x101, gap=4)
    s.precharge(0, 14, gap=4)
    s.activate(0, 14, 0x0160, gap=4)
    s.read(0, 15, 0x0170, 5, 0x101, gap=4)
    s.activate(0, 15, 0x0171, gap=4)
    s.quiet(gap=40)
    s.burst(0, 14, 0x0160, 0)
    s.burst(0, 15, 0x0171, 0)

    # A demand to a bank open on another row waits through the precharge and triggers after
    # the activate of its own row
    s.read(0, 15, 0x0172, 32 + 9, 0x202, gap=4)
    s.precharge(0, 15, gap=6)
    s.activate(0, 15, 0x0172, gap=6)
    s.quiet(gap=40)
    s.burst(0, 15, 0x0172, 1)

    # Replay held back by a demand every cycle
    s.activate(0, 16, 0x0180, gap=4)
    s.read(0, 17, 0x0190, 5, 0x101, gap=4)
    s.activate(0, 17, 0x0190, gap=4)
    for number in range(24):
        s.read(0, 16, 0x0180, 96 + number, 0x010 + number, gap=1)
    s.quiet(gap=40)
    s.burst(0, 17, 0x0190, 0)
    s.burst(0, 16, 0x0180, 3)
    s.seen(EARLY_READY_DROPS, 1)

    # Two entries of one bank and one of another replay oldest first behind the demands
    s.read(0, 18, 0x01D0, 5, 0x101, gap=4)
    s.read(0, 18, 0x01D0, 32 + 9, 0x202, gap=1)
    s.read(0, 19, 0x01D0, 5, 0x101, gap=1)
    s.activate(0, 18, 0x01D0, gap=4)
    s.activate(0, 19, 0x01D0, gap=1)
    for number in range(16):
        s.read(0, 16, 0x0180, 64 + number, 0x040 + number, gap=1)
    s.quiet(gap=40)
    s.burst(0, 18, 0x01D0, 0)
    s.burst(0, 18, 0x01D0, 1)
    s.burst(0, 19, 0x01D0, 0)
    s.seen(EARLY_READY_DROPS, 3)

    # A precharge drops a ready entry that demands kept from replaying, so it does not
    # come back when the row opens again
    s.read(0, 28, 0x01E0, 5, 0x101, gap=4)
    s.activate(0, 28, 0x01E0, gap=4, strict=True)
    for number in range(3):
        s.read(0, 16, 0x0180, 80 + number, 0x050 + number, gap=1, strict=True)
    s.precharge(0, 28, gap=0, strict=True)
    s.quiet(gap=40)
    s.burst(0, 28, 0x01E0, 0)
    s.activate(0, 28, 0x01E0, gap=4)
    s.quiet(gap=40)
    s.burst(0, 28, 0x01E0, 0)

    for bank in range(1, 32):
        s.precharge(0, bank, gap=2)
    s.quiet(gap=400)
    s.counts()
    return s


def reopen():
    s = Scenario("reopen")
    s.sweep()
    old_key = (6, 0x1C6, 0)
    s.train(1, 20, 0x0100, [(0, old_key, [6, 7, 8, 9])])

    # Eight banks with four touched regions each
    keys = {}
    for bank in range(8):
        for region in range(4):
            keys[(bank, region)] = key_in_set(region * 4 + 1, 0, 0x40 + bank * 4 + region)
    s.activate(0, 7, 0x0207, gap=2)
    for bank in range(7):
        s.activate(0, bank, 0x0200 + bank, gap=2)
        for region in range(4):
            s.open_region(0, bank, 0x0200 + bank, region, keys[(bank, region)],
                          [keys[(bank, region)][0], 20 + region], gap=1)
    for region in range(4):
        key = old_key if region == 0 else keys[(7, region)]
        s.open_region(0, 7, 0x0207, region, key, [key[0], 16, 17, 18, 19], gap=1)
    s.quiet()

    # Precharge all, then reopen bank 7 while the trainer works on bank 0. Bank 3 of the
    # other subchannel opens too, which must not drop the training of subchannel 0 bank 3.
    s.precharge_all(0, gap=4, strict=True)
    s.activate(1, 3, 0x0273, gap=1, strict=True)
    s.activate(0, 7, 0x0277, gap=1, strict=True)
    s.read(0, 7, 0x0277, 6, 0x1C6, gap=2, strict=True)
    s.quiet(gap=40)
    s.burst(0, 7, 0x0277, 0)
    s.quiet(gap=400)

    # The old key still holds its first pattern
    s.activate(1, 21, 0x0300, gap=4)
    s.read(1, 21, 0x0300, 6, 0x1C6, gap=4)
    for bank in range(7):
        s.read(1, 21, 0x0300, 32 + 1, keys[(bank, 1)][1], gap=60)
    s.quiet(gap=40)
    s.burst(1, 21, 0x0300, 0)
    s.burst(1, 21, 0x0300, 1)

    # Reopen after the training is done: nothing is dropped
    s.precharge(1, 3, gap=4)
    s.precharge(0, 7, gap=4)
    s.quiet(gap=200)
    s.activate(0, 7, 0x0278, gap=4)
    s.precharge(1, 21, gap=4)
    s.quiet(gap=200)
    s.precharge(0, 7, gap=4)
    s.quiet(gap=200)
    s.counts()

    # Ten close events in a row reach every trainer queue entry, and so do sixteen
    # precharges of the whole subchannel
    cross_reopen(s)
    spread_precharge_all(s)
    s.counts()
    oldest_way_three(s)
    s.counts()
    return s


def oldest_way_three(s):
    """Four keys fill one pattern set in way order, then hits on ways 0 to 2 leave way 3
    with rank 3, so a fifth key replaces way 3."""
    same = [key_in_set(offset, 0, 0x7A) for offset in (1, 2, 3, 4, 5)]
    footprints = [[key[0], 10 + number, 20] for number, key in enumerate(same)]
    for number in (0, 1, 2, 3, 0, 1, 2, 4):
        s.train(1, 12 + number, 0x0700 + number, [(0, same[number], footprints[number])])
    for number, key in enumerate(same):
        s.activate(1, 12 + number, 0x0710 + number, gap=4)
        s.read(1, 12 + number, 0x0710 + number, key[0], key[1], gap=4)
        s.quiet(gap=40)
        s.burst(1, 12 + number, 0x0710 + number, 0, must_lines=0 if number == 3 else 2)
    for number in range(5):
        s.precharge(1, 12 + number, gap=2)
    s.quiet(gap=200)


def cross_reopen(s):
    """Closes queued behind a bank with four regions, each followed at once by an activate
    of the same bank number in the other subchannel, which must not drop it."""
    banks = [24, 8, 9, 10, 11]
    for subch in (1, 0):
        row = 0x0500 + subch
        keys = [key_in_set(region * 8 + 3, 0, 0xD0 + subch * 8 + region) for region in range(4)]
        if subch == 1:
            for bank in banks:
                s.activate(1, bank, row, gap=2)
        for region, key in enumerate(keys):
            s.read(subch, 24, row, region * 32 + key[0], key[1], gap=2)
        s.quiet(gap=8)
        for bank in banks:
            s.precharge(subch, bank, gap=1)
            s.activate(1 - subch, bank, 0x0500 + 1 - subch, gap=1)
        s.quiet(gap=200)
    for bank in banks:
        s.precharge(1, bank, gap=2)
    s.quiet(gap=200)


def spread_precharge_all(s):
    """Precharges of subchannel 0 with a few open banks each, one touched region per bank.
    The first eight leave no bank open between one in 20 to 23 and bank 28."""
    shuffle = random.Random(11)
    for number in range(16):
        if number < 8:
            banks = [20 + number % 4, 28]
        else:
            banks = sorted(shuffle.sample(range(32), 3))
        row = 0x0600 + number
        for position, bank in enumerate(banks):
            key = key_in_set(7, 0, (0x20 + 3 * number + position) & 0xFF)
            s.activate(0, bank, row, gap=2)
            s.read(0, bank, row, (position % 4) * 32 + key[0], key[1], gap=2)
        s.quiet(gap=8)
        s.precharge_all(0, gap=4)
        s.quiet(gap=120)


SCENARIOS = [training, buffer, precharge, early, reopen]


def main():
    check = "--check" in sys.argv[1:]
    unknown = [argument for argument in sys.argv[1:] if argument != "--check"]
    if unknown:
        print("usage: make_cases.py [--check]")
        return 2
    expected = {}
    for build in SCENARIOS:
        scenario = build()
        expected[scenario.name + ".hex"] = scenario.text()
    present = sorted(name for name in os.listdir(CASES_DIR) if name.endswith(".hex")) \
        if os.path.isdir(CASES_DIR) else []

    if check:
        missing = [name for name in sorted(expected) if name not in present]
        stale = [name for name in sorted(expected) if name in present
                 and open(os.path.join(CASES_DIR, name)).read() != expected[name]]
        extra = [name for name in present if name not in expected]
        for name in missing:
            print("make_cases: tests/cases/%s is missing" % name)
        for name in stale:
            print("make_cases: tests/cases/%s differs from what the generator writes" % name)
        for name in extra:
            print("make_cases: tests/cases/%s is not written by the generator" % name)
        if missing or stale or extra:
            print("make_cases: FAIL, run python3 model/make_cases.py and commit tests/cases")
            return 1
        print("make_cases: %d case files match the generator" % len(expected))
        return 0

    os.makedirs(CASES_DIR, exist_ok=True)
    for name in present:
        if name not in expected:
            os.remove(os.path.join(CASES_DIR, name))
    for name, text in sorted(expected.items()):
        with open(os.path.join(CASES_DIR, name), "w") as handle:
            handle.write(text)
        print("tests/cases/%s: %d records" % (name, text.count("\n") - 1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
