import subprocess
import sys
import zlib
from pathlib import Path

import pytest

from model.coding import (
    HDR_CTRL, HDR_DATA, Descrambler, Scrambler, am_payload, config_payload, crc32, crc32_reference,
    data_payload, decode_payload, idle_payload, lane_reset_words, pointing_words,
)
from model.datapath import Beam, Datapath, fractional_delay, sample, straight_slots, tree_word
from model.runs import (
    MU_UNIT, SIDEREAL_RATE, Numbers, crossing, lane_rate_fast, lane_rate_slow, lock_loss, mixed_pairs, ppm_fast_late,
    ppm_slow_late,
)
from model.scenario import (
    EVENT_BAD_HEADER, EVENT_BAD_IDLE, EVENT_BAD_SPREAD, EVENT_DIRTY_IDLES, EVENT_FILL, EVENT_OUTAGE, SLOT_PS,
    TARGET_AM, TARGET_DATA, TARGET_IDLE, Lane, Scenario, ScheduleError,
)
from model.tracker import D_MAX, RATE_MAX, RATE_MIN, Pair, from_physical

ROOT = Path(__file__).resolve().parent.parent


# LANE CODING
@pytest.mark.parametrize("length", [0, 1, 2, 3, 140])
def test_crc_matches_zlib(length):
    numbers = Numbers(length)
    words = [numbers.next(0, 0xFFFFFFFF) for _ in range(length)]
    assert crc32(words) == crc32_reference(words)
    assert crc32(words) == zlib.crc32(b"".join(word.to_bytes(4, "little") for word in words))


def test_scrambler_round_trip():
    numbers = Numbers(7)
    payloads = [(numbers.next(0, 0xFFFFFFFF) << 32) | numbers.next(0, 0xFFFFFFFF) for _ in range(50)]
    scrambler = Scrambler(0x123456789ABCDEF)
    lines = [scrambler.scramble(payload) for payload in payloads]
    assert [Descrambler(0x123456789ABCDEF).descramble(line) for line in lines[:1]] == payloads[:1]

    # A descrambler that starts from another state recovers after 58 bits.
    descrambler = Descrambler(0)
    recovered = [descrambler.descramble(line) for line in lines]
    assert recovered[1:] == payloads[1:]


def test_scrambler_follows_the_polynomial():
    numbers = Numbers(3)
    scrambler = Scrambler(numbers.next(0, (1 << 30) - 1) << 28 | 0x5A5A5A5)
    payloads = [numbers.next(0, 0xFFFFFFFF) << 32 | numbers.next(0, 0xFFFFFFFF) for _ in range(4)]
    line_bits = []
    data_bits = []
    for payload in payloads:
        line = scrambler.scramble(payload)
        line_bits += [(line >> i) & 1 for i in range(64)]
        data_bits += [(payload >> i) & 1 for i in range(64)]
    for i in range(58, len(line_bits)):
        assert data_bits[i] == line_bits[i] ^ line_bits[i - 39] ^ line_bits[i - 58]


def test_block_decode():
    first = [-128, 127, 0, -1]
    second = [5, -6, 100, -100]
    kind, value = decode_payload(HDR_DATA, data_payload(first, second))
    assert kind == "data" and value == (first, second)
    assert decode_payload(HDR_CTRL, am_payload(0xFFFFFFFF)) == ("am", 0xFFFFFFFF)
    assert decode_payload(HDR_CTRL, config_payload(0xDEADBEEF, True, False)) == ("config", (1, 0, 0xDEADBEEF))
    assert decode_payload(HDR_CTRL, config_payload(0x12, False, True)) == ("config", (0, 1, 0x12))
    assert decode_payload(HDR_CTRL, idle_payload()) == ("dropped", None)
    assert decode_payload(0b00, 0)[0] == "invalid"
    assert decode_payload(0b11, 0)[0] == "invalid"


