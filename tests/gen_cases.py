#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

from case_writer import (
    PROBE_REFILL, PROBE_TRIPLE, PROBE_ROUND_ROBIN, PROBE_STALL, READY_HIGH, READY_TOGGLE, Scenario, finish, simulate,
    CaseError, reset_fall, reset_release, POWERUP_RING_AT_RELEASE,
    VARIANTS,
    CHECK_FORWARD, CHECK_ACCESSES, CHECK_SCRATCH, CHECK_BEAT_DROPS, CHECK_RECORD_DROPS, CHECK_NO_RESPONSE,
    CHECK_TRIALS,
)
from scb_formats import (
    NUM_BANKS, TOP_TARGET, revisit_bound, CONTROL, COMMAND, POLYNOMIAL, TIMEOUT, STATUS, INSERTS, MATCHES, TIMEOUTS,
    MISMATCHES, UNMATCHED,
    BEAT_DROPS, RECORD_DROPS, DISCARDS, COUNTERS, IDENTITY, IDENTITY_REGISTER, TIMESTAMP_REGISTER, SCRATCH, ACCESSES,
    RING_WRITE, RING_READ, RING_RESPONSE, RING_RESERVED, make_key, bank_indices, response_signature, ring_packet,
    key_hash, fold_index, LOG_DEPTH,
)

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "cases")

# edges from a record's entry into its channel's event queue to its take at the pins, trace_ready high
TRACE_LATENCY = 7


class Builder(Scenario):
    def __init__(self, name, seed):
        super().__init__(name)
        self.random = random.Random(seed)
        self.used_keys = set()

    def fresh_key(self, ident=None):
        while True:
            key = make_key(self.random.getrandbits(12) if ident is None else ident, self.random.getrandbits(40))
            if key not in self.used_keys:
                self.used_keys.add(key)
                return key

    def beats(self, count):
        return [self.random.getrandbits(128) for _ in range(count)]

    def transaction(self, count=2, resp=None, direction=None):
        beats = self.beats(count)
        return {"beats": beats, "signature": response_signature(beats),
                "resp": self.random.randrange(4) if resp is None else resp,
                "direction": self.random.randrange(2) if direction is None else direction}

    def expect(self, rel, channel, key, item):
        return self.insert(rel, channel, key, item["signature"], item["resp"], len(item["beats"]), item["direction"])

    def observe(self, rel, channel, key, item, beats=None, **options):
        return self.response(rel, channel, key, item["beats"] if beats is None else beats, item["resp"],
                             item["direction"], **options)

    def setup(self, rel=2, channels=range(8), timeout=None):
        for channel in channels:
            if timeout is not None:
                self.write(rel, channel, TIMEOUT, timeout)
            self.write(rel, channel, CONTROL, 1)
        self.barrier(rel, extra=16)

    def counters(self, rel, channels=range(8), indices=COUNTERS):
        for channel in channels:
            for index in indices:
                if index == RECORD_DROPS:
                    self.read(rel, channel, index, check=CHECK_RECORD_DROPS, channel_ref=channel)
                else:
                    self.read(rel, channel, index)

    def closing(self, rel, channels=range(8), indices=COUNTERS, quiet=40, skip=(), status_skip=()):
        self.barrier(rel, extra=8, trace_quiet=quiet)
        self.status_snapshot(2, 40, skip=status_skip)
        for channel in channels:
            self.counters(2, [channel], [index for index in indices if (channel, index) not in skip])
        self.read(2, TOP_TARGET, ACCESSES, check=CHECK_ACCESSES)
        self.barrier(2, extra=8)
        self.end(2)


def colliding_keys(key, count, polynomial):
    # keys whose CRC-16 remainders are equal: they differ by multiples of P(x)
    full = 0x10000 | polynomial
    keys = [key]
    shift = 0
    while len(keys) < count:
        candidate = key ^ (full << shift)
        shift += 1
        if candidate < (1 << 52) and candidate not in keys:
            keys.append(candidate)
    assert all(bank_indices(k, polynomial) == bank_indices(key, polynomial) for k in keys)
    return keys


def stalled_inserts(case):
    case.flush()
    outcome = simulate(case, VARIANTS[0])
    stalled = set()
    for channel in range(8):
        for insert in outcome.top.channels[channel].inserts:
            if insert.accept_edge != insert.offer_edge or insert.write_edge != insert.accept_edge + 3:
                stalled.add((channel, insert.number))
    return stalled


def workload(seed):
    # keys that would find every bank full are swapped for fresh ones until no insert stalls
    banned = set()
    while True:
        case = workload_attempt(seed, banned)
        stalled = stalled_inserts(case)
        if not stalled:
            return case
        banned |= stalled


def workload_attempt(seed, banned):
    case = Builder("workload", seed)
    # reserved header bits are set at random, and the design must ignore them
    noise = random.Random(seed + 1)
    case.setup()
    rounds = 3
    start = 20
    spacing = 300
    lookup_delay = 140
    for round_number in range(rounds):
        burst = start + round_number * spacing
        replies = burst + lookup_delay
        if round_number == 1:
            case.mark(burst, True, 1)
        plan = []
        for channel in range(8):
            keys = []
            while len(keys) < 128:
                shape = case.random.random()
                key = case.fresh_key(ident=case.random.choice([None, 0x5A5]))
                copies = 3 if shape < 0.05 else 2 if shape < 0.15 else 1
                keys += [key] * min(copies, 128 - len(keys))
            case.random.shuffle(keys)
            items = [case.transaction() for _ in keys]
            plan.append((keys, items))
        for channel in range(8):
            keys, items = plan[channel]
            for position in range(128):
                if (channel, round_number * 128 + position) in banned:
                    spare = random.Random(seed * 100003 + channel * 1009 + round_number * 131 + position)
                    fresh = make_key(spare.getrandbits(12), spare.getrandbits(40))
                    keys[:] = [fresh if index == position else k for index, k in enumerate(keys)]
        for position in range(128):
            for channel in range(8):
                keys, items = plan[channel]
                item = items[position]
                case.insert(burst + position, channel, keys[position], item["signature"], item["resp"],
                            len(item["beats"]), item["direction"], reserved=noise.getrandbits(9))
            if round_number == 1 and position == 127:
                case.mark(burst + 128, False, 1)
        orders = []
        for channel in range(8):
            keys, items = plan[channel]
            pending = {}
            for key, item in zip(keys, items):
                pending.setdefault(key, []).append(item)
            order = list(range(128))
            case.random.shuffle(order)
            sequence = []
            for position in order:
                key = keys[position]
                item = pending[key].pop(0)
                beats = item["beats"]
                resp = item["resp"]
                roll = case.random.random()
                if roll < 0.03:
                    beats = [beats[0], beats[1] ^ (1 << case.random.randrange(128))]
                elif roll < 0.04:
                    resp = (resp + 1) % 4
                sequence.append((key, item, beats, resp))
            orders.append(sequence)
        if round_number == 1:
            case.mark(replies, True, 6)
        for position in range(128):
            for channel in range(8):
                key, item, beats, resp = orders[channel][position]
                for number, beat in enumerate(beats):
                    case.beat(replies + 2 * position + number, channel, key, beat, resp, item["direction"],
                              first=int(number == 0), last=int(number == len(beats) - 1),
                              reserved=noise.getrandbits(7))
        if round_number == 1:
            case.mark(replies + 256, False, 6)
    case.closing(start + rounds * spacing + lookup_delay + 300)
    return case


def hash_inverse():
    # the CRC is linear, so the hashes of all 16-bit keys follow from those of single bits
    values = [0] * (1 << 16)
    for low in range(1, 1 << 16):
        bit = (low & -low).bit_length() - 1
        values[low] = values[low & (low - 1)] ^ key_hash(1 << bit)
    inverse = [0] * (1 << 16)
    for low, value in enumerate(values):
        inverse[value] = low
    return inverse


HASH_INVERSE = hash_inverse()


def key_of_hash(target, upper=0):
    return upper ^ HASH_INVERSE[target ^ key_hash(upper)]


def polynomial_multiple(count):
    # (x^16 + P) shifted to each set bit of count has no remainder, so XORing it into a key keeps the hash
    value = 0
    for bit in range(count.bit_length()):
        if count >> bit & 1:
            value ^= 0x11021 << (16 + bit)
    return value


def same_index_hashes():
    # hashes whose folded index is the same in every bank
    found = {}
    for value in range(1 << 16):
        indices = {fold_index(value, bank) for bank in range(NUM_BANKS)}
        if len(indices) == 1:
            found.setdefault(indices.pop(), value)
    return found


REFILL_TIMEOUT = 64
REFILL_INDEX = 73
REFILL_SPACING = 10
REFILL_STAGGER = 340
# q_A - p of each channel's lookup: 2 and 3 give outcome 3, less gives outcome 2, more outcome 1
REFILL_LEADS = [5, 4, 3, 2, 1, 0, -1, 3]


