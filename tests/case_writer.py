import math
import os
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from scb_formats import (  # noqa: E402
    KIND_UNMATCHED, KIND_TIMEOUT, RING_READ, RING_WRITE, RECORD_TIME_MASK, ring_packet, exp_header, obs_header,
    revisit_bound, parse_ring_word0,
)
from scb_model import Timing, TopModel  # noqa: E402

# event types, as decoded by tb/scb_top_tb.sv
EVENT_OBS = 1
EVENT_EXP = 2
EVENT_RING = 3
EVENT_BARRIER = 4
EVENT_TRACE_READY = 5
EVENT_CORE_RESET = 6
EVENT_STATUS_HOLD = 7
EVENT_STATUS_CHANGE = 8
EVENT_MARK = 9
EVENT_END = 10
EVENT_PROBE = 11
EVENT_TEST_MODE = 12
EVENT_RESET_TRAIN = 13

# ring checks
CHECK_EXACT = 0
CHECK_EITHER = 1
CHECK_FORWARD = 2
CHECK_ACCESSES = 3
CHECK_SCRATCH = 4
CHECK_TIMESTAMP = 5
CHECK_BEAT_DROPS = 6
CHECK_RECORD_DROPS = 7
CHECK_NO_RESPONSE = 8
CHECK_TRIALS = 9

# probes: records of these keys are judged by the bench's own rules instead of the expected list
PROBE_REFILL = 1
PROBE_TRIPLE = 2
PROBE_ROUND_ROBIN = 3
PROBE_STALL = 4

# trace_ready modes
READY_LOW = 0
READY_HIGH = 1
READY_RANDOM = 2
READY_TOGGLE = 3

TRAIN_MAX = 8

# power-up orderings: both resets low from the start, or ring_rst_n low only from the release of rst_n
POWERUP_TOGETHER = 0
POWERUP_RING_AT_RELEASE = 1

# status signals
SIGNAL = {"enabled": 0, "rebuild": 1, "backpressure": 2, "log_full": 3, "dropped": 4, "exp_ready": 5}

# time modes of expected records
TIME_NONE = 0
TIME_EXACT = 1
TIME_INSERT = 3

# insert write modes
WRITE_CHAIN = 0
WRITE_UNKNOWN = 1
WRITE_NONE = 2

TIMEOUT_ARRIVAL_SLACK = 64
# the first ring request after a core reset starts no earlier than this in the model, so that its
# effect lies beyond the window in which the ring side may still answer with the error flag
RING_AFTER_RESET = 30
RECORD_BITS = 576

VARIANTS = [
    Timing(),
    Timing(timeout_placement="min", front_capacity=2, ring_effect=30, ring_done=90),
    Timing(check_late=True, timeout_placement="max", front_capacity=5, ring_effect=110, ring_done=260),
]


@dataclass
class Event:
    segment: int
    rel: int
    kind: int
    channel: int = 0
    fields: dict = field(default_factory=dict)


