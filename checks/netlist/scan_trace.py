#!/usr/bin/env python3
# Scan chains of the netlists

import argparse
import re
import sys
from pathlib import Path

LANE_INSTANCES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
LANE_CHAINS = 2
TOP_CHAINS = 8

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)]*?)\s*\)", re.S)


def fail(message):
    print(f"scan trace: FAIL, {message}")
    sys.exit(1)


def bits(connection):
    connection = connection.strip()
    if connection.startswith("{"):
        return [part.strip() for part in connection[1:-1].split(",")]
    return [connection]


def read_netlist(path):
    print(f"scan trace: reading {path}")
    if not Path(path).is_file():
        fail(f"no netlist {path}")
    text = Path(path).read_text()
    body = re.search(r"^module\s+\w+\s*\([^;]*\);(.*)^endmodule", text, re.M | re.S)
    if body is None:
        fail(f"no module in {path}")
    loads = {}
    cells = {}
    for cell, name, pins in INSTANCE.findall(body.group(1)):
        if cell in ("input", "output", "wire", "inout"):
            continue
        connections = {pin: bits(net) for pin, net in PIN.findall(pins)}
        cells[name] = (cell, connections)
        for pin, nets in connections.items():
            for position, net in enumerate(nets):
                loads.setdefault(net, []).append((name, pin, position, len(nets)))
    # Treat each assignment between nets as a buffer
    for count, (target, source) in enumerate(ASSIGN.findall(body.group(1))):
        name = f"assign{count}"
        cells[name] = ("BUF_ASSIGN", {"A": [source.strip()], "Y": [target.strip()]})
        loads.setdefault(source.strip(), []).append((name, "A", 0, 1))
    if not cells:
        fail(f"no cells read from {path}")
    return cells, loads


def output_of(cells, name):
    cell, connections = cells[name]
    for pin in ("Y", "QN", "Q"):
        if pin in connections:
            return connections[pin][0]
    fail(f"no output pin on {name} ({cell})")


def follow(cells, loads, net, is_end):
    # Follow buffers and inverters from a net to the next chain element.
    # Returns (kind, instance or net, pin, inversions on the way).
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        end = is_end(current)
        if end is not None:
            found.append(("end", end, None, inversions))
        for name, pin, position, width in loads.get(current, []):
            cell = cells[name][0]
            if cell.startswith("SDFH") and pin == "SI":
                found.append(("flop", name, pin, inversions))
            elif cell == "rcu_lane" and pin == "scan_in":
                found.append(("lane", name, width - 1 - position, inversions))
            elif re.match(r"(BUF|HB)", cell) and pin == "A":
                pending.append((output_of(cells, name), inversions))
            elif re.match(r"(INV|CKINV)", cell) and pin == "A":
                pending.append((output_of(cells, name), inversions + 1))
            elif cell.startswith("DLL") and pin == "D":
                # Lockup latches pass the bit on within the same shift cycle
                pending.append((output_of(cells, name), inversions))
    return found


def walk(cells, loads, start, is_end, label):
    # Walk a chain segment from a start net to the first lane or port end
    flops = 0
    inversions = 0
    net = start
    while True:
        found = follow(cells, loads, net, is_end)
        if len(found) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _, _ in found) or "nothing"
            fail(f"{label}: after {flops} flops net {net} leads to {names}")
        kind, name, pin, extra = found[0]
        inversions += extra
        if kind != "flop":
            return flops, inversions, kind, name, pin
        flops += 1
        inversions += 1
        if flops > 200000:
            fail(f"{label}: no end after {flops} flops")
        net = output_of(cells, name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Trace the lane's own chains from scan_in to scan_out
    lane_cells, lane_loads = read_netlist(args.lane)
    lane = []
    for chain in range(LANE_CHAINS):
        end_net = f"scan_out[{chain}]"
        flops, inversions, kind, name, _ = walk(lane_cells, lane_loads, f"scan_in[{chain}]",
                                                lambda net, end_net=end_net: net if net == end_net else None,
                                                f"lane chain {chain}")
        if kind != "end":
            fail(f"lane chain {chain} ends at {kind} {name}, not at {end_net}")
        lane.append((flops, inversions))
        print(f"scan trace: lane chain {chain}: {flops} flops, {inversions} inversions")

    # Trace each top chain through its lane chain
    top_cells, top_loads = read_netlist(args.top)
    lines = []
    for chain in range(TOP_CHAINS):
        lane_name = LANE_INSTANCES[chain // LANE_CHAINS]
        lane_chain = chain % LANE_CHAINS
        flops, inversions, kind, name, pin = walk(top_cells, top_loads, f"scan_in[{chain}]",
                                                  lambda net: None, f"top chain {chain}")
        if kind != "lane" or name != lane_name or pin != lane_chain:
            fail(f"top chain {chain} enters {kind} {name} {pin}, not {lane_name} scan_in[{lane_chain}]")
        lane_out = top_cells[lane_name][1].get("scan_out")
        if lane_out is None or len(lane_out) != LANE_CHAINS:
            fail(f"{lane_name} has no two-bit scan_out connection")
        end_net = f"scan_out[{chain}]"
        tail_flops, tail_inversions, kind, name, _ = walk(
            top_cells, top_loads, lane_out[LANE_CHAINS - 1 - lane_chain],
            lambda net, end_net=end_net: net if net == end_net else None, f"top chain {chain} after the lane")
        if kind != "end":
            fail(f"top chain {chain} leaves {lane_name} into {kind} {name}, not {end_net}")
        length = flops + lane[lane_chain][0] + tail_flops
        total_inversions = inversions + lane[lane_chain][1] + tail_inversions
        polarity = total_inversions % 2
        print(f"scan trace: chain {chain}: top {flops} + {lane_name} chain {lane_chain} "
              f"{lane[lane_chain][0]} + top {tail_flops} = {length} flops, "
              f"{total_inversions} inversions, {'inverting' if polarity else 'not inverting'}")
        lines.append(f"+length{chain}={length} +invert{chain}={polarity}")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"scan trace: wrote {args.out}")
    print("scan trace: PASS")


if __name__ == "__main__":
    main()
