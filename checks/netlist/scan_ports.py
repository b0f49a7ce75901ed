#!/usr/bin/env python3
# Scan outputs of a netlist

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    print(f"scan ports: reading {args.netlist}")
    source = Path(args.netlist)
    if not source.is_file():
        sys.exit(f"scan ports: FAIL, no netlist {args.netlist}")
    text = source.read_text()
    header = re.search(r"^module\s+(\w+)\s*\(([^;]*)\);", text, re.M)
    if header is None:
        sys.exit(f"scan ports: FAIL, no module header in {args.netlist}")
    module = header.group(1)
    ports = [port.strip() for port in header.group(2).split(",")]

    # Turn the scan_out net back into a port where layout dropped the port
    if "scan_out" in ports:
        print(f"scan ports: {module} keeps its scan_out port")
    else:
        declaration = re.compile(r"^(\s*)wire(\s+\[\d+:\d+\]\s+scan_out;)", re.M)
        if not declaration.search(text):
            sys.exit(f"scan ports: FAIL, {module} has neither a scan_out port nor a scan_out net")
        text = declaration.sub(lambda match: match.group(1) + "output" + match.group(2), text, count=1)
        start, end = header.span(2)
        text = text[:start] + text[start:end].rstrip() + ",\n    scan_out" + text[end:]
        print(f"scan ports: {module} had scan_out as a net, made it a port")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"scan ports: wrote {args.out}")


if __name__ == "__main__":
    main()