def refill_under_read(case):
    # the scanner phase is not known, so the lookup is placed by the records of two anchor entries that
    # expire with the case, REFILL_SPACING and twice that many indices before it: the case is reached
    # as long after the second anchor as the second after the first. channels start REFILL_STAGGER
    # cycles apart so that their records never meet at the export
    hashes = same_index_hashes()
    for channel in range(8):
        start = 10 + REFILL_STAGGER * channel
        anchors = []
        for position in range(2):
            anchor = case.fresh_key()
            index = REFILL_INDEX - REFILL_SPACING * (2 - position)
            while fold_index(key_hash(anchor), 0) != index:
                anchor = case.fresh_key()
            case.expect(start + position, channel, anchor, case.transaction())
            anchors.append(anchor)
        key = key_of_hash(hashes[REFILL_INDEX], case.random.getrandbits(36) << 16)
        case.used_keys.add(key)
        beats = case.beats(2)
        signature = response_signature(beats)
        first = case.insert(start + 2, channel, key, signature, 0, 2, 1)
        for position in range(1, 4):
            case.insert(start + 2 + position, channel, key ^ polynomial_multiple(1 << (position - 1)),
                        case.random.getrandbits(32), 0, 2, 1)
        refill = case.insert(start + 6, channel, key, signature ^ 1, 0, 2, 1)
        case.probe(2, PROBE_REFILL, channel, [key], timeout=REFILL_TIMEOUT, first=first, refill=refill,
                   first_signature=signature, refill_signature=signature ^ 1, resp=0, length=2, direction=1)
        # the model takes the earliest edges the anchors allow
        earliest = start + 3 + REFILL_TIMEOUT + 1 + 2 * (2 + REFILL_SPACING) - REFILL_LEADS[channel]
        for position, beat in enumerate(beats):
            case.beat(earliest + position, channel, key, beat, 0, 1, first=int(position == 0), last=position,
                      anchor=(channel, anchors, position - REFILL_LEADS[channel] - TRACE_LATENCY))
    case.barrier(10 + REFILL_STAGGER * 8 + 2000, extra=10, trace_quiet=100)


SCAN_VISIT_STREAM = 1600
SCAN_VISIT_END = 3000


def scan_visit(case):
    # the lone entry sits at index 1, which the scanner reaches only through index 0, so a scanner that
    # stays at index 0 for the stream never gets to it in time
    case.write(2, 7, TIMEOUT, 1)
    case.barrier(2, extra=10)
    lone = case.fresh_key()
    while fold_index(key_hash(lone), 0) != 1:
        lone = case.fresh_key()
    case.expect(10, 7, lone, case.transaction())
    for number in range(SCAN_VISIT_STREAM):
        item = case.transaction()
        case.insert(11 + number, 7, polynomial_multiple(number), item["signature"], item["resp"], 2,
                    item["direction"], deadline=SCAN_VISIT_END, once=True)
    case.barrier(SCAN_VISIT_END + 200, extra=10, trace_quiet=100)


SCAN_STEP_TIMEOUT = 400
SCAN_STEP_RESPONSES = 770


def scan_step(case):
    case.write(2, 6, TIMEOUT, SCAN_STEP_TIMEOUT)
    case.barrier(2, extra=10)
    for variant in range(NUM_BANKS):
        for value in range(128):
            key = key_of_hash(value) ^ (polynomial_multiple(1 << (variant - 1)) if variant else 0)
            case.used_keys.add(key)
            case.insert(10 + 128 * variant + value, 6, key, case.random.getrandbits(32), 0, 3, 1)
    stranger = case.fresh_key()
    for number in range(SCAN_STEP_RESPONSES):
        case.response(600 + 3 * number, 6, stranger, case.beats(3), 0, 1)
    case.barrier(600 + 3 * SCAN_STEP_RESPONSES + 200, extra=10, trace_quiet=100)


THREE_TIMEOUT = 20
THREE_ATTEMPTS = 6


def three_records(case):
    # banks 0 to 2 are filled at every index and left to expire, so that the scanner read that the
    # framing beat leaves free most likely finds an expired entry
    case.write(2, 5, TIMEOUT, THREE_TIMEOUT)
    case.barrier(2, extra=10)
    for variant in range(3):
        for value in range(128):
            key = key_of_hash(value, case.random.getrandbits(30) << 22) ^ (polynomial_multiple(1 << (variant - 1))
                                                                          if variant else 0)
            case.used_keys.add(key)
            case.insert(10 + 128 * variant + value, 5, key, case.random.getrandbits(32), 1, 2, 0)
    for attempt in range(THREE_ATTEMPTS):
        framing_edge = 500 + 60 * attempt + attempt % 2
        cut, lookup, framing = case.fresh_key(), case.fresh_key(), case.fresh_key()
        beats = case.beats(2)
        case.insert(framing_edge - 6, 5, cut, response_signature(beats), 2, 2, 1)
        case.beat(framing_edge - 3, 5, cut, beats[0], 1, 0, first=1)
        case.beat(framing_edge - 2, 5, cut, beats[1], 2, 1)
        case.beat(framing_edge - 1, 5, lookup, case.beats(1)[0], 3, 0, first=1)
        case.response(framing_edge, 5, framing, case.beats(2), 1, 1)
        case.probe(2, PROBE_TRIPLE, 5, [lookup, cut, framing])
    case.barrier(2400, extra=10, trace_quiet=100)



def cluster_hook(channel, keys, cluster=1):
    # scanner steps take two or three cycles
    def hook(record, outcome, flags):
        if record.channel == channel and record.kind == 2 and record.key in keys:
            flags["cluster"] = cluster
            flags["spread"] = 3
    return hook


def ordering(seed):
    case = Builder("ordering", seed)
    case.setup(timeout=REFILL_TIMEOUT)
    refill_under_read(case)
    scan_visit(case)
    scan_step(case)
    three_records(case)

    # a core reset clears the counters and settings of the cases above
    case.core_reset(20)
    case.write(60, 6, TIMEOUT, 200)
    case.setup(60)

    # duplicates retire oldest first
    key = case.fresh_key()
    items = [case.transaction() for _ in range(4)]
    for position, item in enumerate(items):
        case.expect(10 + position, 0, key, item)
    twin = case.fresh_key()
    twins = [case.transaction() for _ in range(3)]
    for position, item in enumerate(twins):
        case.expect(20 + position, 0, twin, item)
    rel = 40
    for item in items:
        rel = case.observe(rel, 0, key, item) + 1
    for item in (twins[1], twins[0], twins[2]):
        rel = case.observe(rel, 0, twin, item)

    # reordering across and within IDs
    ident = 0x123
    keys = [case.fresh_key(ident=ident) for _ in range(6)] + [case.fresh_key() for _ in range(6)]
    items = [case.transaction() for _ in keys]
    for position, (k, item) in enumerate(zip(keys, items)):
        case.expect(10 + position, 1, k, item)
    rel = 40
    for position in reversed(range(len(keys))):
        rel = case.observe(rel, 1, keys[position], items[position])

    # response code, direction and length compares
    keys = [case.fresh_key() for _ in range(6)]
    items = [case.transaction(count=3, resp=1, direction=0) for _ in keys]
    for position, (k, item) in enumerate(zip(keys, items)):
        case.expect(10 + position, 2, k, item)
    rel = 40
    rel = case.observe(rel, 2, keys[0], items[0], beats=items[0]["beats"]) + 3
    case.response(rel, 2, keys[1], items[1]["beats"], 2, 0)
    rel += 5
    case.response(rel, 2, keys[2], items[2]["beats"], 1, 1)
    rel += 5
    case.response(rel, 2, keys[3], items[3]["beats"] + case.beats(1), 1, 0)
    rel += 6
    case.response(rel, 2, keys[4], items[4]["beats"][:2], 1, 0)
    rel += 5
    case.response(rel, 2, keys[5], items[5]["beats"][:2], 3, 1)

    # an insert and a lookup of one key on one edge, and one edge either side
    for channel, lag in ((3, -1), (4, 0), (5, 1), (6, 2)):
        k = case.fresh_key()
        item = case.transaction()
        case.expect(30, channel, k, item)
        case.observe(30 + lag, channel, k, item)
        case.observe(60, channel, k, item, beats=case.beats(2))

    # a retire is seen by the next lookup two edges later
    k = case.fresh_key()
    first, second = case.transaction(), case.transaction()
    case.expect(10, 7, k, first)
    case.expect(11, 7, k, second)
    case.observe(40, 7, k, first)
    case.observe(42, 7, k, second)
    case.observe(44, 7, k, second)

    # entries expiring together at one index leave in consecutive scanner steps. keys of equal hash share
    # an index only within a bank, so this hash is one that folds to the same index in every bank
    common = key_of_hash(same_index_hashes()[89], case.random.getrandbits(36) << 16)
    together = [common ^ polynomial_multiple(position) for position in range(4)]
    for position, k in enumerate(together):
        case.expect(100 + position, 6, k, case.transaction())
    case.record_hooks.append(cluster_hook(6, set(together)))

    # a retire frees its bank for the next insert
    colliding = colliding_keys(case.fresh_key(), 5, 0x1021)
    items = [case.transaction() for _ in colliding]
    for position in range(4):
        case.expect(100 + position, 7, colliding[position], items[position])
    case.observe(120, 7, colliding[0], items[0])
    case.expect(121, 7, colliding[4], items[4])
    case.observe(140, 7, colliding[4], items[4], beats=case.beats(2))
    for position in range(1, 4):
        case.observe(142 + 2 * position, 7, colliding[position], items[position])

    case.closing(2500)
    return case


