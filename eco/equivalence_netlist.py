#!/usr/bin/env python3
# Netlist copy for the equivalence check
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--drop-port", action="append", default=[])
parser.add_argument("--connect", action="append", default=[], metavar="INSTANCE.PIN=NET")
parser.add_argument("--merge-gate-copies", metavar="CELL_PREFIX")
parser.add_argument("--gate-check", nargs=2, metavar=("GATES", "COPIES"))
args = parser.parse_args()


def fail(message):
    print(f"equivalence netlist: FAIL, {message}")
    sys.exit(1)


text = open(args.netlist).read()

# Find the top module's header
header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.M | re.S)
if not header:
    fail(f"no module {args.top} in {args.netlist}")
if len(re.findall(r"^module\s", text, re.M)) != 1:
    fail(f"{args.netlist} holds more than the module {args.top}")
ports = [name.strip() for name in header.group(1).split(",")]

# Turn each dropped output into a wire, so that its drivers stay legal
for port in args.drop_port:
    if port not in ports:
        fail(f"{args.top} has no port {port}")
    ports.remove(port)
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text)
    if count != 1:
        fail(f"port {port} is not declared once as an output")
    print(f"equivalence netlist: dropped output {port}")
new_header = f"module {args.top} (" + ",\n    ".join(ports) + ");"
text = text[:header.start()] + new_header + text[header.end():]

# Reconnect block pins
for rule in args.connect:
    target, _, net = rule.partition("=")
    instance, _, pin = target.rpartition(".")
    if not instance or not pin or not net:
        fail(f"cannot read --connect {rule}")
    body = re.compile(r"^(\s*\S+\s+" + re.escape(instance) + r"\s*\()(.*?)(\);)", re.M | re.S)
    match = body.search(text)
    if not match:
        fail(f"no instance {instance}")
    connection = re.compile(r"\." + re.escape(pin) + r"\((\{[^}]*\}|[^()]*)\)", re.S)
    pins, count = connection.subn(f".{pin}({net})", match.group(2))
    if count != 1:
        fail(f"{instance} has no single connection of {pin}")
    old = " ".join(connection.search(match.group(2)).group(1).split())
    text = text[:match.start(2)] + pins + text[match.end(2):]
    print(f"equivalence netlist: {instance}.{pin} from {old} to {net}")

# Find the copies of each clock gate that the clock tree made for its regions
def find_copies(text, prefix):
    instance = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)", re.S)
    drivers = {}
    gates = {}
    for match in instance.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        pins = dict(pin.findall(match.group(3)))
        if re.match(r"(BUF|INV|CKINV)", cell) and "A" in pins and "Y" in pins:
            drivers[pins["Y"]] = (pins["A"], cell.startswith(("INV", "CKINV")))
        if cell.startswith(prefix):
            gates[pins["GCLK"]] = (name, pins, match)

    def source(net):
        inverted = False
        while net in drivers:
            net, flip = drivers[net]
            inverted ^= flip
        return net, inverted

    copies = []
    for output, (name, pins, match) in gates.items():
        copy_of = re.match(r"^(.*)_region\d+$", output)
        if not copy_of or copy_of.group(1) not in gates:
            continue
        original_name, original_pins, _ = gates[copy_of.group(1)]
        if source(pins["CLK"]) != source(original_pins["CLK"]):
            fail(f"{name} takes its clock from {source(pins['CLK'])[0]}, "
                 f"not from {source(original_pins['CLK'])[0]} as {original_name} does")
        copies.append((name, pins, match, copy_of.group(1), original_pins))
    return copies, len(gates)


# Add an output that shows the given nets
def with_output(text, port, nets):
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    text = text[:header.end(1)] + f",\n    {port}" + text[header.end(1):]
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    text = text[:header.end()] + f"\n output [{len(nets) - 1}:0] {port};" + text[header.end():]
    assigns = "".join(f" assign {port}[{index}] = {net};\n" for index, net in enumerate(nets))
    end = text.rindex("endmodule")
    return text[:end] + assigns + text[end:]


# Merge the copies back into their gates
# A copy's clock must come from its gate's clock through buffers. Its enable
# and test enable may come from logic that repair rebuilt, so both are shown
# as outputs of two side netlists, which a second proof compares.
if args.merge_gate_copies:
    copies, gate_count = find_copies(text, args.merge_gate_copies)
    if args.gate_check:
        gate_nets = [original_pins[pin] for _, _, _, _, original_pins in copies for pin in ("ENA", "SE")]
        copy_nets = [pins[pin] for _, pins, _, _, _ in copies for pin in ("ENA", "SE")]
        open(args.gate_check[0], "w").write(with_output(text, "gate_copy_check", gate_nets))
        open(args.gate_check[1], "w").write(with_output(text, "gate_copy_check", copy_nets))
        print(f"equivalence netlist: wrote {len(gate_nets)} gate and copy pins to {args.gate_check[0]} and {args.gate_check[1]}")
    for name, pins, match, original, _ in sorted(copies, key=lambda copy: -copy[2].start()):
        text = text[:match.start()] + text[match.end():].lstrip("\n")
    for name, pins, match, original, _ in copies:
        output = pins["GCLK"]
        text, count = re.subn(r"(?<=\()\s*" + re.escape(output) + r"\s*(?=\))", original, text)
        text = re.sub(r"^\s*wire\s+" + re.escape(output) + r"\s*;\n", "", text, flags=re.M)
        print(f"equivalence netlist: merged {name} into the gate of {original}, {count} loads moved")
    print(f"equivalence netlist: {len(copies)} copies merged, {gate_count - len(copies)} gates left")

open(args.output, "w").write(text)
print(f"equivalence netlist: wrote {args.output}")
