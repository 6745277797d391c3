import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scb_formats import (  # noqa: E402
    SIGNATURE_POLYNOMIAL, crc_shift, key_hash, bank_indices, fold_index, make_key, exp_header, obs_header,
    pack_record, unpack_record, response_signature, clamp_timeout, ring_packet, revisit_bound, RING_READ,
    RING_WRITE, RING_RESPONSE, KIND_MISMATCH, KIND_UNMATCHED, KIND_TIMEOUT, CONTROL, POLYNOMIAL, TIMEOUT, MATCHES,
    INSERTS, UNMATCHED, DISCARDS, BEAT_DROPS, TIMEOUTS,
)
from scb_model import ChannelModel, Timing, TopModel  # noqa: E402


def enabled_channel(timing=None):
    channel = ChannelModel(0, timing or Timing())
    channel.register(2, True, 0, 1, lambda value: None)
    channel.advance(5)
    return channel


def response(channel, edge, key, beats, resp=0, direction=1, last=True):
    for position, beat in enumerate(beats):
        header = obs_header(key, resp, direction, int(position == 0), int(last and position == len(beats) - 1))
        channel.beat(edge + position, header, beat)


# check values of the two CRCs over the ASCII string 123456789, fed most significant bit first

def test_signature_check_value():
    message = int.from_bytes(b"123456789", "big")
    assert crc_shift(0xFFFFFFFF, message, 72, SIGNATURE_POLYNOMIAL, 32) == 0x0376E6E7


def test_key_crc_check_value():
    message = int.from_bytes(b"123456789", "big")
    assert crc_shift(0, message, 72, 0x1021, 16) == 0x31C3


# key 1 is the polynomial 1, so its hash is x^16 mod P, the low 16 bits of P

def test_hash_of_single_bits():
    assert key_hash(1) == 0x1021
    assert key_hash(2) == 0x2042
    assert key_hash(1, 0x8005) == 0x8005


# bank 0 folds 0x1021 as 0x21 ^ 0x20 ^ 0 = 1; bank 1 rotates to 0x8108, 0x08 ^ 0x02 ^ 2 = 8

def test_fold():
    assert fold_index(0x1021, 0) == 1
    assert fold_index(0x1021, 1) == 8
    assert bank_indices(1)[:2] == [1, 8]


def test_multiples_of_the_polynomial_collide():
    key = make_key(0x123, 0x45_6789_ABCD)
    for shift in range(0, 36):
        assert key_hash(key ^ (0x11021 << shift)) == key_hash(key)


def test_formats_round_trip():
    value = pack_record(KIND_MISMATCH, 1, 0, 1, 0, 5, 0xBEEF, 0x12345678, 7, 2, 1, 0xA_BCDE_F012_3456)
    fields = unpack_record(value)
    assert fields["kind"] == KIND_MISMATCH and fields["len_bad"] == 1 and fields["channel"] == 5
    assert fields["time"] == 0xBEEF and fields["count"] == 7 and fields["key"] == 0xA_BCDE_F012_3456
    header = exp_header(make_key(1, 2), 3, 200, 1)
    assert header & 0xFFF == 1 and (header >> 12) & 0xFF == 2 and (header >> 54) & 0xFF == 200


def test_timeout_clamp():
    assert clamp_timeout(0) == 1
    assert clamp_timeout(0xFFFF_FFFF) == 30720
    assert clamp_timeout(30721) == 30720
    assert clamp_timeout(0x1234) == 0x1234


# an insert taken at edge 10 is written at 13; a first beat at 10 reads at 12 and misses it,
# one at 11 reads at 13, the write edge, and finds it

def test_insert_visibility_by_edge():
    channel = enabled_channel()
    key_a = make_key(1, 1)
    key_b = make_key(2, 2)
    beats = [3, 4]
    signature = response_signature(beats)
    channel.offer(10, exp_header(key_a, 0, 2, 1), signature)
    channel.offer(11, exp_header(key_b, 0, 2, 1), signature)
    response(channel, 10, key_a, beats)
    response(channel, 12, key_b, beats)
    channel.advance(100)
    assert [insert.write_edge for insert in channel.inserts] == [13, 14]
    assert len(channel.records) == 1
    record = channel.records[0]
    assert record.kind == KIND_UNMATCHED and record.key == key_a and record.produced == 14
    assert channel.counters[MATCHES] == 1


