#!/usr/bin/env python3
# Supply bump locations

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"bumps: FAIL, {message}")
    sys.exit(1)


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)
    if not units or not die or not rows:
        fail(f"{path} lacks UNITS, DIEAREA or ROW")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    core = (min(int(x) for x, _ in rows) / scale, min(int(y) for _, y in rows) / scale)

    # Straps of each supply net on the bump layer
    straps = {}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        for block in re.split(r"^\s*- ", special.group(1), flags=re.M)[1:]:
            net = block.split()[0]
            for width, x1, y1, x2, y2 in re.findall(
                    r"\b(?:NEW\s+)?M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", block):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                straps.setdefault(net, []).append(
                    [int(width) / scale] + [int(value) / scale for value in (x1, y1, x2, y2)])
    return die_box, core, straps


def on_strap(point, straps, size):
    x, y = point
    for width, x1, y1, x2, y2 in straps:
        half = width / 2.0
        if x1 == x2 and abs(x - x1) <= half + size / 2.0 and min(y1, y2) - half <= y <= max(y1, y2) + half:
            return True
        if y1 == y2 and abs(y - y1) <= half + size / 2.0 and min(x1, x2) - half <= x <= max(x1, x2) + half:
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pitch", type=float, default=50.0, help="each rail's bump pitch in um")
    parser.add_argument("--offset", type=float, default=10.0, help="first VSS bump from the core origin, in um")
    parser.add_argument("--size", type=float, default=16.0, help="bump pad in um")
    parser.add_argument("--vdd", type=float, required=True, help="supply in volts")
    parser.add_argument("--vsrc-dir", help="writes NET.vsrc for the grid analysis")
    parser.add_argument("--points", help="writes NET LAYER X Y a line, for other tools")
    args = parser.parse_args()

    die, core, straps = read_def(args.def_file)
    left, bottom, right, top = die

    # Each rail has its own square array at the pitch, and the VDD array is
    # offset by half a pitch in both axes, so every bump stands on the
    # crossing of its own net's M8 and M9 straps.
    origins = {"VSS": (core[0] + args.offset, core[1] + args.offset),
               "VDD": (core[0] + args.offset + args.pitch / 2.0, core[1] + args.offset + args.pitch / 2.0)}
    volts = {"VDD": args.vdd, "VSS": 0.0}
    bumps = {}
    for net, (x0, y0) in origins.items():
        points = []
        y = y0
        while y + args.size / 2.0 <= top:
            x = x0
            while x + args.size / 2.0 <= right:
                points.append((round(x, 3), round(y, 3)))
                x += args.pitch
            y += args.pitch
        if not points:
            fail(f"no {net} bump fits the die of {right - left:.1f} x {top - bottom:.1f} um")
        if net not in straps:
            fail(f"{args.def_file} has no M9 strap of {net}")
        missing = [point for point in points if not on_strap(point, straps[net], 0.0)]
        if missing:
            fail(f"{len(missing)} of {len(points)} {net} bumps miss the M9 straps of {net}, first at {missing[0]}")
        bumps[net] = points

    if args.vsrc_dir:
        Path(args.vsrc_dir).mkdir(parents=True, exist_ok=True)
        for net, points in bumps.items():
            lines = [f"{x:.3f}, {y:.3f}, {args.size:.3f}, {volts[net]:.4f}" for x, y in points]
            (Path(args.vsrc_dir) / f"{net}.vsrc").write_text("\n".join(lines) + "\n")
    if args.points:
        lines = [f"{net} M9 {x:.3f} {y:.3f}" for net, points in bumps.items() for x, y in points]
        Path(args.points).write_text("\n".join(lines) + "\n")
    print(f"bumps: die {right - left:.3f} x {top - bottom:.3f} um, pitch {args.pitch:g} um, "
          + ", ".join(f"{len(points)} {net}" for net, points in bumps.items()) + ", all on their M9 straps")


if __name__ == "__main__":
    main()