def fill_keys(case, polynomial=0x1021):
    # distinct keys that, inserted in order into an empty channel, take every slot of every bank
    occupied = [[False] * 128 for _ in range(NUM_BANKS)]
    keys = []
    while len(keys) < 128 * NUM_BANKS:
        key = make_key(case.random.getrandbits(12), case.random.getrandbits(40))
        if key in case.used_keys:
            continue
        indices = bank_indices(key, polynomial)
        for bank in range(NUM_BANKS):
            if not occupied[bank][indices[bank]]:
                occupied[bank][indices[bank]] = True
                keys.append(key)
                case.used_keys.add(key)
                break
    return keys


def backpressure(seed):
    case = Builder("backpressure", seed)
    case.setup(timeout=30720)

    # channels 0 and 4 to 7: the fifth duplicate waits until the oldest retires
    for channel in (0, 4, 5, 6, 7):
        fifth_duplicate(case, channel)
    case.read(40, 0, STATUS)

    # channel 1: every slot of every bank taken, then one more insert
    keys = fill_keys(case)
    items = {}
    for position, filler in enumerate(keys):
        items[filler] = case.transaction()
        case.expect(10 + position, 1, filler, items[filler])
    def holder_of(key):
        # the first filler with this bank-0 index was placed in bank 0
        return next(filler for filler in keys if bank_indices(filler)[0] == bank_indices(key)[0])

    extra = case.fresh_key()
    extra_item = case.transaction()
    case.expect(530, 1, extra, extra_item)
    late = []
    taken = {bank_indices(extra)[0]}
    while len(late) < 10:
        other = case.fresh_key()
        if bank_indices(other)[0] not in taken:
            taken.add(bank_indices(other)[0])
            late.append((other, case.transaction()))
    for position, (other, item) in enumerate(late):
        case.expect(531 + position, 1, other, item)
    case.status_hold(560, 1, "exp_ready", 0, 900)
    case.status_hold(580, 1, "backpressure", 1, 890)
    case.read(560, 1, STATUS)
    case.observe(900, 1, holder_of(extra), items[holder_of(extra)])
    for position, (other, item) in enumerate(late):
        case.observe(920 + 4 * position, 1, holder_of(other), items[holder_of(other)])
    case.observe(980, 1, extra, extra_item, beats=case.beats(2))
    for position, (other, item) in enumerate(late):
        case.observe(984 + 2 * position, 1, other, item, beats=case.beats(2) if position % 2 else None)

    # channel 2: flush while disabled removes every entry without a record
    flushed = [(case.fresh_key(), case.transaction()) for _ in range(20)]
    for position, (k, item) in enumerate(flushed):
        case.expect(10 + position, 2, k, item)
    case.write(600, 2, CONTROL, 0)
    case.write(600, 2, COMMAND, 1)
    case.read(600, 2, INSERTS)
    case.write(600, 2, CONTROL, 1)

    # channel 3: a waiting insert survives a flush and is written after it
    key3 = case.fresh_key()
    copies3 = [case.transaction() for _ in range(5)]
    for position, item in enumerate(copies3):
        case.expect(10 + position, 3, key3, item)
    case.write(600, 3, CONTROL, 0)
    case.write(600, 3, COMMAND, 1)
    case.write(600, 3, CONTROL, 1)
    case.barrier(1100, extra=20)

    for position, (k, item) in enumerate(flushed[:6]):
        case.observe(10 + 2 * position, 2, k, item)
    case.observe(10, 3, key3, copies3[4])
    case.observe(12, 3, key3, copies3[0])
    case.closing(40)
    return case


def fifth_duplicate(case, channel):
    key = case.fresh_key()
    copies = [case.transaction() for _ in range(5)]
    for position, item in enumerate(copies):
        case.expect(10 + position, channel, key, item)
    others = [(case.fresh_key(), case.transaction()) for _ in range(10)]
    for position, (other, item) in enumerate(others):
        case.expect(15 + position, channel, other, item)
    case.status_hold(60, channel, "exp_ready", 0, 600)
    case.status_hold(80, channel, "backpressure", 1, 590)
    case.observe(600, channel, key, copies[0])
    case.status_change(600, channel, "exp_ready", 1, 640)
    for position in range(1, 4):
        case.observe(700 + 2 * position, channel, key, copies[position])
    case.observe(710, channel, key, copies[4], beats=case.beats(2))
    for position, (other, item) in enumerate(others):
        wrong = position % 3 == 0
        case.observe(720 + 2 * position, channel, other, item, beats=case.beats(2) if wrong else None)
    case.status_hold(760, channel, "backpressure", 0, 780)


def rebuild(seed):
    case = Builder("rebuild", seed)
    case.setup()
    polynomials = [0x8005, 0x3D65, 0xC867, 0x0589, 0x8BB7, 0x755B, 0x5935, 0xA097]

    # channel 0: a polynomial write with inserts waiting in every stage
    key = case.fresh_key()
    copies = [case.transaction() for _ in range(5)]
    for position, item in enumerate(copies):
        case.expect(10 + position, 0, key, item)
    waiting = [(case.fresh_key(), case.transaction()) for _ in range(8)]
    for position, (k, item) in enumerate(waiting):
        case.expect(15 + position, 0, k, item)
    case.write(40, 0, CONTROL, 0)
    case.write(40, 0, POLYNOMIAL, polynomials[0])
    case.write(40, 0, CONTROL, 1)
    case.status_change(40, 0, "rebuild", 1, 900)
    case.status_change(40, 0, "rebuild", 0, 52, after="rebuild", low=52)
    case.status_change(40, 0, "enabled", 0, 900)
    case.status_change(40, 0, "enabled", 1, 1200)

    # other channels: disable, new polynomial, enable
    for channel in range(1, 8):
        case.write(40, channel, CONTROL, 0)
        case.write(40, channel, POLYNOMIAL, polynomials[channel])
        case.read(40, channel, POLYNOMIAL)
        case.write(40, channel, CONTROL, 1)
    case.barrier(1500, extra=30)

    # the fifth copy waits in I2 and is discarded, the inserts behind it are kept
    case.observe(10, 0, key, copies[0])
    for position, (k, item) in enumerate(waiting):
        wrong = position == 5
        case.observe(12 + 2 * position, 0, k, item, beats=case.beats(2) if wrong else None)
    case.read(10, 0, DISCARDS)
    case.read(10, 0, INSERTS)

    # channel 1: five keys that share every index under the new polynomial
    collision_group(case, 1, polynomials[1])

    # channels 2 to 7: keys that collide under the default polynomial no longer do
    for channel in range(2, 8):
        group = colliding_keys(case.fresh_key(), 6, 0x1021)
        items = [case.transaction() for _ in group]
        for position in range(6):
            case.expect(10 + position, channel, group[position], items[position])
        extra = [(case.fresh_key(), case.transaction()) for _ in range(10)]
        for position, (k, item) in enumerate(extra):
            case.expect(16 + position, channel, k, item)
        order = list(range(6))
        case.random.shuffle(order)
        rel = 40
        for position in order:
            rel = case.observe(rel, channel, group[position], items[position]) + 1
        for position, (k, item) in enumerate(extra):
            wrong = position % 4 == 1
            rel = case.observe(rel, channel, k, item, beats=case.beats(2) if wrong else None) + 1
    # a table built wrongly from the new polynomial would split these keys
    case.barrier(300, extra=10, trace_quiet=40)
    for channel in (0, 2, 3, 4, 5, 6, 7):
        collision_group(case, channel, polynomials[channel])
    case.closing(300)
    return case


def collision_group(case, channel, polynomial):
    group = colliding_keys(case.fresh_key(), 5, polynomial)
    items = [case.transaction() for _ in group]
    for position in range(5):
        case.expect(10 + position, channel, group[position], items[position])
    case.status_hold(40, channel, "exp_ready", 0, 200)
    behind = [(case.fresh_key(), case.transaction()) for _ in range(8)]
    for position, (k, item) in enumerate(behind):
        case.expect(15 + position, channel, k, item)
    case.observe(200, channel, group[0], items[0])
    case.observe(260, channel, group[4], items[4], beats=case.beats(2))
    for position in range(1, 4):
        case.observe(262 + 2 * position, channel, group[position], items[position])
    for position, (k, item) in enumerate(behind):
        case.observe(280 + 2 * position, channel, k, item)