# PACKETS
def test_pointing_packet_layout():
    numbers = Numbers(11)
    sources = [3, 7, 2, 9, 14, 0, 5, 11, 8, 1, 15, 6, 12, 4, 13, 10]
    beams = [Beam(tuple((source, index != 5) for index, source in enumerate(sources)), 511, mixed_pairs(numbers, 2)),
             Beam(straight_slots(), 0, mixed_pairs(numbers, 3))]
    words = pointing_words(0x12345678, beams)
    assert len(words) == 141
    assert words[0] == 0x01000000
    assert words[1] == 0x12345678
    assert words[2] == 0x89828783
    assert words[3] & 0xFF == 0x8E and (words[3] >> 8) & 0xFF == 0x00
    assert words[6] == 511
    pair = beams[0].pairs[0]
    assert words[7:11] == [pair.d & 0xFFFFFFFF, pair.d >> 32, pair.word1() & 0xFFFFFFFF, pair.word1() >> 32]
    assert words[2 + 69 + 4] == 0
    assert words[-1] == zlib.crc32(b"".join(word.to_bytes(4, "little") for word in words[:-1]))


def test_lane_reset_packet_layout():
    words = lane_reset_words(0b1010)
    assert words[:2] == [0x02000000, 0xA]
    assert words[2] == zlib.crc32(bytes([0, 0, 0, 2, 0xA, 0, 0, 0]))


def test_word1_layout():
    pair = Pair(0, -1, -2048, 0xA5)
    word1 = pair.word1()
    assert word1 >> 20 == (1 << 44) - 1
    assert (word1 >> 8) & 0xFFF == 0x800
    assert word1 & 0xFF == 0xA5


# TRACKER
def test_d_clamps_at_both_ends():
    low = Pair(3 * (1 << 31) + 5, RATE_MIN, -2048, 255)
    for _ in range(6):
        low = low.step()
        assert low.d >= 0
    assert low.d == 0 and low.rate == RATE_MIN
    assert low.weights() == (0, 255, 0)

    high = Pair(D_MAX - 3 * (1 << 31) - 7, RATE_MAX, 2047, 255)
    for _ in range(6):
        high = high.step()
    assert high.d == D_MAX and high.rate == RATE_MAX
    assert high.weights()[0] == 14


def test_rate_clamps_at_both_ends():
    pair = Pair(1 << 62, RATE_MAX - 3000, 2047, 255)
    for _ in range(4):
        pair = pair.step()
    assert pair.rate == RATE_MAX
    pair = Pair(1 << 62, RATE_MIN + 3000, -2048, 255)
    for _ in range(4):
        pair = pair.step()
    assert pair.rate == RATE_MIN


def test_rate_shift_is_arithmetic():
    assert Pair(1 << 40, -1, 0, 0).step().d == (1 << 40) - 1
    assert Pair(1 << 40, -4096, 0, 0).step().d == (1 << 40) - 1
    assert Pair(1 << 40, 4095, 0, 0).step().d == 1 << 40


def test_sidereal_trajectory_against_closed_form():
    """Forward differences against d(n) = d0 + r0 n + a n(n - 1) / 2."""
    epoch_s = 1.28e-6
    delay = 7.3
    rate = 1.2e-3 * epoch_s                  # samples per epoch
    accel = 8.0e-8 * epoch_s ** 2            # samples per epoch squared
    pair = from_physical(delay, rate, accel)
    assert pair.rate != 0 and pair.accel != 0

    epochs = 1 << 17
    d0, r0, a = pair.d, pair.rate, pair.accel
    for n in range(1, epochs + 1):
        pair = pair.step()
        if n % 4096 == 0 or n == epochs:
            exact = d0 * 4096 + r0 * n + a * n * (n - 1) // 2
            # The quantized polynomial is met to within one d LSB an epoch.
            assert 0 <= exact - pair.d * 4096 < 4096 * n
            physical = delay + rate * n + accel * n * (n - 1) / 2
            bound = n * 2.0 ** -60 + n * 2.0 ** -73 + n * n / 2 * 2.0 ** -73 + 2.0 ** -60 + 1e-12 * physical
            assert abs(pair.d / 2.0 ** 60 - physical) <= bound

    # The specification's bounds over ten minutes of epochs.
    reload = 4.7e8
    assert reload ** 2 / 2 * 2.0 ** -73 <= 1.2e-5
    assert reload * 2.0 ** -60 <= 4.1e-10


