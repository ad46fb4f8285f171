# Reference model self-check

import argparse
import multiprocessing
import sys

import numpy as np

from channel import Channel
from gen_vectors import LEAD_LINES, SCENARIOS, SIZE_LIMIT, TAIL_LINES, VECTORS, header
from link import Stream, decide, run_rate_switches, run_subcarrier, score
from ptd_model import PAUSE_INTO_HALF, PAUSE_OUT_OF_HALF, Partition, pack_symbol_word, read_package
from top_frames import axi_frames, read_hex

failures = []


def check(condition, message):
    print(("  ok    " if condition else "  FAIL  ") + message, flush=True)
    if not condition:
        failures.append(message)


def check_defaults():
    print("register defaults")
    params = read_package()
    partition = Partition()
    for key, name in (("mu", "MU"), ("cpr_kp", "CPR_KP"), ("cpr_ki", "CPR_KI"), ("ted_kp", "TED_KP"), ("ted_ki", "TED_KI")):
        check(partition.defaults[key] == params[f"{name}_DEFAULT"], f"{key} default {partition.defaults[key]} from the package")
    check(partition.w == (1024, 0, 0, 0), f"estimate after reset {partition.w}")
    check(partition.trig == (256, 0, 256, 0), f"table after reset {partition.trig}")
    check(not (partition.lms_freeze or partition.cpr_freeze or partition.ted_freeze), "freeze bits clear after reset")


def check_identity():
    print("identity channel")
    for phase in (0, 1):
        stream = Stream([260, 300, 508], phase, LEAD_LINES, LEAD_LINES + 1100)
        result = run_subcarrier(Channel(seed=1), stream, seed=1)
        symbols = np.array(result["symbols"])
        count = len(symbols)
        s1 = result["s1"][:count]
        s2 = result["s2"][:count]
        exact = all((symbols[:, k] == 256 * values).all()
                    for k, values in ((1, s1.real), (2, s1.imag), (3, s2.real), (4, s2.imag)))
        label = "odd" if phase else "even"
        check(exact, f"{label} pair phase: {count} pairs are exact constellation points")
        check(not result["ted"].any(), f"{label} pair phase: ted_error stays 0")
        sof = [int(pair) for pair in np.nonzero(symbols[:, 0])[0]]
        check(sof == [0, 260, 560, 1068], f"{label} pair phase: sof at pairs {sof}")


def check_latency(age_limit):
    print("estimate age and timing loop latency")
    interval = read_package()["LMS_INTERVAL"]
    for lms_interval in sorted({interval, 2, 3, 4, 8}):
        for phase in (0, 1):
            channel = Channel(h1=0.88, h2=0.1j, snr_db=24, delay=0.05, seed=700)
            stream = Stream([256] * 3, phase, LEAD_LINES, LEAD_LINES + 256 * 3 + 60)
            partition = Partition(lms_interval=lms_interval)
            run_subcarrier(channel, stream, seed=5, partition=partition)
            ages = partition.lms_ages
            label = f"LMS_INTERVAL {lms_interval} {'odd' if phase else 'even'}"
            expected = 10 if lms_interval >= 4 else 8
            check(len(ages) > 0 and max(ages) <= age_limit,
                  f"{label}: {len(ages)} updates, oldest contribution {max(ages)} cycles (limit {age_limit})")
            check(set(ages) == {expected}, f"{label}: every update {expected} cycles old")
            latency = partition.pin_to_pin[phase]
            check(latency == {11 + phase} and max(latency) <= 12,
                  f"{label}: sample pin to ted_error {sorted(latency)} registers (expected {11 + phase}, limit 12)")


