"""Checks of the asrc reference model, its filter tables and the committed test runs."""

import filecmp
import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(CASES))

import asrc_model as model  # noqa: E402
import design_filters  # noqa: E402
import gen_cases  # noqa: E402

PROTOTYPE, DECIMATION = model.load_tables(CASES / "tables.txt")
CLOCK_HZ = 137_000_000
FULL_SCALE = (1 << 23) - 1


def edges(first, stop, period):
    period = Fraction(period)
    found, edge, accumulated = [], first, Fraction(0)
    while edge < stop:
        found.append(edge)
        accumulated += period
        step = math.floor(accumulated)
        accumulated -= step
        edge += step
    return found


def converter_run(period_in, period_out, frames, signal, lag=8):
    """Whole model over a number of output events, samples sent inside their own input frame."""
    words = [model.reg_write(model.LAG, lag), model.table_addr(0, 0)]
    words += [model.table_data(v) for v in model.table_order(PROTOTYPE)]
    words += [model.table_addr(1, 0)] + [model.table_data(v) for v in DECIMATION]
    words += [model.reg_write(model.CTRL, 1)]
    events = [model.Event(1, "reset_low"), model.Event(9, "reset_high")]
    events += [model.Event(400 + i, "word", w) for i, w in enumerate(words)]

    start = 400 + len(words) + 200
    outputs = edges(start + 350, start + 350 + (frames + 1) * Fraction(period_out), period_out)
    outputs = outputs[:frames]
    inputs = edges(start, outputs[-1] + 2 * int(period_in), period_in)
    # from frame 2 on, so that the first sample of each channel realigns to its own frame
    for count, (opening, closing) in enumerate(zip(inputs, inputs[1:]), start=1):
        if count < 2:
            continue
        for channel in range(model.CHANNELS):
            accept = opening + 20 + 9 * channel
            word = model.sample_word(channel, signal(channel, count))
            events.append(model.Event(accept, "word", word))
    events += [model.Event(e, "fs_in") for e in inputs]
    events += [model.Event(e, "fs_out", n) for n, e in enumerate(outputs, start=1)]
    events.append(model.Event(outputs[-1] + 2000, "end"))
    events.sort(key=lambda event: event.edge)

    converter = model.Converter()
    segments = converter.run_events(events)
    assert not converter.warnings
    return segments[-1], inputs


# direct evaluation of single frames

def direct_held(samples, position):
    count, phase = position >> 32, (position >> 26) & 63
    fraction = Fraction((position >> 12) & 0x3FFF, 1 << 14)
    prototype = PROTOTYPE + [0]
    total = 0
    for k in range(32):
        low, high = prototype[64 * k + phase], prototype[64 * k + phase + 1]
        coefficient = low + math.floor((high - low) * fraction)
        total += samples((count - k) % 64) * coefficient
    value = math.floor(Fraction(total + 2 ** 9, 2 ** 10))
    return max(-2 ** 27, min(2 ** 27 - 1, value))


def direct_output(history, index):
    newest = 4 * index - 1

    def held(n):
        return history[n] if n >= 0 else 0

    total = sum(DECIMATION[k] * (held(newest - k) + held(newest - 255 + k)) for k in range(128))
    value = math.floor(Fraction(total + 2 ** 26, 2 ** 27))
    return max(-2 ** 23, min(2 ** 23 - 1, value))


def direct_frames(segment, inputs, signal):
    history = {channel: [] for channel in range(model.CHANNELS)}
    results = []
    for index, frame in enumerate(segment.frames):
        frame_count = sum(1 for e in inputs if e < frame.event_edge)

        def ring(channel):
            def sample(slot):
                latest = frame_count - 1 - (frame_count - 1 - slot) % 64
                return signal(channel, latest) if latest >= 2 else 0
            return sample

        outputs = {}
        for channel in range(model.CHANNELS):
            outputs[channel] = direct_output(history[channel], index)
            for i in range(4):
                point = (frame.position + i * frame.step) % (1 << 40)
                history[channel].append(direct_held(ring(channel), point))
        order = (0, 4, 1, 5, 2, 6, 3, 7)
        results.append([(c << 24) | ((0 if frame.muted else outputs[c]) & 0xFFFFFF) for c in order])
    return results


def noise(seed):
    generator = random.Random(seed)
    values = {}

    def signal(channel, count):
        if (channel, count) not in values:
            if channel == 7:
                values[channel, count] = FULL_SCALE if count % 4 < 2 else -FULL_SCALE - 1
            else:
                values[channel, count] = generator.randrange(-FULL_SCALE, FULL_SCALE)
        return values[channel, count]
    return signal