def registers(seed):
    case = Builder("registers", seed)

    # top registers
    case.read(2, TOP_TARGET, IDENTITY_REGISTER)
    case.read(2, TOP_TARGET, TIMESTAMP_REGISTER)
    case.read(2, TOP_TARGET, ACCESSES, check=CHECK_ACCESSES)
    case.write(2, TOP_TARGET, SCRATCH, 0xA5C3_0F96)
    case.read(2, TOP_TARGET, SCRATCH, check=CHECK_SCRATCH)
    case.write(2, TOP_TARGET, SCRATCH, 0x5A3C_F069)
    case.read(2, TOP_TARGET, SCRATCH, check=CHECK_SCRATCH)
    for index in (IDENTITY_REGISTER, TIMESTAMP_REGISTER, ACCESSES, 4, 63):
        case.write(2, TOP_TARGET, index, 0xFFFF_FFFF)
    case.read(2, TOP_TARGET, IDENTITY_REGISTER)
    case.read(2, TOP_TARGET, ACCESSES, check=CHECK_ACCESSES)
    case.read(2, TOP_TARGET, 4)
    case.read(2, TOP_TARGET, 63)
    case.read(2, TOP_TARGET, TIMESTAMP_REGISTER)

    # targets 9 to 15 answer with the error flag
    for target in (9, 12, 15):
        case.read(2, target, 2)
        case.write(2, target, 2, 0x1234)
    case.read(2, TOP_TARGET, ACCESSES, check=CHECK_ACCESSES)

    # packets that pass through the node
    for hops, target in ((1, 0), (2, 8), (15, 3)):
        case.ring(2, RING_READ, target, 9, hops=hops, check=CHECK_FORWARD)
        case.ring(2, RING_WRITE, target, 2, data=0xCAFE_0001, hops=hops, check=CHECK_FORWARD)
    case.ring(2, RING_RESPONSE, 5, 9, data=0x0102_0304, hops=0, check=CHECK_FORWARD)
    case.ring(2, RING_RESPONSE, 8, 3, data=0x1111_2222, hops=6, check=CHECK_FORWARD)
    case.ring(2, RING_RESERVED, 2, 1, data=0xFFFF_0000, hops=3, check=CHECK_FORWARD)
    case.read(2, TOP_TARGET, ACCESSES, check=CHECK_ACCESSES)

    # packets cut short: dropped when addressed to this node, forwarded as far as they got otherwise
    case.write(2, TOP_TARGET, SCRATCH, 0x0BAD_0001, words_sent=2, check=CHECK_NO_RESPONSE)
    case.ring(2, RING_WRITE, 3, 2, data=0xCAFE_0002, hops=2, check=CHECK_FORWARD, words_sent=3)
    case.ring(2, RING_RESPONSE, 5, 9, data=0x0102_0304, hops=0, check=CHECK_FORWARD, words_sent=1)
    case.read(2, TOP_TARGET, SCRATCH, check=CHECK_SCRATCH)

    # a second request while the node still holds an access is dropped without a response
    case.read(2, 1, TIMEOUT)
    case.write(2, TOP_TARGET, SCRATCH, 0x0BAD_0002, overlap=True, check=CHECK_NO_RESPONSE)
    case.read(2, TOP_TARGET, SCRATCH, check=CHECK_SCRATCH)
    case.read(2, TOP_TARGET, ACCESSES, check=CHECK_ACCESSES)

    # a response of another node passes while this one holds an access: it keeps its latency, and the
    # access's own response follows it
    case.read(2, 1, TIMEOUT, delayed=True)
    case.ring(2, RING_RESPONSE, 6, 5, data=0x0F0F_3C3C, hops=0, check=CHECK_FORWARD, overlap=True)
    case.read(2, TOP_TARGET, ACCESSES, check=CHECK_ACCESSES)

    # every register of channel 0
    for index in range(16):
        case.read(2, 0, index)
    case.write(2, 0, CONTROL, 0xFFFF_FFFF)
    case.read(2, 0, CONTROL)
    case.write(2, 0, POLYNOMIAL, 0x8005)
    case.read(2, 0, POLYNOMIAL)
    for value in (0, 0xFFFF_FFFF, 0x1234, 30721, 1, 0x4000, 30720):
        case.write(2, 0, TIMEOUT, value)
        case.read(2, 0, TIMEOUT)
    for index in (5, 6, 7, 16, 31, 63):
        case.write(2, 0, index, 0xFFFF_FFFF)
        case.read(2, 0, index)
    case.read(2, 0, STATUS)

    # the others, so that a wrong channel select shows
    for channel in range(1, 8):
        case.write(2, channel, TIMEOUT, 100 + 17 * channel)
        case.write(2, channel, CONTROL, channel & 1)
        if not channel & 1:
            case.write(2, channel, POLYNOMIAL, 0x0100 | channel << 4 | 1)
    for channel in range(1, 8):
        for index in (CONTROL, POLYNOMIAL, TIMEOUT, STATUS):
            case.read(2, channel, index)
    for channel in range(1, 8):
        case.write(2, channel, CONTROL, 1)
    case.barrier(2, extra=60)

    # activity for every counter of channel 0
    matched = [(case.fresh_key(), case.transaction()) for _ in range(4)]
    for position, (k, item) in enumerate(matched):
        case.expect(10 + position, 0, k, item)
    case.observe(30, 0, matched[0][0], matched[0][1])
    case.observe(33, 0, matched[1][0], matched[1][1])
    case.observe(36, 0, matched[2][0], matched[2][1], beats=case.beats(2))
    case.observe(39, 0, case.fresh_key(), case.transaction())
    case.observe(60, 0, matched[3][0], matched[3][1])
    case.response(42, 0, case.fresh_key(), case.beats(1), 0, 1)
    case.response(43, 0, case.fresh_key(), case.beats(2), 0, 1)
    case.response(50, 0, case.fresh_key(), case.beats(3), 0, 1, first=False)
    case.status_hold(80, 0, "dropped", 1, 300)
    aging = [(case.fresh_key(), case.transaction()) for _ in range(3)]
    for position, (k, item) in enumerate(aging):
        case.expect(10 + position, 2, k, item)
    case.barrier(2700, extra=10, trace_quiet=40)

    for index in COUNTERS:
        if index == RECORD_DROPS:
            case.read(2, 0, index, check=CHECK_RECORD_DROPS, channel_ref=0)
        else:
            case.read(2, 0, index)
    case.read(2, 2, TIMEOUTS)
    for index in COUNTERS:
        case.write(2, 0, index, 0x1234_5678)
        case.read(2, 0, index)
    case.read(2, 0, STATUS)
    case.barrier(2, extra=10)
    case.status_hold(2, 0, "dropped", 0, 30)
    case.status_hold(2, 2, "dropped", 0, 30)
    case.status_hold(2, 0, "enabled", 1, 30)
    case.status_hold(2, 1, "rebuild", 0, 30)

    # test mode: the ring node runs on clk
    case.test_mode(2, 1)
    case.read(4, TOP_TARGET, IDENTITY_REGISTER)
    case.write(4, TOP_TARGET, SCRATCH, 0x7E57_0001)
    case.read(4, TOP_TARGET, SCRATCH, check=CHECK_SCRATCH)
    case.read(4, 3, TIMEOUT)
    case.ring(4, RING_READ, 5, 9, hops=2, check=CHECK_FORWARD)
    case.read(4, 13, 0)
    case.read(4, TOP_TARGET, ACCESSES, check=CHECK_ACCESSES)
    case.barrier(40, extra=10)
    case.test_mode(2, 0)
    case.closing(40, channels=range(1, 8))
    return case


def framing(seed):
    case = Builder("framing", seed)
    case.setup()

    # channel 0: a response loses its last beat and stays open until the next first beat
    key = case.fresh_key()
    item = case.transaction(count=4)
    case.expect(10, 0, key, item)
    case.observe(30, 0, key, item, beats=item["beats"][:3], last=False)
    case.read(40, 0, STATUS)
    after = case.fresh_key()
    after_item = case.transaction()
    case.expect(11, 0, after, after_item)
    case.observe(700, 0, after, after_item)
    case.observe(710, 0, case.fresh_key(), case.transaction())

    # channel 1: beats whose first beat was lost
    key = case.fresh_key()
    item = case.transaction(count=4)
    case.expect(10, 1, key, item)
    case.response(30, 1, key, item["beats"][1:], item["resp"], item["direction"], first=False)
    case.observe(40, 1, key, item)
    case.observe(44, 1, case.fresh_key(), case.transaction())

    # an unmatched record carries the response code and direction of the first beat
    stray = case.fresh_key()
    case.beat(60, 1, stray, case.beats(1)[0], 2, 0, first=1)
    case.beat(61, 1, stray, case.beats(1)[0], 1, 1, last=1)

    # the beat count saturates at 255: 300 beats against len 255 fail on the count alone, 255 pass
    longer = case.fresh_key()
    long_beats = case.beats(300)
    case.insert(20, 1, longer, response_signature(long_beats), 1, 255, 0)
    case.response(100, 1, longer, long_beats, 1, 0)
    exact = case.fresh_key()
    exact_item = case.transaction(count=255, resp=3, direction=1)
    case.expect(21, 1, exact, exact_item)
    case.observe(420, 1, exact, exact_item)

    # channel 2: a first beat inside an open response truncates it
    keys = [case.fresh_key() for _ in range(3)]
    items = [case.transaction(count=4), case.transaction(), case.transaction()]
    for position in range(3):
        case.expect(10 + position, 2, keys[position], items[position])
    case.observe(30, 2, keys[0], items[0], beats=items[0]["beats"][:2], last=False)
    case.observe(32, 2, keys[1], items[1])
    case.observe(40, 2, keys[2], items[2], beats=items[2]["beats"][:1] + case.beats(1))

    # truncation counts as a length error even when the count equals len
    k = case.fresh_key()
    item = case.transaction(count=2)
    case.expect(14, 2, k, item)
    case.observe(50, 2, k, item, last=False)
    case.observe(60, 2, case.fresh_key(), case.transaction())

    # a one-beat response that truncates a looked-up response closes two responses in one cycle
    k = case.fresh_key()
    item = case.transaction(count=3)
    single = case.fresh_key()
    single_item = case.transaction(count=1)
    case.expect(15, 2, k, item)
    case.expect(16, 2, single, single_item)
    case.observe(70, 2, k, item, beats=item["beats"][:2], last=False)
    case.observe(72, 2, single, single_item)

    # channel 3: a first beat in the cycle after another first beat is not looked up
    keys = [case.fresh_key() for _ in range(4)]
    items = [case.transaction(count=1), case.transaction(), case.transaction(count=3), case.transaction()]
    for position in range(4):
        case.expect(10 + position, 3, keys[position], items[position])
    case.observe(30, 3, keys[0], items[0])
    case.observe(31, 3, keys[1], items[1])
    case.observe(40, 3, keys[1], items[1])
    case.observe(50, 3, keys[2], items[2], beats=items[2]["beats"][:1], last=False)
    case.observe(51, 3, keys[3], items[3])
    case.observe(60, 3, keys[3], items[3])
    case.read(100, 3, STATUS)

    # channels 4 to 7: long matched responses cut by a core reset
    case.barrier(800, extra=10, trace_quiet=40)
    longs = {}
    for channel in range(4, 8):
        k = case.fresh_key()
        item = case.transaction(count=255)
        case.expect(10, channel, k, item)
        longs[channel] = (k, item)
    start = 40
    cut = 44
    release = reset_release(cut, 300, 3500)
    for channel in range(4, 8):
        k, item = longs[channel]
        for position, beat in enumerate(item["beats"]):
            if start + position < cut:
                case.beat(start + position, channel, k, beat, item["resp"], item["direction"],
                          first=int(position == 0))
    case.core_reset(cut, delay_ps=300, width_ps=3500)
    # the ring side may not have seen the core leave reset yet, so the first access may fail
    case.read(2, TOP_TARGET, SCRATCH, check=CHECK_SCRATCH, may_error=True)
    case.write(2, 4, CONTROL, 1)
    first_after = None
    for channel in range(4, 8):
        k, item = longs[channel]
        for position, beat in enumerate(item["beats"]):
            rel = start + position - release
            if rel >= 2:
                first_after = rel if first_after is None else min(first_after, rel)
                case.beat(rel, channel, k, beat, item["resp"], item["direction"],
                          last=int(position == len(item["beats"]) - 1))
    last_beat = start + 254 - release
    case.status_change(2, 4, "enabled", 1, last_beat - 20)
    case.status_hold(2, 5, "enabled", 0, last_beat + 20)
    for channel in (0, 1, 2, 3, 5, 6, 7):
        case.write(last_beat + 30, channel, CONTROL, 1)
    case.barrier(last_beat + 40, extra=10, trace_quiet=40)
    case.read(2, 4, BEAT_DROPS, check=CHECK_BEAT_DROPS, channel_ref=4,
              beats_segment=case.segment - 1, beats_from=first_after, beats_to=last_beat, base=0)
    for channel in range(4, 8):
        k, item = case.fresh_key(), case.transaction()
        wrong, witem = case.fresh_key(), case.transaction()
        case.expect(4, channel, k, item)
        case.expect(5, channel, wrong, witem)
        case.observe(10, channel, k, item)
        case.observe(14, channel, longs[channel][0], longs[channel][1], beats=case.beats(2))
        case.observe(18, channel, wrong, witem, beats=case.beats(2))
    case.closing(40, skip={(4, BEAT_DROPS)}, status_skip={(4, "dropped")})
    return case


