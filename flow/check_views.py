#!/usr/bin/env python3
# Hand-off views check

import argparse
import hashlib
import re
import sys
from pathlib import Path

findings = []


def fail(message):
    findings.append(message)
    print(f"views: FAIL, {message}")


def size_text(path):
    size = path.stat().st_size
    return f"{size / 1e6:.1f} MB" if size >= 1e6 else f"{size / 1e3:.1f} kB"


def read_text(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no {path.name} in {path.parent}")
        return None
    return path.read_text()


def bus_bits(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def plain(name):
    return name.replace("\\", "")


def read_netlist(path, level):
    text = read_text(path)
    if text is None:
        return None
    header = re.search(rf"^module {re.escape(level)} \(", text, re.M)
    if not header:
        fail(f"{path.name} has no module {level}")
        return None
    declaration = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+?)\s*;", re.M)
    ports, wires, spelled = {}, set(), {}
    body_start = header.end()
    for match in declaration.finditer(text):
        kind, msb, lsb, name = match.groups()
        for bit in bus_bits(plain(name), msb, lsb):
            spelled[bit] = name if msb is None else None
            if kind == "wire":
                wires.add(bit)
            else:
                ports[bit] = kind
        body_start = match.end()
    body = text[body_start:text.find("endmodule", body_start)]
    instances = {plain(name) for name in re.findall(r"^[ \t]*[\w$]+[ \t]+(\\\S+|[^\s(.]+)[ \t]*\(", body, re.M)}
    if not ports or not instances:
        fail(f"{path.name} has no ports or no instances")
        return None
    return {"ports": ports, "wires": wires, "spelled": spelled, "body": body, "instances": instances}


def connections(netlist, net):
    # Count a net's pins in the instances, and its port
    name = netlist["spelled"].get(net)
    if name is None:
        base, bit = re.match(r"(.*)\[(\d+)\]$", net).groups()
        pattern = rf"(?<![\w$\\]){re.escape(base)}\s*\[{bit}\]"
    elif name.startswith("\\"):
        pattern = rf"{re.escape(name)}(?=\s)"
    else:
        pattern = rf"(?<![\w$\\.]){re.escape(name)}(?![\w$\[])"
    count = sum(1 for match in re.finditer(pattern, netlist["body"])
                if not re.match(r"\s*\(", netlist["body"][match.end():]))
    return count + (1 if net in netlist["ports"] else 0)


def check_netlist(path, netlist):
    outputs = sum(1 for kind in netlist["ports"].values() if kind == "output")
    print(f"views: {path.name} {size_text(path)}, {len(netlist['ports'])} port bits ({outputs} outputs), "
          f"{len(netlist['instances'])} instances, {len(netlist['wires'])} wires")


def check_lef(path, level, netlist):
    text = read_text(path)
    if text is None:
        return None
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{path.name} has no macro {level}")
        return None
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        fail(f"{path.name} gives no size")
        return None
    signal, supply = set(), set()
    for name, pin in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        (supply if re.search(r"USE (POWER|GROUND) ;", pin) else signal).add(name)
    obstruction = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.M | re.S)
    layers = re.findall(r"LAYER (\S+) ;", obstruction.group(1)) if obstruction else []
    print(f"views: {path.name} {size_text(path)}, {size.group(1)} x {size.group(2)} um, {len(signal)} signal pins, "
          f"supply pins {' '.join(sorted(supply)) or 'none'}, obstructions on {' '.join(layers) or 'no layer'}")
    if netlist:
        ports = set(netlist["ports"])
        for name in sorted(ports - signal)[:5]:
            fail(f"{path.name} lacks pin {name} of the netlist ({len(ports - signal)} missing)")
        for name in sorted(signal - ports)[:5]:
            fail(f"{path.name} has pin {name}, which the netlist lacks ({len(signal - ports)} extra)")
    if not supply:
        fail(f"{path.name} has no supply pins")
    return float(size.group(1)), float(size.group(2))


