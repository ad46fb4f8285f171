# Four-state reset simulation of the final netlists

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift as netsim

# minimum reset lengths of the plan, in ns
RX_RESET = 32.0
HOST_RESET = 2.4
RING_RESET = 16.0

QUALIFIED = {"ptd_sc": ["sc_sym@valid", "ring_out_data@valid"],
             "ptd_top": ["m_axis_tdata@tvalid", "ring_out_data@valid"]}


def say(text):
    netsim.say("four_state", text)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of a final netlist")
    netsim.add_common_options(parser)
    parser.add_argument("--rx-reset", type=float, default=RX_RESET, help="rx_rst_n length in ns")
    parser.add_argument("--host-reset", type=float, default=HOST_RESET, help="host_rst_n length in ns")
    parser.add_argument("--ring-reset", type=float, default=RING_RESET, help="ring_rst_n length in ns")
    parser.add_argument("--cycles", type=int, default=400, help="core cycles checked after the release")
    parser.add_argument("--scenario", default="workload", help="sample vectors from tests/cases/")
    arguments = parser.parse_args()
    tag = "four_state"
    folder = Path(arguments.out or netsim.ROOT / "build" / "netsim" / arguments.level)
    folder.mkdir(parents=True, exist_ok=True)

    try:
        # gather the sources
        netlist, partition = netsim.netlists(arguments, netsim.ROOT / "build" / "netsim", tag)
        library = netsim.cell_library(netsim.ROOT / "build" / "netsim", tag)
        sources = netsim.simulation_sources(arguments.level, netlist, partition, library)
        bench = netsim.ROOT / "tb" / "netlist" / "four_state_tb.sv"
        netsim.require_file(bench, "testbench")
        partitions = 4 if arguments.level == "ptd_top" else 1
        streams = [netsim.ROOT / "tests" / "cases" / arguments.scenario / f"sc{index}_in.hex" for index in range(partitions)]
        for stream in streams:
            netsim.require_file(stream, "sample vectors")
        say(f"{arguments.level}: {netlist}" + (f" with {partition}" if partition else ""))

        # compile and run with Icarus, which keeps X and Z
        defines = ["LEVEL_TOP"] if arguments.level == "ptd_top" else []
        say("compiling with Icarus")
        program = netsim.compile_icarus(bench, "four_state_tb", sources, defines, folder, tag, arguments.timeout)
        plusargs = [f"+rx_reset={arguments.rx_reset}", f"+host_reset={arguments.host_reset}",
                    f"+ring_reset={arguments.ring_reset}", f"+cycles={arguments.cycles}"]
        plusargs += [f"+samples{index}={stream}" for index, stream in enumerate(streams)]
        say(f"resets rx {arguments.rx_reset} ns, host {arguments.host_reset} ns, ring {arguments.ring_reset} ns, "
            f"{arguments.scenario} samples, {arguments.cycles} core cycles")
        log = netsim.run(program + plusargs, folder / "four_state_run.log", arguments.timeout, tag)
        if "four_state_tb: done" not in log:
            raise netsim.Failure("the bench did not finish")
        release = re.search(r"resets released at ([\d.]+) ns", log)
        say(f"last reset released at {release.group(1)} ns" if release else "no release time reported")

        # judge the outputs
        results = re.findall(r"four_state_tb: (\S+) (control|data) known_from (\S+) samples (\d+) unknown (\d+) "
                             r"first_unknown ([\d.]+)", log)
        if not results:
            raise netsim.Failure("the bench reported no outputs")
        problems = []
        for name, kind, since, count, unknown, first in results:
            since = f"{since} ns" if since != "never" else since
            state = "known" if int(unknown) == 0 else f"X/Z in {unknown} of {count} samples from {first} ns"
            say(f"{kind:7s} {name:22s} known since {since:12s} window {state}")
            if kind == "control" and (int(unknown) or not int(count)):
                problems.append(f"{name} " + (state if int(count) else "not sampled"))
        seen = {name for name, *rest in results}
        for name in QUALIFIED[arguments.level]:
            if name not in seen:
                say(f"data    {name:22s} never valid in the window")
        if problems:
            raise netsim.Failure("unknown control outputs: " + "; ".join(problems))
    except netsim.Failure as failure:
        say(str(failure))
        print("FOUR STATE FAIL")
        sys.exit(1)
    print("FOUR STATE PASS")


if __name__ == "__main__":
    main()
