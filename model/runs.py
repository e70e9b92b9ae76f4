from .coding import MASK32, crc32 as crc, lane_reset_words, pointing_words
from .datapath import ELEMENTS, Beam, mix32, straight_slots
from .scenario import SLOT_PS, TARGET_AM, TARGET_DATA, TARGET_IDLE, TARGET_NAMES, Lane, Scenario
from .tracker import D_FRACTION_BITS, D_MAX, RATE_MAX, RATE_MIN, RATE_SHIFT, Pair, clamp

MU_UNIT = 1 << (D_FRACTION_BITS - 8)     # one step of mu in d
SIDEREAL_RATE = 7_000_000_000_000        # about 1.5e-9 samples per epoch
LANE_RATE_EPOCHS = 42                    # 40 compared, over 40,000 outputs


# PARAMETERS
class Numbers:
    """Deterministic integers for building pointing data."""

    def __init__(self, seed):
        self.state = seed & MASK32

    def next(self, low, high):
        self.state = mix32((self.state + 0x9E3779B9) & MASK32)
        return low + self.state % (high - low + 1)


def increments(rate, accel, steps):
    """Sum of the first steps d increments of a pair."""
    total = 0
    for _ in range(steps):
        total += rate >> RATE_SHIFT
        rate = clamp(rate + accel, RATE_MIN, RATE_MAX)
    return total


def crossing(boundary, steps, rate, accel=0, gain=255):
    """A pair whose d reaches the mu step boundary (in mu units) exactly at
    the given step, up for a positive rate and down for a negative one."""
    target = boundary * MU_UNIT
    if rate >= 0:
        d = target - increments(rate, accel, steps)
    else:
        d = target - 1 - increments(rate, accel, steps)
    return Pair(d, rate, accel, gain)


def plain(numbers, gain=None, k=None):
    k = numbers.next(0, 14) if k is None else k
    d = (k << D_FRACTION_BITS) + numbers.next(0, 255) * MU_UNIT + numbers.next(0, MU_UNIT - 1)
    rate = numbers.next(-SIDEREAL_RATE, SIDEREAL_RATE)
    accel = numbers.next(-2048, 2047)
    return Pair(d, rate, accel, numbers.next(0, 255) if gain is None else gain)


def slots(sources, disabled=()):
    return tuple((source, index not in disabled) for index, source in enumerate(sources))


