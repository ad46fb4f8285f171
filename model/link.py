# Closed-loop run of one subcarrier

import math

import numpy as np

from channel import FrontEnd, Transmitter, quantize
from ptd_model import PAUSE_INTO_HALF, PAUSE_OUT_OF_HALF, Partition, pack_sample_word

# Line n is sampled at acc[n] / 2**INTERP_SHIFT symbol late, and acc[n+1] = acc[n] + ted[n - INTERP_LATENCY].
INTERP_SHIFT = 15
INTERP_LATENCY = 2


class Stream:

    def __init__(self, frame_lengths, pair_phase, lead_lines, total_lines):
        self.frame_lengths = list(frame_lengths)
        self.pair_phase = pair_phase
        self.lead_lines = lead_lines
        self.total_lines = total_lines
        self.frame_starts = list(np.cumsum([0] + self.frame_lengths))

        # A pair phase may be given per frame, and the tail frame keeps the last one. A change of pair phase
        # leaves one sample slot empty.
        phases = list(pair_phase) if isinstance(pair_phase, (list, tuple)) else [pair_phase]
        phases += [phases[-1]] * (len(self.frame_starts) - len(phases))
        positions = [phases[0]]
        for index, length in enumerate(self.frame_lengths):
            positions.append(positions[-1] + 2 * length + int(phases[index + 1] != phases[index]))

        # fill the tail with a partial frame
        self.pairs = int(self.frame_starts[-1]) + (2 * (total_lines - lead_lines) - positions[-1]) // 2
        if self.pairs <= self.frame_starts[-1]:
            raise ValueError("stream too short for its frames")

        # map sample slots to samples
        self.sample_at = np.full(2 * total_lines, -1, dtype=int)
        lengths = self.frame_lengths + [self.pairs - int(self.frame_starts[-1])]
        for start, position, length in zip(self.frame_starts, positions, lengths):
            slots = 2 * lead_lines + position + np.arange(2 * length)
            self.sample_at[slots] = 2 * start + np.arange(2 * length)

        # mark every frame start
        self.markers = np.zeros(total_lines, dtype=int)
        for position in positions:
            line = lead_lines + position // 2
            self.markers[line - 1] = 1
            if position % 2:
                self.markers[line] = 1

    def line_samples(self, line):
        return [(slot, int(self.sample_at[2 * line + slot])) for slot in (0, 1) if self.sample_at[2 * line + slot] >= 0]


def run_subcarrier(channel, stream, seed, partition=None, rate_half=0, schedule=None, interp_shift=INTERP_SHIFT):
    partition = partition or Partition()
    transmitter = Transmitter(stream.pairs, seed)
    front = FrontEnd(channel, transmitter)
    lines = stream.total_lines
    words = np.zeros(lines, dtype=np.int64)
    ted = np.zeros(lines, dtype=int)
    mu = np.zeros(lines)
    symbols = []
    acc = 0

    for line in range(lines):
        if schedule and line in schedule:
            schedule[line](partition)

        # interpolate and quantize
        mu[line] = acc / 2 ** interp_shift
        codes = [(0, 0), (0, 0)]
        placed = stream.line_samples(line)
        if placed:
            values = front.samples([j for _, j in placed], mu[line])
            codes_i, codes_q = quantize(values)
            for (slot, _), ci, cq in zip(placed, codes_i, codes_q):
                codes[slot] = (int(ci), int(cq))
        word = pack_sample_word(codes[0][0], codes[0][1], codes[1][0], codes[1][1], int(stream.markers[line]))
        words[line] = word

        # clock the partition, close the loop
        ted_error, valid, sof, sym = partition.step(word, rate_half)
        ted[line] = ted_error
        if valid:
            symbols.append((sof,) + tuple(sym))
        if line >= INTERP_LATENCY:
            acc += int(ted[line - INTERP_LATENCY])

    return {
        "words": words,
        "ted": ted,
        "mu": mu,
        "symbols": symbols,
        "s1": transmitter.s1,
        "s2": transmitter.s2,
        "front": front,
        "partition": partition,
    }


# Identity samples under a carrier offset in absolute time, across rate switches with a pause of core_clk.
# Each switch is (edge, into_half), and the fixed pause of the switch follows that edge. The partition sees
# rate_half change at the first edge after the pause. Every pause can be lengthened by pause_error rx_clk_f
# periods. Frames and their pair phases are those of Stream, one long even frame unless given.
RX_PERIOD_NS = 0.9412


