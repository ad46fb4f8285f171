# Detector curves and loop acquisition runs

import argparse
import math
import multiprocessing
import sys
import time
from pathlib import Path

import numpy as np

from channel import Channel
from gen_vectors import LEAD_LINES, SCENARIOS, TAIL_LINES
from link import Stream, run_subcarrier, score
from ptd_model import Partition

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "model" / "results.rst"
COMMAND = "python3 model/analysis.py"

CURVE_CHANNEL = {"h1": 0.85, "h2": 0.2 * np.exp(0.5j), "snr_db": 24}
CURVE_PAIRS = 4096


def ideal_estimate(h1, h2):
    norm = abs(h1) ** 2 + abs(h2) ** 2
    w1 = h1 / norm * 1024
    w2 = h2 / norm * 1024
    return (round(w1.real), round(w1.imag)), (round(w2.real), round(w2.imag))


# measure one detector point open loop
def curve_point(args):
    kind, value = args
    settings = dict(CURVE_CHANNEL, seed=11)
    if kind == "phase":
        settings["phase_deg"] = value
    else:
        settings["delay"] = -value
    channel = Channel(**settings)
    partition = Partition()
    partition.lms_freeze = partition.cpr_freeze = partition.ted_freeze = 1
    partition.set_estimate(*ideal_estimate(channel.h1, channel.h2))
    partition.probe = []
    stream = Stream([CURVE_PAIRS], 0, LEAD_LINES, LEAD_LINES + CURVE_PAIRS + 40)
    result = run_subcarrier(channel, stream, seed=4, partition=partition)
    probe = np.array(partition.probe[16:], dtype=float)
    quality = score(result)
    return kind, value, probe[:, 0].mean(), probe[:, 0].std(), probe[:, 1].mean(), probe[:, 1].std(), quality["pair_error"].mean()


# run one cold start
def capture_point(args):
    kind, value, seed = args
    settings = {"h1": 0.88, "h2": 0.1 * np.exp(1j * seed), "snr_db": 24, "delay": 0.05, "seed": 500 + seed}
    if kind == "timing":
        settings["delay"] = value
    elif kind == "carrier":
        settings["carrier_offset"] = value
    elif kind == "phase":
        settings["phase_deg"] = value
    elif kind == "crosstalk":
        settings["h1"] = 0.9 / math.sqrt(1 + value * value)
        settings["h2"] = settings["h1"] * value * np.exp(1j * seed)
    stream = Stream([256] * 12, 0, LEAD_LINES, LEAD_LINES + 256 * 12 + 100)
    quality = score(run_subcarrier(Channel(**settings), stream, seed=seed, partition=Partition()))
    return kind, abs(value), quality["locked"], quality["lock_pair"]


# run one scenario subcarrier with traces
def scenario_point(args):
    name, sc = args
    spec = SCENARIOS[name]
    frames = spec["frames"]
    total_lines = LEAD_LINES + max(spec["skews"]) + sum(frames) + TAIL_LINES
    channel = spec["channels"][sc]
    stream = Stream(frames, spec["phases"][sc], LEAD_LINES + spec["skews"][sc], total_lines)
    partition = Partition()
    states = []

    def keep(part):
        states.append((part.edge + 1, part.w, part.freq, part.phase, part.ted_int))

    schedule = {line: keep for line in range(0, total_lines, 256)}
    result = run_subcarrier(channel, stream, seed=channel.seed, partition=partition,
                            rate_half=1 if spec["rate"] == "half" else 0, schedule=schedule)
    quality = score(result, channel.event_pairs())
    front = result["front"]
    last = 2 * (stream.pairs - 1)
    timing_residual = result["mu"][-1] - front.delay[last]
    expected_freq = channel.carrier_offset * 2 * 2 ** 24
    trace = []
    for line, w, freq, phase, ted_int in states:
        pair = line - stream.lead_lines - 11
        window = slice(max(pair, 0), max(pair, 0) + 256)
        errors = int(quality["pair_error"][window].sum())
        power = quality["error_power"][window].mean() if pair < quality["pairs"] else float("nan")
        mu = result["mu"][min(line, len(result["mu"]) - 1)]
        sample = min(max(2 * pair, 0), last)
        trace.append((line, errors, 10 * math.log10(10 / power) if power > 0 else float("inf"),
                      mu - front.delay[sample], freq, w))
    overflow = dict(partition.overflow)
    overflow["rh_peak"] = partition.rh_peak
    return name, sc, channel, quality, partition, timing_residual, expected_freq, trace, overflow