# two entries of one key: the first response is checked against the older one, and its
# mismatch record enters the queue at t + 6 for a two-beat response with its first beat at t

def test_duplicates_retire_oldest_first():
    channel = enabled_channel()
    key = make_key(7, 7)
    first, second = [1, 2], [5, 6]
    channel.offer(10, exp_header(key, 0, 2, 1), response_signature(first))
    channel.offer(11, exp_header(key, 0, 2, 1), response_signature(second))
    response(channel, 30, key, second)
    response(channel, 32, key, second)
    channel.advance(100)
    assert len(channel.records) == 1
    record = channel.records[0]
    assert record.kind == KIND_MISMATCH and record.sig_bad == 1 and record.time == 13
    assert record.produced == 36 and record.insert_number == 0
    assert channel.counters[MATCHES] == 1


# four inserts of a key fill its four banks; the fifth waits in I2 until the lookup at 30
# retires the oldest at 34, and is written at 35

def test_fifth_duplicate_waits_for_a_retire():
    channel = enabled_channel()
    key = make_key(9, 9)
    beats = [8, 9]
    for edge in range(10, 15):
        channel.offer(edge, exp_header(key, 0, 2, 1), response_signature(beats))
    response(channel, 30, key, beats)
    channel.advance(100)
    assert [insert.write_edge for insert in channel.inserts] == [13, 14, 15, 16, 35]
    assert channel.inserts[4].freed_by == "lookup"
    assert channel.counters[INSERTS] == 5


# a first beat in the cycle after another is not looked up and gives a framing record at t + 4

def test_framing_record():
    channel = enabled_channel()
    response(channel, 50, make_key(3, 3), [1])
    response(channel, 51, make_key(4, 4), [2, 3])
    channel.advance(100)
    kinds = sorted((record.produced, record.kind, record.framing) for record in channel.records)
    assert kinds == [(54, KIND_UNMATCHED, 0), (55, KIND_UNMATCHED, 1)]
    assert channel.counters[UNMATCHED] == 2


# TIMEOUT 10: an entry written at 13 has expired from edge 24 on

def test_timeout_at_the_earliest():
    channel = ChannelModel(0, Timing(timeout_placement="min"))
    channel.register(2, True, TIMEOUT, 10, lambda value: None)
    channel.register(3, True, 0, 1, lambda value: None)
    channel.offer(10, exp_header(make_key(5, 5), 1, 3, 0), 0xABCD)
    channel.advance(100)
    record = channel.records[0]
    assert record.kind == KIND_TIMEOUT and record.produced == 24 and record.time == 13
    assert record.signature == 0xABCD and record.count == 3 and record.resp == 1


# a polynomial write drops the fifth copy waiting in I2 and keeps the insert behind it

def test_polynomial_write_discards_only_i2():
    channel = enabled_channel()
    key = make_key(6, 6)
    for edge in range(10, 15):
        channel.offer(edge, exp_header(key, 0, 2, 1), 0)
    behind = channel.offer(15, exp_header(make_key(8, 8), 0, 2, 1), 0)
    channel.register(40, True, CONTROL, 0, lambda value: None)
    channel.register(45, True, POLYNOMIAL, 0x8005, lambda value: None)
    channel.register(50, True, CONTROL, 1, lambda value: None)
    channel.advance(200)
    assert [insert.fate for insert in channel.inserts[:5]] == ["written"] * 4 + ["discarded"]
    assert channel.counters[DISCARDS] == 1
    assert behind.fate == "written" and behind.write_edge == 45 + 52 + 2
    assert channel.counters[INSERTS] == 5


# disabling at edge 32 drops the lookup of a first beat at 30 (decision 34), and the entry later times out

