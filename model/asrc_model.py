"""Bit-exact reference model of the asrc block, after the Omdurman-ASRC interface specification."""

import heapq
from dataclasses import dataclass, field
from pathlib import Path
from typing import NamedTuple

CHANNELS = 8
RING_SIZE = 64
PHASES = 64
TAPS = 32
INTERPOLATION_ENTRIES = PHASES * TAPS
DECIMATION_ENTRIES = 128
HELD_PER_FRAME = 4
UPDATE_DELAY = 64
MUTE_FRAMES = 8
OUTPUT_ORDER = (0, 4, 1, 5, 2, 6, 3, 7)
FIFO_PLACES = 16
SAMPLE_LEAD = 256

POSITION_MASK = (1 << 40) - 1
POSITION_SIGN = 1 << 39
PERIOD_UNIT = 1 << 32
LOCK_AHEAD = 2 * PERIOD_UNIT
LOCK_BEHIND = 4 * PERIOD_UNIT
AGE_LIMIT = 65535
RATIO_LIMIT = (1 << 35) - 1
PHASE_LIMIT = (1 << 20) - 1

CTRL, LAG, STATUS, PERIOD_IN, PERIOD_OUT, RATIO, ID = range(7)
ID_VALUE = 0xA5C8
LAG_RESET = 16
LAG_MIN, LAG_MAX = 8, 24

STOPPED, LOCKED, MUTED = 0x01, 0x02, 0x04
OVERFLOW, PACKET_ERROR, OVERRUN, UNLOCK = 0x08, 0x10, 0x20, 0x40
STICKY_BITS = OVERFLOW | PACKET_ERROR | OVERRUN | UNLOCK

TAG_REG_WRITE, TAG_REG_READ, TAG_TABLE_ADDR, TAG_TABLE_DATA = 0x80, 0x81, 0x82, 0x83
TAG_READ_REPLY, TAG_ERROR = 0x81, 0xFF
ERROR_UNKNOWN_TAG, ERROR_MALFORMED, ERROR_ADDRESS = 0x01, 0x02, 0x03
ERROR_LAG_RANGE, ERROR_NOT_STOPPED, ERROR_TABLE_RANGE = 0x04, 0x05, 0x06


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def sample_word(channel, value):
    return (channel << 24) | (value & 0xFFFFFF)


def reg_write(address, data):
    return (TAG_REG_WRITE << 24) | (address << 16) | (data & 0xFFFF)


def reg_read(address):
    return (TAG_REG_READ << 24) | (address << 16)


def table_addr(table, index):
    return (TAG_TABLE_ADDR << 24) | (table << 22) | index


def table_data(value):
    return (TAG_TABLE_DATA << 24) | (value & 0xFFFFFF)


def read_reply(address, data):
    return (TAG_READ_REPLY << 24) | (address << 16) | data


def error_reply(code, word):
    return (TAG_ERROR << 24) | (code << 16) | ((word >> 16) & 0xFFFF)


def load_tables(path):
    """Return (interpolation entries g[0..2047], decimation d[0..127]) from tables.txt."""
    sections = {}
    current = None
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        name, *rest = line.split()
        if rest:
            current = sections.setdefault(name, [])
        else:
            current.append(int(name))
    interpolation, decimation = sections["interpolation"], sections["decimation"]
    assert len(interpolation) == INTERPOLATION_ENTRIES
    assert len(decimation) == DECIMATION_ENTRIES
    return interpolation, decimation


def table_order(prototype):
    """Interpolation table entries in SRAM order: entry 32 p + k holds g[64 k + p]."""
    return [prototype[PHASES * k + p] for p in range(PHASES) for k in range(TAPS)]


class Event(NamedTuple):
    edge: int
    kind: str
    value: int = 0


@dataclass(slots=True)
class Update:
    edge: int
    locked: bool
    mute: int
    position: int
    step: int
    ratio: int
    error: int
    deviation: int
    missing_in: bool
    restart: bool
    frame_count: int
    phase: int


