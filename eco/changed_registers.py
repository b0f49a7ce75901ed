#!/usr/bin/env python3
# Registers whose next state differs between two synthesized netlists
import argparse
import gzip
import hashlib
import re
import sys

WIDTH = 512
MASK = (1 << WIDTH) - 1
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^)]*?)\s*\)")
KEYWORDS = ("module", "input", "output", "wire", "assign", "inout")


def read_liberty(paths):
    """Pin directions and output functions of every cell, and which cells hold state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            state = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[bus.end():bus.end() + 2000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                pins[bus.group(1)] = (direction.group(1) if direction else "input", None)
            cells.setdefault(name, (state, pins))
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if expression.strip() in ("0", "1"):
        constant = MASK if expression.strip() == "1" else 0
        return [], lambda values: constant
    code = compile(expression, "<function>", "eval")
    return names, lambda values: eval(code, {}, values) & MASK


def random_word(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{key}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest, "little") & MASK


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"changed registers: FAIL, no module {top} in {path}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    for kind, declaration in re.findall(r"^\s*(input|output)\s+(?:\[[^]]*\]\s*)?([^;]+);", body, re.M):
        for name in declaration.split(","):
            ports[name.strip()] = kind
    assigns = dict((left.strip(), right.strip()) for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?);", body, re.M))
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in KEYWORDS:
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = net
        instances[name.lstrip("\\")] = (master, connections)
    return ports, assigns, instances


def signatures(path, top, cells, compiled):
    ports, assigns, instances = read_netlist(path, top)
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in cells:
            sys.exit(f"changed registers: FAIL, no Liberty for {master} ({name}) in {path}")
        state, pin_info = cells[master]
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if pin not in pin_info and base not in pin_info:
                sys.exit(f"changed registers: FAIL, {master} has no pin {pin} ({name})")
            if pin_info.get(pin, pin_info.get(base))[0] == "output":
                if net in drivers:
                    sys.exit(f"changed registers: FAIL, net {net} has two drivers in {path}")
                drivers[net] = (name, pin)

    values = {}

    # Evaluate a net, without recursion, from ports, registers and blocks
    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            constant = re.fullmatch(r"1'b([01])", current)
            if constant:
                values[current] = MASK if constant.group(1) == "1" else 0
                stack.pop()
                continue
            if current in assigns:
                source = assigns[current]
                if source not in values:
                    stack.append(source)
                    continue
                values[current] = values[source]
                stack.pop()
                continue
            if current not in drivers:
                if ports.get(current) != "input" and not current.startswith(tuple(p + "[" for p, k in ports.items() if k == "input")):
                    sys.exit(f"changed registers: FAIL, net {current} has no driver in {path}")
                values[current] = random_word("port:" + current)
                stack.pop()
                continue
            name, pin = drivers[current]
            master, pins = instances[name]
            state, pin_info = cells[master]
            function = pin_info.get(pin, pin_info.get(pin.split("[")[0]))[1]
            if state or function is None:
                values[current] = random_word(f"state:{name}/{pin}")
                stack.pop()
                continue
            names, evaluate = compiled.setdefault((master, pin), compile_function(function))
            missing = [pins[input_pin] for input_pin in names if pins.get(input_pin) not in values]
            if missing:
                for input_pin in names:
                    if input_pin not in pins:
                        sys.exit(f"changed registers: FAIL, {name} leaves {input_pin} open")
                stack.extend(pins[input_pin] for input_pin in names if pins[input_pin] not in values)
                continue
            values[current] = evaluate({input_pin: values[pins[input_pin]] for input_pin in names})
            stack.pop()
        return values[net]

    # Observe every input of a register, a clock gate or a block, and every output port
    observed = {}
    for name, (master, pins) in instances.items():
        state, pin_info = cells[master]
        if not state and all(info[1] is not None for pin, info in pin_info.items() if info[0] == "output"):
            continue
        for pin, net in pins.items():
            if pin_info.get(pin, pin_info.get(pin.split("[")[0]))[0] == "input":
                observed[f"{name}/{pin}"] = value(net)
    for port, kind in ports.items():
        if kind == "output":
            for net in [port] + [n for n in set(list(drivers) + list(assigns)) if n.startswith(port + "[")]:
                if net in drivers or net in assigns:
                    observed[f"port {net}"] = value(net)
    return observed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--expect", nargs="*", default=[])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    cells = read_liberty(args.liberty)
    compiled = {}
    print(f"changed registers: {len(cells)} cells read from {len(args.liberty)} Liberty files")
    before = signatures(args.before, args.top, cells, compiled)
    after = signatures(args.after, args.top, cells, compiled)
    print(f"changed registers: {len(before)} and {len(after)} observed pins, {WIDTH} random states each")
    changed = sorted(key for key in set(before) | set(after) if before.get(key) != after.get(key))
    for key in changed:
        side = "only before" if key not in after else "only after" if key not in before else "differs"
        print(f"changed registers: {key} {side}")
    names = sorted(set(key.split("/")[0] for key in changed))
    if sorted(args.expect) != names:
        print(f"changed registers: FAIL, expected {' '.join(sorted(args.expect)) or 'none'}, found {' '.join(names) or 'none'}")
        sys.exit(1)
    print(f"changed registers: PASS, {len(names)} as expected")


main()
