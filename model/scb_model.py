from dataclasses import dataclass

from scb_formats import (
    NUM_BANKS, BANK_DEPTH, DEFAULT_POLYNOMIAL, DEFAULT_TIMEOUT, REBUILD_CYCLES, IDENTITY, TOP_RESET_DELAY,
    CHANNEL_RESET_DELAY,
    KIND_MISMATCH, KIND_UNMATCHED, KIND_TIMEOUT, CONTROL, COMMAND, POLYNOMIAL, TIMEOUT, STATUS,
    INSERTS, MATCHES, MISMATCHES, UNMATCHED, TIMEOUTS, BEAT_DROPS, RECORD_DROPS, DISCARDS, COUNTERS,
    IDENTITY_REGISTER, TIMESTAMP_REGISTER, SCRATCH, ACCESSES, RING_WRITE, RING_READ, RING_RESPONSE,
    TOP_TARGET, bank_indices, signature_update, parse_exp_header, parse_obs_header, pack_record,
    clamp_timeout, revisit_bound, ring_packet, parse_ring_word0,
)

PRIORITY_CHECK = 0
PRIORITY_LOOKUP = 1
PRIORITY_FRAMING = 2


@dataclass
class Timing:
    # a check of a truncated response at the late end of its window
    check_late: bool = False
    # "min", "max" or "spread": where in its window a timeout is decided
    timeout_placement: str = "spread"
    # expected-stream buffering ahead of I1 (top slice and skid buffer)
    front_capacity: int = 3
    # edges between a register access leaving the ring node and its effect, and ring round trip
    ring_effect: int = 60
    ring_done: int = 150


@dataclass
class Entry:
    key: int
    signature: int
    resp: int
    length: int
    direction: int
    write_edge: int
    insert_number: int
    bank: int
    index: int
    timeout_edge: int = None


@dataclass
class Insert:
    number: int
    header: int
    signature: int
    offer_edge: int
    deadline: int = None
    accept_edge: int = None
    i1_edge: int = None
    i2_edge: int = None
    write_edge: int = None
    fate: str = "pending"      # pending, written, discarded, lost, withdrawn
    entry: Entry = None
    freed_by: str = None
    freed_edge: int = None

    @property
    def fields(self):
        return parse_exp_header(self.header)


@dataclass
class Record:
    channel: int
    kind: int
    produced: int
    priority: int
    window: tuple
    sig_bad: int = 0
    resp_bad: int = 0
    len_bad: int = 0
    framing: int = 0
    time: int = 0
    signature: int = 0
    count: int = 0
    resp: int = 0
    direction: int = 0
    key: int = 0
    insert_number: int = None   # the entry's insert, for kinds 0 and 2
    origin: int = None          # edge of the first beat, kind 1
    time_window: tuple = None   # framing records: allowed decision edges
    timeout: int = None         # TIMEOUT in force, kind 2
    sequence: int = 0

    def value(self, channel_field=True):
        return pack_record(self.kind, self.sig_bad, self.resp_bad, self.len_bad, self.framing,
                           self.channel if channel_field else 0, self.time, self.signature, self.count,
                           self.resp, self.direction, self.key)

    def content(self):
        # identity without the time field, for comparing timing variants
        return (self.kind, self.sig_bad, self.resp_bad, self.len_bad, self.framing, self.signature,
                self.count, self.resp, self.direction, self.key, self.insert_number)


@dataclass
class Response:
    first_edge: int
    key: int
    mode: str                   # lookup, framing
    first_resp: int = 0
    first_direction: int = 0
    result: object = None       # None while the lookup is pending, then Entry or "unmatched"
    count: int = 0
    signature: int = 0xFFFFFFFF
    resp: int = 0
    direction: int = 0
    closed: bool = False
    close_edge: int = None
    last_beat_edge: int = None
    truncated: bool = False
    discarded: bool = False