@pytest.mark.parametrize("period_in, period_out", [(713, 713), (Fraction(CLOCK_HZ, 44100),
                                                                Fraction(CLOCK_HZ, 48000))])
def test_frames_equal_direct_evaluation(period_in, period_out):
    signal = noise(7)
    segment, inputs = converter_run(period_in, period_out, 60, signal)
    expected = direct_frames(segment, inputs, signal)
    assert len(segment.frames) == 60
    assert sum(1 for f in segment.frames if not f.muted) > 40
    for frame, words in zip(segment.frames, expected):
        assert frame.words == words, f"frame {frame.number}"
    assert any(w & 0xFFFFFF for f in segment.frames for w in f.words)


def test_held_sample_phase_63_and_fraction_limits():
    converter = model.Converter()
    converter.interpolation = model.table_order(PROTOTYPE)
    rng = random.Random(3)
    rings = [[rng.randrange(-FULL_SCALE, FULL_SCALE) for _ in range(64)] for _ in range(8)]
    for phase, fraction in ((63, 0), (63, 16383), (63, 8191), (0, 0), (17, 5)):
        position = (rng.randrange(256) << 32) | (phase << 26) | (fraction << 12) | 0x123
        held, positions = converter.held_samples(position, 0, rings)
        assert positions[0][1:] == (phase, fraction)
        for channel in range(8):
            assert held[channel][0] == direct_held(lambda slot: rings[channel][slot], position)


