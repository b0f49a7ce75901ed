#!/usr/bin/env python3
# Steady-state window of a testbench run

import argparse
import re
import sys

# Window figures that the testbench prints for each workload
FIGURES = {
    "workload": ("window_start_ns", "window_end_ns"),
    "idle": ("idle_start_ns", "idle_end_ns"),
    "one_lane": ("one_lane_start_ns", "one_lane_end_ns"),
}

# The RTL ties scan_out low, while the stitched netlist drives it from the
# last flop of each chain, so these two testbench checks fail on a netlist in
# function mode and are left out of the comparison.
SCAN_OUT_ERRORS = (
    re.compile(r"ERROR: scan_out is [01]+ in function mode"),
    re.compile(r"ERROR: test outputs unknown: bist_done [01] bist_fail [01] scan_out [01x]+$"),
)


def fail(message):
    print(f"window: FAIL, {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return [line.rstrip("\n") for line in handle]
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def figure(lines, name):
    for line in lines:
        found = re.match(r"FIGURE " + name + r" ([0-9.]+)$", line)
        if found:
            return float(found.group(1))
    return None


def window(args):
    lines = read(args.log)
    if "BENCH PASS" not in lines:
        fail(f"the RTL run of {args.workload} did not pass ({args.log})")
    start_name, end_name = FIGURES[args.workload]
    start = figure(lines, start_name)
    end = figure(lines, end_name)
    if start is None or end is None or end <= start:
        fail(f"no {start_name} and {end_name} in {args.log}")
    if args.limit_ns > 0:
        end = min(end, start + args.limit_ns)
    print(f"{round(start * 1000)} {round(end * 1000)}")


def compare(args):
    rtl = read(args.rtl)
    netlist = read(args.netlist)
    status = read(args.status)
    start_name = FIGURES[args.workload][0]

    # The netlist run must end at the window's end, by the time limit. The
    # status gives the time of the last event, which is up to a clock
    # period earlier.
    stopped = re.search(r"\btimeout (\d+)\b", " ".join(status))
    if not stopped or not args.end_ps - 1000 < int(stopped.group(1)) <= args.end_ps:
        fail(f"the netlist run did not stop at {args.end_ps} ps: {' '.join(status)}")

    errors = [line for line in netlist if "ERROR" in line and not any(p.search(line) for p in SCAN_OUT_ERRORS)]
    if errors:
        fail(f"the netlist run reported {len(errors)} errors, first: {errors[0]}")
    skipped = len([line for line in netlist if "ERROR" in line]) - len(errors)

    # Every RTL line up to the window's start comes again, in order
    expected = []
    for line in rtl:
        if "ERROR" in line:
            continue
        expected.append(line)
        if line.startswith(f"FIGURE {start_name} "):
            break
    else:
        fail(f"no {start_name} in {args.rtl}")
    position = 0
    for line in netlist:
        if position < len(expected) and line == expected[position]:
            position += 1
    if position < len(expected):
        fail(f"the netlist run parts from the RTL run at: {expected[position]}")
    print(f"window: the netlist run repeats the RTL run's {len(expected)} lines up to the window "
          f"and stopped at {stopped.group(1)} ps ({skipped} scan_out checks left out)")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    find = commands.add_parser("find")
    find.add_argument("--log", required=True)
    find.add_argument("--workload", choices=FIGURES, required=True)
    find.add_argument("--limit-ns", type=float, default=0.0)
    check = commands.add_parser("compare")
    check.add_argument("--rtl", required=True)
    check.add_argument("--netlist", required=True)
    check.add_argument("--status", required=True)
    check.add_argument("--workload", choices=FIGURES, required=True)
    check.add_argument("--end-ps", type=int, required=True)
    args = parser.parse_args()
    if args.command == "find":
        window(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