# count errors at one noise level
def noise_point(snr_db):
    base = SCENARIOS["workload"]["channels"][0]
    channel = Channel(h1=base.h1, h2=base.h2, snr_db=snr_db, delay=base.delay, carrier_offset=base.carrier_offset,
                      phase_deg=base.phase_deg, seed=600)
    stream = Stream([256] * 64, 0, LEAD_LINES, LEAD_LINES + 256 * 64 + 100)
    quality = score(run_subcarrier(channel, stream, seed=9, partition=Partition()))
    settle = 1024
    wrong = int(quality["pair_error"][settle:].sum())
    snr = 10 * math.log10(10 / quality["error_power"][settle:].mean())
    return snr_db, quality["pairs"] - settle, wrong, snr


# measure estimate age and latency
def latency_point(args):
    interval, phase = args
    channel = Channel(h1=0.88, h2=0.1j, snr_db=24, delay=0.05, seed=700)
    stream = Stream([256] * 4, phase, LEAD_LINES, LEAD_LINES + 256 * 4 + 60)
    partition = Partition(lms_interval=interval)
    run_subcarrier(channel, stream, seed=5, partition=partition)
    ages = partition.lms_ages
    return interval, phase, min(ages), max(ages), len(ages), sorted(partition.pin_to_pin[phase])


