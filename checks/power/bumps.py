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
    if not units or not die:
        fail(f"{path} lacks UNITS or DIEAREA")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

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
    return die_box, straps


def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    table, rails = {}, []
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] in ("pitch", "pad", "edge_margin") and len(words) == 2:
                table[words[0]] = float(words[1])
            elif words[0] in ("feeds", "straps") and len(words) == 2:
                table[words[0]] = int(words[1])
            elif words[0] == "strap_pitch" and len(words) == 2:
                table["strap_pitch"] = float(words[1])
            elif words[0] == "rail" and len(words) == 4:
                rails.append((words[1], float(words[2]), float(words[3])))
            else:
                fail(f"{path} has an unknown line: {line}")
        except ValueError:
            fail(f"{path} has a line that is not a number: {line}")
    missing = [key for key in ("pitch", "pad", "feeds", "straps", "strap_pitch", "edge_margin") if key not in table]
    if missing or not rails:
        fail(f"{path} gives no {' or '.join(missing) or 'rail'}")
    return table, rails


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
    parser.add_argument("--table", required=True, help="the bump table")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--vdd", type=float, required=True, help="supply in volts")
    parser.add_argument("--vsrc-dir", help="writes NET.vsrc for the grid analysis")
    parser.add_argument("--points", help="writes NET LAYER X Y a line, for other tools")
    args = parser.parse_args()

    table, rails = read_table(args.table)
    die, straps = read_def(args.def_file)
    left, bottom, right, top = die
    pitch, pad, feeds, margin = table["pitch"], table["pad"], table["feeds"], table["edge_margin"]

    # Each pad feeds each strap under it at points spread over the pad along the strap
    offsets = [0.0] if feeds == 1 else [-pad / 2.0 + point * pad / (feeds - 1) for point in range(feeds)]
    columns = [(strap - (table["straps"] - 1) / 2.0) * table["strap_pitch"] for strap in range(table["straps"])]

    # Each rail has its own square grid at the pitch, from its first bump
    volts = {"VDD": args.vdd, "VSS": 0.0}
    bumps = {}
    for net, first_x, first_y in rails:
        points = []
        x = left + first_x
        while x <= right - margin:
            y = bottom + first_y
            while y <= top - margin:
                points.append((round(x, 3), round(y, 3)))
                y += pitch
            x += pitch
        if not points:
            fail(f"no {net} bump fits the die of {right - left:.1f} x {top - bottom:.1f} um")
        if net not in straps:
            fail(f"{args.def_file} has no M9 strap of {net}")
        missing = [(x + column, y + offset) for x, y in points for column in columns for offset in offsets
                   if not on_strap((x + column, y + offset), straps[net], 0.0)]
        if missing:
            fail(f"{len(missing)} of {len(points) * feeds * len(columns)} {net} feed points miss the M9 straps of {net}, "
                 f"first at ({missing[0][0]:.3f}, {missing[0][1]:.3f})")
        outside = [point for point in points if point[0] + pad / 2.0 > right or point[1] + pad / 2.0 > top
                   or point[0] - pad / 2.0 < left or point[1] - pad / 2.0 < bottom]
        if outside:
            print(f"bumps: {len(outside)} {net} pads reach past the die's edge, first at {outside[0]}")
        bumps[net] = points

    if args.vsrc_dir:
        Path(args.vsrc_dir).mkdir(parents=True, exist_ok=True)
        for net, points in bumps.items():
            lines = [f"{x:.3f}, {y:.3f}, {pad:.3f}, {volts[net]:.4f}" for x, y in points]
            (Path(args.vsrc_dir) / f"{net}.vsrc").write_text("\n".join(lines) + "\n")
    if args.points:
        lines = [f"{net} M9 {x:.3f} {y:.3f}" for net, points in bumps.items() for x, y in points]
        Path(args.points).write_text("\n".join(lines) + "\n")
    print(f"bumps: die {right - left:.3f} x {top - bottom:.3f} um, pitch {pitch:g} um, "
          + ", ".join(f"{len(points)} {net}" for net, points in bumps.items())
          + f", {feeds} feed points on each of {len(columns)} straps a pad, all on their M9 straps")


if __name__ == "__main__":
    main()