def check_lock():
    print("lock from reset")
    runs = [
        ("crosstalk and offsets", SCENARIOS["workload"]["channels"][3], 0, 1024),
        ("carrier ramp 4e-4", SCENARIOS["disturb"]["channels"][1], 1, 512),
        ("timing pull-in 0.2", SCENARIOS["disturb"]["channels"][2], 1, 512),
        ("phase steps 20 deg", SCENARIOS["disturb"]["channels"][0], 0, 512),
    ]
    for label, channel, phase, limit in runs:
        stream = Stream([256] * 16, phase, LEAD_LINES, LEAD_LINES + 256 * 16 + 60)
        result = run_subcarrier(channel, stream, seed=channel.seed)
        quality = score(result, channel.event_pairs())
        recoveries = [segment["lock_pair"] - segment["begin"] if segment["locked"] else None
                      for segment in quality["segments"]]
        check(quality["locked"] and all(value <= limit for value in recoveries),
              f"{label}: lock and recovery {recoveries} pairs (limit {limit})")
        check(quality["symbol_errors_after_lock"] == 0, f"{label}: {quality['symbol_errors_after_lock']} symbol errors after lock")


def wrong_pairs(result):
    symbols = np.array(result["symbols"])
    count = len(symbols)
    return ((decide(symbols[:, 1]) != result["s1"][:count].real)
            | (decide(symbols[:, 2]) != result["s1"][:count].imag)
            | (decide(symbols[:, 3]) != result["s2"][:count].real)
            | (decide(symbols[:, 4]) != result["s2"][:count].imag))


def phase_jump(error, edge, edges=8):
    moves = 360 * ((error[edge + 1:edge + 1 + edges] - error[edge] + 0.5) % 1.0 - 0.5)
    return moves[np.argmax(np.abs(moves))]


def check_rate_switch():
    print("carrier phase across rate switches")
    switches = [(5000, 1), (5700, 0), (6400, 1), (7100, 0), (7800, 1), (8500, 0)]
    lines = 9200
    result = run_rate_switches(switches, lines)
    symbols = np.array(result["symbols"])
    wrong = wrong_pairs(result)
    bounds = [edge for edge, _ in switches] + [lines]
    for (edge, into_half), end in zip(switches, bounds[1:]):
        jump = phase_jump(result["error"], edge)
        settled = (symbols[:, 0] >= edge + 300) & (symbols[:, 0] < end)
        pause = PAUSE_INTO_HALF if into_half else PAUSE_OUT_OF_HALF
        label = f"{'into' if into_half else 'out of'} half rate, pause {pause} cycles"
        check(abs(jump) < 2.0, f"{label}: phase error moves up to {jump:+.1f} degrees over 8 edges from the pause")
        check(not wrong[settled].any(), f"{label}: {int(wrong[settled].sum())} wrong pairs from 300 cycles on")

    # a pause one cycle longer than the fixed one leaves the NCO one full-rate step of 17 degrees behind
    result = run_rate_switches(switches[:1], 5700, pause_error=1)
    jump = phase_jump(result["error"], 5000)
    check(abs(jump + 16.9) < 2.0, f"pause one cycle longer than {PAUSE_INTO_HALF}: phase error moves {jump:+.1f} degrees")


# A frame starts j words after the last word before each pause. The switches alternate into and out of
# half rate, and each is followed by a frame of 256 pairs and a frame that runs on to the next switch.
FIRST_SWITCH = 5000
SWITCH_SPACING = 700
START_WORDS = list(range(-2, 17))