def test_disable_drops_undecided_lookup():
    channel = ChannelModel(0, Timing(timeout_placement="min"))
    channel.register(2, True, TIMEOUT, 100, lambda value: None)
    channel.register(3, True, CONTROL, 1, lambda value: None)
    key = make_key(9, 1)
    channel.offer(10, exp_header(key, 0, 2, 1), 0)
    response(channel, 30, key, [1, 2])
    channel.register(32, True, CONTROL, 0, lambda value: None)
    channel.advance(300)
    assert [record.kind for record in channel.records] == [KIND_TIMEOUT]
    assert channel.counters[MATCHES] == 0 and channel.counters[TIMEOUTS] == 1


# a beat sampled at the channel's ports on the enable edge is taken, one sampled before it is not

def test_beats_follow_the_enable_edge():
    channel = ChannelModel(0, Timing())
    channel.register(20, True, CONTROL, 1, lambda value: None)
    channel.beat(18, obs_header(make_key(1, 2), 0, 1, 0, 0), 0)
    channel.beat(19, obs_header(make_key(1, 2), 0, 1, 0, 0), 0)
    channel.advance(40)
    assert channel.counters[BEAT_DROPS] == 1


# more than 255 beats fail on the count, which reads 255

def test_beat_count_saturates():
    channel = enabled_channel()
    key = make_key(4, 4)
    beats = list(range(300))
    channel.offer(10, exp_header(key, 0, 255, 1), response_signature(beats))
    response(channel, 20, key, beats)
    channel.advance(400)
    record = channel.records[0]
    assert record.kind == KIND_MISMATCH and record.len_bad == 1 and record.sig_bad == 0 and record.count == 255


# an unmatched record reports the first beat's response code and direction

def test_unmatched_reports_the_first_beat():
    channel = enabled_channel()
    key = make_key(3, 9)
    channel.beat(20, obs_header(key, 2, 0, 1, 0), 1)
    channel.beat(21, obs_header(key, 1, 1, 0, 1), 2)
    channel.advance(60)
    record = channel.records[0]
    assert record.kind == KIND_UNMATCHED and record.resp == 2 and record.direction == 0


# rst_n is first seen low at edge 20 and high at 30, so the channel is in reset from edge 23 to 32 and
# exp_ready rises after edge 32: an insert taken at 22 is lost, and one offered at 24 waits until 33

def test_core_reset_edges():
    channel = enabled_channel()
    lost = channel.offer(22, exp_header(make_key(1, 1), 0, 2, 1), 0)
    waiting = channel.offer(24, exp_header(make_key(2, 2), 0, 2, 1), 0)
    channel.reset(20, 30)
    channel.advance(60)
    assert lost.accept_edge == 22 and lost.fate == "lost"
    assert waiting.accept_edge == 33 and waiting.fate == "pending"
    assert channel.counters[INSERTS] == 0 and not channel.effective(40)


def test_revisit_bound():
    assert revisit_bound() == 1920
    assert revisit_bound() + 30720 < 32768


def test_ring_packets():
    top = TopModel(Timing())
    replies = []

    def collect(result, words, meta):
        replies.append((result, words))

    top.ring_request(ring_packet(RING_READ, 0, 12, 3, 0x55), 100, collect)
    top.ring_request(ring_packet(RING_WRITE, 2, 1, 3, 0x56, 0x1234), 100, collect)
    top.ring_request(ring_packet(RING_READ, 0, 8, 0, 0x57), 100, collect)
    assert replies[0] == ("response", ring_packet(RING_RESPONSE, 0, 12, 3, 0x55, 0, 1))
    assert replies[1] == ("forward", ring_packet(RING_WRITE, 1, 1, 3, 0x56, 0x1234))
    assert replies[2] == ("response", ring_packet(RING_RESPONSE, 0, 8, 0, 0x57, 0x5CB00008, 0))
    assert top.accesses == 1


if __name__ == "__main__":
    passed = failed = 0
    for name, test in sorted(globals().items()):
        if not name.startswith("test_"):
            continue
        try:
            test()
            passed += 1
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