def test_crossing_reaches_the_boundary_on_its_step():
    for boundary, steps, rate, accel in [(5 * 256 + 131, 3, SIDEREAL_RATE, 1500), (9 * 256, 5, -SIDEREAL_RATE, -900),
                                         (2 * 256, 7, RATE_MAX - 3000, 2047)]:
        pair = crossing(boundary, steps, rate, accel)
        values = [pair]
        for _ in range(steps):
            values.append(values[-1].step())
        mu_before = values[steps - 1].d // MU_UNIT
        mu_after = values[steps].d // MU_UNIT
        assert mu_before != mu_after
        assert {mu_before, mu_after} >= {boundary} or {mu_before, mu_after} >= {boundary - 1}


# WEIGHTS AND PRODUCTS
def test_weights_at_mu_extremes():
    assert Pair(0, gain=255).weights() == (0, 255, 0)
    assert Pair((3 << 60) | (255 << 52), gain=255).weights() == (3, 1, 254)
    assert Pair(128 << 52, gain=255).weights() == (0, 127, 128)
    assert Pair(255 << 52, gain=0).weights() == (0, 0, 0)
    assert Pair(255 << 52, gain=1).weights() == (0, 0, 1)
    for gain in range(256):
        for mu in range(256):
            k, w0, w1 = Pair((mu << 52) | (1 << 60), gain=gain).weights()
            assert k == 1 and w0 + w1 == gain and 0 <= w1 <= gain


def test_fractional_delay_range():
    assert fractional_delay(-128, -128, 1, 254) == -510
    assert fractional_delay(127, 127, 1, 254) == 506
    assert fractional_delay(-128, -128, 255, 0) == -510
    assert fractional_delay(1, 0, 32, 0) == 1
    assert fractional_delay(-1, 0, 32, 0) == 0
    assert fractional_delay(-1, 0, 33, 0) == -1


def test_tree_word_packing():
    assert tree_word(-4080, 4048) == (0x0FD0 << 16) | 0xF010
    assert tree_word(0, -1) == 0xFFFF0000


def test_samples_reach_full_scale():
    values = [sample(0x5EED, element, index) for element in range(16) for index in range(2000)]
    assert min(values) == -128 and max(values) == 127
    extremes = sum(value in (-128, 127) for value in values) / len(values)
    assert 0.2 < extremes < 0.35


# DATAPATH
def test_station_delay_and_map():
    pair = Pair((2 << 60) | (64 << 52), gain=200)
    k, w0, w1 = pair.weights()
    slots = tuple([(3, True)] + [(0, False)] * 7 + [(5, True), (5, True)] + [(0, False)] * 6)
    beam = Beam(slots, 5, tuple(pair for _ in range(16)))
    idle = Beam(straight_slots(), 0, tuple(Pair(0, gain=0) for _ in range(16)))
    datapath = Datapath(40, 9, [(0, None), (1, [beam, idle])])
    words = datapath.outputs(2)
    base = 42 * 1024

    def stream(element, n):
        return fractional_delay(sample(9, element, n - k), sample(9, element, n - k - 1), w0, w1)

    for index in (0, 4, 5, 700, 1023):
        n = base + index - 5
        x = stream(3, n)
        y = 2 * stream(5, n)
        assert words[0][index] == tree_word(x, y)
        assert words[1][index] == 0


def test_reset_gives_zero():
    beam = Beam(straight_slots(), 3, tuple(Pair(5 << 52) for _ in range(16)))
    datapath = Datapath(1, 2, [(0, None), (1, [beam, beam]), (4, None)])
    assert any(datapath.outputs(2)[0])
    assert not any(datapath.outputs(4)[0])


# SCENARIOS
def test_overflow_waits_for_the_silent_lane():
    run = Scenario("overflow", first_epoch=3, epochs=30, seed=1)
    run.overflow(1, run.at(17, 0.3), 28)
    disruption = run.disruptions[0]
    assert disruption.lanes == (0, 2, 3)
    # 27 blocks behind, back within 12 blocks after about 0.95 of an epoch.
    assert run.epoch_of(disruption.settle_ps) == 18
    assert set(range(17, 24)).isdisjoint(run.required()) and 24 in run.required()
    assert 17 in run.incomplete()
    with pytest.raises(ScheduleError):
        run.overflow(1, run.at(20, 0.3), 16)