def enable(seed):
    case = Builder("enable", seed)
    case.setup()
    disable_trials(case)
    disable_open(case)
    case.write(2, 7, TIMEOUT, 100)
    case.barrier(2, extra=10)
    segments = {}
    for channel in range(8):
        long_key = case.fresh_key()
        long_item = case.transaction(count=200)
        case.expect(5, channel, long_key, long_item)
        after = [(case.fresh_key(), case.transaction()) for _ in range(2)]
        for position, (k, item) in enumerate(after):
            case.expect(6 + position, channel, k, item)
        if channel == 7:
            case.expect(8, channel, case.fresh_key(), case.transaction())
        case.observe(10, channel, long_key, long_item)
        case.write(12, channel, CONTROL, 0)
        case.status_change(12, channel, "enabled", 0, 190)
        second = 2300 if channel == 7 else 230
        other_key = case.fresh_key()
        other = case.transaction(count=200)
        case.expect(9, channel, other_key, other)
        case.observe(second, channel, other_key, other)
        case.write(second + 2, channel, CONTROL, 1)
        case.status_change(second + 2, channel, "enabled", 1, second + 180)
        case.observe(second + 210, channel, after[0][0], after[0][1])
        case.observe(second + 214, channel, after[1][0], after[1][1], beats=case.beats(2))
        case.observe(second + 218, channel, other_key, other)
        segments[channel] = (case.segment, second + 1, second + 199)
        case.barrier(second + 440, extra=10, trace_quiet=40)
    for channel in range(8):
        segment, first_beat, last_beat = segments[channel]
        case.read(2, channel, BEAT_DROPS, check=CHECK_BEAT_DROPS, channel_ref=channel,
                  beats_segment=segment, beats_from=first_beat, beats_to=last_beat, base=0)
    case.barrier(2, extra=10)

    # disabling in mid-stream drops every lookup not yet decided, and the entry stays live
    case.write(2, 0, TIMEOUT, 400)
    case.barrier(2, extra=10)
    stream = [(case.fresh_key(), case.transaction()) for _ in range(150)]
    for position, (key, item) in enumerate(stream):
        case.insert(10 + position, 0, key, item["signature"], item["resp"], 2, item["direction"], either=True)
        case.observe(200 + 2 * position, 0, key, item)
    case.write(230, 0, CONTROL, 0)
    case.barrier(2400, extra=10, trace_quiet=100)
    case.closing(4, indices=[index for index in COUNTERS if index != BEAT_DROPS], skip={(0, MATCHES), (0, TIMEOUTS)})
    return case


# trial streams of each round as (channel, shape, right signature, phase). One- and two-beat trials
# follow each other every two edges, four-beat and cut ones every five. Both periods divide the ten
# edges of ring_clk, so the disables of one round fall at one phase of every stream, and the phases
# of a shape within a round reach every edge from the first beat to past the check
CUT = "cut"
DISABLE_ROUNDS = (
    [(0, 1, True, 0), (1, 1, True, 1), (2, 1, False, 0), (3, 1, False, 1),
     (4, 2, True, 0), (5, 2, True, 1), (6, 2, False, 0), (7, 2, False, 1)],
    [(channel, 4, False, channel) for channel in range(5)],
    [(channel, 4, True, channel - 3) for channel in range(3, 8)],
    [(channel, CUT, None, channel - 1) for channel in range(1, 6)],
)
DISABLE_SPACING = 200
# first beats of a stream, from its disable write, around the write's effect at about 60 edges
DISABLE_STREAM = (10, 150)


def disable_trials(case):
    for layout in DISABLE_ROUNDS:
        disable_round(case, layout)
    for channel in range(8):
        for index in (MATCHES, MISMATCHES, UNMATCHED):
            case.read(2, channel, index, check=CHECK_TRIALS, channel_ref=channel)
    case.barrier(2, extra=10)

    # the counts of the trials depend on the disable edge, so they are cleared
    for channel in range(8):
        for index in (MATCHES, MISMATCHES, UNMATCHED):
            case.write(2, channel, index, 0)
    case.barrier(2, extra=10)


def disable_open(case):
    # two disables in a row with a matched response open, so that nothing closes between them, and
    # then responses checked as usual, which must each pair with their own context
    for episode in range(2):
        for channel in range(8):
            key, item = case.fresh_key(), case.transaction(count=8)
            case.expect(2, channel, key, item)
            case.observe(20, channel, key, item, beats=item["beats"][:3], last=False)
            case.write(30, channel, CONTROL, 0)
        case.barrier(200, extra=10)
        for channel in range(8):
            case.write(2, channel, CONTROL, 1)
        case.barrier(2, extra=10)
    for channel in range(8):
        wrong = (case.fresh_key(), case.transaction(count=1))
        right = (case.fresh_key(), case.transaction(count=2))
        case.expect(2, channel, *wrong)
        case.expect(3, channel, *right)
        case.observe(20, channel, *wrong, beats=case.beats(1))
        case.observe(24, channel, *right)
    case.barrier(80, extra=10, trace_quiet=40)


def disable_round(case, layout):
    answers = {}
    for slot, (channel, shape, right, phase) in enumerate(layout):
        write = DISABLE_SPACING * (slot + 1)
        answers[channel] = trial_stream(case, channel, shape, right, write + DISABLE_STREAM[0] + phase,
                                        write + DISABLE_STREAM[1])
        case.write(write, channel, CONTROL, 0)
    case.barrier(DISABLE_SPACING * (len(layout) + 1), extra=10, trace_quiet=40)

    for channel in answers:
        case.write(2, channel, CONTROL, 1)
    case.barrier(2, extra=10)

    # every key answered once more, which matches only an entry left live
    last = 2
    for channel, pairs in answers.items():
        rel = 10
        for key, item in pairs:
            rel = case.observe(rel, channel, key, item) + (len(item["beats"]) == 1)
        last = max(last, rel)
    case.barrier(last + 10, extra=10, trace_quiet=40)
    for channel in answers:
        for index in (MATCHES, MISMATCHES):
            case.read(2, channel, index, check=CHECK_TRIALS, channel_ref=channel)
    case.barrier(2, extra=10)


