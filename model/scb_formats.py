NUM_CHANNELS = 8
NUM_BANKS = 4
BANK_DEPTH = 128
DEFAULT_POLYNOMIAL = 0x1021
DEFAULT_TIMEOUT = 0x4000
TIMEOUT_MAX = 30720
REBUILD_CYCLES = 52
QUEUE_DEPTH = 4
LOG_DEPTH = 128
IDENTITY = 0x5CB00008
TOP_TARGET = 8
SIGNATURE_POLYNOMIAL = 0x04C11DB7

# edges from the first clk edge that sees rst_n low (or high) to the edge at which the reset
# acts on (or releases) the top's core logic and the channels, which register rst_n at their pin
TOP_RESET_DELAY = 2
CHANNEL_RESET_DELAY = 3

KIND_MISMATCH = 0
KIND_UNMATCHED = 1
KIND_TIMEOUT = 2

RING_WRITE = 0
RING_READ = 1
RING_RESPONSE = 2
RING_RESERVED = 3

# channel register indices
CONTROL = 0
COMMAND = 1
POLYNOMIAL = 2
TIMEOUT = 3
STATUS = 4
INSERTS = 8
MATCHES = 9
MISMATCHES = 10
UNMATCHED = 11
TIMEOUTS = 12
BEAT_DROPS = 13
RECORD_DROPS = 14
DISCARDS = 15
COUNTERS = (INSERTS, MATCHES, MISMATCHES, UNMATCHED, TIMEOUTS, BEAT_DROPS, RECORD_DROPS, DISCARDS)

# top register indices
IDENTITY_REGISTER = 0
TIMESTAMP_REGISTER = 1
SCRATCH = 2
ACCESSES = 3


def revisit_bound(num_banks=NUM_BANKS):
    # steps of up to three cycles, at most NUM_BANKS + 1 of them at each index
    return 3 * BANK_DEPTH * (num_banks + 1)


def crc_shift(state, value, width, polynomial, crc_width):
    top = 1 << (crc_width - 1)
    mask = (1 << crc_width) - 1
    for bit in range(width - 1, -1, -1):
        feedback = ((state & top) != 0) ^ ((value >> bit) & 1)
        state = (state << 1) & mask
        if feedback:
            state ^= polynomial
    return state


def key_hash(key, polynomial=DEFAULT_POLYNOMIAL):
    # K(x) x^16 mod P(x): a zero-initialised CRC fed from key bit 51 down
    return crc_shift(0, key, 52, polynomial & 0xFFFF, 16)


def rotate_left16(value, amount):
    amount %= 16
    return ((value << amount) | (value >> (16 - amount))) & 0xFFFF


def fold_index(hash_value, bank):
    rotated = rotate_left16(hash_value, 3 * bank)
    return (rotated & 0x7F) ^ ((rotated >> 7) & 0x7F) ^ ((rotated >> 14) & 0x3)


def bank_indices(key, polynomial=DEFAULT_POLYNOMIAL, num_banks=NUM_BANKS):
    hash_value = key_hash(key, polynomial)
    return [fold_index(hash_value, bank) for bank in range(num_banks)]


def signature_update(state, beat):
    return crc_shift(state, beat, 128, SIGNATURE_POLYNOMIAL, 32)


def response_signature(beats):
    state = 0xFFFFFFFF
    for beat in beats:
        state = signature_update(state, beat)
    return state


def make_key(ident, address):
    return ((address & ((1 << 40) - 1)) << 12) | (ident & 0xFFF)


def key_ident(key):
    return key & 0xFFF


def key_address(key):
    return key >> 12


def exp_header(key, resp, length, direction, reserved=0):
    return ((key & ((1 << 52) - 1)) | ((resp & 3) << 52) | ((length & 0xFF) << 54) | ((direction & 1) << 62)
            | ((reserved & 0x1FF) << 63))


def obs_header(key, resp, direction, first, last, reserved=0):
    return ((key & ((1 << 52) - 1)) | ((resp & 3) << 52) | ((direction & 1) << 54)
            | ((first & 1) << 55) | ((last & 1) << 56) | ((reserved & 0x7F) << 57))


def parse_exp_header(header):
    return {"key": header & ((1 << 52) - 1), "resp": (header >> 52) & 3,
            "length": (header >> 54) & 0xFF, "direction": (header >> 62) & 1}


def parse_obs_header(header):
    return {"key": header & ((1 << 52) - 1), "resp": (header >> 52) & 3, "direction": (header >> 54) & 1,
            "first": (header >> 55) & 1, "last": (header >> 56) & 1}


def pack_record(kind, sig_bad=0, resp_bad=0, len_bad=0, framing=0, channel=0, time=0,
                signature=0, count=0, resp=0, direction=0, key=0):
    return ((kind & 3) | (sig_bad & 1) << 2 | (resp_bad & 1) << 3 | (len_bad & 1) << 4
            | (framing & 1) << 5 | (channel & 7) << 6 | (time & 0xFFFF) << 16
            | (signature & 0xFFFFFFFF) << 32 | (count & 0xFF) << 64 | (resp & 3) << 72
            | (direction & 1) << 74 | (key & ((1 << 52) - 1)) << 76)


def unpack_record(value):
    return {"kind": value & 3, "sig_bad": (value >> 2) & 1, "resp_bad": (value >> 3) & 1,
            "len_bad": (value >> 4) & 1, "framing": (value >> 5) & 1, "channel": (value >> 6) & 7,
            "time": (value >> 16) & 0xFFFF, "signature": (value >> 32) & 0xFFFFFFFF,
            "count": (value >> 64) & 0xFF, "resp": (value >> 72) & 3, "direction": (value >> 74) & 1,
            "key": (value >> 76) & ((1 << 52) - 1)}


RECORD_TIME_MASK = 0xFFFF << 16


def ring_word0(kind, hops, target, index):
    return ((kind & 3) << 14) | ((hops & 0xF) << 10) | ((target & 0xF) << 6) | (index & 0x3F)


def ring_packet(kind, hops, target, index, tag, data=0, error=0):
    return [ring_word0(kind, hops, target, index), ((tag & 0xFF) << 8) | (error & 1),
            (data >> 16) & 0xFFFF, data & 0xFFFF]


def parse_ring_word0(word):
    return {"kind": (word >> 14) & 3, "hops": (word >> 10) & 0xF, "target": (word >> 6) & 0xF,
            "index": word & 0x3F}


def clamp_timeout(value):
    field = value & 0x7FFF
    return min(max(field, 1), TIMEOUT_MAX)