def test_bad_idle_realigns_every_lane():
    run = Scenario("bad_idle", first_epoch=3, epochs=20, seed=1)
    run.bad_idle(run.at(13, 0.3))
    assert [event[0] for event in run.events] == [EVENT_BAD_IDLE] * 4
    assert run.disruptions[0].lanes == (0, 1, 2, 3)
    assert run.required() == set(range(8, 13)) | set(range(18, 20))
    assert 13 in run.incomplete() and {14, 15} <= run.forbidden()


# INVALID HEADERS WHILE LOCKED
@pytest.mark.parametrize("phase, last_open, forbidden", [(0.3, 17, {14, 15}), (0.9, 18, {15})])
def test_bad_data_header_bounds(phase, last_open, forbidden):
    run = Scenario("header", first_epoch=3, epochs=30, seed=1)
    run.bad_header(2, run.at(13, phase), TARGET_DATA, 0b11)
    assert run.events == [(EVENT_BAD_HEADER, 2, run.at(13, phase), TARGET_DATA << 8 | 0b11)]
    # The lanes stay locked, so the AM of epoch 14 can release and beam_valid can rise at 16.
    # A block hit late may lie in epoch 14, and the stream then runs on into it.
    assert run.forbidden() - {0, 1} == forbidden
    assert 12 in run.required() and last_open + 1 in run.required()
    assert not set(range(13, last_open + 1)) & run.required()
    assert (13 in run.incomplete()) == (phase < 0.5)


def test_bad_am_header_hits_the_next_epoch():
    run = Scenario("header", first_epoch=3, epochs=30, seed=1)
    run.bad_header(1, run.at(13, 0.95), TARGET_AM, 0b00)
    disruption = run.disruptions[0]
    assert disruption.time_ps == run.at(14) and disruption.kind == "header"
    assert 14 in run.incomplete() and 13 not in run.incomplete()
    assert {15, 16} <= run.forbidden() and 19 in run.required() and 18 not in run.required()
    with pytest.raises(ScheduleError):
        run.bad_header(1, run.at(20, 0.5), TARGET_AM, 0b00)


def test_bad_header_needs_an_invalid_header():
    run = Scenario("header", first_epoch=3, epochs=30, seed=1)
    for header in (0b01, 0b10):
        with pytest.raises(ScheduleError):
            run.bad_header(0, run.at(13, 0.5), TARGET_IDLE, header)
    with pytest.raises(ScheduleError):
        run.bad_header(0, run.at(13, 0.5), 0, 0b00)


@pytest.mark.parametrize("factory, target", [(ppm_fast_late, TARGET_DATA), (lock_loss, TARGET_IDLE),
                                             (ppm_slow_late, TARGET_AM)])
def test_header_runs_cover_every_lane_and_header(factory, target):
    run = factory()
    run.validate()
    hits = [event for event in run.events if event[0] == EVENT_BAD_HEADER]
    assert sorted((lane, argument & 3) for _, lane, _, argument in hits) == [
        (lane, header) for lane in range(4) for header in (0b00, 0b11)]
    assert all(argument >> 8 == target for *_, argument in hits)
    # The stream runs whole through one of the two epochs ahead of each hit slot, and is back
    # five epochs after it.
    required = run.required()
    for disruption in run.disruptions:
        if disruption.note.startswith("invalid header"):
            epoch = run.epoch_of(disruption.time_ps)
            assert {epoch - 1, epoch - 2} & required and run.epoch_of(disruption.settle_ps) + 5 in required


