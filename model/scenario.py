from dataclasses import dataclass

from .coding import MASK32, PKT_POINTING, Scrambler, frame, lane_reset_words, pointing_words
from .datapath import EPOCH_SAMPLES, Datapath, fnv1a, sample

# TIMING, PS
EPOCH_PS = 1_280_000
IDLE_PS = EPOCH_PS // 15          # mean spacing of idle slots on a lane
RESET_RELEASE_PS = 40_000
LANE_START_PS = 60_000
SOURCE_START_PS = 600_000
END_WINDOW_PS = 250_000           # the last word goes at the first idle slot in this window
PARSE_PS = 60_000                 # from lane 0's pin to the parser's decision
PASS_DONE_PS = 450_000            # epoch start to the end of the pass it asked for
POP_EARLIEST_PS = 10_000          # epoch start to the first pop of its block
TAIL_PS = 400_000                 # run end after the start of the last epoch
LOCK_PS = 64 * 2_400              # 64 headers in a row, at the fastest lane clock
SLOT_PS = 2_424.2424              # lane slot at 412.5 MHz
BLOCK_PS = 2_500                  # two samples at 800 MSa/s
IDLE_SPACING = 33                 # slots from one idle block to the next at 0 ppm
FILL_HOLD = 12                    # slots for the front end, pop loop and pointer crossing
FILL_OVERFLOW = 22                # fill lead that overflows the elastic buffer
HEADER_REACH_PS = 200_000         # event time to the targeted block, at most 66 slots

# CASE FILE LAYOUT, 64-BIT WORDS
EVENT_BASE = 0x040
RECORD_BASE = 0x080
CHUNK_BASE = 0x100
WINDOW_BASE = 0x500
PACKET_BASE = 0x900
CASE_WORDS = 0x2000
MAX_EPOCHS = CHUNK_BASE - RECORD_BASE
CHUNKS = 16                       # per epoch, of 64 outputs each
WINDOW = 16
MAX_EVENTS = (RECORD_BASE - EVENT_BASE) // 4
MAGIC = 0x50494E454441_4C45

# EPOCH FLAGS
FLAG_REQUIRED = 1
FLAG_LATENCY = 2
FLAG_THROUGHPUT = 4
FLAG_INCOMPLETE = 8
FLAG_FORBIDDEN = 16

# EVENT KINDS
EVENT_RESET = 1
EVENT_CORRUPT = 2
EVENT_GAP = 3
EVENT_BAD_IDLE = 4
EVENT_BAD_SPREAD = 5
EVENT_OUTAGE = 6
EVENT_DIRTY_IDLES = 7
EVENT_FILL = 8
EVENT_BAD_HEADER = 9

# BLOCKS AN INVALID HEADER CAN HIT
TARGET_DATA = 1
TARGET_IDLE = 2
TARGET_AM = 3
TARGET_NAMES = {TARGET_DATA: "data", TARGET_IDLE: "idle", TARGET_AM: "AM"}

# HEADER FLAGS
RUN_SCAN_CLOCK = 1

SELF_TEST_SCRAMBLER_SEED = 0x2A5_5A5A_5A5A_5A5A
SELF_TEST_PAYLOADS = (0x0123_4567_89AB_CDEF, 0xFFFF_0000_FFFF_0000)
SELF_TEST_SAMPLES = ((0, 0), (5, 0x0000_03FF), (15, 0xFFFF_FFFF), (9, 0x8000_0400))


@dataclass
class Lane:
    ppm: int = 0
    skew: int = 0                 # blocks behind the source
    gap_every: int = 0            # rx_valid low in one idle slot of this many
    start_ps: int = LANE_START_PS  # invalid headers before
    phase_ps: int = 0             # first rx_clk edge


@dataclass
class Packet:
    lane: int
    words: list                   # (word, start flag, end flag)
    start_ps: int
    end_min_ps: int
    end_max_ps: int
    note: str = ""
    good: bool = False
    applied: int = None
    late: bool = False
    reset_mask: int = 0


