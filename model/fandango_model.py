#!/usr/bin/env python3

import sys

BANKS = 64
REGIONS = 4
BURST_SLOTS = 24
BUFFER_SETS = 256
PATTERN_SETS = 256
PATTERN_WAYS = 4
EARLY_ENTRIES = 4
COUNTERS = 14

# COUNTER NUMBERS
DEMANDS = 0
READ_HITS = 1
WRITE_INVALIDATIONS = 2
FILLS = 3
FILLS_DROPPED = 4
TRIGGERS = 5
BURSTS_STARTED = 6
BURSTS_DROPPED = 7
COMMANDS = 8
COMMANDS_WITHDRAWN = 9
LINES_DROPPED = 10
REGIONS_TRAINED = 11
TRAININGS_DROPPED = 12
EARLY_DROPPED = 13

# RESPONSE EXPECTATIONS
ANY = 0
MISS = 1
HIT = 2

# SLOT STATES
INVALID = 0
PENDING = 1
POISONED = 2
VALID = 3

# Training is taken as finished this long after a close when no lookup
# competes for the pattern table; the generator keeps lookups that depend on
# it further away.
TRAIN_SETTLE = 64
SWEEP_CERTAIN = 200
TRAIN_SETTLE_PER_REGION = 8


class Ambiguous(Exception):
    pass


# ADDRESS HASHES

def line_address(subch, bank, row, line):
    return (subch << 30) | (bank << 25) | (row << 7) | line


def bank_index(subch, bank):
    return subch * 32 + bank


def buffer_set(address):
    return ((address & 0xFF) ^ ((address >> 8) & 0xFF)
            ^ ((address >> 16) & 0xFF) ^ ((address >> 24) & 0x7F))


def signature(write, req_id):
    return (write << 10) | req_id


def pattern_index(offset, sig):
    return (sig & 0xFF) ^ (((offset & 31) << 3) | ((sig >> 8) & 7))


def pattern_tag(offset, sig):
    return (((sig >> 8) & 7) << 5) | (offset & 31)


def bits(mask):
    return [i for i in range(32) if (mask >> i) & 1]


# PATTERN TABLE

class PatternTable:
    def __init__(self):
        self.sweep()

    def sweep(self):
        self.ways = [[{"valid": False, "tag": 0, "pattern": 0,
                       "confidence": 0, "rank": way}
                      for way in range(PATTERN_WAYS)]
                     for _ in range(PATTERN_SETS)]

    def find(self, offset, sig):
        entries = self.ways[pattern_index(offset, sig)]
        tag = pattern_tag(offset, sig)
        for way, entry in enumerate(entries):
            if entry["valid"] and entry["tag"] == tag:
                return way, entry
        return None, None

    def lookup(self, offset, sig, conf_min):
        way, entry = self.find(offset, sig)
        if entry is None or entry["confidence"] < conf_min:
            return 0
        return entry["pattern"]

    def train(self, offset, sig, footprint):
        entries = self.ways[pattern_index(offset, sig)]
        way, entry = self.find(offset, sig)
        if entry is not None:
            if entry["pattern"] & ~footprint & 0xFFFFFFFF:
                entry["confidence"] = max(0, entry["confidence"] - 1)
            else:
                entry["confidence"] = min(7, entry["confidence"] + 1)
            entry["pattern"] = footprint
        else:
            invalid = [w for w in range(PATTERN_WAYS) if not entries[w]["valid"]]
            if invalid:
                way = invalid[0]
            else:
                way = [w for w in range(PATTERN_WAYS) if entries[w]["rank"] == 3][0]
            entry = entries[way]
            entry.update(valid=True, tag=pattern_tag(offset, sig),
                         pattern=footprint, confidence=1)
        old_rank = entry["rank"]
        for other in entries:
            if other is not entry and other["rank"] < old_rank:
                other["rank"] += 1
        entry["rank"] = 0
        return way


# PREFETCH BUFFER