class ChannelModel:
    def __init__(self, number, timing, num_banks=NUM_BANKS):
        self.number = number
        self.timing = timing
        self.num_banks = num_banks
        self.inputs = {}
        self.records = []
        self.inserts = []
        self.edge = -1000
        self.log_empty = 1
        self.reset_state(-1000)

    def reset_state(self, edge):
        self.enable = 0
        self.enable_since = edge
        self.rebuild_start = edge
        self.rebuild_end = edge
        self.polynomial = DEFAULT_POLYNOMIAL
        self.timeout = DEFAULT_TIMEOUT
        self.banks = [[None] * BANK_DEPTH for _ in range(self.num_banks)]
        self.pipeline = []
        self.offered = []
        self.counters = {index: 0 for index in COUNTERS}
        self.response = None
        self.last_first_edge = None
        self.lookups = {}
        self.framings = {}
        self.checks = []
        self.timeouts = {}
        self.ready_from = edge
        self.in_reset = False
        self.cleared = {}

    # stimulus

    def push(self, edge, item):
        self.inputs.setdefault(edge, []).append(item)

    def offer(self, edge, header, signature, deadline=None):
        number = len(self.inserts)
        insert = Insert(number, header, signature, edge, deadline)
        self.inserts.append(insert)
        self.push(edge, ("offer", insert))
        return insert

    def beat(self, edge, header, beat):
        # the top's port register puts the beat at the channel's ports one edge later
        self.push(edge + 1, ("beat", header, beat, edge))

    def register(self, edge, write, index, data, reply):
        self.push(edge, ("register", write, index, data, reply))

    def reset(self, fall_edge, release_edge):
        # edges at the pins: the first that sees rst_n low, and the first that sees it high
        assert fall_edge + CHANNEL_RESET_DELAY > self.edge, (fall_edge, self.edge)
        self.push(fall_edge + CHANNEL_RESET_DELAY, ("reset", release_edge))

    # derived state

    def rebuilding(self, edge):
        # in the cycle after this edge
        return self.rebuild_start <= edge < self.rebuild_end

    def effective(self, edge):
        return bool(self.enable) and not self.rebuilding(edge)

    def live_entries(self):
        for bank in range(self.num_banks):
            for index in range(BANK_DEPTH):
                entry = self.banks[bank][index]
                if entry is not None:
                    yield entry

    def occupancy_after(self, edge):
        return sum(1 for insert in self.pipeline
                   if insert.accept_edge is not None and insert.accept_edge <= edge
                   and (insert.i1_edge is None or insert.i1_edge > edge))

    def status_bits(self, edge):
        # the skid buffer is full once two inserts wait behind a held I2
        behind = sum(1 for insert in self.pipeline if insert.i2_edge is None and insert.accept_edge < edge)
        in_i2 = any(insert.i2_edge is not None for insert in self.pipeline)
        held = in_i2 or not self.effective(edge)
        backpressure = int(held and behind >= 2)
        open_response = int(self.response is not None and not self.response.closed)
        return {"enabled": int(self.effective(edge)), "rebuild": int(self.rebuilding(edge)),
                "backpressure": backpressure, "response_open": open_response,
                "dropped": int(self.counters[BEAT_DROPS] != 0 or self.counters[DISCARDS] != 0
                               or self.counters[RECORD_DROPS] != 0)}

    # activity

    def next_edge(self, limit):
        candidates = [edge for edge in self.inputs if edge < limit]
        candidates += [edge for edge in self.lookups if edge < limit]
        candidates += [edge for edge in self.framings if edge < limit]
        candidates += [check[0] for check in self.checks if check[0] < limit]
        candidates += [edge for edge in self.timeouts if edge < limit]
        if self.pipeline or any(insert.accept_edge is None for insert in self.offered):
            candidates.append(self.edge + 1)
        candidates = [edge for edge in candidates if edge > self.edge]
        return min(candidates) if candidates else None

    def advance(self, limit):
        while True:
            edge = self.next_edge(limit)
            if edge is None or edge >= limit:
                break
            self.process(edge)
        self.edge = max(self.edge, limit - 1)

    def produce(self, edge, priority, window, **fields):
        record = Record(channel=self.number, produced=edge, priority=priority, window=window, **fields)
        record.sequence = len(self.records)
        self.records.append(record)
        return record

    def process(self, edge):
        self.edge = edge
        inputs = self.inputs.pop(edge, [])

        for item in inputs:
            if item[0] == "reset":
                self.apply_reset(edge, item[1])
        if self.in_reset:
            if edge >= self.release_edge + CHANNEL_RESET_DELAY:
                self.in_reset = False
            else:
                for item in inputs:
                    if item[0] == "offer":
                        self.offered.append(item[1])
                    elif item[0] == "register":
                        item[4](None)
                self.lookups.clear()
                self.framings.clear()
                self.checks.clear()
                self.timeouts.clear()
                self.withdraw(edge)
                return

        # the hash stage takes an insert only if the channel was enabled in the cycle before
        prior = self.effective(edge - 1)

        # insert choice from the valid bits before this edge
        writer = None
        head = self.pipeline[0] if self.pipeline else None
        if head is not None and head.i2_edge is not None and head.i2_edge < edge:
            indices = bank_indices(head.fields["key"], self.polynomial, self.num_banks)
            for bank in range(self.num_banks):
                if self.banks[bank][indices[bank]] is None:
                    writer = (head, bank, indices[bank])
                    break

        # lookup decision
        lookup = self.lookups.pop(edge, None)
        if lookup is not None:
            self.decide(edge, lookup)
        framing = self.framings.pop(edge, None)
        if framing is not None:
            self.counters[UNMATCHED] += 1
            self.produce(edge, PRIORITY_FRAMING, (edge, edge), **framing)

        # timeouts
        expired = self.timeouts.pop(edge, [])
        if expired:
            self.expire(edge, expired)

        # register accesses
        for item in inputs:
            if item[0] == "register":
                writer = self.access(edge, item, writer)

        # insert write
        if writer is not None:
            insert, bank, index = writer
            fields = insert.fields
            entry = Entry(fields["key"], insert.signature, fields["resp"], fields["length"],
                          fields["direction"], edge, insert.number, bank, index)
            self.banks[bank][index] = entry
            insert.write_edge = edge
            insert.fate = "written"
            insert.entry = entry
            insert.freed_edge, insert.freed_by = self.cleared.get((bank, index), (None, None))
            self.pipeline.remove(insert)
            self.counters[INSERTS] += 1
            self.schedule_timeout(entry)

        self.move_pipeline(edge, prior)

        for item in inputs:
            if item[0] == "beat":
                self.observe(item[3], item[1], item[2])

        for check in [check for check in self.checks if check[0] == edge]:
            self.checks.remove(check)
            self.check(edge, check[1])

        for item in inputs:
            if item[0] == "offer":
                self.offered.append(item[1])
        self.accept(edge)

    def apply_reset(self, edge, release_edge):
        for insert in self.pipeline:
            insert.fate = "lost"
        offered = [insert for insert in self.offered if insert.accept_edge is None]
        self.reset_state(edge)
        self.offered = offered
        self.in_reset = True
        self.release_edge = release_edge
        # exp_ready first rises after edge k + 2
        self.ready_from = release_edge + TOP_RESET_DELAY + 1

    def move_pipeline(self, edge, prior):
        # I1 -> I2 while enabled, then the skid buffer -> I1
        for position, insert in enumerate(self.pipeline):
            if insert.i1_edge is not None and insert.i2_edge is None and insert.i1_edge < edge:
                ahead = self.pipeline[position - 1] if position > 0 else None
                if (ahead is None or ahead.write_edge is not None) and prior:
                    insert.i2_edge = edge
                break
        in_i1 = any(insert.i1_edge is not None and insert.i2_edge is None for insert in self.pipeline)
        if in_i1:
            return
        for insert in self.pipeline:
            if insert.i1_edge is None:
                if insert.accept_edge < edge:
                    insert.i1_edge = edge
                break

    def withdraw(self, edge):
        for insert in self.offered:
            if insert.accept_edge is None and insert.deadline is not None and edge > insert.deadline:
                insert.fate = "withdrawn"
        self.offered = [insert for insert in self.offered if insert.fate != "withdrawn"]

    def accept(self, edge):
        self.withdraw(edge)
        waiting = [insert for insert in self.offered if insert.accept_edge is None]
        if not waiting or edge < self.ready_from:
            return
        if self.occupancy_after(edge - 1) >= self.timing.front_capacity:
            return
        insert = waiting[0]
        insert.accept_edge = edge
        self.pipeline.append(insert)
        self.offered = [item for item in self.offered if item.accept_edge is None]

    def schedule_timeout(self, entry):
        expiry = entry.write_edge + self.timeout + 1
        placement = self.timing.timeout_placement
        bound = revisit_bound(self.num_banks)
        if placement == "min":
            delay = 0
        elif placement == "max":
            delay = bound - 8
        else:
            delay = ((entry.index * 7 + entry.bank * 131 + entry.write_edge) * 2654435761 >> 7) % (bound - 8)
        edge = expiry + delay
        entry.timeout_edge = edge
        self.timeouts.setdefault(edge, []).append(entry)

    def reschedule_timeouts(self):
        self.timeouts.clear()
        for entry in self.live_entries():
            self.schedule_timeout(entry)

    def decide(self, edge, response):
        read_edge = response.first_edge + 2
        candidates = [entry for entry in self.live_entries()
                      if entry.key == response.key and entry.write_edge <= read_edge]
        if candidates:
            oldest = max(candidates, key=lambda entry: (edge - entry.write_edge) % 65536)
            self.banks[oldest.bank][oldest.index] = None
            self.cleared[(oldest.bank, oldest.index)] = (edge, "lookup")
            self.drop_timeout(oldest)
            response.result = oldest
            if response.closed and not response.discarded:
                low, high = self.check_window(response)
                self.checks.append((high if self.timing.check_late else low, response))
        else:
            response.result = "unmatched"
            self.counters[UNMATCHED] += 1
            self.produce(edge, PRIORITY_LOOKUP, (edge, edge), kind=KIND_UNMATCHED, time=edge,
                         resp=response.first_resp, direction=response.first_direction, key=response.key,
                         origin=response.first_edge)

    def drop_timeout(self, entry):
        pending = self.timeouts.get(entry.timeout_edge)
        if pending and entry in pending:
            pending.remove(entry)
            if not pending:
                del self.timeouts[entry.timeout_edge]

    def expire(self, edge, entries):
        for entry in entries:
            if self.banks[entry.bank][entry.index] is not entry:
                continue
            self.banks[entry.bank][entry.index] = None
            self.cleared[(entry.bank, entry.index)] = (edge, "timeout")
            self.counters[TIMEOUTS] += 1
            expiry = entry.write_edge + self.timeout + 1
            self.produce(edge, PRIORITY_LOOKUP, (expiry, expiry + revisit_bound(self.num_banks) + 16),
                         kind=KIND_TIMEOUT, time=entry.write_edge, signature=entry.signature,
                         count=entry.length, resp=entry.resp, direction=entry.direction, key=entry.key,
                         insert_number=entry.insert_number, timeout=self.timeout)

    def clear_all(self, edge, writer, hash_stage):
        for bank in range(self.num_banks):
            self.banks[bank] = [None] * BANK_DEPTH
            for index in range(BANK_DEPTH):
                self.cleared[(bank, index)] = (edge, "clear")
        self.timeouts.clear()
        discarded = []
        if writer is not None:
            discarded.append(writer[0])
        # a polynomial write also drops the insert waiting in I2 for a free bank
        if hash_stage and self.pipeline:
            head = self.pipeline[0]
            if head.i2_edge is not None and head.i2_edge < edge and head not in discarded:
                discarded.append(head)
        for insert in discarded:
            insert.fate = "discarded"
            self.pipeline.remove(insert)
            self.counters[DISCARDS] += 1
        return None

    def disable(self, edge):
        # undecided lookups and framing records are dropped, and so is the open response
        for decision in [decision for decision in self.lookups if decision > edge]:
            del self.lookups[decision]
        for decision in [decision for decision in self.framings if decision > edge]:
            del self.framings[decision]
        if self.response is not None and not self.response.closed:
            self.response.discarded = True
            self.response.closed = True
            self.checks = [check for check in self.checks if check[1] is not self.response]
        self.response = None
        self.last_first_edge = None

    def access(self, edge, item, writer):
        _, write, index, data, reply = item
        if not write:
            reply(self.read_register(edge, index))
            return writer
        if index == CONTROL:
            enable = data & 1
            if enable != self.enable:
                if not enable and self.effective(edge - 1):
                    self.disable(edge)
                self.enable = enable
                self.enable_since = edge
        elif index == COMMAND:
            if data & 1 and not self.enable:
                writer = self.clear_all(edge, writer, hash_stage=False)
        elif index == POLYNOMIAL:
            if not self.enable:
                self.polynomial = data & 0xFFFF
                writer = self.clear_all(edge, writer, hash_stage=True)
                self.rebuild_start = edge
                self.rebuild_end = edge + REBUILD_CYCLES
        elif index == TIMEOUT:
            self.timeout = clamp_timeout(data)
            self.reschedule_timeouts()
        elif index in self.counters:
            self.counters[index] = 0
        reply(0)
        return writer

    def read_register(self, edge, index):
        if index == CONTROL:
            return self.enable
        if index == POLYNOMIAL:
            return self.polynomial
        if index == TIMEOUT:
            return self.timeout
        if index == STATUS:
            bits = self.status_bits(edge)
            return (bits["enabled"] | bits["rebuild"] << 1 | bits["backpressure"] << 2
                    | self.log_empty << 4 | bits["response_open"] << 5)
        if index in self.counters:
            return self.counters[index]
        return 0

    # observed stream, handled at the edge after the beat's pin edge

    def observe(self, edge, header, beat):
        if not self.effective(edge + 1):
            return
        fields = parse_obs_header(header)
        if fields["first"]:
            if self.response is not None and not self.response.closed:
                self.response.truncated = True
                self.close(edge, self.response)
            framing = self.last_first_edge == edge - 1
            self.last_first_edge = edge
            response = Response(edge, fields["key"], "framing" if framing else "lookup")
            self.response = response
            if framing:
                # a framing record enters the queue at the decision edge its beat would have had
                produced = edge + 4
                self.framings[produced] = dict(kind=KIND_UNMATCHED, framing=1, time=produced, resp=fields["resp"],
                                               direction=fields["direction"], key=fields["key"], origin=edge)
            else:
                response.first_resp = fields["resp"]
                response.first_direction = fields["direction"]
                self.lookups[edge + 4] = response
        elif self.response is None or self.response.closed:
            self.counters[BEAT_DROPS] += 1
            return
        response = self.response
        response.count += 1
        response.last_beat_edge = edge
        response.signature = signature_update(response.signature, beat)
        response.resp = fields["resp"]
        response.direction = fields["direction"]
        if fields["last"]:
            self.close(edge + 1, response)

    def check_window(self, response):
        # two edges after the later of the decision and the final signature (last beat + 3); for a
        # response cut short, the signature may count from the closing first beat instead
        decision = response.first_edge + 4
        if not response.truncated:
            low = max(decision, response.last_beat_edge + 3) + 2
            return low, low
        low = max(decision, response.last_beat_edge + 3, response.close_edge) + 2
        high = max(decision, response.close_edge + 3) + 2
        return low, max(low, high)

    def close(self, edge, response):
        response.closed = True
        response.close_edge = edge
        if response.mode == "lookup" and isinstance(response.result, Entry):
            low, high = self.check_window(response)
            self.checks.append((high if self.timing.check_late else low, response))

    def check(self, edge, response):
        entry = response.result
        sig_bad = int(response.signature != entry.signature)
        resp_bad = int(response.resp != entry.resp or response.direction != entry.direction)
        len_bad = int(response.count != entry.length or response.truncated)
        if not (sig_bad or resp_bad or len_bad):
            self.counters[MATCHES] += 1
            return
        self.counters[MISMATCHES] += 1
        # the beat count saturates at 255
        self.produce(edge, PRIORITY_CHECK, self.check_window(response), kind=KIND_MISMATCH, sig_bad=sig_bad,
                     resp_bad=resp_bad, len_bad=len_bad, time=entry.write_edge,
                     signature=response.signature, count=min(response.count, 255), resp=response.resp,
                     direction=response.direction, key=response.key, insert_number=entry.insert_number)


