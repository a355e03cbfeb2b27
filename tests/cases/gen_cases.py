#!/usr/bin/env python3
"""Generate the asrc test runs in tests/cases from the reference model."""

import argparse
import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

CASES = Path(__file__).resolve().parent
sys.path.insert(0, str(CASES.parent.parent / "model"))

import asrc_model as model  # noqa: E402

CLOCK_HZ = 137_000_000

OP_FS_IN, OP_FS_OUT, OP_RST_N = 0x0001, 0x0002, 0x0003
OP_WORD, OP_WORD_WAIT = 0x0010, 0x0011
OP_OUT_READY, OP_MODE, OP_MARK, OP_END = 0x0020, 0x0030, 0x0040, 0x00FF
HOLD_LOW = 0x10000
OP_RANK = {OP_RST_N: 0, OP_FS_IN: 1, OP_FS_OUT: 1, OP_OUT_READY: 2, OP_MODE: 2,
           OP_MARK: 2, OP_WORD: 3, OP_WORD_WAIT: 3, OP_END: 4}

SYNC_DELAY = 3          # fs edge driven in cycle c is an event at edge c + 3
CLOSED = 301            # no fs edge driven up to RST_N=1 cycle + 301
QUIET = 32              # register traffic keeps this far from frame-sync events
PACKET_SPAN = 60        # worst accept delay (32) plus processing (24) plus margin
FRAME_LATENCY = 700
LOAD_WORDS = 2 + model.INTERPOLATION_ENTRIES + model.DECIMATION_ENTRIES
SQUARE_CHANNEL = 7
FULL_SCALE = (1 << 23) - 1

# TABLE_DATA words accepted this many edges before the first low edge of a
# reset. Two and three edges are left out because the spec lets the packet
# delay decide whether such a word is written, and the corners disagree.
TABLE_WRITE_OFFSETS = (1, 0)
TABLE_WRITE_STEP = 1 << 18

# The spec leaves some timing free within limits: the packet delay, the source
# of RATIO, the WORD_WAIT accept and the history clear. Every run is modelled at
# these corners and must give the same expected output. The frame time stays a
# corner as well. The spec now fixes frame timing to the edge, but the model
# does not time frames to the edge, so the bench checks that timing at the ports.
# The shortest frame time of 260 cycles is our assumption, because the overrun
# burst of edge_words drops its third start only for frames over 256 cycles.
VARIANTS = (
    dict(frame_cycles=400, packet_delay=1, ratio_source="update", slack=0, open_delay=70),
    dict(frame_cycles=260, packet_delay=24, ratio_source="event", slack=32, open_delay=300),
    dict(frame_cycles=634, packet_delay=1, ratio_source="live", slack=0, open_delay=300),
    dict(frame_cycles=634, packet_delay=24, ratio_source="update", slack=32, open_delay=70),
)


class GenerationError(Exception):
    pass


def period_of(rate):
    return Fraction(CLOCK_HZ, rate)


