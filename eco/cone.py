#!/usr/bin/env python3
# Next-state cones of registers in a synthesized netlist
import argparse
import re
import sys

# Output pins of the kit's standard cells
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^)]*?)\s*\)")


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"cone: FAIL, no module {top} in {path}")
    body = text[start.start():text.index("endmodule", start.start())]
    inputs = set()
    for declaration in re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?([^;]+);", body, re.M):
        inputs.update(name.strip() for name in declaration.split(","))
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        instances[name.lstrip("\\")] = (master, dict(CONNECTION.findall(pins)))
    return instances, inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--register", action="append", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    instances, inputs = read_netlist(args.netlist, args.top)

    # Index the driver of every net
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)

    # Follow buffers to the net that they repeat, since a copied cone needs
    # none of the drive that synthesis gave the release's nets
    def source(net):
        while net in drivers and instances[drivers[net][0]][0].startswith("BUF"):
            net = instances[drivers[net][0]][1]["A"]
        return net

    rows = []
    cells = {}
    for register in args.register:
        if register not in instances:
            sys.exit(f"cone: FAIL, no register {register} in {args.netlist}")
        master, pins = instances[register]
        if not is_register(master) or "D" not in pins:
            sys.exit(f"cone: FAIL, {register} is a {master}, not a register with a D pin")

        # Walk the cone from D back to registers and ports
        stack = [source(pins["D"])]
        seen = set()
        while stack:
            net = source(stack.pop())
            if net in seen:
                continue
            seen.add(net)
            if net not in drivers:
                if net not in inputs:
                    sys.exit(f"cone: FAIL, net {net} of the cone has no cell driver and is no input port")
                continue
            name, pin = drivers[net]
            cell_master, cell_pins = instances[name]
            if is_register(cell_master):
                continue
            if name in cells:
                continue
            cells[name] = register
            for input_pin, input_net in cell_pins.items():
                if input_pin not in OUTPUT_PINS:
                    stack.append(input_net)
        if source(pins["D"]) not in drivers or is_register(instances[drivers[source(pins["D"])][0]][0]):
            sys.exit(f"cone: FAIL, the D pin of {register} is driven by no logic of its own")
        rows.append(("d", register, "D", "net", args.prefix + "net" + source(pins["D"]).strip("_")))

    # Describe each new cell and where each of its pins connects
    for name in sorted(cells):
        master, pins = instances[name]
        new_name = args.prefix + name.strip("_")
        rows.append(("cell", new_name, master, cells[name]))
        for pin, net in sorted(pins.items()):
            net = source(net)
            if net in drivers and not is_register(instances[drivers[net][0]][0]):
                rows.append(("pin", new_name, pin, "net", args.prefix + "net" + net.strip("_")))
            elif net in drivers:
                driver, driver_pin = drivers[net]
                rows.append(("pin", new_name, pin, "register", driver, driver_pin))
            elif net in inputs:
                rows.append(("pin", new_name, pin, "port", net))
            else:
                sys.exit(f"cone: FAIL, pin {name}/{pin} is on {net}, which nothing drives")
    with open(args.out, "w") as out:
        for row in rows:
            out.write("\t".join(row) + "\n")
    print(f"cone: {len(cells)} cells for {' '.join(args.register)} in {args.out}")
    for name in sorted(cells):
        print(f"cone:   {name} {instances[name][0]}")


main()