class TopModel:
    def __init__(self, timing, num_banks=NUM_BANKS):
        self.timing = timing
        self.channels = [ChannelModel(number, timing, num_banks) for number in range(8)]
        self.scratch = 0
        self.accesses = 0
        self.reset_until = None

    def reset(self, fall_edge, release_edge):
        self.scratch = 0
        self.accesses = 0
        # the ring side may answer with the error flag until five ring_clk cycles after edge k + 2
        self.reset_until = release_edge + TOP_RESET_DELAY + 5 * 10
        for channel in self.channels:
            channel.reset(fall_edge, release_edge)

    def advance(self, limit):
        for channel in self.channels:
            channel.advance(limit)

    def ring_request(self, words, edge, reply):
        # reply(outcome, words, meta) gets what leaves ring_out for this packet
        head = parse_ring_word0(words[0])
        kind, hops, target, index = head["kind"], head["hops"], head["target"], head["index"]
        tag = words[1] >> 8
        if kind not in (RING_WRITE, RING_READ) or hops != 0:
            forwarded = list(words)
            if kind in (RING_WRITE, RING_READ):
                forwarded[0] = words[0] - (1 << 10)
            reply("forward", forwarded, None)
            return
        if target > TOP_TARGET:
            reply("response", ring_packet(RING_RESPONSE, 0, target, index, tag, 0, 1), None)
            return
        if self.reset_until is not None and edge < self.reset_until:
            reply("response", ring_packet(RING_RESPONSE, 0, target, index, tag, 0, 1), None)
            return
        data = (words[2] << 16) | words[3]
        write = kind == RING_WRITE

        def respond(value, meta=None):
            if value is None:
                reply("response", ring_packet(RING_RESPONSE, 0, target, index, tag, 0, 1), meta)
            else:
                reply("response", ring_packet(RING_RESPONSE, 0, target, index, tag,
                                              0 if write else value, 0), meta)

        count = self.accesses
        self.accesses = (self.accesses + 1) & 0xFFFFFFFF
        if target == TOP_TARGET:
            if write:
                if index == SCRATCH:
                    self.scratch = data
                respond(0)
            elif index == IDENTITY_REGISTER:
                respond(IDENTITY)
            elif index == TIMESTAMP_REGISTER:
                respond(edge & 0xFFFF, "timestamp")
            elif index == SCRATCH:
                respond(self.scratch)
            elif index == ACCESSES:
                respond(count)
            else:
                respond(0)
            return
        self.channels[target].register(edge, write, index, data, respond)