class Buffer:
    def __init__(self):
        self.reset()

    def reset(self):
        self.state = [[INVALID, INVALID] for _ in range(BUFFER_SETS)]
        self.line = [[None, None] for _ in range(BUFFER_SETS)]
        self.replace = [0] * BUFFER_SETS
        self.replace_known = [True] * BUFFER_SETS
        self.uncertain = [False] * BUFFER_SETS

    def read(self, address):
        index = buffer_set(address)
        if self.uncertain[index]:
            return ANY
        for way in (0, 1):
            if self.state[index][way] == VALID and self.line[index][way] == address:
                self.replace[index] = 1 - way
                self.replace_known[index] = True
                return HIT
        return MISS

    def write(self, address):
        index = buffer_set(address)
        invalidated = False
        for way in (0, 1):
            if self.state[index][way] == VALID and self.line[index][way] == address:
                self.state[index][way] = INVALID
                invalidated = True
            elif self.state[index][way] == PENDING:
                self.state[index][way] = POISONED
        return invalidated

    def reserve(self, address):
        index = buffer_set(address)
        if self.uncertain[index]:
            raise Ambiguous("reservation in an uncertain set %d" % index)
        states = self.state[index]
        for way in (0, 1):
            if states[way] == INVALID:
                return self._take(index, way, address)
        if states == [VALID, VALID]:
            if not self.replace_known[index]:
                raise Ambiguous("replacement bit of set %d unknown" % index)
            return self._take(index, self.replace[index], address)
        if VALID in states:
            # One way valid and the other reserved: the valid way is taken whichever
            # way the replacement bit names.
            return self._take(index, states.index(VALID), address)
        return None

    def _take(self, index, way, address):
        self.state[index][way] = PENDING
        self.line[index][way] = address
        return (way << 8) | index

    def fill(self, slot, address):
        index, way = slot & 0xFF, slot >> 8
        state = self.state[index][way]
        if state == PENDING:
            self.state[index][way] = VALID
            self.line[index][way] = address
            self.replace[index] = 1 - way
            self.replace_known[index] = True
            return True
        if state == POISONED:
            self.state[index][way] = INVALID
        return False

    def withdraw(self, slot):
        index, way = slot & 0xFF, slot >> 8
        self.state[index][way] = INVALID


# BLOCK