def trial_stream(case, channel, shape, right, start, end):
    period = 2 if shape in (1, 2) else 5
    pairs = []
    rel = start
    while rel + period <= end:
        if shape == CUT:
            # two beats of a four-beat entry, closed by the first beat of a one-beat trial
            cut = (case.fresh_key(), case.transaction(count=4))
            single = (case.fresh_key(), case.transaction(count=1))
            case.observe(rel, channel, *cut, beats=cut[1]["beats"][:2], last=False)
            case.observe(rel + 2, channel, *single, beats=trial_beats(case, single[1], len(pairs) % 4 == 0))
            pairs += [cut, single]
        else:
            key, item = case.fresh_key(), case.transaction(count=shape)
            case.observe(rel, channel, key, item, beats=trial_beats(case, item, right))
            pairs.append((key, item))
        rel += period
    for position, (key, item) in enumerate(pairs):
        case.insert(10 + position, channel, key, item["signature"], item["resp"], len(item["beats"]),
                    item["direction"], trial=True)
    return pairs


def trial_beats(case, item, right):
    beats = list(item["beats"])
    if not right:
        position = case.random.randrange(len(beats))
        beats[position] ^= 1 << case.random.randrange(128)
    return beats


def trace_stall(seed):
    case = Builder("trace_stall", seed)
    case.setup()
    case.trace_ready(2, 2, threshold=32768, seed=0x2545F491)
    for channel in range(8):
        entries = [(case.fresh_key(), case.transaction(count=case.random.choice([1, 2, 3]))) for _ in range(60)]
        for position, (k, item) in enumerate(entries):
            case.expect(10 + position, channel, k, item)
        rel = 80
        for k, item in entries:
            roll = case.random.random()
            if roll < 0.45:
                beats = case.beats(len(item["beats"]))
            elif roll < 0.55:
                beats = item["beats"] + case.beats(1)
            else:
                beats = item["beats"]
            rel = case.observe(rel, channel, k, item, beats=beats) + case.random.choice([1, 3])
            if case.random.random() < 0.15:
                rel = case.observe(rel, channel, case.fresh_key(), case.transaction()) + 1
    case.barrier(600, extra=10, trace_quiet=60)

    # trace log full on channel 3
    case.trace_ready(2, 0)
    for position in range(170):
        case.observe(10 + 2 * position, 3, case.fresh_key(), case.transaction(count=1))
    for channel in (0, 5):
        for position in range(10):
            case.observe(10 + 5 * position, channel, case.fresh_key(), case.transaction())
    case.status_hold(400, 3, "log_full", 1, 990)
    case.status_hold(420, 3, "dropped", 1, 990)
    case.status_hold(400, 2, "log_full", 0, 990)
    case.read(400, 3, STATUS, expect=ring_packet(RING_RESPONSE, 0, 3, STATUS, (case.tag + 1) & 0xFF, 0x9))
    case.trace_ready(1000, 1)
    case.record_hooks.append(log_full_hook(case.segment))
    case.barrier(1100, extra=10, trace_quiet=60)
    case.status_hold(2, 3, "log_full", 0, 20)
    case.read(2, 3, RECORD_DROPS, check=CHECK_RECORD_DROPS, channel_ref=3)
    case.write(2, 3, RECORD_DROPS, 0)
    case.read(2, 3, RECORD_DROPS)
    case.barrier(2, extra=10)
    case.status_hold(2, 3, "dropped", 0, 20)

    # with records waiting on several channels the export serves them in round-robin order
    case.trace_ready(30, 0)
    counts = [12, 9, 0, 0, 7, 10, 3, 0]
    for channel, count in enumerate(counts):
        for position in range(count):
            case.observe(40 + 4 * position, channel, case.fresh_key(), case.transaction())
    case.trace_ready(200, 1)
    case.probe(200, PROBE_ROUND_ROBIN, 0, [], counts=counts)
    case.barrier(400, extra=10, trace_quiet=40)

    # every channel logs records at once, first while trace_ready toggles every cycle, then with it held high
    for mode, burst, spacing, steady in STALL_PHASES:
        case.trace_ready(2, mode)
        case.probe(4, PROBE_STALL, 0, [], counts=[burst + steady] * 8, rate=True)
        for channel in range(8):
            for position in range(burst):
                case.response(20 + position, channel, case.fresh_key(), case.beats(1), 0, 1)
            for position in range(steady):
                case.response(24 + burst + spacing * position, channel, case.fresh_key(), case.beats(1), 1, 0)
        segment = case.segment
        case.barrier(40 + burst + spacing * steady, extra=10, trace_quiet=60)
        stall_phase_check(case, segment, burst + steady, mode)
    case.closing(4, skip={(3, RECORD_DROPS)}, status_skip={(3, "dropped")})
    return case


# trace_ready mode, burst of first beats on consecutive cycles, then one first beat every spacing cycles
STALL_PHASES = ((READY_TOGGLE, 12, 8, 88), (READY_HIGH, 8, 6, 80))
# the export latency assumed when the stimulus is checked to keep every channel waiting
STALL_LATENCY = 20


def stall_phase_check(case, segment, count, mode):
    # each channel logs one record per first beat. With an ideal round-robin export behind a latency of
    # STALL_LATENCY, every channel still has a record waiting until the first one has sent its last, and
    # none holds more records than its log
    case.flush()
    outcome = simulate(case, VARIANTS[0])
    entries = []
    for channel in range(8):
        produced = sorted(record.produced for record in outcome.top.channels[channel].records
                          if outcome.locate(record.produced)[0] == segment)
        if len(produced) != count:
            raise CaseError(f"trace_stall: channel {channel} logs {len(produced)} records in a phase, not {count}")
        entries.append(produced)
    served = [0] * 8
    last = -1
    edge = min(entry[0] for entry in entries) + STALL_LATENCY
    ready = mode == READY_HIGH
    while min(served) < count:
        available = [served[c] < count and entries[c][served[c]] + STALL_LATENCY <= edge for c in range(8)]
        if min(served) > 0 and max(served) < count and not all(available):
            raise CaseError(f"trace_stall: a channel runs dry at edge {edge} of a stall phase")
        if any(sum(entry <= edge for entry in entries[c]) - served[c] > LOG_DEPTH for c in range(8)):
            raise CaseError(f"trace_stall: a log overflows at edge {edge} of a stall phase")
        if ready and any(available):
            last = next((last + step) % 8 for step in range(1, 9) if available[(last + step) % 8])
            served[last] += 1
        ready = mode == READY_HIGH or not ready
        edge += 1


def log_full_hook(segment):
    # the log holds 128 records; what arrives after that while trace_ready is low may be dropped
    seen = {}

    def hook(record, outcome, flags):
        if record.channel != 3 or outcome.locate(record.produced)[0] != segment:
            return
        seen.setdefault(record.sequence, len(seen))
        if seen[record.sequence] >= 128:
            flags["droppable"] = True
    return hook


def one_beat(seed):
    case = Builder("one_beat", seed)
    for channel in range(3):
        case.write(2, channel, TIMEOUT, 300)
    case.setup()
    case.trace_ready(2, 2, threshold=16384, seed=0x1B873593)

    # channel 0: one-beat responses every cycle; only the first is looked up
    aging = [(case.fresh_key(), case.transaction()) for _ in range(8)]
    for position, (k, item) in enumerate(aging):
        case.expect(10 + position, 0, k, item)
    for position in range(600):
        case.response(50 + position, 0, case.fresh_key(), case.beats(1), 1, 0)
    case.record_hooks.append(flood_hook())

    # channel 1: legal one-beat lookups every other cycle while entries age out
    aging = [(case.fresh_key(), case.transaction()) for _ in range(16)]
    for position, (k, item) in enumerate(aging):
        case.expect(10 + position, 1, k, item)
    for position in range(300):
        k = case.fresh_key()
        item = case.transaction(count=1)
        case.expect(100 + 2 * position, 1, k, item)
        case.observe(120 + 2 * position, 1, k, item, beats=case.beats(1) if position == 7 else None)

    # channel 2: truncations, framing first beats, lookups and timeouts crowd the event queue
    aging = [(case.fresh_key(), case.transaction()) for _ in range(8)]
    for position, (k, item) in enumerate(aging):
        case.expect(10 + position, 2, k, item)
    for repeat in range(24):
        base = 280 + 12 * repeat
        k = case.fresh_key()
        item = case.transaction(count=3)
        case.expect(base - 40, 2, k, item)
        case.observe(base, 2, k, item, beats=item["beats"][:1], last=False)
        case.response(base + 1, 2, case.fresh_key(), case.beats(2), 2, 1)
        case.response(base + 3 + repeat % 3, 2, case.fresh_key(), case.beats(2), 3, 0)
    # the queue takes a check-mismatch record before a lookup or framing record of the same edge
    for repeat in range(6):
        base = 300 + 20 * repeat
        k = case.fresh_key()
        item = case.transaction()
        case.expect(base - 40, 3, k, item)
        case.observe(base, 3, k, item, beats=case.beats(2))
        case.response(base + 2, 3, case.fresh_key(), case.beats(2), 1, 1)
        k = case.fresh_key()
        item = case.transaction(count=1)
        case.expect(base - 39, 3, k, item)
        case.observe(base + 10, 3, k, item, beats=case.beats(1))
        case.response(base + 11, 3, case.fresh_key(), case.beats(1), 2, 0)
        case.response(base + 12, 3, case.fresh_key(), case.beats(2), 3, 1)
    case.trace_ready(900, 1)
    case.closing(2800, quiet=80, status_skip={(0, "dropped")})
    return case


def flood_hook():
    # the queue always has room for a timeout here, but a full log drops whatever leaves the queue
    def hook(record, outcome, flags):
        if record.channel == 0 and (record.framing or record.kind == 2):
            flags["droppable"] = True
        if record.kind == 2:
            flags["arrival_slack"] = 900
    return hook


