#!/usr/bin/env python3
# Static drop by level and rail

import argparse
import csv
import json
import sys
from pathlib import Path


def fail(message):
    print(f"drop: FAIL, {message}")
    sys.exit(1)


def read_table(path, columns):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = []
    for line in lines:
        fields = line.split("\t") if "\t" in line else line.split()
        if len(fields) != columns:
            fail(f"unread line in {path}: {line}")
        rows.append(fields)
    return rows


def worst_drops(path, net, volts, probes, lanes):
    # Worst drop and its place at the probes and at the cells of each part
    worst = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or "Voltage" not in reader.fieldnames:
            fail(f"{path} has no voltage column")
        for row in reader:
            try:
                voltage = float(row["Voltage"])
                place = (float(row["X location"]), float(row["Y location"]))
            except (TypeError, ValueError):
                fail(f"unread row in {path}: {row}")
            drop = 1e3 * (volts - voltage if net == "VDD" else voltage)
            name = row["Instance"]
            if name in probes:
                key = (probes[name], "probes")
            elif name in lanes:
                # A lane kept as its abstract counts as one cell
                key = (name, "cells")
            else:
                prefix = name.split("/", 1)[0]
                key = (prefix if prefix in lanes and "/" in name else "top", "cells")
            if key not in worst or drop > worst[key][0]:
                worst[key] = (drop, name.replace("\\", ""), place)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="folder of the model and its results")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--top-share-pct", type=float, default=1.6, help="limit at the lanes' supply pins")
    parser.add_argument("--cell-pct", type=float, default=2.4, help="limit at any cell")
    parser.add_argument("--signoff-report", nargs="*", default=[], metavar="LEVEL=REPORT",
                        help="sign-off's report of a level, whose power figure is shown beside the model's")
    args = parser.parse_args()
    model = Path(args.model)

    # Powers of the model against sign-off's
    levels = {name: 1e3 * float(watts) for name, watts in read_table(model / "levels.tsv", 2)}
    lanes = sorted(name for name in levels if name != "top")
    signoff = {}
    for item in args.signoff_report:
        level, path = item.split("=", 1)
        try:
            signoff[level] = json.loads(Path(path).read_text())["figures"]["power_mw"]
        except (OSError, ValueError, KeyError):
            print(f"drop: no power figure of {level} in {path}")
    print(f"drop: TT corner, {args.volts:g} V, every instance at its sign-off power (1 times full load)")
    print(f"{'level':<9} {'model mW':>9} {'sign-off mW':>12}")
    for name in ["top"] + lanes:
        level = "trombone_rcu" if name == "top" else "rcu_lane"
        theirs = f"{float(signoff[level]):.3f}" if level in signoff else "-"
        if name == "top" and "trombone_rcu" in signoff:
            theirs = f"{float(signoff['trombone_rcu']) - sum(levels[lane] for lane in lanes):.3f}"
        print(f"{name:<9} {levels[name]:>9.3f} {theirs:>12}")
    total = sum(levels.values())
    theirs = f"{float(signoff['trombone_rcu']):.3f}" if "trombone_rcu" in signoff else "-"
    print(f"{'all':<9} {total:>9.3f} {theirs:>12}")

    # Worst drops of each rail
    probes = {name: lane for name, lane in read_table(model / "probes.tsv", 2)}
    figures = {net: (float(worst), int(seconds), int(peak))
               for net, worst, seconds, peak in read_table(model / "drop.txt", 4)}
    percent = lambda millivolts: 100.0 * millivolts / (1e3 * args.volts)
    failed = []
    for net in ("VDD", "VSS"):
        if net not in figures:
            fail(f"{model / 'drop.txt'} has no figures of {net}")
        worst = worst_drops(model / f"{net}.voltage.csv", net, args.volts, probes, set(lanes))
        print(f"\n{net}: analysed in {figures[net][1]} s, peak {figures[net][2]} MB")
        print(f"{'part':<9} {'at pins mV':>11} {'%':>6} {'at cells mV':>12} {'%':>6}  worst cell")
        for part in lanes + ["top"]:
            pins = worst.get((part, "probes"))
            cells = worst.get((part, "cells"))
            if part != "top" and pins is None:
                fail(f"no probe of {part} in the {net} voltages")
            if cells is None:
                fail(f"no cell of {part} in the {net} voltages")
            pin_text = f"{pins[0]:>11.2f} {percent(pins[0]):>6.3f}" if pins else f"{'-':>11} {'-':>6}"
            print(f"{part:<9} {pin_text} {cells[0]:>12.2f} {percent(cells[0]):>6.3f}  {cells[1]} "
                  f"({cells[2][0]:.3f}, {cells[2][1]:.3f})")
        share = max(worst[(lane, "probes")][0] for lane in lanes)
        cell = max(value[0] for key, value in worst.items() if key[1] == "cells")
        anywhere = max(cell, share, figures[net][0])
        print(f"worst anywhere {anywhere:.2f} mV ({percent(anywhere):.3f}%)")
        for what, value, limit in (("the top's share at the lanes' pins", share, args.top_share_pct),
                                   ("the drop at any cell", cell, args.cell_pct)):
            verdict = "PASS" if percent(value) <= limit else "FAIL"
            print(f"drop: {net} {what} {value:.2f} mV, {percent(value):.3f}% (limit {limit:g}%) {verdict}")
            if verdict == "FAIL":
                failed.append(f"{net} {what} at {percent(value):.3f}%")
    if failed:
        fail(", ".join(failed))
    print("drop: PASS")


if __name__ == "__main__":
    main()