class Fandango:
    def __init__(self, exact_buffer=False):
        self.table = PatternTable()
        self.buffer = Buffer()
        self.exact_buffer = exact_buffer
        self.reset()

    def reset(self):
        self.time = 0
        self.open = [False] * BANKS
        self.row = [0] * BANKS
        self.regions = [[self._fresh_region() for _ in range(REGIONS)] for _ in range(BANKS)]
        self.early = []
        self.replay_time = 0
        self.last_replay = -1
        self.demand_edges = set()
        self.loose_until = -1
        self.train_queue = []
        self.table.sweep()
        self.buffer.reset()
        self.sweeping = True
        self.enable = 1
        self.conf_min = 1
        self.pf_ready = 1
        self.fills_held = False
        self.triggers = []
        self.bursts = []
        self.last_drain = 0
        self.outstanding = []
        self.commanded = {}
        self.expected = {}
        self.counters = [[0, 0] for _ in range(COUNTERS)]

    @staticmethod
    def _fresh_region():
        return {"touched": False, "footprint": 0, "offset": 0, "signature": 0,
                "time": 0, "burst": None}

    def count(self, number, low=1, high=None):
        self.counters[number][0] += low
        self.counters[number][1] += low if high is None else high

    # TIME

    def advance(self, gap):
        self.time += gap
        self._settle()

    def _settle(self):
        self._replay()
        for trigger in list(self.triggers):
            if self.time >= trigger["time"] + 3:
                self.triggers.remove(trigger)
                self._start_burst(trigger)
        self._train_settled()
        for burst in list(self.bursts):
            if self.pf_ready and self.time >= burst["done"]:
                self._drain(burst)

    # BANK TABLE

    def activate(self, subch, bank, row):
        self._settle()
        index = bank_index(subch, bank)
        if self.open[index]:
            raise Ambiguous("activate of open bank %d" % index)
        self._drop_training(index)
        self.open[index] = True
        self.row[index] = row
        self.regions[index] = [self._fresh_region() for _ in range(REGIONS)]
        for key in [k for k in self.commanded if k[0] == index]:
            del self.commanded[key]
        for entry in list(self.early):
            if entry["bank"] != index:
                continue
            if entry["row"] == row:
                entry["ready"] = True
                entry["since"] = self.time + 1
            else:
                self.early.remove(entry)
                self.count(EARLY_DROPPED)

    def precharge(self, subch, bank):
        self._settle()
        self._close([bank_index(subch, bank)])

    def precharge_all(self, subch):
        self._settle()
        self._close([bank_index(subch, bank) for bank in range(32)])

    def _close(self, banks):
        for index in banks:
            # Only entries ready for the row that closes are dropped; entries that wait
            # for another row stay until that row opens.
            waiting = [entry for entry in self.early if entry["bank"] == index and entry["ready"]]
            for entry in waiting:
                if entry["since"] <= self.time and self.time not in self.demand_edges:
                    raise Ambiguous("precharge of bank %d meets the replay of its entry" % index)
                self.early.remove(entry)
                self.count(EARLY_DROPPED)
            if not self.open[index]:
                continue
            if self.time <= self.loose_until + 8 and (
                    any(t["bank"] == index for t in self.triggers)
                    or any(b["bank"] == index for b in self.bursts)):
                raise Ambiguous("precharge of bank %d while replay timing is loose" % index)
            self.open[index] = False
            for trigger in self.triggers:
                if trigger["bank"] == index:
                    trigger["closed"] = self.time
            for burst in list(self.bursts):
                if burst["bank"] == index:
                    self._stop_burst(burst)
            touched = [dict(region) for region in self.regions[index] if region["touched"]]
            self.train_queue.append({"bank": index, "time": self.time, "regions": touched})
            self._schedule_training()

    # TRAINING

    def _schedule_training(self):
        regions = 0
        for entry in self.train_queue:
            regions += len(entry["regions"])
            entry["settle"] = max(entry.get("settle", 0), self.time + TRAIN_SETTLE
                                  + TRAIN_SETTLE_PER_REGION * regions)

    def _train_settled(self):
        if self.sweeping:
            return
        while self.train_queue:
            entry = self.train_queue[0]
            if self.time < entry["settle"]:
                return
            self.train_queue.pop(0)
            self._train(entry)

    def _train(self, entry):
        indices = [pattern_index(r["offset"], r["signature"]) for r in entry["regions"]]
        if len(set(indices)) != len(indices):
            raise Ambiguous("two regions of bank %d train one pattern set" % entry["bank"])
        for region in entry["regions"]:
            self.table.train(region["offset"], region["signature"], region["footprint"])
            self.count(REGIONS_TRAINED)

    def _drop_training(self, index):
        for position, entry in enumerate(self.train_queue):
            if entry["bank"] != index:
                continue
            self.train_queue.pop(position)
            # Every region ahead in the queue takes a read and a write of the
            # pattern table, so the bank cannot have been read yet.
            elapsed = self.time - entry["time"]
            ahead = sum(len(e["regions"]) for e in self.train_queue[:position])
            if self.sweeping or (elapsed <= ahead and ahead >= 3):
                self.count(TRAININGS_DROPPED)
                return
            if not entry["regions"]:
                # The trainer's pace is not specified, so a close with nothing to
                # train may be finished or still queued.
                self.count(TRAININGS_DROPPED, 0, 1)
                return
            raise Ambiguous("activate of bank %d %d cycles after its close" % (index, elapsed))

    def _check_lookup(self, offset, sig, time):
        index = pattern_index(offset, sig)
        for entry in self.train_queue:
            if entry["time"] > time:
                continue
            for region in entry["regions"]:
                if pattern_index(region["offset"], region["signature"]) == index:
                    raise Ambiguous("lookup of set %d while its training is queued" % index)

    # DEMANDS

    def demand(self, subch, bank, row, line, req_id, write):
        self._settle()
        while self._replay_stall():
            # The block may lower dmd_ready an edge later, and for an entry that becomes the
            # oldest after a replay the edge is not stated, so timing stays loose for a while.
            self.time += 1
            self.loose_until = self.time + 16
            self._settle()
        self.demand_edges.add(self.time)
        self.count(DEMANDS)
        address = line_address(subch, bank, row, line)
        if self._in_flight(address):
            self.buffer.uncertain[buffer_set(address)] = True
        if write:
            if self.buffer.uncertain[buffer_set(address)]:
                self.count(WRITE_INVALIDATIONS, 0, 1)
            elif self.buffer.write(address):
                self.count(WRITE_INVALIDATIONS)
            expect = MISS
        else:
            expect = self.buffer.read(address)
            if expect == HIT:
                self.count(READ_HITS)
            elif expect == ANY:
                self.count(READ_HITS, 0, 1)
        index = bank_index(subch, bank)
        sig = signature(write, req_id)
        queued = any(entry["bank"] == index for entry in self.early)
        if queued or not self.open[index] or self.row[index] != row:
            if len(self.early) >= EARLY_ENTRIES - 1 and self.last_replay == self.time - 1:
                raise Ambiguous("demand to a nearly full early queue as an entry replays")
            if len(self.early) == EARLY_ENTRIES:
                self.count(EARLY_DROPPED)
            else:
                ready = self.open[index] and self.row[index] == row
                if ready and any(e["bank"] == index and not e["ready"] for e in self.early):
                    raise Ambiguous("demand to the open row behind entries of another row")
                self.early.append({"bank": index, "row": row, "line": line,
                                   "signature": sig, "ready": ready, "since": self.time + 1})
        else:
            self._track(index, row, line, sig, self.time, False)
        return expect

    def _replay(self):
        """Replays ready entries at edges before now where no demand was accepted."""
        edge = self.replay_time
        while edge < self.time:
            ready = [entry for entry in self.early if entry["ready"] and entry["since"] <= edge]
            if not ready:
                later = [entry["since"] for entry in self.early if entry["ready"] and entry["since"] < self.time]
                edge = max(edge + 1, min(later)) if later else self.time
                continue
            if edge not in self.demand_edges:
                entry = ready[0]
                self.early.remove(entry)
                self.last_replay = edge
                self._track(entry["bank"], entry["row"], entry["line"], entry["signature"], edge, True)
            edge += 1
        self.replay_time = edge
        self.demand_edges = {e for e in self.demand_edges if e >= edge}

    def _replay_stall(self):
        """dmd_ready is low now because the oldest ready entry has waited 4 cycles."""
        ready = [entry for entry in self.early if entry["ready"] and entry["since"] <= self.time]
        if not ready:
            return False
        if ready[0]["since"] > self.time - 5 and min(e["since"] for e in ready) <= self.time - 5:
            raise Ambiguous("an entry ready longer waits behind the oldest one at %d" % self.time)
        return ready[0]["since"] <= self.time - 5

    def _track(self, index, row, line, sig, time, replayed):
        region = self.regions[index][line >> 5]
        offset = line & 31
        if not region["touched"]:
            self.count(TRIGGERS)
            region.update(touched=True, footprint=1 << offset, offset=offset,
                          signature=sig, time=time)
            self.triggers.append({"bank": index, "row": row, "region": line >> 5,
                                  "offset": offset, "signature": sig, "time": time,
                                  "window": 0, "late": 0, "closed": None,
                                  "replayed": replayed})
            return
        region["footprint"] |= 1 << offset
        loose = time <= self.loose_until
        for trigger in self.triggers:
            if trigger["bank"] == index and trigger["region"] == line >> 5:
                if loose and abs(time - trigger["time"] - 2) <= 2:
                    trigger["late"] |= 1 << offset
                elif time <= trigger["time"] + 2 and not (replayed or trigger["replayed"]):
                    trigger["window"] |= 1 << offset
                else:
                    trigger["late"] |= 1 << offset
        burst = region["burst"]
        if burst is not None and burst in self.bursts and (burst["must"] >> offset) & 1:
            burst["must"] &= ~(1 << offset)
            # With pf_ready low since the burst started the command register holds two
            # lines at most, so any line above the burst's two lowest is still in its slot.
            if not (burst["held"] and self.pf_ready == 0 and (burst["lowest"] >> offset) & 1 == 0):
                burst["may"] |= 1 << offset

    # BURSTS

    def _start_burst(self, trigger):
        index = trigger["bank"]
        start = trigger["time"] + 3
        if self.sweeping and trigger["time"] > SWEEP_CERTAIN:
            raise Ambiguous("trigger at %d near the end of the sweep" % trigger["time"])
        lookup_allowed = self.enable and not self.sweeping
        if lookup_allowed:
            self._check_lookup(trigger["offset"], trigger["signature"], trigger["time"])
        pattern = self.table.lookup(trigger["offset"], trigger["signature"],
                                    self.conf_min) if lookup_allowed else 0
        lines = pattern & ~(1 << trigger["offset"]) & ~trigger["window"] & 0xFFFFFFFF
        if not lines:
            return
        closed = trigger["closed"]
        if closed is not None and closed <= trigger["time"] + 2:
            return
        busy_certain, busy_possible = 0, 0
        for burst in self.bursts:
            busy_possible += 1
            if not self.pf_ready and bin(burst["must"]).count("1") >= 3:
                busy_certain += 1
            elif burst["earliest"] > start:
                busy_certain += 1
        if busy_certain >= BURST_SLOTS:
            self.count(BURSTS_DROPPED)
            return
        if busy_possible >= BURST_SLOTS:
            raise Ambiguous("burst slots may be full at %d" % start)
        late = lines & trigger["late"]
        count = bin(lines).count("1")
        base = max(start, self.last_drain)
        lowest = 0
        for offset in bits(lines)[:2]:
            lowest |= 1 << offset
        burst = {"bank": index, "row": trigger["row"], "region": trigger["region"],
                 "must": lines & ~late, "may": late, "start": start, "held": not self.pf_ready,
                 "lowest": lowest, "earliest": start + 2 + count, "done": base + 4 + count}
        self.last_drain = burst["done"]
        self.count(BURSTS_STARTED)
        self.bursts.append(burst)
        self.regions[index][trigger["region"]]["burst"] = burst
        if not self.pf_ready:
            burst["done"] = float("inf")

    def _stop_burst(self, burst):
        self.bursts.remove(burst)
        if self.pf_ready and self.time >= burst["done"]:
            self._issue(burst)
            return
        if self.time < burst["start"] + 2:
            # No command can reach the port by P+1. A precharge at E3 still counts
            # the burst as started.
            self._record(burst, 0, 0)
            return
        lines = burst["must"] | burst["may"]
        for offset in bits(lines):
            address = line_address(burst["bank"] >> 5, burst["bank"] & 31, burst["row"],
                                   burst["region"] * 32 + offset)
            self.buffer.uncertain[buffer_set(address)] = True
        self._record(burst, 0, lines)
        self.count(COMMANDS, 0, bin(lines).count("1"))
        self.count(FILLS, 0, bin(lines).count("1"))
        self.count(LINES_DROPPED, 0, bin(lines).count("1"))
        self.count(COMMANDS_WITHDRAWN, 0, 2)

    def _drain(self, burst):
        self.bursts.remove(burst)
        self._issue(burst)

    def _issue(self, burst):
        must, may = 0, 0
        for offset in bits(burst["must"] | burst["may"]):
            address = line_address(burst["bank"] >> 5, burst["bank"] & 31, burst["row"],
                                   burst["region"] * 32 + offset)
            if (burst["may"] >> offset) & 1:
                self.buffer.uncertain[buffer_set(address)] = True
                may |= 1 << offset
                self.count(COMMANDS, 0, 1)
                self.count(FILLS, 0, 1)
                self.count(LINES_DROPPED, 0, 1)
                continue
            try:
                # A fill in flight changes nothing while the set still has an invalid way.
                index = buffer_set(address)
                if self._in_flight(address) and INVALID not in self.buffer.state[index]:
                    raise Ambiguous("reservation in set %d with a fill in flight" % index)
                slot = self.buffer.reserve(address)
            except Ambiguous:
                if self.exact_buffer:
                    raise
                self.buffer.uncertain[buffer_set(address)] = True
                may |= 1 << offset
                self.count(COMMANDS, 0, 1)
                self.count(FILLS, 0, 1)
                self.count(LINES_DROPPED, 0, 1)
                continue
            if slot is None:
                self.count(LINES_DROPPED)
                continue
            must |= 1 << offset
            self.count(COMMANDS)
            self.count(FILLS)
            self.outstanding.append((slot, address))
            self.commanded[(burst["bank"], burst["region"] * 32 + offset)] = slot
        self._record(burst, must, may)

    def _record(self, burst, must, may):
        key = (burst["bank"], burst["row"], burst["region"])
        old_must, old_may = self.expected.get(key, (0, 0))
        self.expected[key] = (old_must | must, old_may | may)

    def _in_flight(self, address):
        index = buffer_set(address)
        return not self.fills_held and any(slot & 0xFF == index for slot, _ in self.outstanding)

    def _return_fills(self):
        for slot, address in self.outstanding:
            if not self.buffer.fill(slot, address):
                self.count(FILLS_DROPPED)
        self.outstanding = []

    # NEIGHBOUR AND CONFIGURATION

    def quiet(self):
        if not self.pf_ready:
            raise Ambiguous("quiet with pf_ready low")
        self._settle()
        if self.triggers:
            raise Ambiguous("quiet too soon after a trigger")
        for burst in list(self.bursts):
            self._drain(burst)
        if not self.fills_held:
            self._return_fills()

    def set_pf_ready(self, level):
        self._settle()
        if level and not self.pf_ready:
            base = self.time
            for burst in self.bursts:
                burst["held"] = False
                burst["done"] = base + 4 + bin(burst["must"] | burst["may"]).count("1")
                base = burst["done"]
            self.last_drain = base
        self.pf_ready = level

    def hold_fills(self, hold):
        self._settle()
        self.fills_held = hold
        if not hold:
            self._return_fills()

    def raw_fill(self, slot, address):
        self._settle()
        if self._in_flight(address):
            raise Ambiguous("raw fill into set %d with a fill in flight" % buffer_set(address))
        self.count(FILLS)
        if not self.buffer.fill(slot, address):
            self.count(FILLS_DROPPED)

    def set_ctrl(self, value):
        self._settle()
        self.enable = value & 1
        self.conf_min = (value >> 4) & 7

    def sweep_done(self):
        self.sweeping = False
        self._schedule_training()
        self._settle()

    def burst_expectation(self, subch, bank, row, region):
        key = (bank_index(subch, bank), row, region)
        return self.expected.pop(key, (0, 0))

    def slot_of(self, subch, bank, line):
        return self.commanded.get((bank_index(subch, bank), line))