HOLD_ATTEMPTS = 8
HOLD_PHASE_PS = 1250
HOLD_WIDTH_PS = 80000
HOLD_READ = 72
RESET_SCRATCH = [0x0BAD_F00D, 0x1357_9BDF, 0x2468_ACE0, 0x3C3C_5A5A, 0x4242_4242]


def resets(seed):
    case = Builder("resets", seed)
    case.setup()

    # core reset in mid-traffic
    cut = 300
    carried = {}
    for channel in range(8):
        entries = [(case.fresh_key(), case.transaction()) for _ in range(20)]
        for position, (k, item) in enumerate(entries):
            case.expect(10 + 8 * position, channel, k, item)
        for position, (k, item) in enumerate(entries[:14]):
            wrong = position % 4 == 1
            case.observe(40 + 8 * position, channel, k, item, beats=case.beats(2) if wrong else None)
        for position, (k, item) in enumerate(entries[14:17]):
            case.observe(cut - 2 + 3 * position, channel, k, item)
        carried[channel] = [(case.fresh_key(), case.transaction()) for _ in range(3)]
        for position, (k, item) in enumerate(carried[channel]):
            case.expect(cut + 5 + position, channel, k, item)
        case.observe(cut + 6, channel, case.fresh_key(), case.transaction())

    # with edge j the first to see rst_n low, exp_ready is still high after edge j + 1, so the insert
    # offered at j + 2 is taken and then lost. a record entering the queue at j + 2 - TRACE_LATENCY is
    # taken at j + 2, and one entering an edge later is cleared in the top's export
    fall = reset_fall(cut, 300)
    for channel in range(8):
        case.expect(fall + 2, channel, case.fresh_key(), case.transaction())
    case.response(fall - 2 - TRACE_LATENCY, 0, case.fresh_key(), case.beats(1), 0, 1)
    case.response(fall - 1 - TRACE_LATENCY, 1, case.fresh_key(), case.beats(1), 0, 1)
    case.record_hooks.append(reset_hook(case.segment, fall))
    case.core_reset(cut, delay_ps=300, width_ps=10000, wait=False)
    case.core_reset_wait(cut + 8)

    # the first cycles after the reset ends
    for channel in range(8):
        case.response(2, channel, case.fresh_key(), case.beats(1), 0, 1)
    case.read(2, TOP_TARGET, SCRATCH, check=CHECK_SCRATCH, may_error=True)
    case.read(2, TOP_TARGET, ACCESSES, check=CHECK_ACCESSES, may_error=True)
    for channel in range(8):
        case.write(2, channel, CONTROL, 1)
    case.barrier(40, extra=20)
    for channel in range(8):
        for position, (k, item) in enumerate(carried[channel]):
            wrong = position == 1
            case.observe(10 + 4 * position, channel, k, item, beats=case.beats(2) if wrong else None)
    case.read(2, TOP_TARGET, ACCESSES, check=CHECK_ACCESSES)
    case.barrier(60, extra=10, trace_quiet=40)

    # core reset with the expected stream held: each disabled channel holds one insert at its head, one
    # in its skid buffer and one in the top's slice, all lost in the reset, so once enabled again every
    # key held then finds no entry
    for channel in range(8):
        case.write(2, channel, CONTROL, 0)
    case.barrier(2, extra=10)
    held = {}
    for channel in range(8):
        held[channel] = [(case.fresh_key(), case.transaction()) for _ in range(3)]
        for position, (k, item) in enumerate(held[channel]):
            case.expect(2 + position, channel, k, item)
        case.status_change(2, channel, "backpressure", 1, 30)
    case.core_reset(40)
    case.read(2, TOP_TARGET, SCRATCH, check=CHECK_SCRATCH, may_error=True)
    for channel in range(8):
        case.write(2, channel, CONTROL, 1)
    case.barrier(2, extra=10)
    for channel in range(8):
        for position, (k, item) in enumerate(held[channel]):
            case.observe(10 + 4 * position, channel, k, item)
    case.barrier(40, extra=10, trace_quiet=40)
    case.counters(2, indices=[INSERTS, MATCHES, UNMATCHED])
    case.barrier(2, extra=10)

    # 4 ns core resets between two ring_clk edges while a SCRATCH write is open
    for attempt, ring_cycles in enumerate((0, 1, 2, 3, 5)):
        case.write(2, TOP_TARGET, SCRATCH, RESET_SCRATCH[attempt],
                   trigger={"kind": 1, "word": 3, "ring_cycles": ring_cycles, "phase_ps": 3000,
                            "width_ps": 4000}, may_error=True)
        case.core_reset(2, triggered=True)
        case.read(2, TOP_TARGET, ACCESSES, check=CHECK_ACCESSES, may_error=True)
        case.read(2, TOP_TARGET, SCRATCH, check=CHECK_SCRATCH)
        case.read(2, TOP_TARGET, ACCESSES, check=CHECK_ACCESSES)
        case.barrier(2, extra=10)

    # the ring side sees a core reset while it sends a normal answer to an IDENTITY read, in the ring cycle
    # that ends a second request to this node, which is dropped. A normal answer keeps its data. The pulse
    # falls 32.5 ns after the ring_clk edge that samples word 3, in the middle of the 10 ns in which the ring
    # side sees it between the answer's error flag and its data
    for attempt, width_ps in enumerate((4000, 20000)):
        case.read(2, TOP_TARGET, IDENTITY_REGISTER, may_error=True,
                  trigger={"kind": 1, "word": 3, "ring_cycles": 3, "phase_ps": 2500, "width_ps": width_ps})
        case.write(2, TOP_TARGET, SCRATCH, 0x0BAD_0003 + attempt, overlap=True, check=CHECK_NO_RESPONSE)
        case.core_reset(2, triggered=True)
        case.read(2, TOP_TARGET, SCRATCH, check=CHECK_SCRATCH)
        case.read(2, TOP_TARGET, ACCESSES, check=CHECK_ACCESSES)
        case.barrier(2, extra=10)

    # a ring reset that ends inside a core reset, and a request sent before the core reset ends: once the
    # core reset ends, the core side is ready about two ring_clk cycles before the ring side has closed its
    # own reset, and the request arrives in between and waits. the core reset ends at a different phase of
    # ring_clk each time, and every other attempt starts a second core reset while the request waits
    second_reset = {"kind": 1, "word": 1, "ring_cycles": 0, "phase_ps": 11000, "width_ps": 4000}
    for attempt in range(HOLD_ATTEMPTS):
        case.core_reset(2, delay_ps=300, width_ps=HOLD_WIDTH_PS + HOLD_PHASE_PS * attempt, ring_width_ps=35000,
                        wait=False)
        case.read(HOLD_READ, TOP_TARGET, IDENTITY_REGISTER, may_error=True,
                  trigger=second_reset if attempt % 2 else {})
        case.core_reset_wait(HOLD_READ)
        if attempt % 2:
            case.core_reset(2, triggered=True)
        case.barrier(4, extra=10)

    # pairs and runs of core resets spaced by 1 to 20 cycles, each started by a SCRATCH write
    attempt = 0
    for first in range(len(TRAIN_WIDTHS)):
        for spacing in range(len(TRAIN_GAPS)):
            for turn in (0, 3):
                second = TRAIN_WIDTHS[(first + spacing + turn) % len(TRAIN_WIDTHS)]
                pulses = [(TRAIN_WIDTHS[first], TRAIN_GAPS[spacing]), (second, 0)]
                for arrival in train_arrivals(pulses):
                    reset_train_attempt(case, pulses, arrival, 0x5C00_0000 + attempt, follow=0)
                    attempt += 1
    for run in TRAIN_RUNS:
        reset_train_attempt(case, run, 1.5, 0x5C00_0000 + attempt, follow=3)
        attempt += 1

    # ring resets during accesses, with traffic on every channel
    for channel in range(8):
        case.write(2, channel, CONTROL, 1)
    case.barrier(2, extra=20)
    for channel in range(8):
        entries = [(case.fresh_key(), case.transaction()) for _ in range(40)]
        for position, (k, item) in enumerate(entries):
            case.expect(10 + 20 * position, channel, k, item)
            wrong = position % 5 == 2
            case.observe(20 + 20 * position, channel, k, item, beats=case.beats(2) if wrong else None)
    for attempt, (word, ring_cycles) in enumerate(((1, 0), (3, 1), (3, 6))):
        case.write(20, TOP_TARGET, SCRATCH, 0x7700_0000 + attempt,
                   trigger={"kind": 2, "word": word, "ring_cycles": ring_cycles, "phase_ps": 3000,
                            "width_ps": 35000}, check=CHECK_NO_RESPONSE)
        case.read(20, TOP_TARGET, SCRATCH, check=CHECK_SCRATCH)
        case.read(20, TOP_TARGET, ACCESSES, check=CHECK_ACCESSES)
    case.closing(900)
    return case


# widths and gaps of core resets in ps; a 4 ns reset lies between two ring_clk edges
TRAIN_WIDTHS = (4000, 1000, 2000, 5000, 10000, 20000)
TRAIN_GAPS = (1000, 2000, 3000, 5000, 10000, 20000)
TRAIN_RUNS = (
    ((20000, 20000), (10000, 15000), (20000, 20000), (5000, 10000), (20000, 20000), (2000, 5000), (20000, 20000),
     (1000, 0)),
    ((4000, 1000), (4000, 3000), (20000, 2000), (1000, 1000), (2000, 1000), (10000, 20000), (5000, 20000), (4000, 0)),
    tuple([(10000, 20000)] * 7 + [(10000, 0)]),
    ((20000, 1000), (20000, 1000), (20000, 1000), (20000, 1000), (20000, 1000), (20000, 1000), (20000, 1000),
     (20000, 0)),
)


