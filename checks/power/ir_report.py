#!/usr/bin/env python3
# IR drop across both levels

import argparse
import sys
from pathlib import Path

GROUPS = ("clock", "sequential", "combinational")


def fail(message):
    print(f"ir: FAIL, {message}")
    sys.exit(1)


def read(path, keys):
    figures = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        try:
            if len(words) == 2:
                figures[words[0]] = float(words[1])
            elif len(words) == 3 and words[0] in ("VDD", "VSS"):
                figures[words[0]] = (float(words[1]), float(words[2]))
            elif len(words) == 3:
                figures[(words[0], words[1])] = float(words[2])
            else:
                raise ValueError
        except ValueError:
            fail(f"unread line in {path}: {line}")
    for key in keys:
        if key not in figures:
            fail(f"{path} has no {key}")
    return figures


def lane_powers(power_file, lanes):
    figures = read(power_file, [(lane, group) for lane in lanes for group in GROUPS])
    return {lane: sum(figures[(lane, group)] for group in GROUPS) for lane in lanes}


def busiest(args):
    powers = lane_powers(args.power, args.lanes)
    print(max(powers, key=powers.get))


def blocks(args):
    powers = lane_powers(args.power, args.lanes)
    fixed = read(args.lane_ir, ["fixed_mw"])["fixed_mw"]
    print(" ".join(f"{lane}={power + fixed:.4f}" for lane, power in powers.items()))


def report(args):
    lane = read(args.lane_ir, ["VDD", "VSS", "power_mw"])
    top = read(args.top_ir, ["VDD", "VSS", "power_mw"])
    limit = args.limit_pct
    # The drop is taken at the typical corner, where the full-load power is
    # defined, as a share of that corner's supply
    print(f"ir: TT corner, {args.volts:g} V, every power at {args.scale:g} times full load; "
          f"lane {lane['power_mw']:.2f} mW, top with lanes {top['power_mw']:.2f} mW")
    print(f"{'rail':<5} {'lane mV':>8} {'lane %':>7} {'top at lanes mV':>16} {'top %':>6} {'sum mV':>7} {'sum %':>6}"
          f" {'top worst mV':>13}")
    failed = []
    for net in ("VDD", "VSS"):
        lane_mv = lane[net][0]
        top_worst, top_lanes = top[net]
        total = lane_mv + top_lanes
        percent = 100.0 * total / (1e3 * args.volts)
        print(f"{net:<5} {lane_mv:>8.2f} {100.0 * lane_mv / (1e3 * args.volts):>7.3f} {top_lanes:>16.2f} "
              f"{100.0 * top_lanes / (1e3 * args.volts):>6.3f} {total:>7.2f} {percent:>6.3f} {top_worst:>13.2f}")
        verdict = "PASS" if percent <= limit else "FAIL"
        print(f"ir: {net} drop from the bumps to a lane cell {percent:.3f}% (limit {limit:g}%) {verdict}")
        if verdict == "FAIL":
            failed.append(f"{net} at {percent:.3f}%")
    if failed:
        fail("; ".join(failed))
    print("ir: PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("busiest", "blocks"):
        command = commands.add_parser(name)
        command.add_argument("--power", required=True, help="full-load power figures")
        command.add_argument("--lanes", nargs="+", required=True)
        if name == "blocks":
            command.add_argument("--lane-ir", required=True)
    command = commands.add_parser("report")
    command.add_argument("--lane-ir", required=True)
    command.add_argument("--top-ir", required=True)
    command.add_argument("--volts", type=float, required=True)
    command.add_argument("--scale", type=float, required=True)
    command.add_argument("--limit-pct", type=float, default=3.0)
    args = parser.parse_args()
    {"busiest": busiest, "blocks": blocks, "report": report}[args.command](args)


if __name__ == "__main__":
    main()