class Run:
    def __init__(self, name, seed, tables):
        self.name = name
        self.rng = random.Random(seed)
        self.interpolation, self.decimation = tables
        self.edges = {"in": [], "out": []}
        self.resets = []
        self.words = []
        self.other = []
        self.reserved = []
        self.mode = False
        self.end = None
        self.tone_phase = [self.rng.random() * 2 * math.pi for _ in range(model.CHANNELS)]

    # frame syncs

    def edge(self, side, rise, high, lost=False):
        self.edges[side].append((rise, high, lost))

    def train(self, side, start, stop, period, high=None):
        """Rising edges from start to before stop; returns the next rising cycle."""
        period = Fraction(period)
        rise, accumulated = start, Fraction(0)
        while rise < stop:
            self.edge(side, rise, high or int(period) // 2)
            accumulated += period
            step = math.floor(accumulated)
            accumulated -= step
            rise += step
        return rise

    def rises(self, side):
        return sorted(rise for rise, _, lost in self.edges[side] if not lost)

    def events(self, side):
        return [rise + SYNC_DELAY for rise in self.rises(side)]

    def check_trains(self):
        for side, edges in self.edges.items():
            edges.sort()
            for (rise, high, _), (following, _, _) in zip(edges, edges[1:]):
                if following - rise < 128 or high < 3 or following - rise - high < 3:
                    raise GenerationError(f"{self.name}: fs_{side} edge at {rise} "
                                          f"breaks the level rules")
            for rise, _, lost in edges:
                closed = any(low - 2 <= rise <= high + CLOSED for low, high in self.resets)
                near = any(low - 3 <= rise <= high + CLOSED for low, high in self.resets)
                if (closed and not lost) or (lost and not near):
                    raise GenerationError(f"{self.name}: fs_{side} edge at {rise} against a reset")

    # resets and segments

    def reset(self, cycle, length=4):
        self.resets.append((cycle, cycle + length))
        self.reserved.append((cycle, cycle + length + CLOSED))
        return cycle + length

    def segment_start(self, edge):
        starts = [high + 1 for _, high in self.resets if high + 1 <= edge]
        return max(starts) if starts else 0

    def frame_count(self, edge):
        start = self.segment_start(edge)
        return sum(1 for event in self.events("in") if start <= event < edge)

    # word stream

    def word(self, cycle, word, wait=False):
        self.words.append((cycle, OP_WORD_WAIT if wait else OP_WORD, word, len(self.words)))

    def reserve(self, first, last):
        self.reserved.append((first, last))

    def is_reserved(self, cycle):
        return any(first <= cycle <= last for first, last in self.reserved)

    def noisy(self):
        spans = [(e - QUIET, e + QUIET) for e in self.events("in")]
        spans += [(e - QUIET, e + model.UPDATE_DELAY + QUIET) for e in self.events("out")]
        spans += [(low - 40, high + CLOSED + 10) for low, high in self.resets]
        return spans + self.reserved

    def quiet(self, cycle, span):
        """First cycle from which a packet chain is processed away from any event."""
        spans = self.noisy()
        while True:
            clash = [last for first, last in spans if first <= cycle + span and cycle - 1 <= last]
            if not clash:
                return cycle
            cycle = max(clash) + 2

    def packets(self, cycle, words, quiet=True, before=None):
        span = 2 * len(words) + PACKET_SPAN
        if quiet:
            cycle = self.quiet(cycle, span)
        if before is not None and cycle + span >= before:
            raise GenerationError(f"{self.name}: no quiet place for packets before {before}")
        for word in words:
            self.word(cycle, word, wait=True)
        self.reserve(cycle - 1, cycle + span)
        return cycle

    def packet_groups(self, cycle, words, size=6):
        """Short chains one after another; returns the cycle after the last."""
        for first in range(0, len(words), size):
            group = words[first:first + size]
            cycle = self.packets(cycle, group) + 2 * len(group) + PACKET_SPAN
        return cycle

    def load_tables(self, cycle, tables=None):
        interpolation, decimation = tables or (self.interpolation, self.decimation)
        words = [model.table_addr(0, 0)]
        words += [model.table_data(value) for value in interpolation]
        words += [model.table_addr(1, 0)]
        words += [model.table_data(value) for value in decimation]
        for word in words:
            self.word(cycle, word, wait=True)
        done = cycle + CLOSED + LOAD_WORDS * 3 // 2
        self.reserve(cycle - 1, done)
        return done

    # samples

    def tone(self, channel, count):
        if channel == SQUARE_CHANNEL:
            return FULL_SCALE if (count // 3) % 2 == 0 else -FULL_SCALE - 1
        amplitude = (0.9, 0.5, 0.7, 0.25, 0.8, 0.1, 0.6)[channel]
        frequency = (0.0123, 0.0371, 0.0625, 0.1013, 0.1567, 0.2211, 0.3102)[channel]
        angle = 2 * math.pi * frequency * count + self.tone_phase[channel]
        return round(amplitude * FULL_SCALE * math.sin(angle))

    def sample(self, channel, accept, wait=False, value=None):
        count = self.frame_count(accept)
        self.word(accept - 1, model.sample_word(channel, (value or self.tone)(channel, count)), wait)

    def samples(self, first, last, pins=(), skips=(), chains=(), margin=8, tail=False,
                value=None):
        """One sample per channel in every input frame between cycles first and last.

        pins are (accept edge, channel) pairs placed as given, skips are
        (channel, frame count) pairs left out, and chains lists the frame
        counts whose samples are offered back to back with WORD_WAIT. With
        tail, the frame cut off at last gets the samples that fit before it.
        value gives the sample of a channel and frame count in place of the tones.
        """
        events = [e for e in self.events("in") if first <= e <= last]
        taken = {accept for accept, _ in pins}
        for accept, channel in pins:
            self.sample(channel, accept)
        pinned = {(channel, self.frame_count(accept)) for accept, channel in pins}

        for opening, closing in zip(events, events[1:]):
            if self.segment_start(opening + 1) != self.segment_start(closing):
                continue
            count = self.frame_count(opening + 1)
            channels = [c for c in range(model.CHANNELS)
                        if (c, count) not in pinned and (c, count) not in skips]
            self.rng.shuffle(channels)
            low, high = opening + margin, closing - margin
            if count in chains:
                starts = [c for c in range(low, high - 160, 16)
                          if not any(self.is_reserved(t) for t in (c - 1, c + 25, c + 50))]
                if starts:
                    start = self.rng.choice(starts)
                    for channel in channels:
                        self.sample(channel, start + 1, wait=True)
                    self.reserve(start - 1, start + len(channels) + 40)
                    continue
            free = [c for c in range(low, high) if c not in taken and not self.is_reserved(c - 1)]
            if len(free) < len(channels):
                raise GenerationError(f"{self.name}: no room for the samples of frame {count}")
            for channel, accept in zip(channels, sorted(self.rng.sample(free, len(channels)))):
                taken.add(accept)
                self.sample(channel, accept, value=value)

        if tail and events:
            count = self.frame_count(events[-1] + 1)
            channels = [c for c in range(model.CHANNELS) if (c, count) not in skips]
            self.rng.shuffle(channels)
            free = [c for c in range(events[-1] + margin, last)
                    if c not in taken and not self.is_reserved(c - 1)]
            chosen = sorted(self.rng.sample(free, min(len(free), len(channels))))
            for channel, accept in zip(channels, chosen):
                self.sample(channel, accept, value=value)

    # other stimulus

    def out_ready(self, cycle, data):
        self.other.append((cycle, OP_OUT_READY, data))

    def set_mode(self, cycle, data):
        self.mode = self.mode or bool(data & 1)
        self.other.append((cycle, OP_MODE, data))

    def set_mark(self, cycle):
        self.other.append((cycle, OP_MARK, 0))

    def settled(self):
        """First cycle after the last frame, reply and level change."""
        last_out = max(self.rises("out"), default=0)
        last_word = max((c for c, *_ in self.words), default=0)
        last_level = max(rise + high for edges in self.edges.values() for rise, high, _ in edges)
        return max(last_out + FRAME_LATENCY + 200, last_word + 200, last_level + 10)

    def finish(self, cycle):
        """END after the last frame, reply and level change."""
        self.end = max(cycle, self.settled())
        self.other.append((self.end, OP_END, 0))

    # output

    def ops(self):
        ops = []
        for side, op in (("in", OP_FS_IN), ("out", OP_FS_OUT)):
            for rise, high, _ in self.edges[side]:
                ops.append((rise, op, 1, 0))
                ops.append((rise + high, op, 0, 0))
        for low, high in self.resets:
            ops.append((low, OP_RST_N, 0, 0))
            ops.append((high, OP_RST_N, 1, 0))
        ops += [(cycle, op, word, order) for cycle, op, word, order in self.words]
        ops += [(cycle, op, data, 0) for cycle, op, data in self.other]
        ops.sort(key=lambda item: (item[0], OP_RANK[item[1]], item[3]))
        return [(cycle, op, data) for cycle, op, data, _ in ops]

    def model_events(self, slack, open_delay):
        """Turn the stimulus into model events for one corner of the timing freedom."""
        events = []
        level = {OP_FS_IN: 0, OP_FS_OUT: 0}
        out_number = 0
        accepted = 0
        open_edge = 0
        closing = None
        lows = sorted(low + 1 for low, _ in self.resets)
        for cycle, op, data in self.ops():
            if op in level:
                if data and not level[op]:
                    if op == OP_FS_IN:
                        events.append(model.Event(cycle + SYNC_DELAY, "fs_in"))
                    else:
                        out_number += 1
                        events.append(model.Event(cycle + SYNC_DELAY, "fs_out", out_number))
                level[op] = data
            elif op == OP_RST_N:
                events.append(model.Event(cycle + 1, "reset_high" if data else "reset_low"))
                if data:
                    open_edge = cycle + 1 + open_delay
                else:
                    open_edge = 1 << 62
                    closing = cycle + 1
            elif op in (OP_WORD, OP_WORD_WAIT):
                if op == OP_WORD:
                    accept = cycle + 1
                    if accepted > cycle or (accept < open_edge and accept != closing):
                        raise GenerationError(f"{self.name}: WORD {data:08x} in cycle {cycle} "
                                              f"cannot be accepted at edge {accept}")
                else:
                    accept = max(cycle + 1 + slack, accepted + 1, open_edge)
                # A WORD may move at the first edge of a reset, which then discards it
                following = [low for low in lows if low > cycle]
                if following and accept >= following[0] + (op == OP_WORD):
                    raise GenerationError(f"{self.name}: word {data:08x} of cycle {cycle} "
                                          f"meets a reset")
                accepted = accept
                events.append(model.Event(accept, "word", data))
            elif op == OP_OUT_READY:
                events.append(model.Event(cycle + 1, "out_ready", int(bool(data & HOLD_LOW))))
            elif op == OP_END:
                events.append(model.Event(cycle, "end"))
        events.sort(key=lambda event: event.edge)
        return events

    def evaluate(self):
        """Model the run at every corner; return the first corner's converter."""
        self.check_trains()
        reference = None
        for variant in VARIANTS:
            converter = model.Converter(frame_cycles=variant["frame_cycles"],
                                        packet_delay=variant["packet_delay"],
                                        ratio_source=variant["ratio_source"])
            segments = converter.run_events(self.model_events(variant["slack"],
                                                              variant["open_delay"]))
            dropped = {f"edge {low + 1}: word accepted during reset" for low, _ in self.resets}
            warnings = [text for text in converter.warnings if text not in dropped]
            if warnings:
                raise GenerationError(f"{self.name}: {warnings[0]} ({variant})")
            streams = model.expected_streams(segments)
            if reference is None:
                reference = (converter, streams)
                continue
            for name, ours, theirs in zip(("samples", "replies"), reference[1], streams):
                if ours != theirs:
                    index = next((i for i, (a, b) in enumerate(zip(ours, theirs)) if a != b),
                                 min(len(ours), len(theirs)))
                    raise GenerationError(f"{self.name}: {name} differ at entry {index} "
                                          f"under {variant}")
        converter, _ = reference
        if not self.mode and any(f.discarded for s in converter.segments for f in s.frames):
            raise GenerationError(f"{self.name}: output FIFO overflow outside MODE 1")
        return converter

    def write(self, folder, converter):
        folder.mkdir(parents=True, exist_ok=True)
        header = f"// generated by tests/cases/gen_cases.py, run {self.name}"
        samples, replies = model.expected_streams(converter.segments)
        stim = [header] + [f"{cycle:08x}{op:04x}{data & 0xFFFFFFFF:08x}"
                           for cycle, op, data in self.ops()]
        (folder / "stim.hex").write_text("\n".join(stim) + "\n")
        for name, stream in (("samples.hex", samples), ("replies.hex", replies)):
            lines = [header] + [f"{kind:02x}{word:08x}" for kind, word in stream]
            (folder / name).write_text("\n".join(lines) + "\n")


# shared steps

def start(run, cycle=0, length=8, load=True, lag=None):
    """Reset and table load; returns (RST_N=1 cycle, first cycle after the load)."""
    release = run.reset(cycle, length)
    if lag:
        run.word(release, model.reg_write(model.LAG, lag), wait=True)
    ready = run.load_tables(release) if load else release + CLOSED + 10
    return release, ready


def enable(run, cycle, lag=None):
    words = [model.reg_write(model.LAG, lag)] if lag else []
    words.append(model.reg_write(model.CTRL, 1))
    return run.packets(cycle, words) + 2 * len(words) + PACKET_SPAN


def restart(run, side, cycle):
    """First rising edge at or after cycle that keeps the level rules."""
    edges = sorted(run.edges[side])
    if edges:
        rise, high, _ = edges[-1]
        cycle = max(cycle, rise + high + 3, rise + 128)
    return cycle


def cut(run, cycle):
    """Drop every fs edge driven from cycle on."""
    for side in run.edges:
        run.edges[side] = [edge for edge in run.edges[side] if edge[0] < cycle]


def out_events_between(run, first, last):
    return [e for e in run.events("out") if first <= e <= last]


def frames_of(converter):
    return [frame for segment in converter.segments for frame in segment.frames]


def unmuted(frames):
    return [frame for frame in frames if not frame.muted]


def nonzero(frames):
    return [frame for frame in frames
            if not frame.discarded and any(word & 0xFFFFFF for word in frame.words)]


def require_data(name, frames, least):
    """Fail unless at least `least` compared frames carry a sample other than zero."""
    count = len(nonzero(frames))
    if count < least:
        raise GenerationError(f"{name}: only {count} frames with converted data")
    return count


def episodes(updates, after, before):
    """Unlocked updates between two edges and the mute run that follows them."""
    chosen = [u for u in updates if after <= u.edge < before]
    unlocked = [u for u in chosen if not u.locked]
    if not unlocked:
        return None
    last = unlocked[-1]
    following = [u for u in chosen if u.edge > last.edge]
    muted = 1 + sum(1 for u in following if u.mute)
    relocked = any(u.locked and not u.mute for u in following)
    return len(unlocked), muted, relocked


# decimator sums on a rounding step

# A few outputs get one input sample chosen so that their decimator sum lies
# within a few LSBs of a rounding step. A fault in a low bit of the sum then
# changes the output, which on ordinary data it almost never does.

class Recorder(model.Converter):
    """Converter that also keeps every ring write and the update and rings of every frame."""

    def __init__(self):
        super().__init__()
        self.writes = []
        self.started = {}

    def _sample(self, word, edge):
        super()._sample(word, edge)
        channel = word >> 24
        self.writes.append((edge, channel, (self.write_index[channel] - 1) % model.RING_SIZE))

    def _start_frame(self, job, edge):
        update, _, rings = job
        self.started[self.frame_index] = (update, rings)
        super()._start_frame(job, edge)


def held_taps(prototype, point):
    """Ring indices and coefficients of the held sample at a position."""
    count, phase, fraction = point >> 32, (point >> 26) & 63, (point >> 12) & 0x3FFF
    taps, coefficients = [], []
    for k in range(model.TAPS):
        low, high = prototype[64 * k + phase], prototype[64 * k + phase + 1]
        taps.append((count - k) % model.RING_SIZE)
        coefficients.append(low + (((high - low) * fraction) >> 14))
    return taps, coefficients


def decimator_sum(converter, channel, frame):
    history = converter.history[channel]
    newest = 4 * frame - 1
    total = 0
    for k, tap in enumerate(converter.decimation):
        for index in (newest - k, newest - 255 + k):
            if index >= 0:
                total += tap * history[index]
    return total


def rounding_residue(total):
    return (total + (1 << 26)) % (1 << 27)


def sample_dependence(recorder, channel, frame, accept, index):
    """Held samples of the window of frame that read the sample written at accept.

    Returns (decimation weight, sum before rounding, coefficient) for each.
    """
    prototype = recorder._prototype()
    rewrites = [edge for edge, c, i in recorder.writes
                if c == channel and i == index and edge > accept]
    newest = 4 * frame - 1
    found = []
    for earlier in range(max(0, frame - 64), frame):
        update, rings = recorder.started[earlier]
        if not accept < update.edge or any(edge < update.edge for edge in rewrites):
            continue
        ring = rings[channel]
        for held in range(model.HELD_PER_FRAME):
            point = (update.position + held * update.step) & model.POSITION_MASK
            taps, coefficients = held_taps(prototype, point)
            if index not in taps:
                continue
            age = newest - (4 * earlier + held)
            weight = recorder.decimation[age if age < 128 else 255 - age]
            total = sum(ring[t] * c for t, c in zip(taps, coefficients))
            found.append((weight, total, coefficients[taps.index(index)]))
    return found


def best_value(dependence, old, residue, high, span=1 << 22):
    """Sample value in -span..span-1 that puts the residue lowest, or highest with high."""
    top = 1 << 37
    low_x, high_x = -span, span - 1
    terms = []
    for weight, total, coefficient in dependence:
        constant = total - coefficient * old + 512
        held = model.saturate((total + 512) >> 10, 28)
        if coefficient == 0:
            continue

        # Keep every held sample off its saturation, except one that stays
        # saturated over the whole span and so only shifts the residue.
        least, most = -top - constant, top - 1 - constant
        magnitude = abs(coefficient)
        if coefficient < 0:
            least, most = -most, -least
        first, last = -(-least // magnitude), most // magnitude
        if last < -span or first >= span:
            residue += weight * (model.saturate(constant >> 10, 28) - held)
            continue
        low_x, high_x = max(low_x, first), min(high_x, last)
        terms.append((weight, constant, coefficient, held))
    if low_x > high_x:
        return None

    # with x = 1024 u + v, each held sample moves by its coefficient per step of u
    offsets = np.arange(1024, dtype=np.int64)
    base = np.full(1024, residue, dtype=np.int64)
    step = 0
    for weight, constant, coefficient, held in terms:
        base += weight * (((constant + coefficient * offsets) >> 10) - held)
        step += weight * coefficient
    base %= 1 << 27
    units = np.arange(-(-low_x // 1024), (high_x - 1023) // 1024 + 1, dtype=np.int64)
    if not len(units):
        return None
    grid = (base[None, :] + (step % (1 << 27)) * units[:, None]) % (1 << 27)
    best = int(np.argmax(grid) if high else np.argmin(grid))
    unit, offset = divmod(best, 1024)
    return int(units[unit]) * 1024 + offset, int(grid.flat[best])


def round_on_step(run, targets):
    """Choose one sample of each target's channel so that the decimator sum of
    the target frame lies just above a rounding step (high: just below).

    targets are (frame index, channel, high) in the last segment, one per channel.
    """
    recorder = Recorder()
    recorder.run_events(run.model_events(0, 70))
    accepts = {}
    for position, (cycle, op, word, order) in enumerate(run.words):
        if op == OP_WORD and word >> 24 < model.CHANNELS:
            accepts[(cycle + 1, word >> 24)] = position
    reset_edge = recorder.segments[-1].reset_edge
    for frame, channel, high in targets:
        residue = rounding_residue(decimator_sum(recorder, channel, frame))
        first_edge = recorder.started[max(0, frame - 40)][0].edge
        last_edge = recorder.started[frame - 8][0].edge
        candidates = [(edge, index) for edge, c, index in recorder.writes
                      if c == channel and first_edge < edge < last_edge and edge > reset_edge
                      and (edge, c) in accepts]
        best = None
        stride = max(1, len(candidates) // 8)
        ordered = [candidates[i] for start in range(stride)
                   for i in range(start, len(candidates), stride)]
        for edge, index in ordered:
            if best and (best[0] >= (1 << 27) - 16 if high else best[0] <= 16):
                break
            position = accepts[(edge, channel)]
            old = model.signed(run.words[position][2], 24)
            dependence = sample_dependence(recorder, channel, frame, edge, index)
            if not dependence:
                continue
            found = best_value(dependence, old, residue, high)
            if found and (best is None or (found[1] > best[0] if high else found[1] < best[0])):
                best = (found[1], found[0], position)
        if best is None:
            raise GenerationError(f"{run.name}: no sample to set for frame {frame} "
                                  f"channel {channel}")
        cycle, op, _, order = run.words[best[2]]
        run.words[best[2]] = (cycle, op, model.sample_word(channel, best[1]), order)


def residues_of(converter, targets):
    """Residues of the target sums in a finished model run, None where the output saturates."""
    residues = []
    for frame, channel, _ in targets:
        total = decimator_sum(converter, channel, frame)
        output = (total + (1 << 26)) >> 27
        saturated = model.saturate(output, 24) != output
        residues.append(None if saturated else rounding_residue(total))
    return residues


# decimator accumulator at full scale

class Accumulating(model.Converter):
    """Converter that also keeps the accumulator of every decimator sum, rounding included."""

    def __init__(self):
        super().__init__()
        self.sums = []

    def decimate(self, history, index):
        newest = model.HELD_PER_FRAME * index - 1
        window = history[max(newest - 255, 0):newest + 1]
        window = [0] * (256 - len(window)) + window
        total = sum(tap * (window[255 - k] + window[k]) for k, tap in enumerate(self.decimation))
        self.sums.append((len(self.segments) - 1, total + (1 << 26)))
        return super().decimate(history, index)


def full_scale(run, cycle, coefficient, tap, levels):
    """Reset, constant tables and full-scale samples at 192 kHz; returns the settled cycle.

    levels are (sign, input frames) pairs, taken in order from the enable.
    """
    release = run.reset(cycle)
    run.word(release, model.reg_write(model.LAG, 8), wait=True)
    ready = run.load_tables(release, ([coefficient] * model.INTERPOLATION_ENTRIES,
                                      [tap] * model.DECIMATION_ENTRIES))
    period = period_of(192000)
    first = restart(run, "in", release + CLOSED + 1)
    length = ready - first + (sum(frames for _, frames in levels) + 12) * period
    run.train("in", first, first + length, period)
    run.train("out", restart(run, "out", release + CLOSED + 400), first + length, period)
    enabled = enable(run, ready)

    bound = run.frame_count(enabled)
    bounds = []
    for sign, frames in levels:
        bound += frames
        bounds.append((bound, sign))

    def level(channel, count):
        sign = next((sign for bound, sign in bounds if count < bound), bounds[-1][1])
        return FULL_SCALE if sign > 0 else -FULL_SCALE - 1

    run.samples(enabled, first + length, value=level)
    return run.settled()


# runs

def run_workload(tables):
    run = Run("workload", 101, tables)
    release, ready = start(run, lag=8)
    period = period_of(192000)
    first = release + CLOSED + 1
    run.train("in", first, first + 48000, period)
    run.train("out", first + 211, first + 48000, period)
    enabled = enable(run, ready)
    mark = enabled + 10
    run.set_mark(mark)
    run.samples(enabled, mark + 43000)
    targets = [(46 + 2 * channel, channel, False) for channel in range(model.CHANNELS)]
    round_on_step(run, targets)
    run.finish(mark + 43000)

    def check(converter):
        frames = frames_of(converter)
        late = frames[6:]
        bad = [f.number for f in late if f.muted or not f.locked]
        if bad:
            raise GenerationError(f"workload: frames {bad[:5]} muted or unlocked")
        residues = residues_of(converter, targets)
        if None in residues or max(residues) >= 64:
            raise GenerationError(f"workload: decimator sums {residues} above the rounding step")
        return (f"{len(frames)} frames, all but the first 6 locked and unmuted, "
                f"sums {residues} above a rounding step")
    return run, check


def run_rates(tables, name, seed, rate_in, rate_out, length, lag=None, rounding=None,
              data=0):
    run = Run(name, seed, tables)
    release, ready = start(run, lag=lag)
    first = release + CLOSED + 1
    run.train("in", first, first + length, period_of(rate_in))
    run.train("out", first + run.rng.randrange(100, 600), first + length, period_of(rate_out))
    enabled = enable(run, ready)
    run.samples(enabled, first + length)
    targets = []
    if rounding:
        first_frame, high = rounding
        targets = [(first_frame + c, c, high) for c in range(model.CHANNELS)]
        round_on_step(run, targets)
    run.finish(first + length)

    def check(converter):
        frames = frames_of(converter)
        count = len(unmuted(frames))
        if count < 20:
            raise GenerationError(f"{name}: only {count} unmuted frames")
        live = require_data(name, frames, data)
        if not targets:
            return f"{len(frames)} frames, {count} unmuted, {live} with data"
        residues = residues_of(converter, targets)
        distances = [None if r is None else (1 << 27) - r if high else r for r in residues]
        if None in distances or max(distances) > 64:
            raise GenerationError(f"{name}: decimator sums {residues} off the rounding step")
        side = "below" if high else "above"
        return f"{len(frames)} frames, {count} unmuted, sums {distances} {side} a rounding step"
    return run, check


def run_backpressure(tables):
    run = Run("backpressure", 105, tables)
    release, ready = start(run, lag=8)
    period = period_of(48000)
    first = release + CLOSED + 1
    length = 90000
    run.train("in", first, first + length, period)
    run.train("out", first + 1300, first + length, period)
    enabled = enable(run, ready)
    run.out_ready(enabled, 0x4CCD)

    # constant registers only, so their replies do not depend on timing
    cycle = enabled + 500
    while cycle < first + length - 3000:
        burst = [model.reg_read(model.ID)] + [model.reg_read(model.LAG)] * run.rng.randrange(0, 4)
        run.packets(cycle, burst, quiet=False)
        cycle += run.rng.randrange(1500, 4000)

    counts = range(run.frame_count(enabled), run.frame_count(first + length))
    chains = {count for count in counts if run.rng.random() < 0.35}
    run.samples(enabled, first + length, chains=chains)
    run.out_ready(first + length - 100, 0)
    run.finish(first + length)

    def check(converter):
        frames = frames_of(converter)
        waits = sum(1 for _, op, *_ in run.words if op == OP_WORD_WAIT) - LOAD_WORDS
        live = require_data("backpressure", frames, 8)
        return (f"{len(frames)} frames, {len(unmuted(frames))} unmuted, {live} with data, "
                f"{len(chains)} input frames sent back to back, {waits} WORD_WAIT words")
    return run, check


def run_packets(tables):
    run = Run("packets", 106, tables)
    interpolation, decimation = tables
    release = run.reset(0, 8)
    every = [model.reg_read(address) for address in range(7)]
    run.packets(release, every, quiet=False)
    ready = run.load_tables(release)

    first = release + 1500
    length = 32000
    run.train("in", first, first + length, 713)
    run.train("out", first + 333, first + length, 714)

    stopped_checks = [
        0x84000000, 0xFF123456,
        0x08ABCDEF, 0x7F000001,
        model.reg_read(7), model.reg_read(0xFF), model.reg_write(7, 1),
        model.reg_write(model.PERIOD_IN, 5), model.reg_write(model.PERIOD_OUT, 5),
        model.reg_write(model.RATIO, 5), model.reg_write(model.ID, 0),
        model.reg_write(model.LAG, 7), model.reg_write(model.LAG, 25),
        model.reg_write(model.LAG, 0), model.reg_write(model.LAG, 31),
        model.reg_write(model.LAG, 8), model.reg_read(model.LAG),
        model.reg_write(model.LAG, 24), model.reg_read(model.LAG),
        model.reg_write(model.LAG, 16), model.reg_read(model.LAG),
        model.reg_write(model.LAG, 24), model.reg_read(model.LAG),
        model.reg_write(model.LAG, 8), model.reg_read(model.LAG),
        model.reg_write(model.CTRL, 0xFFFE), model.reg_read(model.CTRL),
        model.table_addr(2, 0), model.table_addr(3, 17),
        model.table_addr(1, 128), model.table_addr(1, 2047),
        model.table_addr(1, 127), model.table_data(decimation[127]),
        model.table_data(decimation[127]), model.table_addr(2, 5), model.table_data(0),
        model.table_addr(0, 2047), model.table_data(interpolation[2047]), model.table_data(0),
        model.reg_read(model.STATUS),
        model.reg_write(model.STATUS, 0x0010), model.reg_read(model.STATUS),
        model.reg_write(model.STATUS, 0x0007), model.reg_read(model.STATUS),
    ]
    cycle = enable(run, run.packet_groups(ready, stopped_checks))

    running_checks = [
        model.table_addr(0, 0), model.table_data(123), model.table_addr(2, 0),
        model.table_addr(1, 200), model.table_data(0),
        model.reg_read(model.STATUS), model.reg_write(model.STATUS, 0x0070),
        model.reg_read(model.STATUS),
    ]
    run.packet_groups(cycle, running_checks)
    cycle = run.packets(first + 12000, every) + 9000

    # run cleared and a table write while a frame is busy
    for event in out_events_between(run, cycle, cycle + 5000):
        offered = event + model.UPDATE_DELAY + 40
        if not any(abs(e - offered - 30) < 70 for e in run.events("in")):
            break
    else:
        raise GenerationError("packets: no quiet place inside a busy frame")
    busy_words = [model.reg_write(model.CTRL, 0), model.table_addr(0, 1000),
                  model.table_data(0x7FFF), model.table_addr(3, 0)]
    run.packets(offered, busy_words, quiet=False)
    busy_frame = event

    later = [model.reg_read(model.STATUS), model.table_addr(0, 1000),
             model.table_data(interpolation[1000] + 64), model.reg_read(model.CTRL)]
    cycle = enable(run, run.packet_groups(offered + 800, later))
    run.packets(cycle + 6000, every + [model.reg_read(model.STATUS)])

    run.samples(ready, first + length)

    # Both tables reloaded with constant taps of full magnitude after a reset,
    # and full-scale samples of one sign at a time. Every held sample then
    # saturates, and once the window is full all 128 products of a decimator
    # sum share its sign, so the accumulator reaches 2^58 in either direction.
    cycle = full_scale(run, run.settled(), 0x7FFF, FULL_SCALE, [(1, 80), (-1, 84)])
    cycle = full_scale(run, cycle, -0x8000, -FULL_SCALE - 1, [(1, 80)])
    run.finish(cycle)

    def check(converter):
        accumulating = Accumulating()
        accumulating.run_events(run.model_events(0, 70))
        notes = []
        for segment, wanted in ((2, (1, -1)), (3, (1,))):
            sums = [total for number, total in accumulating.sums if number == segment]
            frames = nonzero(accumulating.segments[segment].frames)
            for sign in wanted:
                peak = max(sign * total for total in sums)
                limit = 0x7FFFFF if sign > 0 else 0x800000
                clipped = sum(1 for f in frames for w in f.words if w & 0xFFFFFF == limit)
                if peak < 1 << 57 or clipped < 64:
                    raise GenerationError(f"packets: full-scale segment {segment} reaches "
                                          f"{sign * peak:#x} with {clipped} saturated outputs")
                notes.append(f"accumulator {'+-'[sign < 0]}2^{math.log2(peak):.4f} "
                             f"with {clipped} outputs at {limit:06x}")

        replies = [w for s in converter.segments for w in s.replies]
        codes = {(w >> 16) & 0xFF for w in replies if w >> 24 == model.TAG_ERROR}
        if codes != {1, 2, 3, 4, 5, 6}:
            raise GenerationError(f"packets: error codes {sorted(codes)}")
        frame = [f for f in frames_of(converter) if f.event_edge == busy_frame]
        if not frame:
            raise GenerationError("packets: no frame busy while run is cleared")
        reads = sum(1 for w in replies if w >> 24 == model.TAG_READ_REPLY)
        return (f"{len(replies)} replies, {reads} register reads, error codes 0x01 to 0x06; "
                f"full-scale tables: {', '.join(notes)}")
    return run, check


def run_reset_traffic(tables):
    run = Run("reset_traffic", 107, tables)
    release, ready = start(run, lag=8)
    period = period_of(192000)
    rng = run.rng
    tracker_reads = [model.reg_read(model.STATUS), model.reg_read(model.PERIOD_IN),
                     model.reg_read(model.PERIOD_OUT)]

    def segment(release, ready, length, lag=None):
        first = restart(run, "in", release + CLOSED + 1)
        run.train("in", first, first + length, period)
        run.train("out", restart(run, "out", release + CLOSED + 150 + rng.randrange(400)),
                  first + length, period)
        return enable(run, max(ready, first), lag), first + length

    def close(enabled, low, quiet_until=None):
        run.packets(low - 1300, tracker_reads, before=(quiet_until or low) - 40)
        cut(run, low - 2)
        run.samples(enabled, low, tail=True)

    # a lone reset while a frame is busy, a word offered as it ends
    enabled, stop = segment(release, ready, 22000)
    busy = out_events_between(run, stop - 4000, stop)[-2]
    low = busy + model.UPDATE_DELAY + 150
    close(enabled, low)
    release = run.reset(low)
    run.packets(release, [model.sample_word(3, 0x123456), model.reg_read(model.STATUS),
                          model.reg_read(model.CTRL)], quiet=False)

    # a reset while the output is held low
    enabled, stop = segment(release, release + CLOSED + 10, 5500, lag=8)
    busy = out_events_between(run, stop - 3000, stop)[-2]
    stall = busy + model.UPDATE_DELAY + 20
    low = stall + 400
    close(enabled, low, quiet_until=stall)
    run.out_ready(stall, HOLD_LOW)
    release = run.reset(low)
    run.out_ready(release + 2, 0)

    # resets at random cycles
    for _ in range(3):
        enabled, stop = segment(release, release + CLOSED + 10, 5500, lag=8)
        low = rng.randrange(stop - 1500, stop - 100)
        close(enabled, low)
        release = run.reset(low)

    # A decimation entry written while stopped, its TABLE_DATA accepted
    # `offset` edges before the first low edge of a minimum reset, and then
    # a segment whose frames read the entry.
    writes = []
    loads = []
    for number, offset in enumerate(TABLE_WRITE_OFFSETS):
        index = 3 + 4 * number
        loads.append(run.resets[-1][0] + 1)
        address = run.packets(release + CLOSED + 10, [model.table_addr(1, index)], quiet=False)
        low = address + 120
        value = run.decimation[index] + TABLE_WRITE_STEP
        run.word(low - offset, model.table_data(value))
        writes.append((offset, index, value, low + 1))
        release = run.reset(low)

        enabled, stop = segment(release, release + CLOSED + 10, 16000, lag=8)
        low = stop - 200
        close(enabled, low)
        release = run.reset(low)
    outcomes = table_write_outcomes(run, writes)

    enabled, stop = segment(release, release + CLOSED + 10, 7500, lag=8)
    run.samples(enabled, stop)
    run.finish(stop)

    def check(converter):
        counts = [len(s.frames) for s in converter.segments[1:] if s.reset_edge not in loads]
        if min(counts) < 1:
            raise GenerationError(f"reset_traffic: frames per segment {counts}")
        live = len(unmuted(converter.segments[1].frames))
        return (f"{len(run.resets) - 1} resets, frames per segment {counts}, "
                f"{live} unmuted in the first; {outcomes}")
    return run, check


class TableWrites(model.Converter):
    """Converter that also lists the (table, index, value) of every table entry it writes."""

    def __init__(self, **settings):
        super().__init__(**settings)
        self.written = []

    def _packet(self, word, edge):
        pointer = list(self.pointer) if self.pointer else None
        super()._packet(word, edge)
        if word >> 24 == model.TAG_TABLE_DATA and pointer and self.pointer != pointer:
            table, index = pointer
            self.written.append((table, index, model.signed(word, 24 if table else 16)))


def table_write_outcomes(run, writes):
    """Which value of each entry the model keeps at every timing corner.

    writes are (offset, index, new value, first low edge of the reset). Fails
    where the corners disagree, or where the new value would not change the
    samples of the segment after the reset.
    """
    kept = {}
    for variant in VARIANTS:
        converter = TableWrites(frame_cycles=variant["frame_cycles"],
                                packet_delay=variant["packet_delay"],
                                ratio_source=variant["ratio_source"])
        converter.run_events(run.model_events(variant["slack"], variant["open_delay"]))
        for offset, index, value, _ in writes:
            outcome = "new" if (1, index, value) in converter.written else "old"
            kept.setdefault(offset, []).append((outcome, variant["packet_delay"]))

    notes = []
    events = run.model_events(0, 70)
    for offset, index, value, reset in writes:
        edge = f"k-{offset}" if offset else "k"
        outcomes = {outcome for outcome, _ in kept[offset]}
        if len(outcomes) > 1:
            corners = ", ".join(f"{outcome} at packet delay {delay}"
                                for outcome, delay in sorted(set(kept[offset]), key=lambda k: k[1]))
            raise GenerationError(f"{run.name}: d[{index}] written at edge {edge} "
                                  f"(k = {reset}) keeps {corners}")

        # the same run with the word dropped and with it accepted early
        word = model.table_data(value)
        without = [e for e in events if e != model.Event(reset - offset, "word", word)]
        if len(without) != len(events) - 1:
            raise GenerationError(f"{run.name}: no TABLE_DATA at edge {edge} (k = {reset})")
        streams = []
        for early in (None, reset - 40):
            trial = list(without)
            if early is not None:
                trial.append(model.Event(early, "word", word))
            trial.sort(key=lambda event: event.edge)
            converter = model.Converter()
            segments = converter.run_events(trial)
            after = next(s for s in segments if s.reset_edge == reset)
            streams.append([f.words for f in after.frames])
        changed = sum(1 for old, new in zip(*streams) if old != new)
        if changed < 4:
            raise GenerationError(f"{run.name}: d[{index}] written at edge {edge} "
                                  f"changes only {changed} frames after the reset")
        notes.append(f"{edge} keeps {outcomes.pop()} d[{index}] ({changed} frames differ)")
    return "table write " + ", ".join(notes)


def run_reset_sync(tables):
    run = Run("reset_sync", 108, tables)
    release, ready = start(run, lag=8)
    period = period_of(192000)
    rng = run.rng
    ready = max(ready, release + CLOSED + 10)
    check_reads = [model.reg_read(model.PERIOD_IN), model.reg_read(model.PERIOD_OUT),
                   model.reg_read(model.RATIO), model.reg_read(model.STATUS)]

    for offset in range(1, 6):
        first = restart(run, "in", release + CLOSED + 1)
        length = 22000 if offset > 1 else 22400
        run.train("in", first, first + length, period)
        run.train("out", restart(run, "out", release + CLOSED + 450 + rng.randrange(300)),
                  first + length, period)
        enabled = enable(run, ready, lag=8 if offset > 1 else None)
        if offset == 5:
            run.samples(enabled, first + length)
            break

        # rst_n first low `offset` edges after the fs_in edge is driven and
        # 5 - offset edges after the fs_out edge
        in_rise = [r for r in run.rises("in") if r > first + length - 2000][0]
        low = in_rise + offset - 1
        out_rise = low + 1 - (5 - offset)
        run.packets(low - 1300, check_reads[:2] + check_reads[3:], before=low - 40)
        cut(run, in_rise)
        run.edges["out"] = [e for e in run.edges["out"] if e[0] < out_rise - 400]
        short = offset % 2 == 1
        run.edge("in", in_rise, 5 if short else 356, lost=True)
        run.edge("out", out_rise, 356 if short else 5, lost=True)
        run.samples(enabled, low - 40)
        release = run.reset(low)
        run.packets(release, check_reads, quiet=False)
        ready = release + CLOSED + 10
    run.finish(first + length)

    def check(converter):
        counts = [len(s.frames) for s in converter.segments[1:]]
        if min(counts) < 1:
            raise GenerationError(f"reset_sync: frames per segment {counts}")
        live = [require_data("reset_sync", s.frames, 4) for s in converter.segments[1:]]
        statuses = [w & 0xFFFF for s in converter.segments for w in s.replies
                    if w >> 16 == (model.TAG_READ_REPLY << 8) | model.STATUS]
        return (f"4 resets at offsets 1 to 4 from each frame sync, frames per segment "
                f"{counts}, with data {live}, STATUS reads {[f'{v:#04x}' for v in statuses]}")
    return run, check


def run_track_events(tables):
    run = Run("track_events", 109, tables)
    release, ready = start(run, lag=8)
    first = release + CLOSED + 1
    out_period = period_of(192000)

    step = run.train("in", first, first + 13000, period_of(48000))
    stop = run.train("in", step, step + 10000, period_of(96000))
    resume = stop + 5000
    out_stop = run.train("in", resume, resume + 21000, period_of(96000))
    run.train("out", first + 500, resume + 11000, out_period)
    out_resume = restart(run, "out", resume + 11000 + 2000)
    end = run.train("out", out_resume, out_stop, out_period)
    enabled = enable(run, ready)

    # LAG goes from 8 to 24 just before fs_in is first found missing, so the
    # error of that update is large as well, and its fs_out edge comes 60
    # cycles late. A restart of the filters there would load a period far
    # from the filtered one, which the register reads then show.
    trial = model.Converter()
    trial.run_events(run.model_events(0, 70))
    missing = next(u.edge for u in trial.segments[-1].updates if u.missing_in and u.edge > stop)
    rise = missing - SYNC_DELAY
    original = next(e for e in run.edges["out"] if e[0] == rise)
    run.edges["out"].remove(original)
    run.edge("out", rise + 60, original[1])
    previous = max(e for e in run.events("out") if e < missing)
    run.packets(previous, [model.reg_write(model.LAG, 24)], before=missing + 60)
    tracker_reads = [model.reg_read(model.PERIOD_OUT), model.reg_read(model.PERIOD_IN)]
    cycle = run.packets(missing + 60, tracker_reads)
    run.packets(cycle + 3 * int(out_period), tracker_reads)

    # fs_in back to 48 kHz, then two steps that leave the lock window, 48 to
    # 192 kHz and 192 to 32 kHz, each with converted data before and after
    step_up = run.train("in", out_stop, out_stop + 30000, period_of(48000))
    step_down = run.train("in", step_up, step_up + 24000, period_of(192000))
    last = run.train("in", step_down, step_down + 40000, period_of(32000))
    run.train("out", end, last, out_period)
    run.samples(enabled, last)

    # A second segment steps fs_out up while the lag is 8
    lead_check = lead_step_segment(run, last + FRAME_LATENCY + 200)

    def check(converter):
        updates = converter.segments[1].updates
        notes = []
        found = [u for u in updates if u.edge == missing + 60]
        if not found or not found[0].missing_in or abs(found[0].error) < 4 * model.PERIOD_UNIT:
            raise GenerationError("track_events: no large error at the first missing fs_in")
        raw = missing + 60 - previous
        replies = converter.segments[1].replies
        periods = [w & 0xFFFF for w in replies
                   if w >> 24 == model.TAG_READ_REPLY and (w >> 16) & 0xFF == model.PERIOD_OUT]
        if not periods or abs(periods[0] - raw) < 16:
            raise GenerationError(f"track_events: PERIOD_OUT {periods} too close to the gap {raw}")
        notes.append(f"missing fs_in with error {found[0].error / model.PERIOD_UNIT:.1f} periods, "
                     f"PERIOD_OUT {periods} against the last gap {raw}")
        peak = max(abs(u.error) for u in updates if step <= u.edge < stop) / model.PERIOD_UNIT
        stepped = episodes(updates, step, stop)
        notes.append(f"rate step: peak error {peak:.2f} input periods, "
                     + ("unlocked" if stepped else "lock held"))
        for name, after, before in (("fs_in stop", stop, resume + 11000),
                                    ("fs_out stop", resume + 11000, end)):
            found = episodes(updates, after, before)
            if not found or found[1] != model.MUTE_FRAMES or not found[2]:
                raise GenerationError(f"track_events: {name} gives {found}")
            notes.append(f"{name}: {found[0]} unlocked updates, {found[1]} muted, relocked")

        frames = frames_of(converter)
        number = {frame.event_edge: frame.index for frame in frames}
        for name, earlier, after, before in (("48 to 192 kHz", out_stop, step_up, step_down),
                                             ("192 to 32 kHz", step_up, step_down, last)):
            found = episodes(updates, after, before)
            if not found or found[1] != model.MUTE_FRAMES or not found[2]:
                raise GenerationError(f"track_events: step {name} gives {found}")
            unlocked = [u.edge for u in updates if after <= u.edge < before and not u.locked]
            relocked = next(u.edge for u in updates
                            if u.edge > unlocked[-1] and u.locked and not u.mute)
            ahead = nonzero(f for f in frames if earlier <= f.event_edge < unlocked[0])
            behind = nonzero(f for f in frames if relocked <= f.event_edge < before)
            if len(ahead) < 4 or len(behind) < 4:
                raise GenerationError(f"track_events: step {name} has {len(ahead)} frames with "
                                      f"data before and {len(behind)} after")
            peak = max(abs(u.error) for u in updates if after <= u.edge < before)
            notes.append(f"step {name}: unlocked at frame {number[unlocked[0]]} "
                         f"({found[0]} updates, peak error {peak / model.PERIOD_UNIT:.2f} "
                         f"periods), {found[1]} muted, relocked at frame {number[relocked]}, "
                         f"{len(ahead)} frames with data before and {len(behind)} after")
        notes.append(lead_check(converter))
        return "; ".join(notes)
    return run, check


# fs_out starts this many cycles after fs_in in the fs_out step segment, which
# puts the third output event after the step about 520 edges after an input
# event (q = 0.73)
LEAD_STEP_OFFSET = 1440


def lead_step_segment(run, cycle):
    """Reset at cycle, then fs_out steps from 32 to 42 kHz at LAG 8 with 192 kHz in; returns the check.

    Every channel sends its first sample in the input frame of count 1, so it
    writes one place below the frame count from then on. The eight samples of
    an input frame come on consecutive edges that end 5 edges before the next
    input event, the latest that still lies inside the frame.
    """
    release, _ = start(run, cycle, load=False, lag=8)
    first = release + CLOSED + 1
    enabled = enable(run, release + CLOSED + 10)
    stop = run.train("in", first, first + 200000, period_of(192000))
    run.train("out", first + LEAD_STEP_OFFSET, stop, period_of(32000))

    # the step comes 12 output frames after the first locked frame that is not muted
    trial = model.Converter()
    trial.run_events(run.model_events(0, 70))
    settled = next(u.edge for u in trial.segments[-1].updates
                   if u.edge > enabled and u.locked and not u.mute)
    last_long = out_events_between(run, settled, stop)[12] - SYNC_DELAY
    run.edges["out"] = [e for e in run.edges["out"] if e[0] <= last_long]
    status = [model.reg_read(model.STATUS)]
    run.packets(last_long - 1000, status, before=last_long)
    end = run.train("out", last_long + 3262, last_long + 3262 * 30, 3262)
    run.edges["in"] = [e for e in run.edges["in"] if e[0] < end]

    in_events = [e for e in run.events("in") if e > release]
    for closing in in_events[1:]:
        for channel in range(model.CHANNELS):
            run.sample(channel, closing - 12 + channel)
    if run.frame_count(in_events[1] - 12) != 1:
        raise GenerationError("track_events, fs_out step: first samples outside frame 1")
    run.finish(end)

    def check(converter):
        segment = converter.segments[2]
        realigned = [edge for edge, _ in converter.realigns if edge > release]
        if realigned:
            raise GenerationError(f"track_events, fs_out step: realign at {realigned[0]}")
        replies = [w & 0xFFFF for w in segment.replies]
        if len(replies) != 1 or replies[0] & (model.LOCKED | model.MUTED) != model.LOCKED:
            raise GenerationError(f"track_events, fs_out step: STATUS {replies} before the step")
        found = episodes(segment.updates, last_long + SYNC_DELAY + 1, end)
        if not found or found[1] != model.MUTE_FRAMES or not found[2]:
            raise GenerationError(f"track_events, fs_out step gives {found}")
        frames = segment.frames
        unlocked = [u for u in segment.updates
                    if u.edge > last_long + SYNC_DELAY and not u.locked]
        relocked = next(u.edge for u in segment.updates
                        if u.edge > unlocked[-1].edge and u.locked and not u.mute)
        ahead = nonzero(f for f in frames if f.event_edge < unlocked[0].edge)
        behind = nonzero(f for f in frames if f.event_edge >= relocked)
        if len(ahead) < 4 or len(behind) < 4:
            raise GenerationError(f"track_events, fs_out step: {len(ahead)} frames with data "
                                  f"before and {len(behind)} after")
        steps = sum(1 for u in segment.updates
                    if last_long + SYNC_DELAY < u.edge <= unlocked[0].edge)

        # With the lock window of plus and minus four periods the same input
        # must read a ring place that is still being written
        saved = model.LOCK_AHEAD
        model.LOCK_AHEAD = model.LOCK_BEHIND
        try:
            wide = model.Converter()
            wide.run_events(run.model_events(0, 70))
        finally:
            model.LOCK_AHEAD = saved
        early = [w for w in wide.warnings if "frame reads a ring place" in w]
        if not early:
            raise GenerationError("track_events, fs_out step: no early ring place under a wider window")
        return (f"fs_out step 32 to 42 kHz: unlocked at update {steps} after the step "
                f"(error {unlocked[0].error / model.PERIOD_UNIT:.2f} periods), {found[1]} muted, "
                f"{len(ahead)} frames with data before and {len(behind)} after; "
                f"with a window of 4 periods: {early[0]}")
    return check


class ZeroedNeighbour(model.Converter):
    """Converter whose taps 3, 7, 11 to 27 at phase 63 interpolate toward zero.

    Only held samples whose fraction passes the chosen test are changed.
    """

    def __init__(self, chosen):
        super().__init__()
        self.chosen = chosen

    def held_samples(self, position, step, rings):
        held, positions = super().held_samples(position, step, rings)
        prototype = self._prototype()
        for index, (_, phase, fraction) in enumerate(positions):
            if phase != model.PHASES - 1 or not self.chosen(fraction):
                continue
            point = (position + index * step) & model.POSITION_MASK
            taps, coefficients = held_taps(prototype, point)
            for tap in range(3, model.TAPS - 1, 4):
                low = prototype[model.PHASES * tap + phase]
                coefficients[tap] = low + ((-low * fraction) >> 14)
            for channel in range(model.CHANNELS):
                total = sum(rings[channel][t] * c for t, c in zip(taps, coefficients))
                held[channel][index] = model.saturate((total + (1 << 9)) >> 10, 28)
        return held, positions


def build_phase63(tables, period, offset):
    run = Run("phase63", 110, tables)
    release, ready = start(run, lag=8)
    first = release + CLOSED + 1
    in_end = run.train("in", first, first + 70 * period, period)
    run.train("out", first + 250, first + 20 * period, period)
    enabled = enable(run, ready)

    # fs_out stopped for three periods, then restarted at a chosen distance
    # behind fs_in: 63/64 of a period gives p = 63 and f = 0, and edges on
    # the same cycle give the held phase 2^20 - 1
    resume = first + 23 * period + offset
    run.train("out", resume, first + 33 * period, period)
    restart_at = first + 36 * period
    run.train("out", restart_at, first + 47 * period, period)

    # 47.5/64 of a period puts held sample 1 at p = 63 with f near 2^13
    middle = first + 50 * period + period * 95 // 128
    run.train("out", middle, first + 68 * period, period)
    run.samples(enabled, in_end)
    run.finish(in_end + period)
    return run


def run_phase63(tables):
    wanted = {(63, 0), (63, (1 << 14) - 1)}
    for period in (704, 768, 640, 832):
        for offset in (period * 63 // 64, period * 63 // 64 + 1):
            run = build_phase63(tables, period, offset)
            converter = model.Converter()
            converter.run_events(run.model_events(0, 70))
            seen = {(p, f) for frame in unmuted(frames_of(converter))
                    for _, p, f in frame.positions if p == 63}
            if wanted <= seen:
                break
        else:
            continue
        break
    else:
        raise GenerationError("phase63: no period and offset gives p = 63 with f = 0 and 2^14 - 1")

    # Both kinds of p = 63 samples with f > 0 must reach compared non-zero
    # outputs, so that a lost upper neighbour on taps 3, 7, 11 and so on
    # changes the sample stream.
    groups = (("f = 16383", lambda f: f == (1 << 14) - 1),
              ("middle f", lambda f: 4096 <= f <= 12288))

    def check(converter):
        hits = {}
        for frame in unmuted(frames_of(converter)):
            for index, (_, p, f) in enumerate(frame.positions):
                if p != 63:
                    continue
                if f == 0 or f == 16383:
                    key = f"f = {f}"
                elif 4096 <= f <= 12288 and index:
                    key = "middle f after held 0"
                else:
                    key = "other f"
                hits[key] = hits.get(key, 0) + 1
        if min(hits.get(key, 0) for key in ("f = 0", "f = 16383", "middle f after held 0")) < 1:
            raise GenerationError(f"phase63: held samples at phase 63 {hits}")

        events = run.model_events(0, 70)
        frames = unmuted(frames_of(converter))
        caught = []
        for name, chosen in groups:
            variant = ZeroedNeighbour(chosen)
            variant.run_events(events)
            others = {frame.number: frame.words for frame in frames_of(variant)}
            differing = [frame.number for frame in frames if others[frame.number] != frame.words
                         and any(word & 0xFFFFFF for word in frame.words)]
            if len(differing) < 4:
                raise GenerationError(f"phase63: a zero upper neighbour at {name} changes only "
                                      f"frames {differing}")
            caught.append(f"{name} {len(differing)}")
        return (f"period {period}, offset {offset}, held samples at p = 63: {hits}, "
                f"frames changed by a zero upper neighbour: {', '.join(caught)}")
    return run, check


def run_edge_words(tables):
    run = Run("edge_words", 111, tables)
    release, ready = start(run, lag=8)
    period = period_of(192000)
    first = release + CLOSED + 1
    length = 30000
    run.train("in", first, first + length, period)
    run.train("out", first + 350, first + 16000, period)

    # three fs_out edges 128 cycles apart: the second waits, the third is dropped
    burst = first + 16000 + 400
    for index in range(3):
        run.edge("out", burst + 128 * index, 60)
    run.train("out", burst + 256 + 1500, first + length, period)

    # one more edge 200 cycles after a late one, so that a frame with live
    # data starts from pending right at the end of the frame before it
    doubled = min(e for e in run.edges["out"] if e[0] > first + 24000)
    run.edges["out"].remove(doubled)
    run.edge("out", doubled[0], 60)
    run.edge("out", doubled[0] + 200, 60)
    enabled = enable(run, ready)

    pins = []
    in_events = [e for e in run.events("in") if e > first + 4500]
    for channel, event in enumerate(in_events[:8]):
        pins += [(event - 1, channel), (event + 1, channel)]
    out_events = [e for e in run.events("out") if e > in_events[0]]
    for channel, event in enumerate(out_events[:8]):
        pins += [(event - 1, (channel + 2) % 8), (event + 1, (channel + 6) % 8)]
    slip = run.frame_count(in_events[9] + 10)
    skips = {(2, slip), (5, slip + 3), (5, slip + 4)}

    status = [model.reg_read(model.STATUS)]
    cycle = run.packets(burst + 2400, status)
    cycle = run.packets(cycle + 100, [model.reg_write(model.STATUS, model.OVERRUN)] + status)
    run.samples(enabled, first + length, pins=pins, skips=skips)
    run.finish(first + length)

    def check(converter):
        frames = frames_of(converter)
        numbers = [f.number for f in frames]
        burst_numbers = [n for n, rise in enumerate(sorted(e[0] for e in run.edges["out"]), 1)
                         if burst <= rise < burst + 300]
        started = [n for n in burst_numbers if n in numbers]
        if len(started) != 2:
            raise GenerationError(f"edge_words: burst frames {burst_numbers}, started {started}")
        late = [f for f in frames if f.number == started[1]][0]
        if late.start_edge == late.event_edge + model.UPDATE_DELAY:
            raise GenerationError("edge_words: second burst frame was not held pending")
        realigned = [c for edge, c in converter.realigns if edge > in_events[0]]
        if not realigned:
            raise GenerationError("edge_words: no realign seen")
        follower = [f for f in frames if f.event_edge == doubled[0] + 200 + SYNC_DELAY]
        if (not follower or follower[0].muted or not any(w & 0xFFFFFF for w in follower[0].words)
                or follower[0].start_edge == follower[0].event_edge + model.UPDATE_DELAY):
            raise GenerationError("edge_words: the doubled fs_out edge gives no live pending frame")
        return (f"{len(pins)} words at event edges, slip kept on channel 2, realign on "
                f"{realigned}, burst fs_out {burst_numbers}: {started} run, one dropped, "
                f"frame {follower[0].number} live from pending")
    return run, check


def run_overflow(tables):
    run = Run("overflow", 112, tables)
    release, ready = start(run, lag=8)
    period = period_of(192000)
    first = release + CLOSED + 1
    length = 29000
    run.train("in", first, first + length, period)
    run.train("out", first + 420, first + length, period)
    enabled = enable(run, ready)
    run.set_mode(enabled, 1)

    event = out_events_between(run, first + 17000, first + length)[0]
    stall = event + model.UPDATE_DELAY + 680
    run.out_ready(stall, HOLD_LOW)
    run.out_ready(stall + 2200, 0)

    status = [model.reg_read(model.STATUS)]
    cycle = run.packets(stall + 2400, status)
    cycle = run.packets(cycle + 100, [model.reg_write(model.STATUS, model.OVERFLOW)] + status)

    # The sink is held off over two accepted frames, then lets exactly 6
    # words go before the next start and 1 more before the one after. Those
    # two frames find 10 and 9 words in the FIFO and must be dropped whole.
    starts = [e + model.UPDATE_DELAY for e in out_events_between(run, cycle + 200, first + length)]
    run.out_ready(starts[0] - 34, HOLD_LOW)
    for start_edge, count in ((starts[2], 6), (starts[3], 1)):
        run.out_ready(start_edge - 60, 0)
        run.out_ready(start_edge - 60 + count, HOLD_LOW)
    run.out_ready(starts[3] + 100, 0)
    run.samples(enabled, first + length)

    # A second segment after a reset holds the sink off behind packets that
    # wait for a reply place
    stall_check = reply_stall_segment(run, first + length + 200)

    def check(converter):
        frames = [f for f in converter.segments[1].frames]
        dropped = [f.number for f in frames if f.discarded]
        replies = converter.segments[1].replies
        statuses = [w & 0xFFFF for w in replies
                    if w >> 24 == model.TAG_READ_REPLY and (w >> 16) & 0xFF == model.STATUS]
        if not dropped or not statuses[0] & model.OVERFLOW or statuses[1] & model.OVERFLOW:
            raise GenerationError(f"overflow: discarded {dropped}, STATUS {statuses}")
        held = [f for f in frames if f.start_edge in starts[:4]]
        pattern = [f.discarded for f in held]
        if pattern != [False, False, True, True] or any(f.muted for f in held):
            raise GenerationError(f"overflow: frames held off give {pattern}")
        if any(all(w & 0xFFFFFF == 0 for w in f.words) for f in held):
            raise GenerationError("overflow: a frame held off has only zero samples")
        return (f"frames {dropped} discarded in the stall and at 10 and 9 words, "
                f"STATUS {statuses[0]:#06x} then {statuses[1]:#06x} after W1C; {stall_check(converter)}")
    return run, check


class HeldSamples(model.Converter):
    """Converter whose ring writes from accepts in a window land only at its end.

    The ring index is still given at the accept, as in a block that queues
    samples behind a packet waiting for a reply place until the sink stall ends.
    """

    def __init__(self, first, last):
        super().__init__()
        self.first, self.last = first, last

    def _sample(self, word, edge):
        channel = word >> 24
        saved = list(self.rings[channel])
        super()._sample(word, edge)
        if self.first <= edge < self.last:
            index = (self.write_index[channel] - 1) % model.RING_SIZE
            value = self.rings[channel][index]
            self.rings[channel] = saved
            self._schedule(self.last, model.WORD, (channel, index, value))

    def _internal(self, edge, kind, payload):
        if kind == model.WORD:
            channel, index, value = payload
            self.rings[channel][index] = value
        else:
            super()._internal(edge, kind, payload)


def reply_stall_segment(run, cycle):
    """Reset at cycle, then sink stalls with words waiting for reply places; returns the check."""
    # The draw of its own keeps the first stall's samples off adjacent edges
    run.rng = random.Random(113)
    release, ready = start(run, cycle, lag=8)
    first = release + CLOSED + 1
    length = 62000
    run.train("in", first, first + length, 813)
    run.train("out", first + 470, first + length, 875)
    enabled = enable(run, ready)
    run.set_mode(enabled, 1)

    trial = model.Converter()
    trial.run_events(run.model_events(0, 70))
    settled = next(u.edge for u in trial.segments[-1].updates
                   if u.edge > enabled and u.locked and not u.mute)
    event = out_events_between(run, settled + 1, first + length)[3]

    # Six words that need a reply, one per edge just after the sink is held
    # off. Four reads fill the reply path, and the unknown tag and the
    # malformed sample then wait in the packet FIFO while the samples of the
    # next two input frames go past them.
    first_words = [model.reg_read(model.ID)] * 4 + [0x84C0FFEE, 0x08ABCDEF]
    stall = run.quiet(event + model.UPDATE_DELAY + 700, len(first_words) + PACKET_SPAN)
    run.out_ready(stall - 1, HOLD_LOW)
    for offset, word in enumerate(first_words):
        run.word(stall + offset, word)
    run.reserve(stall - 1, stall + len(first_words) + PACKET_SPAN)
    resume = stall + 13009
    run.out_ready(resume - 1, 0)
    run.samples(enabled, stall, tail=True)
    opening = [e for e in run.events("in") if e > stall][:3]
    run.samples(opening[0], opening[2])
    first_mode_end = out_events_between(run, resume + 3000, first + length)[0]
    run.set_mode(first_mode_end, 0)

    # Twelve words that need a reply, more than the reply path and the packet
    # FIFO hold, so in_ready falls until the sink drains the replies. No
    # sample is offered while they wait, because the model takes each
    # WORD_WAIT at a corner of its own and not at the real accept edge.
    second_words = [
        model.reg_read(model.ID), 0xA5123456, 0x0F000001, model.reg_read(7),
        model.reg_write(model.LAG, 7), model.table_addr(0, 5), model.reg_read(model.ID),
        0xFF5A5A5A, 0x7F3C3C3C, model.reg_write(model.PERIOD_IN, 1), model.table_data(9),
        model.reg_read(model.ID),
    ]
    later = out_events_between(run, resume + 10000, first + length)[0]
    second = run.quiet(later, 2 * len(second_words) + PACKET_SPAN)
    run.set_mode(second - 200, 1)
    run.out_ready(second - 1, HOLD_LOW)
    run.packets(second, second_words, quiet=False)
    released = run.quiet(second + 5000, PACKET_SPAN)
    run.out_ready(released - 1, 0)
    run.reserve(released - 1, released + PACKET_SPAN)
    run.samples(resume, second - 300)
    run.samples(released + 1000, first + length)
    second_mode_end = out_events_between(run, released + 4000, first + length)[0]
    run.set_mode(second_mode_end, 0)
    run.finish(first + length)

    def check(converter):
        frames = converter.segments[-1].frames
        stalls = (("first", stall, resume, second, first_words),
                  ("second", second, released, first + length, second_words))
        outside = [f.number for f in frames if f.discarded
                   and not any(low <= f.start_edge <= high for _, low, high, _, _ in stalls)]
        if outside:
            raise GenerationError(f"overflow, reply stall: frames {outside} discarded outside the stalls")
        notes = []
        for name, low, high, following, words in stalls:
            inside = [f.number for f in frames if f.discarded and low <= f.start_edge <= high]
            if not inside:
                raise GenerationError(f"overflow, reply stall: no frame discarded in the {name} stall")
            after = [f for f in frames if high <= f.event_edge < following and not f.muted]
            live = require_data("overflow, reply stall", after, 8)
            notes.append(f"{name} stall {high - low} edges with {len(words)} reply words, "
                         f"frames {inside[0]} to {inside[-1]} discarded, "
                         f"{live} frames with data after")

        # A block with only three reply places holds three packets in the
        # first stall and drops in_ready for the edge after every accept, so
        # its samples are kept two edges apart.
        accepts = sorted(c + 1 for c, op, w, _ in run.words
                         if op == OP_WORD and w >> 24 < model.CHANNELS and stall < c < resume)
        if any(b - a < 2 for a, b in zip(accepts, accepts[1:])):
            raise GenerationError("overflow, reply stall: samples on adjacent edges in the first stall")

        replies = converter.segments[-1].replies
        if len(replies) != len(first_words) + len(second_words):
            raise GenerationError(f"overflow, reply stall: {len(replies)} replies")
        errors = sum(1 for w in replies if w >> 24 == model.TAG_ERROR)

        # the same run with every sample accepted in the first stall written
        # to the ring only at its end must change the frames kept after it
        late = HeldSamples(stall, resume)
        late.run_events(run.model_events(0, 70))
        kept = {f.number: f.words for f in frames if not f.discarded}
        changed = [f.number for f in late.segments[-1].frames
                   if f.number in kept and f.event_edge > resume and f.words != kept[f.number]]
        if len(changed) < 4:
            raise GenerationError(f"overflow, reply stall: held stall samples change only frames {changed}")
        notes.append(f"{len(replies)} replies ({errors} errors), samples held to the end of "
                     f"the first stall change {len(changed)} kept frames")
        return "; ".join(notes)
    return check


def runs(tables):
    return [
        lambda: run_workload(tables),
        lambda: run_rates(tables, "rates_44k1_48k", 102, 44100, 48000, 85000, lag=8,
                          rounding=(20, False)),
        lambda: run_rates(tables, "rates_32k_192k", 103, 32000, 192000, 70000, lag=8, data=16),
        lambda: run_rates(tables, "rates_192k_32k", 104, 192000, 32000, 121000,
                          rounding=(20, True)),
        lambda: run_backpressure(tables),
        lambda: run_packets(tables),
        lambda: run_reset_traffic(tables),
        lambda: run_reset_sync(tables),
        lambda: run_track_events(tables),
        lambda: run_phase63(tables),
        lambda: run_edge_words(tables),
        lambda: run_overflow(tables),
    ]


def generate(output=CASES, tables_path=CASES / "tables.txt", quiet=False):
    prototype, decimation = model.load_tables(tables_path)
    tables = (model.table_order(prototype), decimation)
    total = 0
    saturated = [0, 0]
    for build in runs(tables):
        run, check = build()
        converter = run.evaluate()
        note = check(converter)
        run.write(Path(output) / run.name, converter)
        total += run.end
        saturated = [a + b for a, b in zip(saturated, converter.saturations)]
        if not quiet:
            frames = frames_of(converter)
            live = sum(1 for f in frames if any(w & 0xFFFFFF for w in f.words))
            print(f"{run.name:16s} {run.end:7d} cycles {len(frames):4d} frames "
                  f"{live:4d} nonzero  {note}")
    if not all(saturated):
        raise GenerationError(f"no saturation reached (held, output) {saturated}")
    if not quiet:
        print(f"total {total} cycles, saturated held samples {saturated[0]}, "
              f"saturated outputs {saturated[1]}")
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=str(CASES))
    parser.add_argument("--tables", default=str(CASES / "tables.txt"))
    args = parser.parse_args()
    try:
        generate(args.output, args.tables)
    except GenerationError as error:
        sys.exit(f"gen_cases: {error}")


if __name__ == "__main__":
    main()