def train_edges(pulses):
    # fall and rise of each pulse in ns, from the first fall
    edges = []
    time = 0.0
    for width, gap in pulses:
        edges.append((time, time + width / 1000.0))
        time += (width + gap) / 1000.0
    return edges


def train_arrivals(pulses):
    # where word 3 of the request is sampled, in ns after the first fall: before the pair, inside and just
    # after each pulse, late in the gap, and after the pair. Transitions lie on the half ns against this
    # ring_clk edge, 0.7 ns before a clk edge, so a pulse rising at r holds the core in reset up to edge
    # k + 2 at r + 2.7. Each range is searched from its preferred place for one that keeps every 4 ns pulse
    # between two ring_clk edges, and is left out if there is none
    (_, first_rise), (second_fall, second_rise) = train_edges(pulses)
    ranges = [(-2.5, -4.5, -0.5),
              (1.5, 0.5, first_rise - 0.5),
              (first_rise + 0.5, first_rise + 0.5, first_rise + 1.5),
              (second_fall - 0.5, first_rise + 0.5, second_fall - 0.5),
              (second_fall + 1.5, second_fall + 0.5, second_rise - 0.5),
              (second_rise + 0.5, second_rise + 0.5, second_rise + 1.5),
              (second_rise + 12.5, second_rise + 3.5, second_rise + 40.5)]
    arrivals = []
    for preferred, low, high in ranges:
        low, high = min(low, high), max(low, high)
        candidates = sorted((low + step for step in range(int(high - low) + 1)),
                            key=lambda value: abs(value - preferred))
        chosen = next((value for value in candidates if all(
            math.floor((fall - value) / 10.0) == math.floor((rise - value) / 10.0)
            for (fall, rise), (width, gap) in zip(train_edges(pulses), pulses) if width == 4000)), None)
        if chosen is not None and chosen not in arrivals:
            arrivals.append(chosen)
    return arrivals


def reset_train_attempt(case, pulses, arrival, value, follow):
    # a SCRATCH write whose word 3 arrives at the given place in the train. The reads sent after it are
    # judged by where they arrive against the pulses, and the reads after the run find what was performed
    trigger = {"kind": 3, "train": pulses, "offset_ps": -round(arrival * 1000)}
    case.reset_train(2, pulses)
    case.write(2, TOP_TARGET, SCRATCH, value, trigger=trigger, check=CHECK_SCRATCH, reset_judged=True, may_error=True)
    for position in range(follow):
        case.read(2, TOP_TARGET, ACCESSES, check=CHECK_ACCESSES, reset_judged=True, may_error=True)
        case.read(2, TOP_TARGET, SCRATCH, check=CHECK_SCRATCH, reset_judged=True, may_error=True)
        case.read(2, TOP_TARGET, IDENTITY_REGISTER, reset_judged=True, may_error=True,
                  expect=ring_packet(RING_RESPONSE, 0, TOP_TARGET, IDENTITY_REGISTER, (case.tag + 1) & 0xFF,
                                     IDENTITY))
    case.train_wait(2, len(pulses))
    case.barrier(2, extra=60)
    case.read(2, TOP_TARGET, SCRATCH, check=CHECK_SCRATCH, reset_judged=True)
    case.read(2, TOP_TARGET, ACCESSES, check=CHECK_ACCESSES, reset_judged=True)
    case.barrier(2, extra=10)


def reset_hook(segment, fall):
    # the trace export is in reset from edge fall + 2, which a record entering the queue at
    # fall + 2 - TRACE_LATENCY just reaches
    def hook(record, outcome, flags):
        located = outcome.locate(record.produced)
        if located[0] == segment and located[1] >= fall + 3 - TRACE_LATENCY:
            flags["lost"] = True
    return hook


def powerup(seed):
    # ring_rst_n falls only as rst_n is released, so the ring node runs on its power-up state while the
    # core side leaves reset
    case = Builder("powerup", seed)
    case.powerup = POWERUP_RING_AT_RELEASE

    # no access is performed before the first request
    case.read(2, TOP_TARGET, ACCESSES, check=CHECK_ACCESSES)
    case.read(2, TOP_TARGET, SCRATCH, check=CHECK_SCRATCH)
    case.write(2, TOP_TARGET, SCRATCH, 0x0F1E_2D3C)
    case.read(2, TOP_TARGET, SCRATCH, check=CHECK_SCRATCH)
    case.read(2, TOP_TARGET, ACCESSES, check=CHECK_ACCESSES)
    case.setup()
    traffic(case, 10)
    case.barrier(300, extra=10, trace_quiet=40)
    case.read(2, TOP_TARGET, ACCESSES, check=CHECK_ACCESSES)
    case.barrier(2, extra=10)

    # both resets at once in operation, released core first, ring first and together
    for attempt, (core_width, ring_width) in enumerate(POWERUP_ORDERS):
        case.core_reset(2, delay_ps=300, width_ps=core_width, ring_width_ps=ring_width, wait=False)
        case.core_reset_wait(2)
        case.read(2, TOP_TARGET, ACCESSES, check=CHECK_ACCESSES, may_error=True)
        case.read(2, TOP_TARGET, SCRATCH, check=CHECK_SCRATCH, may_error=True)
        case.write(2, TOP_TARGET, SCRATCH, 0x5E00_0000 + attempt, may_error=True)
        case.read(2, TOP_TARGET, SCRATCH, check=CHECK_SCRATCH)
        case.read(2, TOP_TARGET, ACCESSES, check=CHECK_ACCESSES)
        case.setup()
        traffic(case, 10)
        case.barrier(300, extra=10, trace_quiet=40)

    # ring_rst_n falls 3 ns after word 3 of a write is sampled, before the ring node raises the request:
    # the write is not performed
    case.write(20, TOP_TARGET, SCRATCH, 0x7700_00FF, check=CHECK_NO_RESPONSE,
               trigger={"kind": 2, "word": 2, "ring_cycles": 0, "phase_ps": 3000, "width_ps": 35000})
    case.read(20, TOP_TARGET, SCRATCH, check=CHECK_SCRATCH)
    case.read(20, TOP_TARGET, ACCESSES, check=CHECK_ACCESSES)
    case.closing(40)
    return case


def traffic(case, start, count=6):
    for channel in range(8):
        entries = [(case.fresh_key(), case.transaction()) for _ in range(count)]
        for position, (k, item) in enumerate(entries):
            case.expect(start + 4 * position, channel, k, item)
            wrong = position == 2
            case.observe(start + 40 + 4 * position, channel, k, item, beats=case.beats(2) if wrong else None)


# widths of the core and ring reset pulses in ps, started together
POWERUP_ORDERS = ((4000, 35000), (60000, 35000), (35000, 35000))


def timeout_cap(seed, wrap_start=33300):
    case = Builder("timeout_cap", seed)
    case.setup(timeout=0xFFFF_FFFF)
    for channel in range(8):
        case.read(2, channel, TIMEOUT)
    case.barrier(2, extra=10)
    start = wrap_start
    fills = {}
    for channel in (0, 1):
        keys = fill_keys(case)
        fills[channel] = keys
        for position, k in enumerate(keys):
            case.expect(start + position, channel, k, case.transaction())
    for channel in range(2, 8):
        for position in range(64):
            case.expect(start + 2000 + position, channel, case.fresh_key(), case.transaction())

    # an older same-key entry is still the oldest just before it expires
    old_key = case.fresh_key()
    old_item = case.transaction()
    new_item = case.transaction()
    case.expect(start + 2100, 2, old_key, old_item)
    case.expect(start + 2100 + 30000, 2, old_key, new_item)
    case.observe(start + 2100 + 30100, 2, old_key, old_item)

    # after every entry of a full table has expired, a new entry of a key that was in it
    expired_all = start + 511 + 3 + 30721 + revisit_bound() + 400
    key = fills[0][-1]
    fresh = case.transaction()
    case.expect(expired_all, 0, key, fresh)
    case.observe(expired_all + 20, 0, key, fresh, beats=case.beats(2))
    case.record_hooks.append(cap_hook())
    case.closing(expired_all + 2400, quiet=200)
    return case


def cap_hook():
    def hook(record, outcome, flags):
        if record.kind == 2:
            flags["arrival_slack"] = 700
    return hook


RUNS = {
    "workload": workload,
    "ordering": ordering,
    "backpressure": backpressure,
    "rebuild": rebuild,
    "registers": registers,
    "framing": framing,
    "enable": enable,
    "trace_stall": trace_stall,
    "one_beat": one_beat,
    "resets": resets,
    "timeout_cap": timeout_cap,
    "powerup": powerup,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--seed", type=int, default=7)
    options = parser.parse_args()
    names = options.names or list(RUNS)
    failed = False
    for name in names:
        case = RUNS[name](options.seed)
        try:
            nominal, counts = finish(case, os.path.join(CASES, name))
        except CaseError as error:
            print(f"{name}: {error}", file=sys.stderr)
            failed = True
            continue
        print(f"{name}: {len(case.events)} events, records per channel {[counts[c] for c in range(8)]}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