def first_value(group, table):
    match = re.search(rf"{table}\(\w+\)\s*\{{\s*values\(\s*\"\s*([-\d.eE+]+)", group)
    return float(match.group(1)) if match else None


def check_liberty(path, level, corner, netlist):
    text = read_text(path)
    if text is None:
        return None
    cell = re.search(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    if not cell or cell.group(1) != level:
        fail(f"{path.name} has no cell {level}")
        return None
    voltage = re.search(r"nom_voltage : ([\d.]+);", text)
    temperature = re.search(r"nom_temperature : ([-\d.]+);", text)
    blocks = re.split(r'\n\s*pin\("', text[cell.end():])[1:]
    pins, arcs, late, early, latency = set(), {}, [], [], {}
    for block in blocks:
        name = block.split('"', 1)[0]
        pins.add(name)
        for group in block.split("timing()")[1:]:
            kind = re.search(r"timing_type : (\w+);", group)
            if not kind:
                fail(f"{path.name} has a timing group without a type at pin {name}")
                continue
            kind = kind.group(1)
            arcs[kind] = arcs.get(kind, 0) + 1
            if kind in ("rising_edge", "falling_edge"):
                values = [value for value in (first_value(group, "cell_rise"), first_value(group, "cell_fall"))
                          if value is not None]
                (early if "sdf_cond" in group else late).extend(values)
            if kind.endswith("clock_tree_path"):
                value = first_value(group, "cell_rise")
                if value is not None:
                    latency.setdefault(name, {})[kind.split("_")[0]] = value
    if not pins or not late:
        fail(f"{path.name} has no pins or no clock-to-output arcs")
        return None
    counts = ", ".join(f"{count} {kind}" for kind, count in sorted(arcs.items()))
    clocks = ", ".join(f"{name} {times.get('min', 0):.1f} to {times.get('max', 0):.1f} ps"
                       for name, times in sorted(latency.items()))
    print(f"views: {path.name} {size_text(path)}, {corner} at {voltage.group(1) if voltage else '?'} V "
          f"{temperature.group(1) if temperature else '?'} C, {len(pins)} pins, {counts}")
    print(f"views: {path.name} clock to output {min(late):.1f} to {max(late):.1f} ps late"
          + (f", {min(early):.1f} to {max(early):.1f} ps early" if early else "")
          + f" (no input slew, least load); clock tree {clocks or 'none'}")
    if netlist:
        ports = set(netlist["ports"])
        for name in sorted(ports - pins)[:5]:
            fail(f"{path.name} lacks pin {name} of the netlist ({len(ports - pins)} missing)")
        for name in sorted(pins - ports)[:5]:
            fail(f"{path.name} has pin {name}, which the netlist lacks ({len(pins - ports)} extra)")
    return max(late), min(early or late)


def check_spef(path, level, netlist):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no {path.name} in {path.parent}")
        return None
    data = path.read_bytes()
    text = data.decode()
    design = re.search(r'^\*DESIGN "([^"]*)"', text, re.M)
    if not design or design.group(1) != level:
        fail(f"{path.name} is not the SPEF of {level}")
        return None
    head = text.find("*D_NET")
    names = dict(re.findall(r"^\*(\d+) (\S+)\s*$", text[:head if head >= 0 else len(text)], re.M))
    nets = {plain(names.get(key, key)) for key in re.findall(r"^\*D_NET \*?(\S+)", text, re.M)}
    print(f"views: {path.name} {size_text(path)}, {len(nets)} nets")
    if netlist:
        missing = sorted((netlist["wires"] | set(netlist["ports"])) - nets)
        single = [net for net in missing if connections(netlist, net) < 2]
        unparasitic = [net for net in missing if net not in single]
        if single:
            print(f"views: {path.name} leaves out {len(single)} net{'s' if len(single) > 1 else ''} with one pin "
                  f"or none, such as {single[0]}")
        for net in unparasitic[:5]:
            fail(f"{path.name} lacks net {net}, which joins pins ({len(unparasitic)} such nets)")
    return hashlib.sha256(data).hexdigest()


def check_sdc(path, level, mode, netlist):
    text = read_text(path)
    if text is None:
        return
    if not re.search(rf"^current_design {re.escape(level)}\s*$", text, re.M):
        fail(f"{path.name} is not for {level}")
    clocks = re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.M)
    cases = re.findall(r"^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", text, re.M)
    print(f"views: {path.name} {size_text(path)}, {len(text.splitlines())} lines, clocks "
          + (", ".join(f"{name} {float(period):g} ps" for name, period in clocks) or "none")
          + ", case analysis " + (", ".join(f"{port} = {value}" for value, port in cases) or "none"))
    if not clocks:
        fail(f"{path.name} creates no clock in mode {mode}")
    if netlist:
        ports = set(netlist["ports"]) | {name.split("[")[0] for name in netlist["ports"]}
        named = set()
        for group in re.findall(r"\[get_ports \{([^}]*)\}\]", text):
            named.update(plain(name) for name in group.split())
        for name in sorted(named - ports)[:5]:
            fail(f"{path.name} names port {name}, which the netlist lacks")
        references = set(re.findall(r"-reference_pin \[get_pins \{(\S+)/[^/\s}]+\}\]", text))
        for name in sorted(plain(name) for name in references if plain(name) not in netlist["instances"])[:5]:
            fail(f"{path.name} takes its reference pin on {name}, which the netlist lacks")