@dataclass
class Disruption:
    time_ps: int
    until_ps: int
    kind: str                     # "align", "header" or "reset"
    lanes: tuple = (0, 1, 2, 3)
    note: str = ""
    packet: object = None
    relock_ps: int = 0            # the lanes can lock again from here on
    settle_ps: int = None         # the lanes can align again from here on, if later than time_ps


class ScheduleError(Exception):
    pass


class Scenario:
    """One bench run: lane settings, packets, events and the expected output."""

    def __init__(self, name, first_epoch, epochs, seed, lanes=None, required_from=8, scan_clock=False):
        if epochs + 1 > MAX_EPOCHS:
            raise ScheduleError(f"{name}: {epochs} epochs exceed the case layout")
        self.name = name
        self.first_epoch = first_epoch & MASK32
        self.epochs = epochs
        self.seed = seed & MASK32
        self.lanes = lanes or [Lane(phase_ps=137 + 613 * index) for index in range(4)]
        self.required_from = required_from
        self.scan_clock = scan_clock
        self.t0 = SOURCE_START_PS
        self.packets = []
        self.events = []
        self.disruptions = []
        self.timeline = [(0, None)]
        self.lane_free = [lane.start_ps + 400_000 for lane in self.lanes]
        self.pending_until = 0
        self.latency_from = None
        self.throughput_from = None
        self.notes = []

    # TIME
    def at(self, offset, fraction=0.0):
        return self.t0 + round((offset + fraction) * EPOCH_PS)

    def epoch_of(self, time_ps):
        return (time_ps - self.t0) // EPOCH_PS

    def phase_of(self, time_ps):
        return (time_ps - self.t0) % EPOCH_PS

    @property
    def end_ps(self):
        return self.at(self.epochs) + TAIL_PS

    # PACKETS
    def need_ps(self, lane, words, start_ps, end_ps=None):
        """Time to send all but the last word: every slot that rx_valid is held low costs an idle slot."""
        need = int((len(words) - 1) * IDLE_PS * 1.03) + 100_000
        for kind, gap_lane, time_ps, cycles, *_ in self.events:
            paused = (kind in (EVENT_GAP, EVENT_BAD_IDLE) and gap_lane == lane) or kind == EVENT_FILL
            if paused and start_ps - EPOCH_PS <= time_ps <= (end_ps or time_ps):
                need += (cycles + 1) * IDLE_PS
        return need

    def send(self, words, end_ps, lane=0, start_ps=None, flags=None, note=""):
        start = self.lane_free[lane] if start_ps is None else start_ps
        if start_ps is None and words[0] >> 24 == PKT_POINTING:
            start = max(start, self.pending_until)
        need = self.need_ps(lane, words, start, end_ps)
        if end_ps is None:
            end_ps = start + need
        if start < self.lane_free[lane]:
            raise ScheduleError(f"{self.name}: {note} starts before lane {lane} is free")
        if start + need > end_ps:
            raise ScheduleError(f"{self.name}: {note} needs {need} ps from {start}, ends at {end_ps}")
        framed = frame(words) if flags is None else [(word, sop, eop) for word, (sop, eop) in zip(words, flags)]
        packet = Packet(lane, framed, start, end_ps, end_ps + END_WINDOW_PS, note)
        self.packets.append(packet)
        self.lane_free[lane] = packet.end_max_ps + 100_000
        return packet

    def apply_offset(self, apply_offset, end_ps, note):
        """Apply epoch of a good pointing packet whose last word goes at end_ps."""
        first = end_ps
        last = end_ps + END_WINDOW_PS + PARSE_PS
        epoch = self.epoch_of(first)
        if self.epoch_of(last) != epoch:
            raise ScheduleError(f"{self.name}: {note} ends across an epoch boundary")
        if self.phase_of(first) < PASS_DONE_PS or self.phase_of(last) > EPOCH_PS - POP_EARLIEST_PS:
            raise ScheduleError(f"{self.name}: {note} ends too close to an epoch start")
        return max(apply_offset, epoch + 2), epoch

    def point(self, beams, apply_offset, end_ps, expect, start_ps=None, note="pointing"):
        words = pointing_words(self.first_epoch + apply_offset, beams)
        packet = self.send(words, end_ps, start_ps=start_ps, note=note)
        applied, epoch = self.apply_offset(apply_offset, end_ps, note)
        if expect == "deadline" and epoch + 2 != apply_offset:
            raise ScheduleError(f"{self.name}: {note} is not in the epoch before its deadline")
        if expect == "late" and apply_offset > epoch + 1:
            raise ScheduleError(f"{self.name}: {note} is not late")
        if expect == "on_time" and apply_offset < epoch + 2:
            raise ScheduleError(f"{self.name}: {note} is late")
        if packet.start_ps < self.pending_until:
            raise ScheduleError(f"{self.name}: {note} starts while an apply is pending")
        packet.good = True
        packet.applied = applied
        packet.late = apply_offset < applied
        self.pending_until = self.at(applied - 1) + PASS_DONE_PS
        if beams is not None and any(beam.rejected() for beam in beams):
            raise ScheduleError(f"{self.name}: {note} holds d = 15")
        self.timeline.append((applied, beams))
        self.notes.append(f"{note}: ends in epoch +{epoch}, P = +{apply_offset}, applies at +{applied}")
        return applied

    def drop(self, words, end_ps, note, start_ps=None, flags=None, lane=0, while_pending=False):
        if while_pending:
            start_ps = self.lane_free[lane]
            if not self.lane_free[lane] + IDLE_PS < self.pending_until - PASS_DONE_PS:
                raise ScheduleError(f"{self.name}: {note} does not start while an apply is pending")
        packet = self.send(words, end_ps, lane=lane, start_ps=start_ps, flags=flags, note=note)
        self.notes.append(f"{note}: dropped, ends at phase {self.phase_of(packet.end_min_ps) / EPOCH_PS:.2f} of epoch +{self.epoch_of(packet.end_min_ps)}")

    def lane_reset(self, mask, end_ps, note="lane reset", prefix=()):
        """A lane reset packet, after the words of a packet that it cuts short."""
        words = list(prefix) + lane_reset_words(mask)
        flags = [(index == 0, False) for index in range(len(prefix))] + [(True, False), (False, False), (False, True)]
        packet = self.send(words, end_ps, flags=flags, note=note)
        packet.good = True
        packet.reset_mask = mask & 0xF
        if mask & 0xF:
            lanes = tuple(lane for lane in range(4) if mask >> lane & 1)
            self.disruptions.append(Disruption(end_ps, end_ps + END_WINDOW_PS, "align", lanes, note, packet, end_ps + 16_000))
        self.notes.append(f"{note}: mask {mask:#x}, ends at phase {self.phase_of(end_ps) / EPOCH_PS:.2f} of epoch +{self.epoch_of(end_ps)}")

    # EVENTS
    def corrupt(self, lane, time_ps, blocks, note="header corruption"):
        self.events.append((EVENT_CORRUPT, lane, time_ps, blocks))
        self.disruptions.append(Disruption(time_ps, time_ps, "align", (lane,), note, None, time_ps + blocks * 2_400))
        self.notes.append(f"{note}: lane {lane}, {blocks} blocks from phase {self.phase_of(time_ps) / EPOCH_PS:.2f} of epoch +{self.epoch_of(time_ps)}")

    def corrupt_idles(self, lane, time_ps, blocks=32, note="lock loss on idle blocks"):
        """Every lane sends an idle block in every second slot, so the lanes slip together and
        data keeps flowing. Only this lane's idle blocks have bad headers, and 32 of them
        place 16 in one window whatever its phase."""
        self.events.append((EVENT_BAD_SPREAD, lane, time_ps, blocks))
        until = time_ps + round(2 * blocks * SLOT_PS)
        self.disruptions.append(Disruption(time_ps, until, "align", (lane,), note, None, until))
        self.notes.append(f"{note}: lane {lane}, {blocks} idle blocks from phase {self.phase_of(time_ps) / EPOCH_PS:.2f} of epoch +{self.epoch_of(time_ps)}")

    def gap(self, lane, time_ps, cycles, note="rx_valid low"):
        """rx_valid low for some cycles in a row, with invalid headers on the bus."""
        self.events.append((EVENT_GAP, lane, time_ps, cycles))
        self.notes.append(f"{note}: lane {lane}, {cycles} cycles from phase {self.phase_of(time_ps) / EPOCH_PS:.2f} of epoch +{self.epoch_of(time_ps)}")

    def bad_idle(self, time_ps, cycles=15, note="pause and bad idle header"):
        """Every lane holds rx_valid low for some cycles and then sends one idle block with
        a bad header. One bad header in a window must not unlock a lane, but the slot's kind
        is unknown, so every lane raises an alignment error and the lanes realign."""
        for lane in range(4):
            self.events.append((EVENT_BAD_IDLE, lane, time_ps, cycles))
        self.disruptions.append(Disruption(time_ps, time_ps + HEADER_REACH_PS, "header", (0, 1, 2, 3), note, None,
                                           time_ps, time_ps + HEADER_REACH_PS))
        self.notes.append(f"{note}: every lane, {cycles} cycles from phase {self.phase_of(time_ps) / EPOCH_PS:.2f} of epoch +{self.epoch_of(time_ps)}")

    def overflow(self, lane, time_ps, cycles, note="elastic buffer overflow"):
        """One lane falls silent for long enough that the other lanes' elastic buffers
        overflow. The lanes align again once the silent lane has caught up to within 12
        blocks, at the rate of the spare slots."""
        if cycles <= 16:
            raise ScheduleError(f"{self.name}: {note} is too short to overflow a lane")
        lag = cycles * SLOT_PS / BLOCK_PS
        rate = 1 / SLOT_PS - 1 / BLOCK_PS
        settle = time_ps + round((lag - 12) / rate)
        others = tuple(other for other in range(4) if other != lane)
        self.events.append((EVENT_GAP, lane, time_ps, cycles))
        self.disruptions.append(Disruption(time_ps, time_ps + round(cycles * SLOT_PS), "align", others, note, None,
                                           time_ps, settle))
        self.notes.append(f"{note}: lane {lane} silent for {cycles} cycles from phase {self.phase_of(time_ps) / EPOCH_PS:.2f} of epoch +{self.epoch_of(time_ps)}")

    def fill(self, lane, time_ps, cycles, lead, note="elastic buffer filled", overflow=False):
        """Every lane holds rx_valid low for some cycles, this one lead cycles after the
        others. It gains lead blocks on them while no pop can be made, and its elastic buffer
        takes what the deskew FIFO cannot. It must stay paused until the pops are back. Each
        lane comes back with the same backlog, so the skew is as before. A lead of 22 or more
        overflows the buffer, and the lane alone unlocks and relocks once it sends again."""
        if not FILL_HOLD <= lead < cycles:
            raise ScheduleError(f"{self.name}: {note} must pause lane {lane} before the others return and until the pops are back")
        if overflow != (lead >= FILL_OVERFLOW):
            raise ScheduleError(f"{self.name}: {note} needs a lead of {FILL_OVERFLOW} or more exactly when it overflows")
        self.events.append((EVENT_FILL, lane, time_ps, cycles, lead))
        if overflow:
            until = time_ps + round((lead + cycles) * SLOT_PS)
            self.disruptions.append(Disruption(time_ps, until, "align", (lane,), note, None, until))
        self.notes.append(f"{note}: every lane paused for {cycles} cycles from phase {self.phase_of(time_ps) / EPOCH_PS:.2f} of epoch +{self.epoch_of(time_ps)}, lane {lane} {lead} cycles later")

    def bad_header(self, lane, time_ps, target, header, note="invalid header"):
        """One invalid sync header on the lane's first block of the target kind from time_ps.
        The lane stays locked, but the kind of the slot is lost, so the alignment must fail
        before any later block of the lane is popped. An AM is hit at the next epoch start."""
        if header not in (0b00, 0b11) or target not in TARGET_NAMES:
            raise ScheduleError(f"{self.name}: {note} needs header 00 or 11 on a data, idle or AM block")
        block_ps = time_ps
        if target == TARGET_AM:
            block_ps = self.at(self.epoch_of(time_ps) + 1)
            if block_ps - time_ps > HEADER_REACH_PS:
                raise ScheduleError(f"{self.name}: {note} starts too long before its AM")
        self.events.append((EVENT_BAD_HEADER, lane, time_ps, target << 8 | header))
        self.disruptions.append(Disruption(block_ps, block_ps + HEADER_REACH_PS, "header", (lane,), note, None,
                                           block_ps, block_ps + HEADER_REACH_PS))
        self.notes.append(f"{note}: header {header:02b} on lane {lane}'s next {TARGET_NAMES[target]} block from phase {self.phase_of(time_ps) / EPOCH_PS:.2f} of epoch +{self.epoch_of(time_ps)}")

    def outage(self, lane, time_ps, cycles, note="link outage"):
        """rx_valid low for some cycles, and the blocks due meanwhile are lost, so the lane
        comes back on schedule with no backlog to catch up."""
        until = time_ps + round(cycles * SLOT_PS)
        self.events.append((EVENT_OUTAGE, lane, time_ps, cycles))
        self.disruptions.append(Disruption(time_ps, until, "align", (lane,), note, None, until))
        self.notes.append(f"{note}: lane {lane} dark for {cycles} cycles from phase {self.phase_of(time_ps) / EPOCH_PS:.2f} of epoch +{self.epoch_of(time_ps)}")

    def dirty_idles(self, lane, time_ps, until_ps, note="bad idle headers"):
        """Bad headers on every idle block of the lane. Idle blocks come every 33 slots at
        0 ppm and 66 around an AM, so a lane out of lock can start its 64 good headers no
        earlier than the last idle block before the first AM. Returns that time.

        They end after that idle block and well before the AM. A lane that kept its lock
        would realign the lanes at every bad header, and one after the AM would hide it."""
        first_am = self.at(self.epoch_of(time_ps) + 1)
        last_idle = first_am - round((IDLE_SPACING + 1) * SLOT_PS)
        if self.lanes[lane].ppm != 0 or self.lanes[lane].gap_every != 0:
            raise ScheduleError(f"{self.name}: {note} needs a lane at 0 ppm with no rx gaps")
        if not last_idle < until_ps <= first_am - round(16 * SLOT_PS):
            raise ScheduleError(f"{self.name}: {note} must end between the last idle block before the first AM and the AM")
        self.events.append((EVENT_DIRTY_IDLES, lane, time_ps, until_ps - time_ps))
        self.lane_free[lane] = max(self.lane_free[lane], until_ps + 100_000)
        self.notes.append(f"{note}: lane {lane} from phase {self.phase_of(time_ps) / EPOCH_PS:.2f} of epoch +{self.epoch_of(time_ps)} to phase {self.phase_of(until_ps) / EPOCH_PS:.2f} of epoch +{self.epoch_of(until_ps)}")
        return last_idle

    def reset(self, time_ps, duration_ps, note="rst_n", relock_ps=None):
        """relock_ps holds back the lanes' lock when a lane's stimulus keeps it out of lock after rst_n."""
        relock = max(time_ps + duration_ps, relock_ps or 0)
        self.events.append((EVENT_RESET, 0, time_ps, duration_ps))
        self.disruptions.append(Disruption(time_ps, time_ps, "reset", (0, 1, 2, 3), note, None, relock, relock_ps))
        self.timeline.append((self.epoch_of(time_ps) + 1, None))
        for lane in range(4):
            self.lane_free[lane] = max(self.lane_free[lane], time_ps + duration_ps + 600_000)
        self.notes.append(f"{note}: low for {duration_ps} ps from phase {self.phase_of(time_ps) / EPOCH_PS:.2f} of epoch +{self.epoch_of(time_ps)}")

    def validate(self):
        """A good packet on lane 0 must not meet a disturbance of lane 0, and a
        pointing packet must end and apply while the lanes stay aligned."""
        for packet in self.packets:
            if packet.start_ps + self.need_ps(packet.lane, packet.words, packet.start_ps, packet.end_min_ps) > packet.end_min_ps:
                raise ScheduleError(f"{self.name}: {packet.note} has too little time after the rx_valid gaps")
            if not packet.good:
                continue
            for disruption in self.disruptions:
                if disruption.packet is packet:
                    continue
                if packet.lane in disruption.lanes and packet.start_ps <= disruption.until_ps and disruption.time_ps <= packet.end_max_ps:
                    raise ScheduleError(f"{self.name}: {packet.note} meets {disruption.note}")
                # An apply epoch that is not late is met whatever happens after the packet's end.
                if packet.applied is not None:
                    settled = self.at(packet.applied - 1) + PASS_DONE_PS if packet.late else packet.end_max_ps
                    if packet.end_min_ps - 7 * EPOCH_PS < disruption.until_ps and disruption.time_ps < settled:
                        raise ScheduleError(f"{self.name}: {packet.note} meets {disruption.note}")

    # EXPECTATIONS
    def required(self):
        epochs = set(range(self.required_from, self.epochs))
        reach = {"header": 4, "align": 5, "reset": 9}
        for disruption in self.disruptions:
            low = self.epoch_of(disruption.time_ps - 300_000)
            high = self.epoch_of(disruption.settle_ps or disruption.time_ps) + reach[disruption.kind]
            epochs -= set(range(low, high + 1))
        return epochs

    def incomplete(self):
        """Epochs that a realignment must cut short."""
        epochs = set()
        for disruption in self.disruptions:
            epoch = self.epoch_of(disruption.time_ps)
            if self.epoch_of(disruption.until_ps + 200_000) == epoch:
                epochs.add(epoch)
        return epochs

    def forbidden(self):
        """Epochs in which beam_valid cannot be high yet.

        A release needs every lane locked and then an AM, and beam_valid rises
        two epochs after the release epoch at the earliest. After an invalid header
        the lanes stay locked, and the next AM is the first that can release, but the
        stream runs on until the hit slot, which can be in the next epoch."""
        def first_release(relock_ps):
            return -((self.t0 + 10_000 - relock_ps - LOCK_PS) // EPOCH_PS)

        start = max(max(lane.start_ps for lane in self.lanes), RESET_RELEASE_PS)
        epochs = set(range(0, first_release(start) + 2))
        for disruption in self.disruptions:
            if disruption.kind == "header":
                epochs |= set(range(self.epoch_of(disruption.settle_ps) + 1, self.epoch_of(disruption.time_ps) + 3))
            else:
                epochs |= set(range(self.epoch_of(disruption.time_ps) + 1, first_release(disruption.relock_ps) + 2))
        return epochs

    def datapath(self):
        return Datapath(self.first_epoch, self.seed, self.timeline)

    def records(self):
        """Per epoch: flags, window starts, chunk hashes and window words."""
        datapath = self.datapath()
        required = self.required()
        incomplete = self.incomplete()
        forbidden = self.forbidden()
        records = []
        for offset in range(self.epochs + 1):
            words = datapath.outputs(offset)
            datapath.release(offset - 1)
            delays = datapath.delays(offset)
            starts = [max(0, delay - 4) for delay in delays]
            flags = FLAG_INCOMPLETE if offset in incomplete else 0
            if offset in forbidden:
                flags |= FLAG_FORBIDDEN
            if offset in required:
                flags |= FLAG_REQUIRED
                if self.latency_from is not None and offset >= self.latency_from:
                    flags |= FLAG_LATENCY
                if self.throughput_from is not None and offset >= self.throughput_from:
                    flags |= FLAG_THROUGHPUT
            window = [
                (words[1][starts[1] + index] << 32) | words[0][starts[0] + index]
                for index in range(WINDOW)
            ]
            size = EPOCH_SAMPLES // CHUNKS
            chunks = [
                (fnv1a(words[1][size * chunk:size * (chunk + 1)]) & MASK32) << 32
                | (fnv1a(words[0][size * chunk:size * (chunk + 1)]) & MASK32)
                for chunk in range(CHUNKS)
            ]
            records.append((flags, starts, chunks, window))
        return records

    # CASE FILE
    def case_lines(self, command):
        memory = {}

        def put(address, value):
            memory[address] = value & ((1 << 64) - 1)

        self.validate()
        if len(self.events) > MAX_EVENTS:
            raise ScheduleError(f"{self.name}: too many events")

        # HEADER
        put(0, MAGIC)
        put(1, (self.seed << 32) | self.first_epoch)
        put(2, self.t0)
        put(3, self.end_ps)
        put(4, self.epochs + 1)
        put(5, RESET_RELEASE_PS)
        put(6, RUN_SCAN_CLOCK if self.scan_clock else 0)
        put(7, len(self.packets))
        for index, lane in enumerate(self.lanes):
            put(8 + index, ((lane.ppm & 0xFFFF) << 48) | ((lane.skew & 0xFF) << 40) | ((lane.gap_every & 0xFFFF) << 24))
            put(12 + index, lane.start_ps)
            put(16 + index, lane.phase_ps)
        scrambler = Scrambler(SELF_TEST_SCRAMBLER_SEED)
        put(20, SELF_TEST_SCRAMBLER_SEED)
        for index, payload in enumerate(SELF_TEST_PAYLOADS):
            put(21 + index, payload)
            put(23 + index, scrambler.scramble(payload))
        for index, (element, sample_index) in enumerate(SELF_TEST_SAMPLES):
            value = sample(self.seed, element, sample_index)
            put(25 + index, (sample_index << 32) | (element << 8) | (value & 0xFF))
        put(29, len(self.events))

        # EVENTS
        for index, (kind, lane, time_ps, argument, *more) in enumerate(sorted(self.events, key=lambda event: event[2])):
            put(EVENT_BASE + 4 * index, (kind << 8) | lane)
            put(EVENT_BASE + 4 * index + 1, time_ps)
            put(EVENT_BASE + 4 * index + 2, argument)
            if more:
                put(EVENT_BASE + 4 * index + 3, more[0])

        # EPOCHS
        for offset, (flags, starts, chunks, window) in enumerate(self.records()):
            put(RECORD_BASE + offset, flags | (starts[0] << 16) | (starts[1] << 48))
            for index, word in enumerate(chunks):
                put(CHUNK_BASE + CHUNKS * offset + index, word)
            for index, word in enumerate(window):
                put(WINDOW_BASE + WINDOW * offset + index, word)

        # PACKETS
        address = PACKET_BASE
        for packet in self.packets:
            put(address, (packet.lane << 56) | (packet.reset_mask << 48) | len(packet.words))
            put(address + 1, packet.start_ps)
            put(address + 2, packet.end_min_ps)
            put(address + 3, packet.end_max_ps)
            address += 4
            for word, start, end in packet.words:
                put(address, (int(start) << 33) | (int(end) << 32) | word)
                address += 1
        if address > CASE_WORDS:
            raise ScheduleError(f"{self.name}: packets overflow the case layout")

        lines = [f"// Generated by {command}; do not edit."]
        lines += [f"// {note}" for note in self.notes]
        previous = None
        for address in sorted(memory):
            if previous is None or address != previous + 1:
                lines.append(f"@{address:04x}")
            lines.append(f"{memory[address]:016x}")
            previous = address
        return lines
