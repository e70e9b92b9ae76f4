from dataclasses import dataclass

# FORMATS
D_BITS = 64                      # unsigned Q4.60 samples
D_FRACTION_BITS = 60
RATE_BITS = 44                   # signed, 2^-72 samples per epoch
ACCEL_BITS = 12                  # signed, 2^-72 samples per epoch squared
RATE_SHIFT = 12                  # rate LSB over d LSB
D_MAX = 15 * (1 << D_FRACTION_BITS) - 1
RATE_MIN = -(1 << (RATE_BITS - 1))
RATE_MAX = (1 << (RATE_BITS - 1)) - 1
ACCEL_MIN = -(1 << (ACCEL_BITS - 1))
ACCEL_MAX = (1 << (ACCEL_BITS - 1)) - 1
D_UNIT = 1 << D_FRACTION_BITS    # one sample
RATE_UNIT = 1 << 72              # one sample per epoch


def clamp(value, low, high):
    return low if value < low else high if value > high else value


@dataclass(frozen=True)
class Pair:
    """Delay polynomial and gain of one element-beam pair."""

    d: int
    rate: int = 0
    accel: int = 0
    gain: int = 255

    def __post_init__(self):
        if not 0 <= self.d < (1 << D_BITS):
            raise ValueError(f"d {self.d:#x} out of range")
        if not RATE_MIN <= self.rate <= RATE_MAX:
            raise ValueError(f"rate {self.rate} out of range")
        if not ACCEL_MIN <= self.accel <= ACCEL_MAX:
            raise ValueError(f"accel {self.accel} out of range")
        if not 0 <= self.gain <= 255:
            raise ValueError(f"gain {self.gain} out of range")

    def step(self):
        d = clamp(self.d + (self.rate >> RATE_SHIFT), 0, D_MAX)
        rate = clamp(self.rate + self.accel, RATE_MIN, RATE_MAX)
        return Pair(d, rate, self.accel, self.gain)

    def weights(self):
        """{k, w0, w1} from d and gain."""
        k = self.d >> D_FRACTION_BITS
        mu = (self.d >> (D_FRACTION_BITS - 8)) & 0xFF
        w1 = (self.gain * mu + 128) >> 8
        return k, self.gain - w1, w1

    def word1(self):
        return ((self.rate & ((1 << RATE_BITS) - 1)) << 20) | ((self.accel & 0xFFF) << 8) | self.gain

    def packet_words(self):
        word1 = self.word1()
        return [self.d & 0xFFFFFFFF, self.d >> 32, word1 & 0xFFFFFFFF, word1 >> 32]

    def rejected(self):
        """A packet holding this pair is dropped (d[63:60] = 15)."""
        return (self.d >> D_FRACTION_BITS) == 15


def from_physical(delay_samples, rate_per_epoch, accel_per_epoch2, gain=255):
    """Quantizes a delay polynomial given in samples, per epoch and per epoch squared."""
    d = int(delay_samples * D_UNIT)
    rate = round(rate_per_epoch * RATE_UNIT)
    accel = round(accel_per_epoch2 * RATE_UNIT)
    return Pair(d, rate, accel, gain)
