#!/usr/bin/env python3
# Netlist ports from the DEF

import argparse
import re
import sys
from pathlib import Path


def def_pins(path):
    pins = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("PINS "):
                inside = True
                continue
            if inside and line.startswith("END PINS"):
                break
            if inside:
                found = re.match(r"\s*-\s+(\S+)\s.*\+\s+DIRECTION\s+(\w+)", line)
                if found and not re.search(r"\+\s+USE\s+(POWER|GROUND)", line):
                    name = re.sub(r"\[\d+\]$", "", found.group(1).replace("\\", ""))
                    pins[name] = found.group(2).lower()
    if not pins:
        sys.exit(f"ports: FAIL, no PINS section read from {path}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    header = re.search(r"^module\s+(\w+)\s*\(([^;]*)\);", text, re.M)
    if header is None:
        sys.exit(f"ports: FAIL, no module header in {args.netlist}")
    module = header.group(1)
    ports = {port.strip() for port in header.group(2).split(",")}

    # Ports that the DEF has and the netlist lost become ports again
    added = []
    for name, direction in sorted(def_pins(args.def_file).items()):
        if name in ports or direction not in ("input", "output", "inout"):
            continue
        declaration = re.compile(r"^(\s*)wire(\s+(?:\[\d+:\d+\]\s+)?" + re.escape(name) + r";)", re.M)
        if not declaration.search(text):
            sys.exit(f"ports: FAIL, {module} lacks port {name} and has no wire of that name")
        text = declaration.sub(lambda match: match.group(1) + direction + match.group(2), text, count=1)
        added.append(name)
    if added:
        start, end = header.span(2)
        text = text[:start] + text[start:end].rstrip() + ",\n    " + ",\n    ".join(added) + text[end:]
        print(f"ports: {module} lacks {' '.join(added)}, restored from the DEF")
    else:
        print(f"ports: {module} has every DEF pin")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
