from dataclasses import dataclass

from .coding import MASK32, MASK64, to_signed

EPOCH_SAMPLES = 1024
ELEMENTS = 16
BEAMS = 2
SLOTS = 16
TAPS = 16
STATION_DELAY_MAX = 511
FNV_OFFSET = 0xCBF29CE484222325
FNV_PRIME = 0x100000001B3


# SAMPLE SOURCE
def mix32(value):
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & MASK32
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & MASK32
    value ^= value >> 16
    return value


def sample(seed, element, index):
    """Sample of an element at a sample index (taken modulo 2^32).

    One hash in eight gives -128 and one in eight gives 127, so full-scale
    products are common."""
    value = mix32(((index * 0x9E3779B1) ^ (element * 0x85EBCA77) ^ seed) & MASK32)
    select = value >> 29
    if select == 0:
        return -128
    if select == 1:
        return 127
    return to_signed(value, 8)


# BEAM CONFIGURATION
@dataclass(frozen=True)
class Beam:
    slots: tuple            # 16 (source element, enable)
    delay: int              # station delay, samples
    pairs: tuple            # 16 Pair, by element

    def __post_init__(self):
        if len(self.slots) != SLOTS or len(self.pairs) != ELEMENTS:
            raise ValueError("a beam has 16 slots and 16 pairs")
        if not 0 <= self.delay <= STATION_DELAY_MAX:
            raise ValueError(f"station delay {self.delay} out of range")

    def packet_words(self):
        words = []
        for word_index in range(4):
            word = 0
            for byte_index in range(4):
                source, enable = self.slots[4 * word_index + byte_index]
                word |= ((int(enable) << 7) | (source & 0xF)) << (8 * byte_index)
            words.append(word)
        words.append(self.delay)
        for pair in self.pairs:
            words += pair.packet_words()
        return words

    def rejected(self):
        return any(pair.rejected() for pair in self.pairs)


# ARITHMETIC
def fractional_delay(x_k, x_k1, w0, w1):
    return (x_k * w0 + x_k1 * w1 + 32) >> 6


def tree_word(x_sum, y_sum):
    return ((y_sum & 0xFFFF) << 16) | (x_sum & 0xFFFF)


def fnv1a(words, value=FNV_OFFSET):
    for word in words:
        value = ((value ^ word) * FNV_PRIME) & MASK64
    return value


# EXPECTED OUTPUT
class Datapath:
    """Beam output of a run, per epoch.

    Epochs are counted from the run's first epoch. The timeline lists
    (offset, beams) in order, where beams is None after a reset and until the
    next pointing packet applies. Coefficients of an epoch are those of the
    entry in force, stepped once for every epoch since it applied."""

    def __init__(self, first_epoch, seed, timeline):
        self.first_epoch = first_epoch & MASK32
        self.seed = seed
        self.timeline = sorted(timeline, key=lambda entry: entry[0])
        self.trajectories = {}
        self.sum_cache = {}

    def entry(self, offset):
        chosen = (0, None)
        for entry in self.timeline:
            if entry[0] <= offset:
                chosen = entry
        return chosen

    def pair_at(self, offset, beam, element):
        start, beams = self.entry(offset)
        key = (start, beam, element)
        values = self.trajectories.setdefault(key, [beams[beam].pairs[element]])
        while len(values) <= offset - start:
            values.append(values[-1].step())
        return values[offset - start]

    def inputs(self, offset, element):
        base = (self.first_epoch * EPOCH_SAMPLES + offset * EPOCH_SAMPLES - TAPS) & MASK32
        return [sample(self.seed, element, (base + index) & MASK32) for index in range(EPOCH_SAMPLES + TAPS)]

    def sums(self, offset):
        """Per beam, (X, Y) tree sums of the epoch's samples."""
        if offset in self.sum_cache:
            return self.sum_cache[offset]
        start, beams = self.entry(offset)
        result = []
        if beams is None:
            zero = [0] * EPOCH_SAMPLES
            result = [(zero, zero) for _ in range(BEAMS)]
        else:
            inputs = {}
            for beam_index, beam in enumerate(beams):
                streams = {}
                trees = []
                for half in (0, 1):
                    parts = []
                    for source, enable in beam.slots[8 * half:8 * half + 8]:
                        if not enable:
                            continue
                        if source not in streams:
                            if source not in inputs:
                                inputs[source] = self.inputs(offset, source)
                            k, w0, w1 = self.pair_at(offset, beam_index, source).weights()
                            x = inputs[source]
                            first = TAPS - k
                            streams[source] = [
                                (x[first + index] * w0 + x[first + index - 1] * w1 + 32) >> 6
                                for index in range(EPOCH_SAMPLES)
                            ]
                        parts.append(streams[source])
                    trees.append([sum(values) for values in zip(*parts)] if parts else [0] * EPOCH_SAMPLES)
                result.append(tuple(trees))
        self.sum_cache[offset] = result
        return result

    def outputs(self, offset):
        """Per beam, the 1,024 output words of the epoch."""
        start, beams = self.entry(offset)
        if beams is None:
            return [[0] * EPOCH_SAMPLES for _ in range(BEAMS)]
        current = self.sums(offset)
        previous = self.sums(offset - 1) if offset > 0 else None
        words = []
        for beam_index, beam in enumerate(beams):
            delay = beam.delay
            x_now, y_now = current[beam_index]
            beam_words = []
            for index in range(EPOCH_SAMPLES):
                source = index - delay
                if source >= 0:
                    beam_words.append(tree_word(x_now[source], y_now[source]))
                elif previous is None:
                    beam_words.append(0)
                else:
                    x_old, y_old = previous[beam_index]
                    beam_words.append(tree_word(x_old[source], y_old[source]))
            words.append(beam_words)
        return words

    def delays(self, offset):
        start, beams = self.entry(offset)
        if beams is None:
            return [0] * BEAMS
        return [beam.delay for beam in beams]

    def release(self, keep):
        """Drops cached sums of epochs before keep."""
        for offset in [offset for offset in self.sum_cache if offset < keep]:
            del self.sum_cache[offset]


def straight_slots(first=0):
    """Elements first to first + 15 in order, every slot enabled."""
    return tuple(((first + slot) % ELEMENTS, True) for slot in range(SLOTS))

