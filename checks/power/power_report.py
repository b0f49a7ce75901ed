#!/usr/bin/env python3
# Workload power ratios

import argparse
import sys
from pathlib import Path

GROUPS = ("clock", "sequential", "combinational")

# The specification's limits, as shares of the full-load standard-cell power
LIMITS = {"idle": 15.0, "one_lane": 45.0}
COVERAGE_PCT = 95.0


def fail(message):
    print(f"power: FAIL, {message}")
    sys.exit(1)


def read(path):
    figures = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = float(words[1])
        elif len(words) == 3:
            figures[(words[0], words[1])] = float(words[2])
        else:
            fail(f"unread line in {path}: {line}")
    for key in ("pins", "covered"):
        if key not in figures:
            fail(f"{path} has no {key}")
    levels = sorted({key[0] for key in figures if isinstance(key, tuple)})
    if "trombone_rcu" not in levels or len(levels) < 2:
        fail(f"{path} lacks the top or the lanes")
    for level in levels:
        for group in GROUPS + ("macro",):
            if (level, group) not in figures:
                fail(f"{path} has no {group} power of {level}")
    return figures, levels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", nargs=3, required=True, metavar="WORKLOAD=FILE")
    parser.add_argument("--windows", nargs=3, required=True, metavar="WORKLOAD=START:END")
    parser.add_argument("--parasitics", required=True)
    args = parser.parse_args()

    windows = dict(item.split("=", 1) for item in args.windows)
    results = {}
    failed = []
    for item in args.figures:
        workload, path = item.split("=", 1)
        figures, levels = read(path)
        coverage = 100.0 * figures["covered"] / figures["pins"]
        by_level = {}
        for level in levels:
            by_level[level] = {group: figures[(level, group)] for group in GROUPS}
        top = sum(by_level["trombone_rcu"].values())
        lanes = sum(sum(by_level[level].values()) for level in levels if level != "trombone_rcu")
        macro = sum(figures[(level, "macro")] for level in levels)
        results[workload] = {"levels": by_level, "top": top, "lanes": lanes, "cells": top + lanes,
                             "macro": macro, "coverage": coverage}
        if coverage < COVERAGE_PCT:
            failed.append(f"{workload} activity covers {coverage:.2f}% of pins, under {COVERAGE_PCT:.0f}%")
    for workload in ("workload", "idle", "one_lane"):
        if workload not in results:
            fail(f"no figures for {workload}")

    print(f"power: TT corner, func mode, parasitics {args.parasitics}")
    print(f"{'workload':<10} {'window ns':>19} {'pins %':>7} {'top mW':>8} {'lanes mW':>9} {'cells mW':>9} "
          f"{'SRAM mW':>8}")
    for workload in ("workload", "idle", "one_lane"):
        result = results[workload]
        start, end = (int(value) / 1000.0 for value in windows[workload].split(":"))
        print(f"{workload:<10} {start:>9.1f}-{end:<9.1f} {result['coverage']:>7.2f} {result['top']:>8.3f} "
              f"{result['lanes']:>9.3f} {result['cells']:>9.3f} {result['macro']:>8.3f}")
    print("standard-cell power by level and group (mW)")
    print(f"{'workload':<10} {'level':<13} " + " ".join(f"{group:>13}" for group in GROUPS))
    for workload in ("workload", "idle", "one_lane"):
        for level, groups in results[workload]["levels"].items():
            print(f"{workload:<10} {level:<13} " + " ".join(f"{groups[group]:>13.3f}" for group in GROUPS))

    full = results["workload"]["cells"]
    if full <= 0.0:
        fail("full-load standard-cell power is not positive")
    for workload, limit in LIMITS.items():
        ratio = 100.0 * results[workload]["cells"] / full
        verdict = "PASS" if ratio <= limit else "FAIL"
        print(f"power: {workload} / full load = {ratio:.2f}% (limit {limit:.0f}%) {verdict}")
        if verdict == "FAIL":
            failed.append(f"{workload} at {ratio:.2f}% of full load")
    if failed:
        fail("; ".join(failed))
    print("power: PASS")


if __name__ == "__main__":
    main()