def table(headers, rows):
    cells = [[str(item) for item in row] for row in rows]
    widths = [max(len(headers[k]), *(len(row[k]) for row in cells)) for k in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)) for row in cells]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=RESULTS)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    started = time.time()
    pool = multiprocessing.Pool(args.jobs)
    defaults = Partition().defaults
    text = [
        ".. generated by model/analysis.py -- do not edit\n",
        "Reference model results\n=======================\n",
        f"These tables come from ``{COMMAND}``. Every run uses the register defaults of the package "
        f"(MU {defaults['mu']}, CPR_KP {defaults['cpr_kp']}, CPR_KI {defaults['cpr_ki']}, TED_KP {defaults['ted_kp']}, "
        f"TED_KI {defaults['ted_ki']}, LMS_INTERVAL {Partition().lms_interval}) and starts from core reset unless a "
        "table says otherwise. SNR is Es/N0 at the sample instants.\n",
    ]

    # tabulate detector curves
    print("detector curves", flush=True)
    phases = list(range(-45, 46, 5))
    timings = [round(x, 2) for x in np.arange(-0.5, 0.501, 0.05)]
    points = pool.map(curve_point, [("phase", p) for p in phases] + [("timing", t) for t in timings])
    degree = 2 ** 24 / 360
    text.append("Phase detector\n--------------\n")
    text.append(
        "The loops are frozen, the estimate holds the ideal value for h1 = 0.85, h2 = 0.2 e^j0.5 at 24 dB, and the "
        f"carrier phase is held at the stated error for {CURVE_PAIRS} pairs. The mean of ``pd_sum`` is also given in "
        "degrees of the phase register, because the detector gain is close to one register unit per unit of phase. "
        "The curve peaks near 10 degrees, falls to about a third of its peak at 20 degrees and to about a tenth "
        "beyond 25 degrees, because most decisions are then wrong. A decision-directed start therefore needs the carrier phase within about "
        "20 degrees (see the capture range).\n\n")
    rows = [(f"{value:+d}", f"{mean_pd:.0f}", f"{mean_pd / degree:+.2f}", f"{sd_pd:.0f}", f"{errors:.3f}")
            for kind, value, _, _, mean_pd, sd_pd, errors in points if kind == "phase"]
    text.append(table(["error (deg)", "mean pd_sum", "mean (deg)", "std pd_sum", "pair error rate"], rows) + "\n")
    text.append("Timing error detector\n---------------------\n")
    text.append(
        "Same conditions, with the sampling instant offset from the symbol centre (positive is late). The mean "
        "``ted_sum`` is negative when sampling late, so the interpolator must move the sampling instant by "
        "``+ted_error``. The decision-directed curve peaks near 0.1 symbol and keeps its sign out to half a "
        "symbol, but beyond about 0.25 symbol it is small against its own spread.\n\n")
    rows = [(f"{value:+.2f}", f"{mean_ted:.0f}", f"{sd_ted:.0f}", f"{errors:.3f}")
            for kind, value, mean_ted, sd_ted, _, _, errors in points if kind == "timing"]
    text.append(table(["error (symbol)", "mean ted_sum", "std ted_sum", "pair error rate"], rows) + "\n")

    # tabulate scenario lock
    print("vector scenarios", flush=True)
    runs = pool.map(scenario_point, [(name, sc) for name in SCENARIOS for sc in range(4)])
    text.append("Lock from reset\n---------------\n")
    text.append(
        "Each subcarrier of every vector scenario runs in closed loop from core reset. The lock pair is the first "
        "pair after which no decision differs from the transmitted symbol, counted again from every phase or timing "
        "step (recovery, in pairs after the step). The carrier frequency is the final ``freq`` register, the NCO step "
        "of one core cycle, against the offset per pair, because a pair lasts one cycle within a frame (the register "
        "moves by several hundred around its mean, and the estimate takes up part of a "
        "slow phase drift), and the timing residual is the interpolator position against the channel delay at the end "
        "of the run.\n\n")
    rows = []
    overflow = {}
    for name, sc, channel, quality, partition, residual, expected, _, flags in runs:
        for key, count in flags.items():
            overflow[key] = max(overflow.get(key, 0), count) if key == "rh_peak" else overflow.get(key, 0) + count
        recovery = " ".join(f"{seg['lock_pair'] - seg['begin']}" for seg in quality["segments"][1:]) or "-"
        rows.append((f"{name} sc{sc}", quality["lock_pair"], recovery, quality["symbol_errors_after_lock"],
                     f"{quality['snr_after_lock_db']:.1f}" if quality["snr_after_lock_db"] < 90 else "exact",
                     f"{partition.freq} / {expected:.0f}", f"{residual:+.4f}"))
    text.append(table(["run", "lock pair", "recovery", "errors after lock", "SNR after lock (dB)",
                       "freq / expected", "timing residual"], rows) + "\n")
    text.append("The scenario channels are listed in each scenario's ``meta.txt``.\n\n")

    # trace the disturbance runs
    text.append("Disturbance traces\n------------------\n")
    text.append(
        "Loop states of the disturb scenario every 256 cycles (pair errors and SNR over the next 256 pairs).\n\n")
    for name, sc, channel, quality, partition, _, _, trace, _ in runs:
        if name != "disturb":
            continue
        text.append(f"disturb sc{sc}: {channel.describe()}\n\n")
        rows = [(line, errors, f"{snr:.1f}" if snr == snr else "-", f"{timing:+.3f}", freq, f"{w}")
                for line, errors, snr, timing, freq, w in trace]
        text.append(table(["cycle", "pair errors", "SNR (dB)", "timing error", "freq", "w (w1i, w1q, w2i, w2q)"], rows) + "\n")

    # sweep the capture range
    print("capture range", flush=True)
    jobs = []
    for value in (0.1, 0.15, 0.2, 0.25, 0.3, 0.35, 0.4):
        jobs += [("timing", sign * value, seed) for sign in (1, -1) for seed in range(8)]
    for value in (2e-4, 4e-4, 6e-4, 8e-4, 1e-3):
        jobs += [("carrier", sign * value, seed) for sign in (1, -1) for seed in range(8)]
    for value in (10, 15, 20, 22, 25, 30):
        jobs += [("phase", sign * value, seed) for sign in (1, -1) for seed in range(8)]
    for value in (0.1, 0.2, 0.25, 0.3, 0.35, 0.4):
        jobs += [("crosstalk", value, seed) for seed in range(16)]
    outcome = {}
    for kind, value, locked, lock in pool.map(capture_point, jobs):
        outcome.setdefault((kind, value), []).append(lock if locked else None)
    text.append("Capture range\n-------------\n")
    text.append(
        "Cold starts with one impairment at a time (h1 = 0.88, |h2| = 0.1 unless crosstalk is swept, 24 dB, "
        "0.05 symbol delay, 3072 pairs). A run counts as locked when it is error-free from some pair to its end. "
        "Timing and carrier offsets are tried with both signs. Crosstalk is |h2| / |h1| at 16 phases of h2.\n\n")
    units = {"timing": "symbol", "carrier": "cycle/symbol", "phase": "deg", "crosstalk": "ratio"}
    rows = []
    for (kind, value), locks in sorted(outcome.items()):
        good = [lock for lock in locks if lock is not None]
        rows.append((kind, f"{value:g} {units[kind]}", f"{len(good)}/{len(locks)}",
                     int(np.median(good)) if good else "-", max(good) if good else "-"))
    text.append(table(["impairment", "offset", "locked", "median lock pair", "worst lock pair"], rows) + "\n")

    # sweep the noise
    print("noise sweep", flush=True)
    text.append("Decisions against noise\n-----------------------\n")
    text.append(
        "The first workload channel (with its offsets) over 16384 pairs, counted after the first 1024 pairs.\n\n")
    rows = [(snr_db, pairs, wrong, f"{snr:.2f}") for snr_db, pairs, wrong, snr in pool.map(noise_point, (18, 20, 22, 24, 26))]
    text.append(table(["SNR in (dB)", "pairs", "pair errors", "SNR after lock (dB)"], rows) + "\n")

    # tabulate age and latency
    print("latency", flush=True)
    points = pool.map(latency_point, [(interval, phase) for interval in range(2, 9) for phase in (0, 1)])
    text.append("Estimate age and timing loop latency\n------------------------------------\n")
    text.append(
        "For every estimate update the model records the age of the oldest contributing pair at the combiner input: "
        "the cycles from the edge that captured that pair into stage 5 to the first edge whose stage-5 capture uses "
        "the new estimate (limit 11). The pin-to-pin count is the number of registers from the sample pin to the "
        "``ted_error`` register for the earliest sample of a pair (limit 12).\n\n")
    rows = [(interval, "odd" if phase else "even", f"{low}..{high}", updates, ",".join(map(str, latency)))
            for interval, phase, low, high, updates, latency in points]
    text.append(table(["LMS_INTERVAL", "pair phase", "age (cycles)", "updates", "pin-to-pin registers"], rows) + "\n")

    # report width checks
    text.append("Width checks\n------------\n")
    peak = overflow.pop("rh_peak", 0)
    counts = ", ".join(f"{key} {value}" for key, value in sorted(overflow.items())) or "none"
    text.append(
        "The model computes every product and sum at full precision and counts values of the re-encoded sample "
        "``rh`` outside 16 bits and of the gradient sums outside 26 bits. "
        f"Counts over all scenario runs: {counts}. The largest ``rh`` component seen is {peak}. "
        "The bound of ``rh`` is 4 x 2048 x 3 = 24576, which 16 bits signed hold.\n")

    pool.close()
    args.out.write_text("\n".join(text))
    print(f"wrote {args.out} in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