class Tracker:
    """Period and position tracker, one update per output event."""

    __slots__ = ("last_in", "raw_in", "period_in", "seen_in", "last_out", "raw_out",
                 "period_out", "seen_out", "frame_count", "position", "step", "mute",
                 "locked")

    def __init__(self, edge=0):
        self.clear(edge)

    def clear(self, edge):
        self.last_in = self.last_out = edge
        self.raw_in = self.period_in = self.seen_in = 0
        self.raw_out = self.period_out = self.seen_out = 0
        self.frame_count = 0
        self.position = self.step = self.mute = 0
        self.locked = False

    def input_event(self, edge):
        gap = edge - self.last_in
        if gap > AGE_LIMIT:
            gap = AGE_LIMIT
        self.last_in = edge
        self.raw_in = gap
        seen = self.seen_in
        if seen == 2:
            self.period_in += ((gap << 8) - self.period_in) >> 3
        else:
            if seen == 1:
                self.period_in = gap << 8
            self.seen_in = seen + 1
        self.frame_count = (self.frame_count + 1) & 0xFF

    def output_event(self, edge, lag):
        gap = edge - self.last_out
        if gap > AGE_LIMIT:
            gap = AGE_LIMIT
        self.last_out = edge
        self.raw_out = gap
        seen = self.seen_out
        if seen == 2:
            if gap > 2 * (self.period_out >> 8):
                self.seen_out = 1
            else:
                self.period_out += ((gap << 8) - self.period_out) >> 3
        else:
            if seen == 1:
                self.period_out = gap << 8
            self.seen_out = seen + 1

        # input side as it stood before this edge
        age_in = edge - 1 - self.last_in
        if age_in > AGE_LIMIT:
            age_in = AGE_LIMIT
        period_in = self.period_in
        missing_in = self.seen_in == 2 and age_in > 2 * (period_in >> 8)
        if period_in:
            ratio = (self.period_out << 32) // period_in
            if ratio > RATIO_LIMIT:
                ratio = RATIO_LIMIT
            phase = ((age_in + 1) << 28) // period_in
            if phase > PHASE_LIMIT:
                phase = PHASE_LIMIT
        else:
            ratio = phase = 0
        step = ratio >> 2

        measured = (((self.frame_count - 1 - lag) & 0xFF) << 32) + (phase << 12)
        predicted = (self.position + 4 * self.step) & POSITION_MASK
        error = (measured - predicted) & POSITION_MASK
        if error & POSITION_SIGN:
            error -= 1 << 40

        both_seen = self.seen_in == 2 and self.seen_out == 2
        locked = both_seen and not missing_in and -LOCK_AHEAD < error < LOCK_BEHIND
        if locked:
            position = (predicted + (error >> 4)) & POSITION_MASK
            mute = self.mute - 1 if self.mute else 0
        else:
            position = measured
            mute = MUTE_FRAMES
        deviation = (measured - position) & POSITION_MASK
        if deviation & POSITION_SIGN:
            deviation -= 1 << 40
        restart = not locked and both_seen and not missing_in
        return Update(edge, locked, mute, position, step, ratio, error, deviation,
                      missing_in, restart, self.frame_count, phase)

    def apply(self, update):
        """Take the update into effect, at its edge plus 64."""
        was_locked = self.locked
        self.position = update.position
        self.step = update.step
        self.mute = update.mute
        self.locked = update.locked
        if update.missing_in:
            self.seen_in = 0
        if update.restart:
            self.period_in = self.raw_in << 8
            self.period_out = self.raw_out << 8
        return was_locked and not update.locked


@dataclass
class Frame:
    number: int
    event_edge: int
    start_edge: int
    index: int
    locked: bool
    muted: bool
    position: int
    step: int
    words: list
    positions: list
    discarded: bool = False


@dataclass
class Segment:
    reset_edge: int = 0
    frames: list = field(default_factory=list)
    replies: list = field(default_factory=list)
    updates: list = field(default_factory=list)