def run_rate_switches(switches, lines, offset_ghz=0.05, ramp_ns=4000.0, ramp_from_ns=300.0, gain=0.9,
                      seed=1, pause_error=0, lead_lines=80, frames=None, pair_phase=0, rate_half=0):
    partition = Partition()
    stream = Stream(frames or [lines - lead_lines - 4], pair_phase, lead_lines, lines)
    transmitter = Transmitter(stream.pairs, seed)
    x, _ = transmitter.polarizations()

    # turn the carrier, swept up over the ramp
    def turns(at_ns):
        elapsed = at_ns - ramp_from_ns
        if elapsed <= 0:
            return 0.0
        if elapsed < ramp_ns:
            return offset_ghz * elapsed * elapsed / (2 * ramp_ns)
        return offset_ghz * (elapsed - ramp_ns / 2)

    # place every edge and the rate at the mux
    switched = dict(switches)
    times = np.zeros(lines)
    half = np.full(lines, rate_half, dtype=int)
    for line in range(1, lines):
        half[line] = half[line - 1]
        step = 2 if half[line] else 1
        if line - 1 in switched:
            half[line] = switched[line - 1]
            step = (PAUSE_INTO_HALF if half[line] else PAUSE_OUT_OF_HALF) + pause_error
        times[line] = times[line - 1] + step * RX_PERIOD_NS

    # clock the partition and follow its phase against the carrier
    error = np.zeros(lines)
    symbols = []
    starts = []
    pairs = []
    for line in range(lines):
        codes = [(0, 0), (0, 0)]
        for slot, j in stream.line_samples(line):
            at_ns = times[line] + slot * (2 if half[line] else 1) * RX_PERIOD_NS / 2
            value = gain * x[j] * np.exp(2j * math.pi * turns(at_ns))
            codes_i, codes_q = quantize(np.array([value]))
            codes[slot] = (int(codes_i[0]), int(codes_q[0]))
        word = pack_sample_word(codes[0][0], codes[0][1], codes[1][0], codes[1][1], int(stream.markers[line]))
        _, valid, sof, sym = partition.step(word, int(half[line]))
        if valid:
            if sof:
                starts.append(len(symbols))
            symbols.append((line,) + tuple(sym))
        error[line] = (partition.phase / 2 ** 24 - turns(times[line]) + 0.5) % 1.0 - 0.5

        # follow the table phase that will derotate r1 against r1's own sample time
        if partition.p_valid:
            first_line, odd = partition.p_tag
            at_ns = times[first_line] + odd * (2 if half[first_line] else 1) * RX_PERIOD_NS / 2
            table = math.atan2(partition.trig[1], partition.trig[0]) / (2 * math.pi)
            pairs.append((line, odd, (table - turns(at_ns) + 0.5) % 1.0 - 0.5))

    return {"times": times, "error": error, "symbols": symbols, "starts": starts, "pairs": pairs,
            "s1": transmitter.s1, "s2": transmitter.s2}


def decide(values):
    return np.where(values >= 512, 3, np.where(values >= 0, 1, np.where(values >= -512, -1, -3)))


# score decisions and lock points
def score(result, events=(), window=64):
    symbols = np.array(result["symbols"], dtype=int).reshape(-1, 5)
    count = len(symbols)
    s1 = result["s1"][:count]
    s2 = result["s2"][:count]
    wrong = np.stack([
        decide(symbols[:, 1]) != s1.real, decide(symbols[:, 2]) != s1.imag,
        decide(symbols[:, 3]) != s2.real, decide(symbols[:, 4]) != s2.imag,
    ], axis=1)
    pair_error = wrong.any(axis=1)
    y1 = (symbols[:, 1] + 1j * symbols[:, 2]) / 256
    y2 = (symbols[:, 3] + 1j * symbols[:, 4]) / 256
    error_power = (np.abs(y1 - s1) ** 2 + np.abs(y2 - s2) ** 2) / 2

    # lock each segment between events
    bounds = [0] + sorted(pair for pair in events if 0 < pair < count) + [count]
    segments = []
    for begin, end in zip(bounds[:-1], bounds[1:]):
        per_window = [int(pair_error[k:min(k + window, end)].sum()) for k in range(begin, end, window)]
        lock_window = len(per_window)
        while lock_window > 0 and per_window[lock_window - 1] == 0:
            lock_window -= 1
        lock = begin + lock_window * window
        locked = lock < end - 2 * window
        segments.append({
            "begin": begin,
            "locked": locked,
            "lock_pair": lock if locked else None,
            "pair_errors_before_lock": int(pair_error[begin:lock].sum()),
            "symbol_errors_after_lock": int(wrong[lock:end].sum()) if locked else None,
        })
    locked = all(segment["locked"] for segment in segments)
    settled = np.zeros(count, dtype=bool)
    for segment, end in zip(segments, bounds[1:]):
        if segment["locked"]:
            settled[segment["lock_pair"]:end] = True
    return {
        "pairs": count,
        "locked": locked,
        "lock_pair": segments[0]["lock_pair"],
        "segments": segments,
        "symbol_errors_after_lock": int(wrong[settled].sum()) if locked else None,
        "snr_after_lock_db": float(10 * np.log10(10 / max(error_power[settled].mean(), 1e-12))) if locked else None,
        "pair_error": pair_error,
        "error_power": error_power,
    }
