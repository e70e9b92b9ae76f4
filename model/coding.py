import zlib

# SYNC HEADERS AND BLOCK TYPES
HDR_DATA = 0b01
HDR_CTRL = 0b10
TYPE_IDLE = 0x1E
TYPE_AM = 0x4B
TYPE_CONFIG = 0x2D

# PACKET TYPES
PKT_POINTING = 0x01
PKT_LANE_RESET = 0x02

MASK32 = (1 << 32) - 1
MASK58 = (1 << 58) - 1
MASK64 = (1 << 64) - 1


# SCRAMBLER
class Scrambler:
    """Clause 49 scrambler. Bit j of state is the line bit sent j + 1 bits ago."""

    def __init__(self, state=0):
        self.state = state & MASK58

    def scramble(self, payload):
        state = self.state
        line = 0
        for i in range(64):
            bit = ((payload >> i) ^ (state >> 38) ^ (state >> 57)) & 1
            line |= bit << i
            state = ((state << 1) | bit) & MASK58
        self.state = state
        return line


class Descrambler:
    def __init__(self, state=0):
        self.state = state & MASK58

    def descramble(self, line):
        state = self.state
        payload = 0
        for i in range(64):
            bit = (line >> i) & 1
            payload |= ((bit ^ (state >> 38) ^ (state >> 57)) & 1) << i
            state = ((state << 1) | bit) & MASK58
        self.state = state
        return payload


# BLOCK PAYLOADS
def data_payload(first, second):
    """first and second are the four inputs' samples 2m and 2m + 1."""
    payload = 0
    for input_index in range(4):
        payload |= (first[input_index] & 0xFF) << (8 * input_index)
        payload |= (second[input_index] & 0xFF) << (8 * (input_index + 4))
    return payload


def control_payload(block_type, control):
    return (block_type & 0xFF) | ((control & ((1 << 56) - 1)) << 8)


def am_payload(epoch):
    return control_payload(TYPE_AM, epoch & MASK32)


def config_payload(word, start, end):
    control = (int(start) << 55) | (int(end) << 54) | (word & MASK32)
    return control_payload(TYPE_CONFIG, control)


def idle_payload():
    return control_payload(TYPE_IDLE, 0)


def decode_payload(header, payload):
    """Returns (kind, value) as the lane decode sees one block."""
    if header == HDR_DATA:
        samples = [to_signed((payload >> (8 * j)) & 0xFF, 8) for j in range(8)]
        return "data", (samples[0:4], samples[4:8])
    if header != HDR_CTRL:
        return "invalid", None
    block_type = payload & 0xFF
    control = payload >> 8
    if block_type == TYPE_AM:
        return "am", control & MASK32
    if block_type == TYPE_CONFIG:
        return "config", ((control >> 55) & 1, (control >> 54) & 1, control & MASK32)
    return "dropped", None


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# CRC
def crc32(words):
    """Reflected CRC-32 of IEEE 802.3 over each word's bytes, least significant first."""
    crc = MASK32
    for word in words:
        for byte_index in range(4):
            crc ^= (word >> (8 * byte_index)) & 0xFF
            for _ in range(8):
                crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ MASK32


def crc32_reference(words):
    return zlib.crc32(b"".join((word & MASK32).to_bytes(4, "little") for word in words))


# PACKETS
def seal(words):
    return list(words) + [crc32(words)]


def lane_reset_words(mask):
    return seal([PKT_LANE_RESET << 24, mask & 0xF])


def pointing_words(apply_epoch, beams):
    words = [PKT_POINTING << 24, apply_epoch & MASK32]
    for beam in beams:
        words += beam.packet_words()
    return seal(words)


def frame(words):
    """Start and end flags for one packet: a list of (word, start, end)."""
    last = len(words) - 1
    return [(word, index == 0, index == last) for index, word in enumerate(words)]