def test_held_sample_saturates():
    converter = model.Converter()
    converter.interpolation = model.table_order(PROTOTYPE)
    pattern = [FULL_SCALE if (k // 8) % 2 else -FULL_SCALE - 1 for k in range(64)]
    found = set()
    for offset in range(64):
        rings = [pattern[offset:] + pattern[:offset]] * 8
        held, _ = converter.held_samples(40 << 32, 0, rings)
        found.update(held[0])
    assert 2 ** 27 - 1 in found and -2 ** 27 in found


# ring places read close to the output event

def lead_run(lead, output=4000):
    """One sample of channel 0 accepted lead edges before the only output event.

    fs_in comes every 10 edges, far faster than the ports allow, so that a
    frame at LAG 8 reads ring places written less than 256 edges before its
    output event.
    """
    words = [model.reg_write(model.LAG, 8), model.table_addr(0, 0)]
    words += [model.table_data(v) for v in model.table_order(PROTOTYPE)]
    words += [model.table_addr(1, 0)] + [model.table_data(v) for v in DECIMATION]
    words += [model.reg_write(model.CTRL, 1)]
    events = [model.Event(1, "reset_low"), model.Event(9, "reset_high")]
    events += [model.Event(400 + i, "word", w) for i, w in enumerate(words)]
    events += [model.Event(edge, "fs_in") for edge in range(3005, output + 500, 10)]
    events.append(model.Event(output - lead, "word", model.sample_word(0, 0x123456)))
    events.append(model.Event(output, "fs_out", 1))
    events.append(model.Event(output + 1500, "end"))
    events.sort(key=lambda event: event.edge)

    converter = model.Converter()
    frame, = converter.run_events(events)[-1].frames
    index = converter.accept_edges[0].index(output - lead)
    places = {(count - k) % 64 for count, _, _ in frame.positions for k in range(32)}
    assert index in places
    return converter.warnings, index, frame.start_edge


def test_sample_lead_warning():
    warnings, index, start = lead_run(100)
    assert warnings == [f"edge {start}: frame reads a ring place (channel 0, index {index}) "
                        f"accepted 100 edges before its output event"]
    assert model.SAMPLE_LEAD == 256
    warnings, _, _ = lead_run(300)
    assert warnings == []


# tracker, by hand

def test_tracker_first_updates():
    tracker = model.Tracker(0)
    for edge in (100, 1100):
        tracker.input_event(edge)
    assert tracker.period_in == 1000 * 256 and tracker.frame_count == 2

    first = tracker.output_event(1600, lag=8)
    assert not first.locked and first.mute == 8 and first.ratio == 0
    assert first.phase == 1 << 19
    assert first.position == ((2 - 1 - 8) % 256 << 32) + (1 << 31)
    tracker.apply(first)

    tracker.input_event(2100)
    second = tracker.output_event(2600, lag=8)
    assert tracker.period_out == 1000 * 256
    assert second.ratio == 1 << 32 and second.step == 1 << 30
    assert second.error == 1 << 32 and second.locked and second.mute == 7
    assert second.position == first.position + (1 << 28)


def test_tracker_missing_fs_out_and_fs_in():
    tracker = model.Tracker(0)
    edge_in, edge_out = 100, 600
    for _ in range(12):
        tracker.input_event(edge_in)
        tracker.apply(tracker.output_event(edge_out, lag=8))
        edge_in += 1000
        edge_out += 1000
    assert tracker.locked

    # three output periods missing
    tracker.input_event(edge_in)
    tracker.input_event(edge_in + 1000)
    tracker.input_event(edge_in + 2000)
    update = tracker.output_event(edge_out + 2000, lag=8)
    assert not update.locked and tracker.seen_out == 1 and tracker.period_out == 1000 * 256
    assert tracker.raw_out == 3000 and not update.restart
    tracker.apply(update)

    # input stopped for more than two periods
    update = tracker.output_event(edge_out + 5000, lag=8)
    assert update.missing_in and not update.locked and not update.restart
    tracker.apply(update)
    assert tracker.seen_in == 0


def test_tracker_restart_on_error():
    tracker = model.Tracker(0)
    for k in range(12):
        tracker.input_event(100 + 1000 * k)
        tracker.apply(tracker.output_event(600 + 1000 * k, lag=16))
    tracker.input_event(100 + 1000 * 12 - 5)
    update = tracker.output_event(600 + 1000 * 12 - 7, lag=8)
    assert not update.locked and update.restart and update.error > 4 * model.PERIOD_UNIT
    tracker.apply(update)
    assert tracker.period_in == 995 * 256 and tracker.period_out == 993 * 256


def test_tracker_lock_window():
    """Errors from just above -2 to just below +4 input periods lock."""

    def error_of(shift):
        tracker = model.Tracker(0)
        for k in range(48):
            tracker.input_event(100 + 1000 * k)
            if k % 6 == 5:
                tracker.apply(tracker.output_event(600 + 1000 * k, lag=8))
        assert tracker.locked
        last = 600 + 1000 * 53 + shift
        for k in range(48, 60):
            if 100 + 1000 * k < last:
                tracker.input_event(100 + 1000 * k)
        return tracker.output_event(last, lag=8)

    for shift, locked in ((-1900, True), (-2100, False), (3900, True), (4100, False)):
        update = error_of(shift)
        assert update.locked == locked, (shift, update.error / model.PERIOD_UNIT)
        assert update.restart == (not locked)


# age of the newest ring place that a frame reads, tracker alone

RATES = (32000, 44100, 48000, 88200, 96000, 176400, 192000)
STEPS = [(low, high) for low in RATES for high in RATES if low != high]


def newest_place_ages(rates_in, rates_out, offset, lag, length=150_000):
    """Least age in edges, at the output event, of the newest place that any frame reads.

    Each rate holds for length cycles. A channel in step writes the samples of
    input frame n to index n, a channel one place behind to index n - 1, and
    the last sample of a frame is accepted 5 edges before the next input event.
    Returns the ages for (in step, one place behind).
    """
    def train(first, rates):
        found = []
        for rate in rates:
            found += edges(first, first + length, Fraction(CLOCK_HZ, rate))
            first = found[-1] + int(Fraction(CLOCK_HZ, rate))
        return found

    inputs = train(1000, rates_in)
    outputs = train(1000 + offset, rates_out)
    events = sorted([(e, 1) for e in inputs] + [(e, 0) for e in outputs])
    tracker = model.Tracker(0)
    pending = []
    count = 0
    least = [1 << 30, 1 << 30]
    for edge, is_input in events:
        while pending and pending[0].edge + model.UPDATE_DELAY <= edge:
            tracker.apply(pending.pop(0))
        if is_input:
            tracker.input_event(edge)
            count += 1
            continue
        update = tracker.output_event(edge, lag)
        pending.append(update)
        newest = ((update.position + 3 * update.step) & model.POSITION_MASK) >> 32
        ahead = (newest - count + 128) % 256 - 128
        for behind in (0, 1):
            frame = count + ahead + behind
            if frame < 1:
                continue
            closing = inputs[frame] - 5 if frame < len(inputs) else edge
            least[behind] = min(least[behind], edge - closing)
    return least


def rate_steps(lag, rates_in, rates_out=(), phases=3, seed=11):
    """Steps of fs_out at each input rate and steps of fs_in at each output rate."""
    rng = random.Random(seed)
    plans = [((rate, rate), step) for rate in rates_in for step in STEPS]
    plans += [(step, (rate, rate)) for rate in rates_out for step in STEPS]
    least = [1 << 30, 1 << 30]
    for plan in plans:
        for _ in range(phases):
            ages = newest_place_ages(*plan, rng.randrange(5000), lag)
            least = [min(a, b) for a, b in zip(least, ages)]
    return least


def test_newest_place_settled_after_rate_steps():
    in_step, behind = rate_steps(8, (192000, 176400, 96000), (32000, 48000, 192000))
    assert min(in_step, behind) >= model.SAMPLE_LEAD, (in_step, behind)


def test_newest_place_early_with_wide_window(monkeypatch):
    monkeypatch.setattr(model, "LOCK_AHEAD", model.LOCK_BEHIND)
    in_step, behind = rate_steps(8, (192000,))
    assert behind < model.SAMPLE_LEAD and in_step < model.SAMPLE_LEAD, (in_step, behind)


def test_newest_place_above_rated_input():
    in_step, behind = rate_steps(11, (256000, 535000, 1070000), phases=1)
    assert min(in_step, behind) >= model.SAMPLE_LEAD, (in_step, behind)
    _, behind = rate_steps(10, (1070000,), phases=1)
    assert behind < model.SAMPLE_LEAD


# a sine through the whole converter

@pytest.mark.parametrize("rate_in", [48000, 44100])
def test_sine_through_converter(rate_in):
    tone = 1000.0

    def signal(channel, count):
        return round(0.5 * FULL_SCALE * math.sin(2 * math.pi * tone * count / rate_in))

    segment, _ = converter_run(Fraction(CLOCK_HZ, rate_in), Fraction(CLOCK_HZ, 48000), 320, signal)
    frames = segment.frames[120:]
    assert all(f.locked and not f.muted for f in frames)
    output = np.array([model.signed(f.words[0], 24) for f in frames], dtype=float)

    step = 2 * math.pi * tone / 48000
    index = np.arange(len(output))
    basis = np.column_stack([np.sin(step * index), np.cos(step * index), np.ones(len(output))])
    fit, *_ = np.linalg.lstsq(basis, output, rcond=None)
    residual = output - basis @ fit
    amplitude = math.hypot(fit[0], fit[1])
    error_db = 10 * math.log10(np.mean(residual ** 2) / (amplitude ** 2 / 2))
    assert amplitude > 0.45 * FULL_SCALE
    assert error_db < -60, f"error {error_db:.1f} dB"


# committed files

def test_tables_equal_fresh_design(tmp_path):
    design_filters.write_tables(tmp_path / "tables.txt", design_filters.interpolation_prototype(),
                                design_filters.decimation_half())
    assert filecmp.cmp(tmp_path / "tables.txt", CASES / "tables.txt", shallow=False)


def test_cases_equal_fresh_generation(tmp_path):
    gen_cases.generate(tmp_path, CASES / "tables.txt", quiet=True)
    names = sorted(p.name for p in tmp_path.iterdir())
    committed = sorted(p.name for p in CASES.iterdir() if p.is_dir() and p.name != "__pycache__")
    assert names == committed
    for name in names:
        for file in ("stim.hex", "samples.hex", "replies.hex"):
            assert filecmp.cmp(tmp_path / name / file, CASES / name / file, shallow=False), \
                f"{name}/{file}"


# drift of the tracker near 192 kHz

def drift(seconds, period_in=(71354, 100), period_out=(71361, 100), lag=16):
    """Tracker alone; returns (updates, unlocks after the first lock, worst lag error)."""
    tracker = model.Tracker(0)
    stop = int(seconds * CLOCK_HZ)
    numerator_in, denominator_in = period_in
    numerator_out, denominator_out = period_out
    next_in, remainder_in = 1000, 0
    next_out, remainder_out = 1357, 0
    pending = None
    updates = unlocks = 0
    worst = 0
    locked_at = None
    while next_out < stop:
        if pending is not None and pending.edge + model.UPDATE_DELAY < min(next_in, next_out):
            tracker.apply(pending)
            pending = None
        if next_in <= next_out:
            tracker.input_event(next_in)
            if pending is not None and pending.edge + model.UPDATE_DELAY == next_in:
                tracker.apply(pending)
                pending = None
            step, remainder_in = divmod(remainder_in + numerator_in, denominator_in)
            next_in += step
            continue
        if pending is not None:
            tracker.apply(pending)
        pending = tracker.output_event(next_out, lag)
        updates += 1
        if pending.locked and locked_at is None:
            locked_at = updates
        if locked_at is not None:
            if not pending.locked:
                unlocks += 1
            # the first lock starts up to 1.5 periods off and closes in by 1/16 a frame
            if updates > locked_at + 64:
                worst = max(worst, abs(pending.deviation))
        step, remainder_out = divmod(remainder_out + numerator_out, denominator_out)
        next_out += step
    return updates, unlocks, worst / model.PERIOD_UNIT


def test_tracker_drift_10s():
    updates, unlocks, worst = drift(10)
    assert updates > 1_900_000
    assert unlocks == 0
    assert worst < 1


@pytest.mark.long
def test_tracker_drift_100s():
    updates, unlocks, worst = drift(100)
    assert updates > 19_000_000
    assert unlocks == 0
    assert worst < 1