class Scenario:
    def __init__(self, name):
        self.name = name
        self.events = []
        self.pending = []
        self.segment = 0
        self.insert_counts = [0] * 8
        self.tag = 0
        self.record_hooks = []
        # (channel, key) whose records the bench judges by a probe
        self.probe_keys = set()
        # (channel, insert number) whose acceptance depends on the design's timing
        self.loose_inserts = set()
        # power-up ordering, read by the bench from the count line of events.hex
        self.powerup = POWERUP_TOGETHER

    def add(self, rel, kind, channel=0, **fields):
        # a segment starts at an edge the bench learns only once it has passed
        assert rel >= 2, (self.name, rel, kind)
        event = Event(self.segment, rel, kind, channel, fields)
        self.pending.append(event)
        return event

    def flush(self):
        ordered = sorted(self.pending, key=lambda event: event.rel)
        for event in ordered:
            if event.kind == EVENT_EXP:
                event.fields["number"] = self.insert_counts[event.channel]
                if event.fields.get("deadline") is not None or event.fields.get("once"):
                    self.loose_inserts.add((event.channel, event.fields["number"]))
                self.insert_counts[event.channel] += 1
        self.events += ordered
        self.pending = []

    def close_segment(self, rel, kind, **fields):
        last = max((event.rel for event in self.pending), default=2)
        assert rel >= last, (self.name, "segment closed before its last event", rel, last)
        self.add(rel, kind, **fields)
        self.flush()
        self.segment += 1

    # stimulus

    def insert(self, rel, channel, key, signature, resp=0, length=2, direction=1, reserved=0, deadline=None,
               once=False, either=False, trial=False):
        # with a deadline the insert is withdrawn if it is not taken by then; a once insert must give
        # exactly one timeout record and nothing else; an either insert gives one timeout record if its
        # lookup is decided after the channel is disabled, and none if before. A trial insert is judged
        # by the bench against the next disable of its channel, from the edges at which its first
        # response was driven, and a second response of its key must match only an entry left live
        if once or either or trial:
            self.probe_keys.add((channel, key))
        return self.add(rel, EVENT_EXP, channel, header=exp_header(key, resp, length, direction, reserved),
                        signature=signature, number=None, deadline=deadline, once=once, either=either, trial=trial)

    def beat(self, rel, channel, key, beat, resp=0, direction=1, first=0, last=0, reserved=0, anchor=None):
        # an anchored beat (channel, keys, offset) is driven offset edges after the record of one anchor key
        # is taken, or after the record of the second key by the spacing of the two
        self.add(rel, EVENT_OBS, channel, header=obs_header(key, resp, direction, first, last, reserved), beat=beat,
                 anchor=anchor)

    def probe(self, rel, kind, channel, keys, **fields):
        for key in keys:
            if kind == PROBE_REFILL:
                self.probe_keys.add((channel, key))
        self.add(rel, EVENT_PROBE, channel, probe=kind, keys=keys, **fields)

    def response(self, rel, channel, key, beats, resp=0, direction=1, first=True, last=True):
        for position, beat in enumerate(beats):
            self.beat(rel + position, channel, key, beat, resp, direction,
                      first=int(first and position == 0), last=int(last and position == len(beats) - 1))
        return rel + len(beats)

    def ring(self, rel, kind, target, index, data=0, hops=0, check=CHECK_EXACT, **options):
        self.tag = (self.tag + 1) & 0xFF
        words = ring_packet(kind, hops, target, index, self.tag, data)
        return self.add(rel, EVENT_RING, 0, words=words, check=check, **options)

    def write(self, rel, target, index, data, **options):
        return self.ring(rel, RING_WRITE, target, index, data, **options)

    def read(self, rel, target, index, **options):
        return self.ring(rel, RING_READ, target, index, **options)

    def barrier(self, rel, extra=20, ring=True, exp=True, trace_quiet=0):
        self.close_segment(rel, EVENT_BARRIER, extra=extra, ring=ring, exp=exp, trace_quiet=trace_quiet)

    def core_reset(self, rel, delay_ps=300, width_ps=10000, triggered=False, wait=True, ring_width_ps=0):
        # without wait the pulse starts and the segment goes on until core_reset_wait; with ring_width_ps a
        # ring reset pulse starts at the same time
        if wait:
            self.close_segment(rel, EVENT_CORE_RESET, delay_ps=delay_ps, width_ps=width_ps, triggered=triggered,
                               ring_width_ps=ring_width_ps)
        else:
            self.add(rel, EVENT_CORE_RESET, delay_ps=delay_ps, width_ps=width_ps, pulse_only=True,
                     ring_width_ps=ring_width_ps)

    def core_reset_wait(self, rel):
        self.close_segment(rel, EVENT_CORE_RESET, triggered=True, follows_pulse=True)

    def reset_train(self, rel, pulses):
        # pulses of (width_ps, gap_ps), started by the next ring request whose trigger is of kind 3
        assert 0 < len(pulses) <= TRAIN_MAX
        self.add(rel, EVENT_RESET_TRAIN, pulses=pulses)

    def train_wait(self, rel, count):
        self.close_segment(rel, EVENT_CORE_RESET, triggered=True, count=count)

    def test_mode(self, rel, value):
        self.add(rel, EVENT_TEST_MODE, value=value)

    def trace_ready(self, rel, mode, threshold=0, seed=1):
        self.add(rel, EVENT_TRACE_READY, mode=mode, threshold=threshold, seed=seed)

    def status_hold(self, rel, channel, signal, value, until):
        self.add(rel, EVENT_STATUS_HOLD, channel, signal=SIGNAL[signal], value=value, low=0, until=until)

    def status_snapshot(self, rel, until, skip=()):
        # every status output of every channel held at the model's value through [rel, until]
        for channel in range(8):
            for signal in ("enabled", "rebuild", "backpressure", "log_full", "dropped"):
                if (channel, signal) not in skip:
                    self.add(rel, EVENT_STATUS_HOLD, channel, signal=SIGNAL[signal], value=None, low=0,
                             until=until, snapshot=signal)

    def status_change(self, rel, channel, signal, value, until, after=None, low=0):
        # with after, the window is [low, until] edges after that signal's own recorded change
        self.add(rel, EVENT_STATUS_CHANGE, channel, signal=SIGNAL[signal], value=value, low=low, until=until,
                 reference=0 if after is None else SIGNAL[after] + 1)

    def mark(self, rel, start, what=7):
        self.add(rel, EVENT_MARK, start=int(start), what=what)

    def end(self, rel, drain=3000, watchdog=20000):
        self.close_segment(rel, EVENT_END, drain=drain, watchdog=watchdog)