@pytest.mark.parametrize("factory, source", [(lane_rate_slow, ppm_slow_late), (lane_rate_fast, ppm_fast_late)])
def test_lane_rate_runs_have_no_fault(factory, source):
    run, ppm = factory(), source()
    run.validate()
    assert run.lanes == ppm.lanes and run.seed == ppm.seed
    assert [(packet.words, packet.start_ps) for packet in run.packets] == [
        (packet.words, packet.start_ps) for packet in ppm.packets]
    assert not run.events and not run.disruptions
    assert sorted({lane.ppm for lane in run.lanes}) == [-100, 0, 50, 100]
    assert max(lane.skew for lane in run.lanes) == 12


def test_lock_loss_on_idle_blocks():
    run = Scenario("idle_lock_loss", first_epoch=3, epochs=30, seed=1)
    run.corrupt_idles(2, run.at(22, 0.45))
    assert run.events == [(EVENT_BAD_SPREAD, 2, run.at(22, 0.45), 32)]
    assert 22 in run.incomplete() and not {22, 23, 24, 25, 26, 27} & run.required()


def test_dark_lane_holds_back_the_release():
    run = Scenario("dark", first_epoch=3, epochs=30, seed=1)
    dark = run.at(20, 0.5)
    run.outage(0, dark - 12_000, 40)
    relock = run.dirty_idles(0, dark + 90_000, run.at(21) - round(20 * SLOT_PS))
    run.reset(dark, 20_000, relock_ps=relock)
    assert [event[0] for event in run.events] == [EVENT_OUTAGE, EVENT_DIRTY_IDLES, 1]
    # Lane 0 can lock only after the AM of epoch 21, so the release is at 22 at the earliest.
    assert {21, 22, 23} <= run.forbidden() and 24 not in run.forbidden()
    assert 20 in run.incomplete()
    assert run.lane_free[0] > run.at(21)
    for until in (run.at(21, 0.05), run.at(21) - round(10 * SLOT_PS), relock):
        with pytest.raises(ScheduleError):
            run.dirty_idles(0, dark + 90_000, until)


def test_dirty_idles_need_a_steady_lane():
    run = Scenario("dirty", first_epoch=3, epochs=30, seed=1, lanes=[Lane(ppm=100), Lane(), Lane(), Lane()])
    with pytest.raises(ScheduleError):
        run.dirty_idles(0, run.at(20, 0.5), run.at(22, 0.3))


def test_fill_leaves_every_epoch_required():
    run = Scenario("fill", first_epoch=3, epochs=20, seed=1)
    run.fill(2, run.at(13, 0.3), 27, 21)
    assert run.events == [(EVENT_FILL, 2, run.at(13, 0.3), 27, 21)]
    assert run.required() == set(range(8, 20)) and not run.forbidden() - {0, 1}
    lines = run.case_lines("test")
    events = lines[lines.index("@0040") + 1:lines.index("@0040") + 5]
    assert [int(word, 16) for word in events] == [EVENT_FILL << 8 | 2, run.at(13, 0.3), 27, 21]
    with pytest.raises(ScheduleError):
        run.fill(2, run.at(15, 0.3), 27, 8)
    with pytest.raises(ScheduleError):
        run.fill(2, run.at(15, 0.3), 20, 21)
    with pytest.raises(ScheduleError):
        run.fill(2, run.at(15, 0.3), 27, 22)


def test_fill_overflow_realigns_the_lane():
    run = Scenario("fill", first_epoch=3, epochs=30, seed=1)
    run.fill(0, run.at(13, 0.3), 27, 26, overflow=True)
    disruption = run.disruptions[0]
    assert disruption.lanes == (0,) and disruption.kind == "align"
    assert 13 in run.incomplete() and 12 in run.required() and not set(range(13, 19)) & run.required()
    with pytest.raises(ScheduleError):
        run.fill(0, run.at(20, 0.3), 27, 21, overflow=True)


def test_lane_reset_mask_reaches_the_case_file():
    run = Scenario("mask", first_epoch=3, epochs=20, seed=1)
    run.lane_reset(0b0110, run.at(13, 0.9))
    lines = run.case_lines("test")
    header = lines[lines.index("@0900") + 1]
    assert int(header, 16) >> 48 & 0xF == 0b0110


# CASE FILES
def test_case_files_are_current():
    result = subprocess.run([sys.executable, "-m", "model.make_cases", "--check"], cwd=ROOT,
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