def check_gds(path, level, size):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no {path.name} in {path.parent}")
        return
    try:
        import klayout.db as kdb
    except ImportError:
        fail(f"{path.name} can't be read: Python has no klayout module")
        return
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        fail(f"{path.name} has top cells {' '.join(tops) or 'none'}, not {level} alone")
        return
    box = layout.top_cell().dbbox()
    print(f"views: {path.name} {size_text(path)}, top cell {level}, {layout.cells()} cells, "
          f"extent {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} um")
    if size and (box.left < -1e-3 or box.bottom < -1e-3 or box.right > size[0] + 1e-3 or box.top > size[1] + 1e-3):
        fail(f"{path.name} reaches outside the abstract's {size[0]:g} x {size[1]:g} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="from the slowest to the fastest")
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()
    folder = Path(args.folder)
    level = args.level
    print(f"views: checking {level} in {folder}")

    # Netlist and abstract
    netlist = read_netlist(folder / f"{level}.v", level)
    if netlist:
        check_netlist(folder / f"{level}.v", netlist)
    size = check_lef(folder / f"{level}.lef", level, netlist)
    check_gds(folder / f"{level}.gds", level, size)

    # Liberty, slowest first, so clock to output must fall corner by corner
    times = []
    for corner in args.corners:
        result = check_liberty(folder / f"{level}_{corner}.lib", level, corner, netlist)
        if result:
            times.append((corner, *result))
    for (slower, late_slow, early_slow), (faster, late_fast, early_fast) in zip(times, times[1:]):
        if late_fast >= late_slow or early_fast >= early_slow:
            fail(f"{level}_{faster}.lib has a clock to output of {early_fast:.1f} to {late_fast:.1f} ps, "
                 f"not below {early_slow:.1f} to {late_slow:.1f} ps at {slower}")

    # Parasitics of every corner
    digests = {corner: check_spef(folder / f"{level}_{corner}.spef", level, netlist) for corner in args.corners}
    if len(set(digests.values())) == 1 and None not in digests.values():
        print(f"views: the SPEF is the same extraction at {', '.join(args.corners)}")

    # Constraints of every mode
    for mode in args.modes:
        check_sdc(folder / f"{level}_{mode}.sdc", level, mode, netlist)

    if findings:
        print(f"views: {level} FAILED with {len(findings)} findings")
        sys.exit(1)
    print(f"views: {level} passed")


if __name__ == "__main__":
    main()