def run_frame_starts(case):
    offset_ghz, pair_phase = case
    lead = 80
    switches = []
    starts = []
    for k in range(2 * len(START_WORDS)):
        edge = FIRST_SWITCH + k * SWITCH_SPACING
        switches.append((edge, 1 - k % 2))
        starts.append(edge + START_WORDS[k // 2])
    lines = starts[-1] + 256 + 400
    frames = [starts[0] - lead]
    for start, following in zip(starts, starts[1:]):
        frames += [256, following - start - 256]
    frames.append(256)

    # score each frame that follows a switch
    result = run_rate_switches(switches, lines, offset_ghz=offset_ghz, lead_lines=lead, frames=frames,
                               pair_phase=pair_phase)
    wrong = wrong_pairs(result)
    locked = int(wrong[FIRST_SWITCH - lead - 1000:FIRST_SWITCH - lead].sum())
    outcomes = []
    for (edge, into_half), start in zip(switches, starts):
        pair = start - lead
        outcomes.append({
            "into_half": into_half,
            "j": start - edge,
            "sof": pair in result["starts"],
            "sof_after": pair + 256 in result["starts"],
            "wrong": [int(k) for k in np.nonzero(wrong[pair:pair + 256])[0]],
        })
    return case, locked, outcomes


def check_frame_starts():
    print("frame starts around a rate switch")
    cases = [(offset, phase) for offset in (0.03, 0.05) for phase in (0, 1)]
    with multiprocessing.Pool(4) as pool:
        for (offset_ghz, pair_phase), locked, outcomes in pool.imap(run_frame_starts, cases):
            parity = "odd" if pair_phase else "even"
            check(locked == 0, f"{offset_ghz * 1000:.0f} MHz, {parity} frames: {locked} wrong pairs in the 1000 before the first switch")
            for into_half in (1, 0):
                label = f"{offset_ghz * 1000:.0f} MHz, {'into' if into_half else 'out of'} half rate, {parity} frames"
                after = [outcome for outcome in outcomes if outcome["into_half"] == into_half and outcome["j"] >= 1]
                failed = [outcome for outcome in after if not outcome["sof"] or outcome["wrong"]]
                detail = "; ".join(f"j={outcome['j']}{'' if outcome['sof'] else ' without sof'}, {len(outcome['wrong'])} wrong"
                                   f"{' from the first pair' if outcome['wrong'][:1] == [0] else ''}" for outcome in failed)
                check(not failed, f"{label}: frames at j = 1..16 start with sof and are decided right from the first pair"
                      + (f" (fails at {detail})" if failed else ""))

                # Judge the starts before the pause. Only the odd start across the pause loses its sof in the
                # partition, and every other one is left to the top's cut.
                for outcome in outcomes:
                    if outcome["into_half"] != into_half or outcome["j"] >= 1:
                        continue
                    wrong = f"wrong pairs {outcome['wrong']}" if outcome["wrong"] else "no wrong pair"
                    if pair_phase and outcome["j"] == 0:
                        check(not outcome["sof"] and outcome["sof_after"],
                              f"{label}: frame at j=0 joins the pause in its first pair, which is valid and carries"
                              f" no sof ({wrong})")
                    else:
                        check(outcome["sof"] and outcome["sof_after"],
                              f"{label}: frame at j={outcome['j']} takes its first pair before the pause and keeps its sof"
                              f" ({wrong})")


def check_pair_phase():
    print("carrier phase across pair phase changes")

    # sweep the carrier to 50 MHz, then change the pair phase at every frame start
    for rate_half in (0, 1):
        first_change = 5000 - 200 * rate_half
        frames = [first_change] + [256] * 4
        phases = [0, 1, 0, 1, 0]
        lines = LEAD_LINES + sum(frames) + 300

        # The sweep lasts 8 us at half rate, because the loops lose lock in a 4 us sweep there.
        result = run_rate_switches([], lines, frames=frames, pair_phase=phases, rate_half=rate_half,
                                   ramp_ns=8000.0 if rate_half else 4000.0)
        rate = "half rate" if rate_half else "full rate"
        lines_of = [line for line, _, _ in result["pairs"]]
        degrees = 360 * np.array([error for _, _, error in result["pairs"]])
        start = first_change
        for index, length in enumerate(frames[1:]):
            before = degrees[start - 32:start].mean()
            worst = degrees[start:start + 32] - before
            worst = worst[np.argmax(np.abs(worst))]
            gap = lines_of[start] - lines_of[start - 1] - 1
            label = (f"{rate}, {'even' if phases[index] == 0 else 'odd'} to {'odd' if phases[index + 1] else 'even'} "
                     f"at pair {start} ({gap} cycle{'' if gap == 1 else 's'} without a pair)")
            check(gap == 1 - phases[index] and abs(worst) < 3.0,
                  f"{label}: r1 phase error against its sample time moves up to {worst:+.1f} degrees")
            start += length

        # decide every pair from the first change on
        symbols = np.array(result["symbols"])
        count = len(symbols)
        wrong = ((decide(symbols[:, 1]) != result["s1"][:count].real)
                 | (decide(symbols[:, 2]) != result["s1"][:count].imag)
                 | (decide(symbols[:, 3]) != result["s2"][:count].real)
                 | (decide(symbols[:, 4]) != result["s2"][:count].imag))
        check(not wrong[:first_change].any(), f"{rate}: {int(wrong[:first_change].sum())} wrong pairs before the first change")
        check(not wrong[first_change:].any(), f"{rate}: {int(wrong[first_change:].sum())} of {count - first_change} pairs wrong from the first change on")


def check_frames():
    print("AXI frame builder")
    streams = []
    for sc in range(4):
        streams.append([(1 if pair % 8 == 0 else 0, sc, pair, -sc, -pair) for pair in range(16)])
    frames = axi_frames(streams, [([0, 0, 0, 0], 8), ([8, 8, 8, 8], 8)])
    check([len(frame) for frame in frames] == [6, 6], "8-pair frames give 6 beats each")
    check(frames[0][0][1] == 1 and frames[0][-1][2] == 1 and frames[0][1][1:] == (0, 0), "tuser on the first beat, tlast on the last")
    group = frames[1][0][0] | (frames[1][1][0] << 256) | (frames[1][2][0] << 512)
    fields = [((group >> (24 * j)) & 0xFFF, (group >> (24 * j + 12)) & 0xFFF) for j in range(32)]
    check(fields[0] == (0, 8) and fields[1] == (0, (-8) & 0xFFF) and fields[2] == (0, 9), "sc0 cycle A y1, y2 then cycle B y1")
    check(fields[4] == (1, 8) and fields[16] == (0, 10), "sc1 follows sc0, odd word starts at symbol 16")


def check_vectors():
    print("bench vectors")
    if not VECTORS.is_dir() or not any(VECTORS.iterdir()):
        check(False, f"no vectors in {VECTORS}")
        return
    total = 0
    for name in SCENARIOS:
        folder = VECTORS / name
        files = sorted(folder.glob("*")) if folder.is_dir() else []
        check(len(files) == 18, f"{name}: {len(files)} files")
        for path in files:
            total += path.stat().st_size
            with path.open() as handle:
                first = handle.readline()
            if first != header(name):
                check(False, f"{path.name} lacks the generated-file header")
        meta = dict(line.split(" ", 1) for line in (folder / "meta.txt").read_text().splitlines()[1:] if " " in line)
        gains = " ".join(f"{key}={value}" for key, value in Partition().defaults.items())
        check(meta.get("gains") == gains and meta.get("lms_interval") == str(Partition().lms_interval),
              f"{name}: vectors made with the current defaults and LMS_INTERVAL")
    check(total <= SIZE_LIMIT, f"total size {total / 1e6:.2f} MB (limit 8 MB)")

    # regenerate an even and an odd subcarrier and compare them line by line
    spec = SCENARIOS["workload"]
    total_lines = LEAD_LINES + max(spec["skews"]) + sum(spec["frames"]) + TAIL_LINES
    folder = VECTORS / "workload"
    for sc in (0, 1):
        channel = spec["channels"][sc]
        stream = Stream(spec["frames"], spec["phases"][sc], LEAD_LINES + spec["skews"][sc], total_lines)
        result = run_subcarrier(channel, stream, seed=channel.seed)
        same_in = read_hex(folder / f"sc{sc}_in.hex") == [int(word) for word in result["words"]]
        same_ted = read_hex(folder / f"sc{sc}_ted.hex") == [int(value) & 0x3FF for value in result["ted"]]
        same_sym = read_hex(folder / f"sc{sc}_sym.hex") == [pack_symbol_word(*symbol) for symbol in result["symbols"]]
        label = "odd" if spec["phases"][sc] else "even"
        check(same_in and same_ted and same_sym, f"workload sc{sc} ({label} pair phase) regenerates bit for bit")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lms-age-limit", type=int, default=11)
    parser.add_argument("--skip-vectors", action="store_true")
    args = parser.parse_args()

    check_defaults()
    check_identity()
    check_latency(args.lms_age_limit)
    check_lock()
    check_rate_switch()
    check_frame_starts()
    check_pair_phase()
    check_frames()
    if not args.skip_vectors:
        check_vectors()

    if failures:
        print(f"MODEL CHECK FAIL ({len(failures)} failed)")
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