def fields_of(event):
    return parse_ring_word0(event.fields["words"][0])


def reset_fall(rel, delay_ps):
    # first edge that sees rst_n low, for a pulse started delay_ps after the negedge before edge rel
    return math.floor(rel - 0.5 + delay_ps / 1000.0) + 1


def reset_release(rel, delay_ps, width_ps):
    # first edge that sees rst_n high
    return reset_fall(rel, delay_ps + width_ps)


class Outcome:
    def __init__(self):
        self.bases = {0: 0}
        self.ring = {}
        self.status_values = {}
        self.top = None
        self.end_edge = None

    def locate(self, edge):
        segment = max(number for number, base in self.bases.items() if base <= edge)
        return segment, edge - self.bases[segment]


def simulate(scenario, timing):
    outcome = Outcome()
    top = TopModel(timing)
    outcome.top = top
    top.reset(-10, 0)
    ring_free = RING_AFTER_RESET
    last_ring = (0, {})
    last_train = None
    pending_release = None
    inserts = {}
    for position, event in enumerate(scenario.events):
        base = outcome.bases[event.segment]
        edge = base + event.rel
        top.advance(edge)
        kind = event.kind
        fields = event.fields
        if kind == EVENT_OBS:
            top.channels[event.channel].beat(edge, fields["header"], fields["beat"])
        elif kind == EVENT_EXP:
            deadline = None if fields.get("deadline") is None else base + fields["deadline"]
            insert = top.channels[event.channel].offer(edge, fields["header"], fields["signature"], deadline)
            assert insert.number == fields["number"]
            inserts[(event.channel, insert.number)] = insert
        elif kind == EVENT_RING and (fields.get("words_sent", 4) < 4 or fields.get("overlap")):
            # a packet cut short or sent while the node holds an access is never performed
            words = fields["words"][:fields.get("words_sent", 4)]
            if fields["check"] == CHECK_FORWARD:
                head = parse_ring_word0(words[0])
                forwarded = list(words)
                if head["kind"] in (RING_WRITE, RING_READ):
                    forwarded[0] = words[0] - (1 << 10)
                outcome.ring[position] = ("forward", forwarded + [0] * (4 - len(forwarded)), None, edge)
        elif kind == EVENT_RING:
            start = max(edge, ring_free)
            last_ring = (start, fields.get("trigger", {}))
            if last_ring[1].get("kind") == 3:
                last_train = last_ring
            effect = start + timing.ring_effect
            ring_free = start + timing.ring_done

            def reply(result, words, meta, position=position, effect=effect):
                outcome.ring[position] = (result, words, meta, effect)

            top.ring_request(fields["words"], effect, reply)
        elif kind == EVENT_STATUS_HOLD and fields.get("snapshot"):
            channel_model = top.channels[event.channel]
            bits = channel_model.status_bits(edge)
            bits["log_full"] = 0
            outcome.status_values[position] = bits[fields["snapshot"]]
        elif kind == EVENT_BARRIER:
            new_base = max(edge, ring_free if fields["ring"] else 0) + fields["extra"]
            top.advance(new_base)
            outcome.bases[event.segment + 1] = new_base
        elif kind == EVENT_CORE_RESET and fields.get("pulse_only"):
            fall = base + reset_fall(event.rel, fields["delay_ps"])
            release = base + reset_release(event.rel, fields["delay_ps"], fields["width_ps"])
            top.reset(fall, release)
            pending_release = release
            ring_free = max(ring_free, release + RING_AFTER_RESET)
        elif kind == EVENT_CORE_RESET and fields.get("follows_pulse"):
            top.advance(pending_release)
            outcome.bases[event.segment + 1] = pending_release
        elif kind == EVENT_CORE_RESET:
            if fields.get("triggered") and fields.get("count"):
                # a train placed against word 3 of its request, which may be held back for it
                start, trigger = last_train
                offset = trigger["offset_ps"] / 1000.0
                hold = max(0, math.ceil((1.0 - 35.0 - offset) / 10.0))
                fall = start + 35 + 10 * hold + math.floor(offset)
                release = fall + math.ceil(sum(width + gap for width, gap in trigger["train"]) / 1000.0) + 1
            elif fields.get("triggered"):
                # a pulse started from the ring side: its place in core edges is an estimate
                start, trigger = last_ring
                fall = start + 10 * (4 + trigger.get("ring_cycles", 0)) + 5
                release = fall + math.ceil(trigger.get("width_ps", 4000) / 1000.0) + 1
            else:
                fall = base + reset_fall(event.rel, fields["delay_ps"])
                release = base + reset_release(event.rel, fields["delay_ps"], fields["width_ps"])
            top.reset(fall, release)
            top.advance(release)
            outcome.bases[event.segment + 1] = release
            ring_free = max(ring_free, release + RING_AFTER_RESET)
        elif kind == EVENT_END:
            outcome.end_edge = edge
            top.advance(edge + fields["drain"])
    outcome.inserts = inserts
    return outcome