# SELF-TEST

def selftest():
    failures = []
    checks = []

    def expect(name, got, wanted):
        checks.append(name)
        if got != wanted:
            failures.append("%s: got %r, expected %r" % (name, got, wanted))

    # hashes
    expect("set of line 0", buffer_set(0), 0)
    expect("set of row 1 line 5", buffer_set(line_address(0, 0, 1, 5)), 0x85)
    expect("sets of one row", len({buffer_set(line_address(1, 9, 777, n)) for n in range(128)}), 128)
    expect("set of top bit", buffer_set(1 << 30), 0x40)
    expect("pattern index", pattern_index(5, signature(1, 0x123)), 0x23 ^ (5 << 3) ^ 5)
    expect("pattern tag", pattern_tag(5, signature(1, 0x123)), (5 << 5) | 5)
    pairs = {(pattern_index(o, s), pattern_tag(o, s)) for o in range(32) for s in range(0, 2048, 7)}
    expect("hash keeps all bits", len(pairs), 32 * len(range(0, 2048, 7)))

    # training and confidence
    table = PatternTable()
    table.train(3, 0x10, 0b1011000)
    way, entry = table.find(3, 0x10)
    expect("new entry", (way, entry["confidence"], entry["pattern"]), (0, 1, 0b1011000))
    table.train(3, 0x10, 0b1111000)
    expect("confidence rises", entry["confidence"], 2)
    table.train(3, 0x10, 0b0001000)
    expect("confidence falls", entry["confidence"], 1)
    for _ in range(8):
        table.train(3, 0x10, 0b0001000)
    expect("confidence saturates at 7", entry["confidence"], 7)
    for step in range(8):
        table.train(3, 0x10, 0b0001000 << (step & 1))
    expect("confidence saturates at 0", entry["confidence"], 0)
    expect("lookup below conf_min", table.lookup(3, 0x10, 1), 0)
    expect("lookup at conf_min 0", table.lookup(3, 0x10, 0), 0b0010000)

    # replacement in one pattern set
    table = PatternTable()
    keys = [(o, signature(0, (o << 3) & 0xFF)) for o in range(5)]
    expect("same set", len({pattern_index(o, s) for o, s in keys}), 1)
    ways = [table.train(o, s, 1 << o) for o, s in keys]
    expect("ways taken", ways, [0, 1, 2, 3, 0])
    expect("evicted entry", table.find(*keys[0])[1], None)

    # buffer line protocol
    buffer = Buffer()
    a = line_address(0, 1, 2, 3)
    slot = buffer.reserve(a)
    expect("first reservation", slot, buffer_set(a))
    expect("pending read", buffer.read(a), MISS)
    expect("fill written", buffer.fill(slot, a), True)
    expect("read hit", buffer.read(a), HIT)
    second = buffer.reserve(a)
    expect("second way", second >> 8, 1)
    expect("write invalidates", buffer.write(a), True)
    expect("fill after poison", buffer.fill(second, a), False)
    expect("read after write", buffer.read(a), MISS)
    expect("stale fill dropped", buffer.fill(slot, a), False)

    # reservation beside a reserved way, and dropped fills
    buffer = Buffer()
    b = line_address(0, 1, 2, 4)
    index = buffer_set(b)
    c, d = b ^ 0x101, b ^ 0x202
    expect("same set", {buffer_set(c), buffer_set(d)}, {index})
    buffer.fill(buffer.reserve(b), b)
    expect("invalid way first", buffer.reserve(c), 0x100 | index)
    expect("replacement bit names the pending way", buffer.replace[index], 1)
    expect("valid way beside a pending one", buffer.reserve(d), index)
    buffer = Buffer()
    buffer.fill(buffer.reserve(b), b)
    expect("fill for a valid slot dropped", buffer.fill(index, b), False)
    expect("dropped fill keeps the replacement bit", (buffer.replace[index], buffer.replace_known[index]), (1, True))

    # early queue: replay in an empty cycle, dmd_ready low after 4 cycles of waiting
    block = Fandango()
    block.sweep_done()
    block.activate(0, 2, 20)
    block.advance(4)
    block.demand(0, 3, 30, 5, 1, 0)
    block.advance(4)
    block.activate(0, 3, 30)
    activate_edge = block.time
    for step in range(8):
        block.advance(1)
        block.demand(0, 2, 20, 64 + step, 2, 0)
    expect("demand delayed by the replay", block.time, activate_edge + 9)
    expect("replayed trigger", [r["time"] for r in block.regions[bank_index(0, 3)] if r["touched"]],
           [activate_edge + 6])
    block.advance(10)
    block.demand(0, 4, 40, 5, 1, 0)
    block.advance(2)
    block.precharge(0, 4)
    block.activate(0, 4, 41)
    expect("entry for another row dropped by the activate", block.counters[EARLY_DROPPED], [1, 1])

    # block: train, then prefetch
    block = Fandango()
    block.sweep_done()
    block.activate(0, 4, 100)
    block.advance(1)
    for step, line in enumerate([40, 42, 45, 50]):
        block.demand(0, 4, 100, line, 7, 0)
        block.advance(3)
    block.precharge(0, 4)
    block.advance(200)
    expect("regions trained", block.counters[REGIONS_TRAINED], [1, 1])
    block.activate(0, 4, 101)
    block.advance(1)
    block.demand(0, 4, 101, 40, 7, 0)
    block.advance(60)
    block.quiet()
    expect("burst lines", block.burst_expectation(0, 4, 101, 1),
           ((1 << 10) | (1 << 13) | (1 << 18), 0))
    expect("read prefetched line", block.demand(0, 4, 101, 45, 1, 0), HIT)

    for failure in failures:
        print("FAIL", failure)
    print("%d passed, %d failed" % (len(checks) - len(failures), len(failures)))
    return not failures


if __name__ == "__main__":
    if "--selftest" in sys.argv:
        sys.exit(0 if selftest() else 1)
    print("usage: fandango_model.py --selftest")
    sys.exit(2)