def mixed_pairs(numbers, first_crossing):
    """Plain pairs with boundary crossings, in mu and in k, up and down.

    The whole-sample delays step through the elements, so that over the runs
    every element uses every tap."""
    salt = numbers.next(0, 14)
    pairs = [plain(numbers, gain=255 if element % 3 == 0 else None, k=(7 * element + salt) % 15) for element in range(ELEMENTS)]
    pairs[1] = crossing((7 + salt) % 15 * 256 + 131, first_crossing, SIDEREAL_RATE, 1500, 255)
    pairs[4] = crossing((1 + (28 + salt) % 14) * 256, first_crossing + 2, -SIDEREAL_RATE, -900, 200)
    pairs[6] = crossing((1 + (42 + salt) % 14) * 256, first_crossing + 4, RATE_MAX - 3000, 2047, 255)
    pairs[11] = crossing((77 + salt) % 15 * 256 + 7, first_crossing + 1, -SIDEREAL_RATE // 3, 2047, 129)
    return tuple(pairs)


def clamp_pairs(numbers):
    """Trajectories driven into both ends of d and of rate, and weights at the ends of mu."""
    step = 1 << 31
    salt = numbers.next(0, 14)
    pairs = [plain(numbers, gain=255, k=(11 * element + salt) % 15) for element in range(ELEMENTS)]
    pairs[0] = Pair(3 * step + 5, RATE_MIN, -2048, 255)
    pairs[1] = Pair(D_MAX - 3 * step - 7, RATE_MAX, 2047, 255)
    pairs[2] = Pair((7 * 256 + 40) * MU_UNIT + 2 * step, RATE_MAX - 2 * 2047, 2047, 255)
    pairs[3] = Pair((3 * 256 + 200) * MU_UNIT - 1 - 2 * step, RATE_MIN + 2 * 2048, -2048, 255)
    pairs[4] = Pair((5 << D_FRACTION_BITS) + 255 * MU_UNIT + 12345, 0, 0, 255)
    pairs[5] = Pair((9 << D_FRACTION_BITS) + 5, 0, 0, 255)
    pairs[6] = Pair((1 << D_FRACTION_BITS) + 128 * MU_UNIT, 0, 0, 255)
    pairs[7] = Pair(D_MAX, RATE_MAX, 2047, 0)
    pairs[8] = crossing(14 * 256, 4, SIDEREAL_RATE, 2047, 255)
    pairs[9] = crossing(1 * 256, 3, -SIDEREAL_RATE, -2048, 255)
    return tuple(pairs)


def full_scale_slots(source):
    """Every slot on one element, so each tree reaches eight times the stream."""
    return tuple((source, True) for _ in range(16))


def stagger(first, second, third, fourth):
    return [Lane(phase_ps=137 + 613 * index, start_ps=start, skew=0 if index == 3 else 4)
            for index, start in enumerate((first, second, third, fourth))]


def skewed(early):
    """Four blocks of skew on every lane but one, which can then lose 16 slots in a row."""
    return [Lane(phase_ps=137 + 613 * index, skew=0 if index == early else 4) for index in range(4)]


def invalid_headers(run, first, target, phases):
    """One invalid header on every lane, 00 and 11 each, seven epochs apart, so that the
    stream is back and compared whole before the next one arrives."""
    for index, phase in enumerate(phases):
        lane = (0, 1, 2, 3, 3, 2, 1, 0)[index]
        header = 0b00 if index % 2 == 0 else 0b11
        run.bad_header(lane, run.at(first + 7 * index, phase), target, header,
                       note=f"invalid header on a {TARGET_NAMES[target]} block")


# RUNS
def workload():
    run = Scenario("workload", first_epoch=7, epochs=26, seed=0x5EED0001,
                   lanes=[Lane(skew=0, phase_ps=137), Lane(skew=2, phase_ps=750),
                          Lane(skew=1, phase_ps=1363), Lane(skew=3, phase_ps=1976)])
    numbers = Numbers(1)
    beam0 = Beam(straight_slots(), 37, mixed_pairs(numbers, 3))
    beam1 = Beam(slots([3, 7, 2, 9, 14, 0, 5, 11, 8, 1, 15, 6, 12, 4, 13, 10], disabled=(5, 13)),
                 300, mixed_pairs(numbers, 5))
    run.point([beam0, beam1], 12, run.at(10, 0.55), "on_time")
    run.throughput_from = run.required_from
    return run


def ppm_run(name, seed, lanes, epochs=89):
    run = Scenario(name, first_epoch=2, epochs=epochs, seed=seed, lanes=lanes)
    numbers = Numbers(seed)
    beam0 = Beam(straight_slots(4), 5, mixed_pairs(numbers, 2))
    beam1 = Beam(slots([15, 14, 13, 12, 11, 10, 9, 8, 7, 6, 5, 4, 3, 2, 1, 0], disabled=(0,)),
                 129, mixed_pairs(numbers, 4))
    run.point([beam0, beam1], 12, run.at(10, 0.5), "on_time", note="first pointing")
    beam0 = Beam(slots([2, 2, 5, 9, 11, 12, 0, 1, 3, 4, 6, 7, 8, 10, 13, 15]), 300, mixed_pairs(numbers, 2))
    beam1 = Beam(straight_slots(9), 0, mixed_pairs(numbers, 3))
    run.point([beam0, beam1], 23, run.at(21, 0.5), "on_time", note="second pointing")
    return run


def slow_lanes():
    return [Lane(ppm=-100, skew=12, gap_every=7, phase_ps=137), Lane(ppm=0, skew=0, phase_ps=750),
            Lane(ppm=50, skew=5, gap_every=3, phase_ps=1363), Lane(ppm=100, skew=9, phase_ps=1976)]


def fast_lanes():
    return [Lane(ppm=-100, skew=0, phase_ps=1976), Lane(ppm=0, skew=4, gap_every=5, phase_ps=137),
            Lane(ppm=50, skew=8, phase_ps=750), Lane(ppm=100, skew=12, gap_every=2, phase_ps=1363)]


def ppm_slow_late():
    run = ppm_run("ppm_slow_late", 0x5EED0002, slow_lanes())
    invalid_headers(run, 33, TARGET_AM, (0.9, 0.95, 0.99, 0.92, 0.97, 0.93, 0.98, 0.91))
    return run


def ppm_fast_late():
    run = ppm_run("ppm_fast_late", 0x5EED0003, fast_lanes())
    invalid_headers(run, 33, TARGET_DATA, (0.02, 0.97, 0.3, 0.55, 0.8, 0.12, 0.995, 0.45))
    return run


# The lane rate runs take the seeds, lanes and pointing of the ppm runs with no fault at all.
def lane_rate_slow():
    return ppm_run("lane_rate_slow", 0x5EED0002, slow_lanes(), epochs=LANE_RATE_EPOCHS)


def lane_rate_fast():
    return ppm_run("lane_rate_fast", 0x5EED0003, fast_lanes(), epochs=LANE_RATE_EPOCHS)


def latency():
    run = Scenario("latency", first_epoch=5, epochs=18, seed=0x5EED0004, scan_clock=True,
                   lanes=[Lane(skew=1, phase_ps=400), Lane(skew=0, phase_ps=1000),
                          Lane(skew=0, phase_ps=1600), Lane(skew=2, phase_ps=2200)])
    numbers = Numbers(4)
    beams = [Beam(straight_slots(), 0, mixed_pairs(numbers, 2)), Beam(straight_slots(8), 0, mixed_pairs(numbers, 3))]
    run.latency_from = run.point(beams, 12, run.at(10, 0.5), "on_time")
    return run


def lane_reset():
    run = Scenario("lane_reset", first_epoch=3, epochs=41, seed=0x5EED0005)
    numbers = Numbers(5)
    beams = [Beam(straight_slots(), 0, mixed_pairs(numbers, 4)),
             Beam(slots([6, 1, 12, 3, 9, 0, 15, 4, 2, 7, 10, 5, 14, 11, 8, 13]), 511, mixed_pairs(numbers, 6))]
    run.point(beams, 12, run.at(10, 0.5), "on_time", note="pointing, station delays 0 and 511")

    # A packet that is wrongly taken resets lanes in an epoch that must be compared.
    run.drop(lane_reset_words(0xF)[:2] + [lane_reset_words(0xF)[2] ^ 1], run.at(11, 0.1), note="lane reset with a bad CRC")
    run.drop([0x03000000, 0xF, crc([0x03000000, 0xF])], run.at(11, 0.75), note="unknown type")
    run.drop([0x02000000, 0xF, 0, crc([0x02000000, 0xF, 0])], run.at(12, 0.4), note="lane reset of four words")
    run.lane_reset(0b0010, run.at(13, 0.90), note="lane 1 reset late enough to miss the next AM")
    short = [0x01000000, run.first_epoch + 21, 0, 0, 0]
    run.drop(short + [crc(short)], run.at(19, 0.2), note="pointing of six words")
    run.drop(lane_reset_words(0xF), run.at(19, 0.6), lane=1, start_ps=run.at(19, 0.0), note="lane reset on lane 1")
    run.lane_reset(0b0100, run.at(20, 0.90), prefix=[0x02000000, 0xF],
                   note="lane 2 reset late enough to miss the next AM, cutting a packet short")
    run.drop(lane_reset_words(0), run.at(26, 0.3), note="lane reset of no lane")
    run.lane_reset(0b1000, run.at(27, 0.04), note="lane 3 reset just after an AM")
    run.lane_reset(0b0001, run.at(34, 0.45), note="lane 0 reset mid-epoch")
    return run


def reset():
    run = Scenario("reset", first_epoch=1, epochs=31, seed=0x5EED0006, required_from=9,
                   lanes=stagger(60_000, 600_000 + 1_100_000, 600_000 + 1_650_000, 600_000 + 2_580_000))
    numbers = Numbers(6)
    beams = [Beam(straight_slots(3), 17, mixed_pairs(numbers, 2)), Beam(straight_slots(11), 400, mixed_pairs(numbers, 1))]
    run.point(beams, 12, run.at(10, 0.5), "on_time", note="pointing before rst_n")
    run.gap(3, run.at(10, 0.6), 16)
    run.reset(run.at(14, 0.4), 50_000)
    beams = [Beam(straight_slots(7), 260, mixed_pairs(numbers, 2)), Beam(straight_slots(0), 3, mixed_pairs(numbers, 1))]
    run.point(beams, 27, run.at(25, 0.6), "on_time", note="pointing after rst_n")
    return run


def lock_loss():
    run = Scenario("lock_loss", first_epoch=11, epochs=90, seed=0x5EED0007,
                   lanes=[Lane(phase_ps=137, gap_every=11), Lane(skew=3, phase_ps=750),
                          Lane(phase_ps=1363), Lane(skew=6, phase_ps=1976)])
    numbers = Numbers(7)
    beams = [Beam(straight_slots(), 1, mixed_pairs(numbers, 2)), Beam(straight_slots(5), 200, mixed_pairs(numbers, 3))]
    run.point(beams, 12, run.at(10, 0.5), "on_time")
    run.corrupt(3, run.at(14, 0.5), 24, note="lock loss on lane 3")
    other = [Beam(straight_slots(1), 90, mixed_pairs(numbers, 2)), Beam(straight_slots(2), 7, mixed_pairs(numbers, 3))]
    run.drop(pointing_words(run.first_epoch + 24, other), run.at(21, 0.6), note="pointing cut by lock loss on lane 0")
    run.corrupt(0, run.at(17, 0.5), 20, note="lock loss on lane 0 during a packet")

    # Data keeps flowing on every lane up to the unlock, so the time to beam_valid falling shows.
    run.corrupt_idles(1, run.at(22, 0.45), note="lock loss on idle blocks of lane 1")
    run.corrupt_idles(2, run.at(26, 0.4), note="lock loss on idle blocks of lane 2")

    invalid_headers(run, 34, TARGET_IDLE, (0.5, 0.03, 0.9, 0.25, 0.97, 0.7, 0.4, 0.15))
    return run


def config_pending():
    run = Scenario("config_pending", first_epoch=17, epochs=36, seed=0x5EED0008, lanes=skewed(1))
    run.gap(1, run.at(15, 0.3), 16)
    numbers = Numbers(8)
    first = [Beam(full_scale_slots(0), 0, clamp_pairs(numbers)),
             Beam(slots([1, 1, 1, 1, 0, 0, 0, 0, 2, 3, 4, 5, 6, 7, 8, 9], disabled=(4, 5)), 1, clamp_pairs(numbers))]
    run.point(first, 12, run.at(10, 0.74), "deadline", note="pointing ending before its deadline")

    # Its apply pass is over, but the maps and delays of the first packet have not switched yet.
    short = [0x01000000, run.first_epoch + 17, 0, 0, 0]
    run.drop(short + [crc(short)], run.at(11, 0.85), note="pointing of six words before the switch")

    second = [Beam(straight_slots(2), 511, mixed_pairs(numbers, 1)), Beam(full_scale_slots(1), 0, clamp_pairs(numbers))]
    run.point(second, 25, run.at(22, 0.45), "on_time", note="pointing with a long wait")
    third = [Beam(straight_slots(6), 77, mixed_pairs(numbers, 1)), Beam(straight_slots(9), 1, mixed_pairs(numbers, 1))]
    run.drop(pointing_words(run.first_epoch + 33, third), run.at(32, 0.6), while_pending=True,
             note="pointing while an apply is pending")
    return run


def config_drop():
    run = Scenario("config_drop", first_epoch=20, epochs=36, seed=0x5EED0009, lanes=skewed(0))
    run.gap(0, run.at(14, 0.3), 16)
    numbers = Numbers(9)
    beams = [Beam(straight_slots(), 100, mixed_pairs(numbers, 1)), Beam(straight_slots(4), 10, mixed_pairs(numbers, 1))]
    words = pointing_words(run.first_epoch + 12, beams)
    words[-1] ^= 0x00010000
    run.drop(words, run.at(10, 0.5), note="pointing with a bad CRC")

    pairs = list(mixed_pairs(numbers, 1))
    pairs[13] = Pair((15 << D_FRACTION_BITS) + 5, 0, 0, 255)
    beams = [Beam(straight_slots(1), 50, tuple(pairs)), Beam(straight_slots(3), 20, mixed_pairs(numbers, 1))]
    run.drop(pointing_words(run.first_epoch + 23, beams), run.at(21, 0.6), note="pointing with d = 15")

    beams = [Beam(slots([8, 9, 10, 11, 12, 13, 14, 15, 0, 1, 2, 3, 4, 5, 6, 7], disabled=(3, 12)), 1, clamp_pairs(numbers)),
             Beam(full_scale_slots(15), 511, clamp_pairs(numbers))]
    run.point(beams, 15, run.at(32, 0.5), "late", note="pointing with its apply epoch past")
    return run


def apply_unaligned():
    run = Scenario("apply_unaligned", first_epoch=9, epochs=41, seed=0x5EED000B)
    numbers = Numbers(11)
    beams = [Beam(straight_slots(5), 60, mixed_pairs(numbers, 2)), Beam(straight_slots(10), 2, mixed_pairs(numbers, 3))]
    run.point(beams, 12, run.at(10, 0.5), "on_time")

    # The realignment releases at epoch +24, so the samples of epoch +23 never flow.
    beams = [Beam(straight_slots(13), 510, mixed_pairs(numbers, 2)), Beam(full_scale_slots(6), 0, mixed_pairs(numbers, 1))]
    run.point(beams, 23, run.at(21, 0.5), "on_time", note="pointing whose apply epoch is skipped by a realignment")
    run.lane_reset(0b1000, run.at(22, 0.92), note="lane 3 reset late enough to miss the next AM")

    # The apply pass of epoch +35 falls while the lanes are not aligned.
    beams = [Beam(straight_slots(1), 1, clamp_pairs(numbers)), Beam(straight_slots(2), 333, mixed_pairs(numbers, 1))]
    run.point(beams, 35, run.at(33, 0.4), "on_time", note="pointing applied while the lanes are not aligned")
    run.lane_reset(0b0001, run.at(33, 0.92), note="lane 0 reset late enough to miss the next AM")
    return run


def lane_faults():
    run = Scenario("lane_faults", first_epoch=0x40, epochs=36, seed=0x5EED000C,
                   lanes=[Lane(skew=2, phase_ps=137), Lane(skew=0, phase_ps=750),
                          Lane(skew=1, phase_ps=1363), Lane(skew=3, phase_ps=1976)])
    numbers = Numbers(12)
    beams = [Beam(straight_slots(2), 9, mixed_pairs(numbers, 1)),
             Beam(slots([4, 9, 14, 3, 8, 13, 2, 7, 12, 1, 6, 11, 0, 5, 10, 15]), 140, mixed_pairs(numbers, 2))]
    run.point(beams, 12, run.at(10, 0.5), "on_time")

    # Twice, so that at least one falls away from the end of a lock window.
    run.bad_idle(run.at(13, 0.3))
    run.bad_idle(run.at(15, 0.55))

    run.overflow(1, run.at(17, 0.3), 28, note="lane 1 silent, so the other lanes overflow")
    run.reset(run.at(25, 0.93), 20_000, note="rst_n too late for the lanes to lock before the next AM")

    # Lane 0 sends nothing across rst_n and then bad idle headers up to the next AM. Its rx half
    # must relock after rst_n, and it cannot finish 64 good headers until that AM has passed.
    dark = run.at(30, 0.5)
    run.outage(0, dark - 12_000, 40, note="lane 0 dark across rst_n")
    relock = run.dirty_idles(0, dark + 90_000, run.at(31) - round(20 * SLOT_PS), note="bad idle headers on lane 0 after rst_n")
    run.reset(dark, 20_000, relock_ps=relock, note="rst_n while lane 0 is dark")
    return run


def wrap():
    run = Scenario("wrap", first_epoch=0xFFFFFFF4, epochs=51, seed=0x5EED000A, lanes=skewed(2))
    run.gap(2, run.at(16, 0.3), 16)
    numbers = Numbers(10)
    beams = [Beam(straight_slots(), 3, mixed_pairs(numbers, 1)), Beam(straight_slots(12), 250, clamp_pairs(numbers))]
    run.point(beams, 12, run.at(10, 0.5), "on_time", note="pointing applying at epoch 0")
    beams = [Beam(straight_slots(7), 0, clamp_pairs(numbers)), Beam(full_scale_slots(3), 31, mixed_pairs(numbers, 1))]
    run.point(beams, 10, run.at(21, 0.5), "late", note="pointing applying late across the wrap")

    # A lead of 21 cycles fills lane 2's elastic buffer exactly, and one of 22 overflows it. The
    # oldest entry of the full buffer moves on by five at each episode, so every entry is oldest once.
    for index in range(8):
        run.fill(2, run.at(22 + 1.5 * index, 0.3), 27, 21, note="lane 2's elastic buffer full")

    # An overflow of one lane alone shows only through its own lane_locked, because the lane
    # writes no error block for the blocks it loses. Lane 0 runs four blocks behind lane 2, so
    # it needs a longer lead.
    run.fill(2, run.at(37, 0.3), 27, 26, note="lane 2's elastic buffer overflows", overflow=True)
    run.fill(0, run.at(44, 0.3), 40, 32, note="lane 0's elastic buffer overflows", overflow=True)
    return run


RUNS = [workload, ppm_slow_late, ppm_fast_late, latency, lane_reset, reset, lock_loss, config_pending, config_drop,
        apply_unaligned, wrap, lane_faults, lane_rate_slow, lane_rate_fast]