def write_rule(channel_model, outcome, loose=()):
    # how the bench can rebuild each insert's write edge from its own accept edges
    rules = {}
    previous = None
    epoch_start = 0
    resets = sorted(edge for edge in outcome.bases.values())
    for insert in channel_model.inserts:
        if (channel_model.number, insert.number) in loose:
            rules[insert.number] = (WRITE_UNKNOWN, None)
            previous = (WRITE_UNKNOWN, insert.write_edge if insert.write_edge is not None else insert.offer_edge)
            continue
        if insert.fate != "written":
            rules[insert.number] = (WRITE_NONE, None)
            continue
        accept = insert.accept_edge
        write = insert.write_edge
        if previous is not None and previous[1] < epoch_start:
            previous = None
        lower = accept + 3
        if previous is not None and previous[1] + 1 > lower:
            lower = previous[1] + 1
            inherited = previous[0]
        else:
            inherited = WRITE_CHAIN
        if write == lower and inherited == WRITE_CHAIN:
            rule = (WRITE_CHAIN, None)
        elif write > lower and insert.freed_by == "lookup" and insert.freed_edge + 1 == write:
            rule = (WRITE_CHAIN, outcome.locate(write))
        else:
            rule = (WRITE_UNKNOWN, None)
        rules[insert.number] = rule
        previous = (rule[0], write)
    return rules


