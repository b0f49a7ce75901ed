#!/usr/bin/env python3
# Instances and nets in which two DEFs of one design differ
import argparse
import hashlib
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")


def read_def(path):
    components = {}
    nets = {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if re.match(r"^(COMPONENTS|NETS) \d+ ;", stripped):
                section = stripped.split()[0]
                continue
            if stripped in ("END COMPONENTS", "END NETS"):
                section = None
                continue
            if section is None:
                continue
            entry.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            fields = text.split()
            if section == "COMPONENTS":
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                components[fields[1]] = (fields[2], place.groups() if place else None)
            else:
                name = fields[1]
                pins = sorted(re.findall(r"\( (\S+) (\S+) \)", text.split("+ ROUTED")[0]))
                wires = hashlib.sha1(text.split("+ ROUTED", 1)[1].encode() if "+ ROUTED" in text else b"").hexdigest()
                nets[name] = (tuple(pins), wires)
    if not components or not nets:
        sys.exit(f"def diff: FAIL, no components or nets read from {path}")
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before_cells, before_nets = read_def(args.before)
    after_cells, after_nets = read_def(args.after)
    print(f"def diff: {len(before_cells)} and {len(after_cells)} components, {len(before_nets)} and {len(after_nets)} nets")

    # Cells, with fill counted apart
    fill_changes = 0
    for name in sorted(set(before_cells) | set(after_cells)):
        old = before_cells.get(name)
        new = after_cells.get(name)
        if old == new:
            continue
        master = (new or old)[0]
        if FILL.match(master):
            fill_changes += 1
            continue
        if old is None:
            print(f"cell added\t{name}\t{master}\t{new[1]}")
        elif new is None:
            print(f"cell removed\t{name}\t{master}\t{old[1]}")
        elif old[0] != new[0]:
            print(f"cell resized\t{name}\t{old[0]} -> {new[0]}")
        else:
            print(f"cell moved\t{name}\t{old[1]} -> {new[1]}")
    print(f"def diff: {fill_changes} fill and decap cells differ")

    # Nets by pins and by wires
    for name in sorted(set(before_nets) | set(after_nets)):
        old = before_nets.get(name)
        new = after_nets.get(name)
        if old == new:
            continue
        if old is None:
            print(f"net added\t{name}\t{len(new[0])} pins")
        elif new is None:
            print(f"net removed\t{name}\t{len(old[0])} pins")
        elif old[0] != new[0]:
            print(f"net pins changed\t{name}\t{len(old[0])} -> {len(new[0])} pins")
        else:
            print(f"net rerouted\t{name}\t{len(new[0])} pins")


main()