class ModelError(Exception):
    pass


# action order inside one edge
RESET, PACKET, OUTPUT_EVENT, WORD, INPUT_EVENT, UPDATE, FRAME_END, END = range(8)


class Converter:
    """Event-driven model of the whole block.

    The spec leaves some timing open: how long a frame keeps the block busy
    (frame_cycles), when a packet is processed after its accept
    (packet_delay), and whether RATIO follows the update at E + 64, the
    event at E or the live periods (ratio_source). We make them parameters,
    and the case generator keeps only stimulus on which all settings agree.
    """

    def __init__(self, frame_cycles=400, packet_delay=1, ratio_source="update",
                 clear_cycles=300):
        self.frame_cycles = frame_cycles
        self.packet_delay = packet_delay
        self.ratio_source = ratio_source
        self.clear_cycles = clear_cycles
        self.interpolation = [None] * INTERPOLATION_ENTRIES
        self.decimation = [None] * DECIMATION_ENTRIES
        self.prototype = None
        self.warnings = []
        self.segments = []
        self.realigns = []
        self.saturations = [0, 0]
        self._reset_state(0)

    # state

    def _reset_state(self, edge):
        self.in_reset = False
        self.closed_until = edge
        self.tracker = Tracker(edge)
        self.run = False
        self.lag = LAG_RESET
        self.sticky = 0
        self.ratio_register = 0
        self.pointer = None
        self.rings = [[0] * RING_SIZE for _ in range(CHANNELS)]
        self.write_index = [0] * CHANNELS
        self.accept_edges = [[None] * RING_SIZE for _ in range(CHANNELS)]
        self.reading = []
        self.history = [[] for _ in range(CHANNELS)]
        self.frame_index = 0
        self.busy_until = None
        self.pending = None
        self.awaiting = 0
        self.fifo_count = 0
        self.fifo_time = edge
        self.fifo_arrivals = []

    def _warn(self, edge, text):
        self.warnings.append(f"edge {edge}: {text}")

    def _status(self, edge):
        tracker = self.tracker
        stopped = not self.run and self.busy_until is None and self.pending is None

        # A start recorded at E is neither busy nor pending until E + 64, and
        # the spec does not say what stopped shows then.
        if stopped and self.awaiting:
            self._warn(edge, "stopped read while a recorded start waits for its update")
        value = self.sticky
        value |= STOPPED if stopped else 0
        value |= LOCKED if tracker.locked else 0
        value |= MUTED if tracker.mute else 0
        return value

    def _stopped(self, edge):
        return bool(self._status(edge) & STOPPED)

    def _read(self, address, edge):
        tracker = self.tracker
        if address == CTRL:
            return int(self.run)
        if address == LAG:
            return self.lag
        if address == STATUS:
            return self._status(edge)
        if address == PERIOD_IN:
            return (tracker.period_in >> 8) & 0xFFFF
        if address == PERIOD_OUT:
            return (tracker.period_out >> 8) & 0xFFFF
        if address == RATIO:
            if self.ratio_source == "live":
                ratio = 0
                if tracker.period_in:
                    ratio = min(tracker.period_out * PERIOD_UNIT // tracker.period_in,
                                RATIO_LIMIT)
            else:
                ratio = self.ratio_register
            return (ratio >> 19) & 0xFFFF
        return ID_VALUE

    # packets

    def _packet(self, word, edge):
        tag = word >> 24
        payload = word & 0xFFFFFF
        replies = self.segments[-1].replies

        def refuse(code):
            replies.append(error_reply(code, word))
            self.sticky |= PACKET_ERROR

        if tag < 0x80:
            refuse(ERROR_MALFORMED)
        elif tag == TAG_REG_WRITE:
            address, data = payload >> 16, payload & 0xFFFF
            if address in (PERIOD_IN, PERIOD_OUT, RATIO, ID) or address > ID:
                refuse(ERROR_ADDRESS)
            elif address == LAG:
                # The range check reads bits 4:0 only. A write with higher bits
                # set could also be read as out of range, so we flag it.
                if data > 0x1F:
                    self._warn(edge, "LAG write with unused bits set")
                if LAG_MIN <= (data & 0x1F) <= LAG_MAX:
                    self.lag = data & 0x1F
                else:
                    refuse(ERROR_LAG_RANGE)
            elif address == CTRL:
                self.run = bool(data & 1)
            else:
                self.sticky &= ~(data & STICKY_BITS)
        elif tag == TAG_REG_READ:
            address = payload >> 16
            if address > ID:
                refuse(ERROR_ADDRESS)
            else:
                replies.append(read_reply(address, self._read(address, edge)))
        elif tag == TAG_TABLE_ADDR:
            table, index = payload >> 22, payload & 0x7FF
            if not self._stopped(edge):
                refuse(ERROR_NOT_STOPPED)
            elif table > 1 or index >= (INTERPOLATION_ENTRIES, DECIMATION_ENTRIES)[table]:
                refuse(ERROR_TABLE_RANGE)
            else:
                self.pointer = [table, index]
        elif tag == TAG_TABLE_DATA:
            if not self._stopped(edge):
                refuse(ERROR_NOT_STOPPED)
            elif self.pointer is None:
                self._warn(edge, "TABLE_DATA before any TABLE_ADDR since reset")
                refuse(ERROR_TABLE_RANGE)
            else:
                table, index = self.pointer
                if index >= (INTERPOLATION_ENTRIES, DECIMATION_ENTRIES)[table]:
                    refuse(ERROR_TABLE_RANGE)
                elif table == 0:
                    self.interpolation[index] = signed(payload, 16)
                    self.prototype = None
                    self.pointer[1] += 1
                else:
                    self.decimation[index] = signed(payload, 24)
                    self.pointer[1] += 1
        else:
            refuse(ERROR_UNKNOWN_TAG)

    # samples

    def _sample(self, word, edge):
        channel = word >> 24
        frame = self.tracker.frame_count & (RING_SIZE - 1)
        slip = (frame - self.write_index[channel]) & (RING_SIZE - 1)
        if slip >= RING_SIZE // 2:
            slip -= RING_SIZE
        if -1 <= slip <= 1:
            index = self.write_index[channel]
        else:
            index = frame
            self.realigns.append((edge, channel))
        self.rings[channel][index] = signed(word, 24)
        self.write_index[channel] = (index + 1) & (RING_SIZE - 1)
        self.accept_edges[channel][index] = edge

        # a frame still reading its rings must not see this place change
        for event_edge, read_end, places in self.reading:
            if edge < read_end and index in places:
                self._warn(edge, f"frame reads a ring place (channel {channel}, index {index}) "
                                 f"accepted {edge - event_edge} edges after its output event")

    def _check_lead(self, event_edge, edge, positions):
        """Warn where a frame reads a ring place accepted too close to its output event.

        The spec lets a sample reach the ring up to SAMPLE_LEAD edges after
        its accept, so a frame uses only samples accepted that long before
        its output event, and later ones that it reads make its result free.
        """
        places = {(count - k) & (RING_SIZE - 1) for count, _, _ in positions for k in range(TAPS)}
        self.reading = [entry for entry in self.reading if entry[1] > edge]
        self.reading.append((event_edge, edge + self.frame_cycles, places))
        for channel in range(CHANNELS):
            for index in sorted(places):
                accept = self.accept_edges[channel][index]
                if accept is None or event_edge - accept >= SAMPLE_LEAD:
                    continue
                lead = event_edge - accept
                timing = f"{lead} edges before" if lead >= 0 else f"{-lead} edges after"
                self._warn(edge, f"frame reads a ring place (channel {channel}, index {index}) "
                                 f"accepted {timing} its output event")
                return

    # frames

    def _prototype(self):
        if self.prototype is None:
            if None in self.interpolation:
                raise ModelError("a frame reads an interpolation entry that was never written")
            table = self.interpolation
            self.prototype = [table[TAPS * (n % PHASES) + n // PHASES]
                              for n in range(INTERPOLATION_ENTRIES)] + [0]
        return self.prototype

    def held_samples(self, position, step, rings):
        """Four held samples per channel and the (m, p, f) of each position."""
        prototype = self._prototype()
        held = [[0] * HELD_PER_FRAME for _ in range(CHANNELS)]
        positions = []
        for i in range(HELD_PER_FRAME):
            point = (position + i * step) & POSITION_MASK
            count = point >> 32
            phase = (point >> 26) & (PHASES - 1)
            fraction = (point >> 12) & 0x3FFF
            positions.append((count, phase, fraction))

            coefficients = []
            for k in range(TAPS):
                low = prototype[PHASES * k + phase]
                high = prototype[PHASES * k + phase + 1]
                coefficients.append(low + (((high - low) * fraction) >> 14))

            taps = [(count - k) & (RING_SIZE - 1) for k in range(TAPS)]
            for channel in range(CHANNELS):
                ring = rings[channel]
                total = sum(ring[t] * c for t, c in zip(taps, coefficients))
                value = (total + (1 << 9)) >> 10
                held[channel][i] = saturate(value, 28)
                if held[channel][i] != value:
                    self.saturations[0] += 1
        return held, positions

    def decimate(self, history, index):
        if None in self.decimation:
            raise ModelError("a frame reads a decimation entry that was never written")
        newest = HELD_PER_FRAME * index - 1
        oldest = newest - 255
        window = history[max(oldest, 0):newest + 1]
        window = [0] * (256 - len(window)) + window
        total = 0
        for k, tap in enumerate(self.decimation):
            total += tap * (window[255 - k] + window[k])
        value = (total + (1 << 26)) >> 27
        if saturate(value, 24) != value:
            self.saturations[1] += 1
        return saturate(value, 24)

    def _start_frame(self, job, edge):
        update, number, rings = job
        index = self.frame_index
        self.frame_index += 1
        held, positions = self.held_samples(update.position, update.step, rings)
        self._check_lead(update.edge, edge, positions)
        outputs = [self.decimate(self.history[c], index) for c in range(CHANNELS)]

        # a muted frame still writes its held samples, only its outputs are zero
        for channel in range(CHANNELS):
            self.history[channel].extend(held[channel])
        muted = update.mute != 0
        words = [sample_word(c, 0 if muted else outputs[c]) for c in OUTPUT_ORDER]
        frame = Frame(number, update.edge, edge, index, update.locked, muted,
                      update.position, update.step, words, positions)
        frame.discarded = self._fifo_discards(edge)
        if frame.discarded:
            self.sticky |= OVERFLOW
        self.segments[-1].frames.append(frame)
        self.busy_until = edge + self.frame_cycles
        self._schedule(self.busy_until, FRAME_END, None)

    # output FIFO estimate: results enter at the frame end, out_ready high
    # unless held low by the stimulus

    def _ready_edges(self, first, last):
        count = 0
        for start, end in self.stalls:
            count += max(0, min(end, last + 1) - max(start, first))
        return (last - first + 1) - count

    def _fifo_advance(self, edge):
        while self.fifo_arrivals and self.fifo_arrivals[0][0] <= edge:
            arrival, words = self.fifo_arrivals.pop(0)
            drained = self._ready_edges(self.fifo_time + 1, arrival)
            self.fifo_count = max(0, self.fifo_count - drained) + words
            self.fifo_time = arrival
        drained = self._ready_edges(self.fifo_time + 1, edge)
        self.fifo_count = max(0, self.fifo_count - drained)
        self.fifo_time = edge

    def _fifo_discards(self, edge):
        self._fifo_advance(edge)
        if FIFO_PLACES - self.fifo_count < CHANNELS:
            return True
        self.fifo_arrivals.append((edge + self.frame_cycles, CHANNELS))
        return False

    # scheduling

    def _schedule(self, edge, order, payload):
        self.sequence += 1
        heapq.heappush(self.queue, (edge, order, self.sequence, self.generation, payload))

    def run_events(self, events):
        """Run a time-ordered list of Event and return the list of Segment."""
        self.queue = []
        self.sequence = 0
        self.generation = 0
        self.segments = [Segment()]
        self.stalls = []

        stall_start = None
        for event in events:
            if event.kind == "out_ready":
                if event.value and stall_start is None:
                    stall_start = event.edge
                elif not event.value and stall_start is not None:
                    self.stalls.append((stall_start, event.edge))
                    stall_start = None
        if stall_start is not None:
            self.stalls.append((stall_start, 1 << 62))

        order = {"reset_low": RESET, "reset_high": RESET, "fs_out": OUTPUT_EVENT,
                 "word": WORD, "fs_in": INPUT_EVENT, "end": END, "out_ready": None}
        for event in events:
            if order[event.kind] is not None:
                self._schedule(event.edge, order[event.kind], event)

        while self.queue:
            edge, kind, _, generation, payload = heapq.heappop(self.queue)
            if kind == END:
                break
            if isinstance(payload, Event):
                self._external(edge, payload)
            elif generation == self.generation:
                self._internal(edge, kind, payload)
        return self.segments

    def _external(self, edge, event):
        kind = event.kind
        if kind == "reset_low":
            self.generation += 1
            self.segments.append(Segment(reset_edge=edge))
            self._reset_state(edge)
            self.in_reset = True
            return
        if kind == "reset_high":
            self._reset_state(edge)
            self.closed_until = edge + self.clear_cycles
            return
        if self.in_reset:
            if kind == "word":
                self._warn(edge, "word accepted during reset")
            return
        if kind in ("fs_in", "fs_out") and edge <= self.closed_until:
            self._warn(edge, f"{kind} event during the history clear")
            return
        if kind == "fs_in":
            self.tracker.input_event(edge)
        elif kind == "fs_out":
            update = self.tracker.output_event(edge, self.lag)
            if self.ratio_source == "event":
                self.ratio_register = update.ratio
            rings = [list(ring) for ring in self.rings] if self.run else None
            if self.run:
                self.awaiting += 1
            self._schedule(edge + UPDATE_DELAY, UPDATE, (update, event.value, rings))
        elif kind == "word":
            word = event.value
            if word >> 24 < CHANNELS:
                self._sample(word, edge)
            elif self.packet_delay:
                self._schedule(edge + self.packet_delay, PACKET, word)
            else:
                self._packet(word, edge)

    def _internal(self, edge, kind, payload):
        if kind == PACKET:
            self._packet(payload, edge)
        elif kind == UPDATE:
            update, number, rings = payload
            if self.tracker.apply(update):
                self.sticky |= UNLOCK
            if self.ratio_source == "update":
                self.ratio_register = update.ratio
            self.segments[-1].updates.append(update)
            if rings is None:
                return
            self.awaiting -= 1
            job = (update, number, rings)
            if self.busy_until is None:
                self._start_frame(job, edge)
            elif self.pending is None:
                self.pending = job
            else:
                self.sticky |= OVERRUN
        elif kind == FRAME_END:
            self.busy_until = None
            if self.pending is not None:
                job, self.pending = self.pending, None
                self._start_frame(job, edge)


def expected_streams(segments):
    """Flatten segments into (samples, replies) lists of (kind, word) pairs."""
    samples, replies = [], []
    for number, segment in enumerate(segments):
        if number:
            samples.append((2, 0))
            replies.append((2, 0))
        for frame in segment.frames:
            samples.append((1, frame.number))
            samples.extend((0, word) for word in frame.words)
        replies.extend((0, word) for word in segment.replies)
    samples.append((3, 0))
    replies.append((3, 0))
    return samples, replies