def accept_exact(channel_model):
    return {insert.number: insert.accept_edge is not None and insert.accept_edge == insert.offer_edge
            for insert in channel_model.inserts}


def record_key(record, outcome):
    entry = [record.content()]
    if record.kind == KIND_UNMATCHED and not record.framing:
        entry.append(outcome.locate(record.produced))
    return tuple(entry)


class CaseError(Exception):
    pass


def record_flags(scenario, record, outcome):
    flags = {}
    for hook in scenario.record_hooks:
        hook(record, outcome, flags)
    return flags


def settled(scenario, record, outcome):
    # lost_ok records may or may not be seen, lost ones must never be
    flags = record_flags(scenario, record, outcome)
    return flags.get("lost_ok", False) or flags.get("lost", False)


def compare_variants(scenario, outcomes):
    nominal = outcomes[0]

    def kept(outcome, channel):
        return sorted(record_key(r, outcome) for r in outcome.top.channels[channel].records
                      if not settled(scenario, r, outcome) and (channel, r.key) not in scenario.probe_keys)

    for variant, outcome in enumerate(outcomes[1:], start=1):
        for channel in range(8):
            first = kept(nominal, channel)
            other = kept(outcome, channel)
            if first != other:
                missing = [r for r in first if r not in other][:3]
                extra = [r for r in other if r not in first][:3]
                raise CaseError(f"{scenario.name}: channel {channel} records depend on timing "
                                f"(variant {variant}): nominal only {missing}, variant only {extra}")
            first_fates = [i.fate for i in nominal.top.channels[channel].inserts
                           if (channel, i.number) not in scenario.loose_inserts]
            other_fates = [i.fate for i in outcome.top.channels[channel].inserts
                           if (channel, i.number) not in scenario.loose_inserts]
            if first_fates != other_fates:
                raise CaseError(f"{scenario.name}: channel {channel} insert fates depend on timing")
        for position, event in enumerate(scenario.events):
            if event.kind != EVENT_RING or event.fields["check"] not in (CHECK_EXACT,):
                continue
            if event.fields.get("expect") is not None:
                continue
            a = nominal.ring.get(position)
            b = outcome.ring.get(position)
            if a is not None and a[2] == "timestamp":
                continue
            if a is None or b is None or a[:2] != b[:2]:
                raise CaseError(f"{scenario.name}: ring access {position} ({event.segment}, {event.rel}) "
                                f"depends on timing: {a and a[:2]} against {b and b[:2]}")


def build_groups(records, outcome):
    # records of one channel in queue order; overlapping production windows share a group
    def position(edge):
        return outcome.locate(edge)

    # a record of a known edge sits at (edge, priority); a window spans every priority of its edges
    def span(record):
        exact = record.window[0] == record.window[1]
        return ((position(record.window[0]), record.priority if exact else 0),
                (position(record.window[1]), record.priority if exact else 2))

    ordered = sorted(records, key=lambda r: (span(r)[0], r.sequence))
    groups = []
    group = -1
    reach = None
    for record in ordered:
        low, high = span(record)
        if reach is None or low > reach:
            group += 1
            reach = high
        else:
            reach = max(reach, high)
        groups.append((record, group))
    return groups


def pack(fields):
    value = 0
    for (low, width), data in fields:
        assert 0 <= data < (1 << width), (low, width, data)
        value |= data << low
    return value


def hex_line(value, bits=512):
    return format(value, "0{}x".format(bits // 4))


def encode_event(event):
    f = event.fields
    common = [((0, 32), event.rel), ((32, 8), event.kind), ((40, 8), event.channel)]
    kind = event.kind
    if kind == EVENT_OBS:
        body = [((128, 64), f["header"]), ((192, 128), f["beat"])]
        if f.get("anchor") is not None:
            anchor_channel, anchor_keys, offset = f["anchor"]
            body += [((48, 1), 1), ((64, 32), offset & 0xFFFFFFFF), ((320, 52), anchor_keys[0]),
                     ((384, 52), anchor_keys[-1]), ((440, 3), anchor_channel), ((443, 1), int(len(anchor_keys) == 2))]
    elif kind == EVENT_EXP:
        free_segment, free_rel = f.get("free") or (0, 0)
        body = [((48, 16), int(f.get("exact", False))), ((64, 32), f["number"]), ((96, 32), free_rel),
                ((320, 72), f["header"]), ((392, 32), f["signature"]), ((448, 16), free_segment),
                ((464, 8), f.get("mode", WRITE_CHAIN)), ((472, 1), int(f.get("free") is not None)),
                ((473, 1), int(bool(f.get("once")))), ((474, 1), int(f.get("deadline") is not None)),
                ((475, 1), int(bool(f.get("either")))), ((476, 1), int(bool(f.get("trial")))),
                ((480, 32), f.get("deadline") or 0)]
    elif kind == EVENT_RING:
        words = f["words"]
        expected = f.get("expected_words", [0, 0, 0, 0])
        trigger = f.get("trigger", {})
        body = [((48, 16), f["check"]), ((64, 32), f.get("alternative", 0)), ((96, 32), f.get("base", 0)),
                ((128, 64), sum(w << (16 * i) for i, w in enumerate(words))),
                ((192, 64), sum(w << (16 * i) for i, w in enumerate(expected))),
                ((256, 1), int(f.get("may_error", False) or f.get("delayed", False))),
                ((257, 1), int(f.get("world_write", False))),
                ((264, 8), f.get("channel_ref", 0)),
                ((272, 32), f.get("beats_from", 0)), ((304, 16), f.get("beats_segment", 0)),
                ((320, 32), f.get("beats_to", 0)),
                ((352, 2), trigger.get("kind", 0)), ((354, 3), trigger.get("word", 3)),
                ((360, 8), trigger.get("ring_cycles", 0)), ((368, 16), trigger.get("phase_ps", 0)),
                ((384, 32), (trigger.get("offset_ps", 0) if trigger.get("kind") == 3 else trigger.get("width_ps", 0))
                 & 0xFFFFFFFF), ((416, 16), f.get("deadline_segment", 0)),
                ((432, 32), f.get("deadline", 0)), ((464, 3), f.get("words_sent", 4) & 3),
                ((467, 1), int(bool(f.get("overlap")))), ((468, 1), int(bool(f.get("reset_judged"))))]
    elif kind == EVENT_BARRIER:
        body = [((48, 16), int(f["ring"]) | int(f["exp"]) << 1), ((64, 32), f["trace_quiet"]),
                ((96, 32), f["extra"])]
    elif kind == EVENT_TRACE_READY:
        body = [((48, 16), f["mode"]), ((64, 32), f["threshold"]), ((96, 32), f["seed"])]
    elif kind == EVENT_CORE_RESET:
        body = [((48, 1), int(f.get("triggered", False))), ((49, 1), int(f.get("pulse_only", False))),
                ((56, 8), f.get("count", 0)),
                ((64, 32), f.get("delay_ps", 0)), ((96, 32), f.get("width_ps", 0)),
                ((128, 32), f.get("ring_width_ps", 0)), ((160, 32), f.get("delay_ps", 0))]
    elif kind in (EVENT_STATUS_HOLD, EVENT_STATUS_CHANGE):
        body = [((48, 4), f["signal"]), ((52, 4), f.get("reference", 0)), ((56, 1), f["value"]),
                ((64, 32), f["low"]), ((96, 32), f["until"])]
    elif kind == EVENT_MARK:
        body = [((48, 16), f["start"]), ((64, 32), f["what"])]
    elif kind == EVENT_END:
        body = [((64, 32), f["watchdog"])]
    elif kind == EVENT_TEST_MODE:
        body = [((48, 16), f["value"])]
    elif kind == EVENT_RESET_TRAIN:
        body = [((48, 16), len(f["pulses"]))] + [
            field for position, (width, gap) in enumerate(f["pulses"])
            for field in (((128 + 32 * position, 16), width), ((144 + 32 * position, 16), gap))]
    elif kind == EVENT_PROBE and f["probe"] == PROBE_REFILL:
        body = [((48, 8), PROBE_REFILL), ((64, 32), f["timeout"]), ((128, 52), f["keys"][0]),
                ((192, 16), f["first"].fields["number"]), ((208, 16), f["refill"].fields["number"]),
                ((224, 32), f["first_signature"]), ((256, 32), f["refill_signature"]),
                ((288, 2), f["resp"]), ((290, 8), f["length"]), ((298, 1), f["direction"])]
    elif kind == EVENT_PROBE and f["probe"] == PROBE_ROUND_ROBIN:
        body = [((48, 8), PROBE_ROUND_ROBIN)] + [((128 + 8 * channel, 8), count)
                                                 for channel, count in enumerate(f["counts"])]
    elif kind == EVENT_PROBE and f["probe"] == PROBE_STALL:
        body = [((48, 8), PROBE_STALL), ((56, 1), int(f["rate"]))] + [((128 + 16 * channel, 16), count)
                                                                       for channel, count in enumerate(f["counts"])]
    elif kind == EVENT_PROBE and f["probe"] == PROBE_TRIPLE:
        body = [((48, 8), PROBE_TRIPLE)] + [((128 + 64 * position, 52), key) for position, key in enumerate(f["keys"])]
    else:
        raise ValueError(kind)
    return pack(common + body)


def encode_record(record, group, outcome, flags):
    value = record.value()
    mask = (1 << 128) - 1
    time_mode = TIME_NONE
    segment = low = high = 0
    if record.kind == KIND_UNMATCHED and not record.framing:
        time_mode = TIME_EXACT
        segment, low = outcome.locate(record.produced)
        high = low
    elif record.kind == KIND_UNMATCHED:
        time_mode = TIME_EXACT
        segment, low = outcome.locate(record.produced)
        high = low
    else:
        time_mode = TIME_INSERT
    mask &= ~RECORD_TIME_MASK
    arrival_low = arrival_high = 0
    timeout_check = 0
    if record.kind == KIND_TIMEOUT and not flags.get("no_arrival_check"):
        timeout_check = 1
        arrival_low = record.timeout + 1
        arrival_high = record.timeout + 1 + revisit_bound() + flags.get("arrival_slack", TIMEOUT_ARRIVAL_SLACK)
    origin_segment = origin_rel = 0
    origin_valid = 0
    if record.kind == KIND_UNMATCHED and not record.framing:
        origin_segment, origin_rel = outcome.locate(record.origin)
        origin_valid = 1
    return pack([((0, 128), value), ((128, 128), mask), ((256, 3), record.channel), ((264, 16), group),
                 ((280, 1), int(flags.get("droppable", False))), ((281, 1), int(flags.get("lost_ok", False))),
                 ((282, 1), timeout_check), ((284, 4), time_mode), ((288, 16), segment), ((304, 32), low),
                 ((336, 32), high), ((368, 16), record.insert_number or 0), ((384, 32), arrival_low),
                 ((416, 32), arrival_high), ((448, 16), origin_segment), ((464, 32), origin_rel),
                 ((496, 1), origin_valid), ((500, 12), outcome.locate(record.window[0])[0]),
                 ((512, 32), outcome.locate(record.window[0])[1]), ((544, 8), flags.get("cluster", 0)),
                 ((552, 16), flags.get("spread", 0)), ((568, 8), min(record.window[1] - record.window[0], 255))])


def finish(scenario, out_dir, generator="tests/gen_cases.py", variants=VARIANTS):
    outcomes = [simulate(scenario, timing) for timing in variants]
    compare_variants(scenario, outcomes)
    nominal = outcomes[0]

    # inserts: exact accepts and write rules must hold in every variant
    exact = {}
    rules = {}
    for channel in range(8):
        exact_sets = [accept_exact(o.top.channels[channel]) for o in outcomes]
        rule_sets = [write_rule(o.top.channels[channel], o, scenario.loose_inserts) for o in outcomes]
        for number in range(scenario.insert_counts[channel]):
            exact[(channel, number)] = all(s[number] for s in exact_sets)
            modes = {s[number] for s in rule_sets}
            rules[(channel, number)] = modes.pop() if len(modes) == 1 else (WRITE_UNKNOWN, None)

    for event in scenario.events:
        if event.kind == EVENT_EXP:
            key = (event.channel, event.fields["number"])
            event.fields["exact"] = exact[key]
            mode, free = rules[key]
            event.fields["mode"] = mode
            event.fields["free"] = free

    for position, event in enumerate(scenario.events):
        if event.kind == EVENT_STATUS_HOLD and event.fields.get("snapshot"):
            values = {o.status_values[position] for o in outcomes}
            if len(values) != 1:
                raise CaseError(f"{scenario.name}: status {event.fields['snapshot']} of channel {event.channel} "
                                f"depends on timing")
            event.fields["value"] = values.pop()

    # ring expectations from the nominal run
    for position, event in enumerate(scenario.events):
        if event.kind != EVENT_RING:
            continue
        f = event.fields
        if f.get("expect") is not None:
            f["expected_words"] = f["expect"]
            continue
        result = nominal.ring.get(position)
        if f["check"] in (CHECK_EXACT, CHECK_EITHER, CHECK_FORWARD, CHECK_BEAT_DROPS, CHECK_RECORD_DROPS):
            if result is None:
                raise CaseError(f"{scenario.name}: ring access {position} got no reply in the model")
            f["expected_words"] = result[1]
            words = fields_of(event)
            if words["kind"] == RING_READ and words["target"] < 8 and words["index"] == 4 and f["check"] == CHECK_EXACT:
                channel_model = nominal.top.channels[words["target"]]
                recent = [r for r in channel_model.records if result[3] - 400 <= r.produced <= result[3]]
                if recent or f.get("log_unknown"):
                    value = (result[1][2] << 16) | result[1][3]
                    f["check"] = CHECK_EITHER
                    f["alternative"] = value ^ 0x10
            if f["check"] in (CHECK_BEAT_DROPS, CHECK_RECORD_DROPS):
                f["base"] = f.get("base", 0)
            if result[2] == "timestamp":
                f["check"] = CHECK_TIMESTAMP

    # a window that runs into the next segment would be placed by a barrier time that only the bench knows
    for channel in range(8):
        for record in nominal.top.channels[channel].records:
            if settled(scenario, record, nominal) or (channel, record.key) in scenario.probe_keys:
                continue
            if nominal.locate(record.window[0])[0] != nominal.locate(record.window[1])[0]:
                raise CaseError(f"{scenario.name}: channel {channel} record of key {record.key:013x} has a "
                                f"window {record.window} that crosses a segment boundary")

    # records
    record_lines = []
    per_channel = {}
    for channel in range(8):
        records = [r for r in nominal.top.channels[channel].records
                   if (channel, r.key) not in scenario.probe_keys and not record_flags(scenario, r, nominal).get("lost")]
        for record, group in build_groups(records, nominal):
            flags = record_flags(scenario, record, nominal)
            record_lines.append(hex_line(encode_record(record, group, nominal, flags), RECORD_BITS))
        per_channel[channel] = len(records)

    os.makedirs(out_dir, exist_ok=True)
    header = f"// generated by {generator} from model/scb_model.py; do not edit\n"
    with open(os.path.join(out_dir, "events.hex"), "w") as handle:
        handle.write(header)
        handle.write(hex_line(len(scenario.events) | scenario.powerup << 32) + "\n")
        for event in scenario.events:
            handle.write(hex_line(encode_event(event)) + "\n")
    with open(os.path.join(out_dir, "records.hex"), "w") as handle:
        handle.write(header)
        handle.write(hex_line(len(record_lines), RECORD_BITS) + "\n")
        for line in record_lines:
            handle.write(line + "\n")
    return nominal, per_channel

