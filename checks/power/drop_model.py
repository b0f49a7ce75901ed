#!/usr/bin/env python3
# Supply model of the top for the static drop

import argparse
import re
import sys
import tomllib
from pathlib import Path

# Physical cells that sign-off may list at zero power or leave out
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
PROBE = "IR_PROBE"
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) (.*?)\( (-?\d+) (-?\d+) \) (\S+) ;\s*$")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)((?: -?\d+)?) \)")
STRIPE = re.compile(r"(M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")


def fail(message):
    print(f"model: FAIL, {message}")
    sys.exit(1)


def read_sections(path, wanted):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header, sections, current = [], {}, None
    with handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if current is None:
                if word in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS",
                            "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "PINPROPERTIES"):
                    current = word
                    sections[current] = [] if current in wanted else None
                elif word != "END":
                    header.append(line)
            elif line.startswith(f"END {current}"):
                current = None
            elif sections[current] is not None:
                sections[current].append(line)
    for name in ("COMPONENTS", "SPECIALNETS"):
        if sections.get(name) is None:
            fail(f"{path} has no {name} section")
    return header, sections


def units(header, path):
    for line in header:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
        if found:
            return int(found.group(1))
    fail(f"{path} has no UNITS")


def read_vias(lines):
    vias, name = {}, None
    for line in lines:
        found = re.match(r"\s*- (\S+)", line)
        if found:
            name = found.group(1)
            vias[name] = ""
        if name is None:
            continue
        vias[name] += line
    return vias


def read_components(lines, path):
    components = []
    for line in lines:
        found = COMPONENT.match(line)
        if not found:
            fail(f"unread component in {path}: {line.strip()}")
        name, master, status, x, y, orient = found.groups()
        components.append([name, master, status, int(x), int(y), orient])
    return components


def read_special_nets(lines, path):
    # Each net: its first line and its routing statements, without the closing ';'
    nets, name = {}, None
    for line in lines:
        found = re.match(r"\s*- (\S+) ", line)
        if found:
            name = found.group(1)
            nets[name] = {"head": line.rstrip("\n"), "routes": []}
            continue
        if name is None:
            fail(f"unread special net line in {path}: {line.strip()}")
        text = line.strip()
        closing = text.endswith(";")
        text = text[:-1].rstrip() if closing else text
        if text:
            nets[name]["routes"].append(text)
        if closing:
            name = None
    for net in ("VDD", "VSS"):
        if net not in nets:
            fail(f"{path} has no special net {net}")
    return nets


def shift(route, dx, dy):
    def move(found):
        x, y, extension = found.groups()
        x = x if x == "*" else str(int(x) + dx)
        y = y if y == "*" else str(int(y) + dy)
        return f"( {x} {y}{extension} )"
    return POINT.sub(move, route)


def stripes(routes, layer=None):
    shapes = []
    for route in routes:
        for name, width, x1, y1, x2, y2 in STRIPE.findall(route):
            if layer and name != layer or int(width) == 0:
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            shapes.append((name, int(width), int(x1), int(y1), int(x2), int(y2)))
    return shapes


def read_power(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} does not start with sign-off's columns")
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            rows[fields[0]] = (fields[1], float(fields[5]))
        except (IndexError, ValueError):
            fail(f"unread line in {path}: {line}")
    return rows


def read_config(path, seen=None):
    # The level's configuration with its includes, for the SRAM estimates
    seen = seen or set()
    if path in seen:
        return {}
    seen.add(path)
    try:
        config = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    estimates = dict(config.get("power", {}).get("macro_mw", {}))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        estimates.update(read_config(include, seen))
    return estimates


def level_powers(components, rows, estimates, level, skip=()):
    # Sign-off adds each SRAM's estimate to its computed power
    powers, missing, wrong = {}, [], []
    for name, master, *_ in components:
        if name in skip:
            continue
        plain = name.replace("\\", "")
        if plain in rows:
            cell, watts = rows[plain]
            if cell != master:
                wrong.append(f"{plain} ({master}, the row says {cell})")
            powers[name] = watts + 1e-3 * estimates.get(master, 0.0)
        elif PHYSICAL.match(master):
            powers[name] = 0.0
        else:
            missing.append(f"{plain} ({master})")
    names = {name.replace("\\", "") for name, *_ in components}
    orphans = [f"{name} ({cell}, {watts:g} W)" for name, (cell, watts) in rows.items()
               if name not in names and not (watts == 0.0 and PHYSICAL.match(cell))]
    if missing:
        fail(f"{len(missing)} instances of {level} have no power row, first {missing[0]}")
    if wrong:
        fail(f"{len(wrong)} power rows of {level} name another cell, first {wrong[0]}")
    if orphans:
        fail(f"{len(orphans)} power rows of {level} name no instance, first {orphans[0]}")
    return powers


def probe_layout(lane_routes, scale):
    # Supply straps on the lane's top supply layer, paired VSS below VDD
    by_net = {}
    for net, routes in lane_routes.items():
        shapes = stripes(routes)
        top = max((int(shape[0][1:]) for shape in shapes), default=0)
        by_net[net] = sorted((y1, x1, x2, width) for layer, width, x1, y1, x2, y2 in shapes
                             if layer == f"M{top}" and y1 == y2)
        by_net[net + "_layer"] = f"M{top}"
    if by_net["VDD_layer"] != by_net["VSS_layer"] or not by_net["VDD"] or not by_net["VSS"]:
        fail("the lane has no horizontal supply straps on one layer for both rails")
    pairs = []
    for y, x1, x2, width in by_net["VSS"]:
        above = [strap for strap in by_net["VDD"] if 0 < strap[0] - y <= 2 * scale and strap[1:] == (x1, x2, width)]
        if not above:
            fail(f"the lane's VSS strap at y {y / scale:.3f} um has no VDD strap just above it")
        pairs.append((y, above[0][0], min(x1, x2), max(x1, x2), width))
    gaps = {vdd - vss for vss, vdd, *_ in pairs}
    widths = {pair[4] for pair in pairs}
    if len(gaps) != 1 or len(widths) != 1 or len(pairs) != len(by_net["VDD"]):
        fail("the lane's supply straps do not form one pattern of VSS and VDD pairs")
    return by_net["VSS_layer"], pairs, gaps.pop(), widths.pop()


def probe_lef(path, layer, gap, width, scale):
    # One pin per rail, inset from the straps, so that it adds no metal
    inset = 0.048
    size = 0.288
    strap = width / scale
    height = gap / scale + strap
    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "",
             f"MACRO {PROBE}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {size:.3f} BY {height:.3f} ;"]
    for net, use, low in (("VSS", "GROUND", 0.0), ("VDD", "POWER", gap / scale)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {layer} ;",
                  f"        RECT {inset:.3f} {low + inset:.3f} {size - inset:.3f} {low + strap - inset:.3f} ;",
                  "    END", f"  END {net}"]
    lines += [f"END {PROBE}", "", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))
    return int(round(size * scale))


def probe_places(x1, x2, size, step, scale):
    # Both ends, the middle and every step along the strap
    margin = int(0.1 * scale)
    first, last = x1 + margin, x2 - margin - size
    places = {first, last, (x1 + x2 - size) // 2}
    place = x1 + step
    while place < last:
        places.add(place)
        place += step
    return sorted(places)


def feed_points(path, volts, feed, scale, top_stripes, out_dir):
    try:
        power = tomllib.loads(Path(path).read_text()).get("power", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    sources = power.get("sources", {})
    top_layer = max((int(shape[0][1:]) for net in top_stripes for shape in top_stripes[net]), default=0)
    counts = {}
    for net, voltage in (("VDD", volts), ("VSS", 0.0)):
        points = sources.get(net)
        if not points:
            fail(f"{path} gives no power.sources.{net}")
        lines = []
        for layer, x, y in points:
            if layer != f"M{top_layer}":
                fail(f"feed point ({x}, {y}) of {net} is on {layer}, not on the top supply layer M{top_layer}")
            box = [round(scale * (value + sign * feed / 2)) for value, sign in ((x, -1), (y, -1), (x, 1), (y, 1))]
            touched = [shape for shape in top_stripes[net] if shape[0] == layer and overlaps(box, shape)]
            if not touched:
                fail(f"feed point ({x:.3f}, {y:.3f}) of {net} misses every {layer} strap of {net}")
            lines.append(f"{x:.3f}, {y:.3f}, {feed:.3f}, {voltage:.4f}")
        (out_dir / f"{net}.vsrc").write_text("\n".join(lines) + "\n")
        counts[net] = len(lines)
    return counts


def overlaps(box, shape):
    layer, width, x1, y1, x2, y2 = shape
    half = width // 2
    left, right = min(x1, x2) - (half if x1 == x2 else 0), max(x1, x2) + (half if x1 == x2 else 0)
    bottom, top = min(y1, y2) - (half if y1 == y2 else 0), max(y1, y2) + (half if y1 == y2 else 0)
    return box[0] < right and box[2] > left and box[1] < top and box[3] > bottom


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-power", required=True, help="sign-off's instances.tsv of the top")
    parser.add_argument("--top-config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-power", required=True, help="sign-off's instances.tsv of the lane")
    parser.add_argument("--lane-config", required=True, help="the lane's sign-off configuration")
    parser.add_argument("--lane-master", default="rcu_lane")
    parser.add_argument("--bumps", required=True, help="sign-off's feed points")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--feed-um", type=float, default=4.0, help="side of the box at each feed point")
    parser.add_argument("--probe-step-um", type=float, default=10.0)
    parser.add_argument("--lumped", action="store_true", help="keep the lanes as blocks")
    parser.add_argument("--out", required=True, help="folder for the model")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read both levels
    top_header, top = read_sections(args.top_def, ("VIAS", "COMPONENTS", "SPECIALNETS"))
    _, lane = read_sections(args.lane_def, ("VIAS", "COMPONENTS", "SPECIALNETS"))
    scale = units(top_header, args.top_def)
    top_components = read_components(top["COMPONENTS"], args.top_def)
    lane_components = read_components(lane["COMPONENTS"], args.lane_def)
    top_nets = read_special_nets(top["SPECIALNETS"], args.top_def)
    lane_nets = read_special_nets(lane["SPECIALNETS"], args.lane_def)
    lanes = [component for component in top_components if component[1] == args.lane_master]
    if not lanes:
        fail(f"{args.top_def} has no instance of {args.lane_master}")
    for name, master, status, x, y, orient in lanes:
        if orient != "N":
            fail(f"lane {name} is placed {orient}; only N is modelled")
    print(f"model: {len(top_components)} top instances, {len(lanes)} lanes of {len(lane_components)} instances each")

    # Powers of each level
    lane_names = {lane_instance[0] for lane_instance in lanes}
    top_powers = level_powers(top_components, read_power(args.top_power), read_config(args.top_config),
                              "the top", skip=lane_names)
    lane_powers = level_powers(lane_components, read_power(args.lane_power), read_config(args.lane_config),
                               args.lane_master)
    lane_total = sum(lane_powers.values())
    print(f"model: power of the top's own cells {1e3 * sum(top_powers.values()):.3f} mW, "
          f"of each lane {1e3 * lane_total:.3f} mW, in all {1e3 * (sum(top_powers.values()) + len(lanes) * lane_total):.3f} mW")

    # Probes on each lane's straps
    layer, pairs, gap, width = probe_layout({net: lane_nets[net]["routes"] for net in ("VDD", "VSS")}, scale)
    size = probe_lef(out / "probe.lef", layer, gap, width, scale)
    probes = []
    for lane_name, _, _, lane_x, lane_y, _ in lanes:
        for index, (vss_y, vdd_y, x1, x2, _) in enumerate(pairs):
            for place in probe_places(x1, x2, size, int(args.probe_step_um * scale), scale):
                name = f"{lane_name}/ir_probe_{index}_{place - x1}"
                probes.append((name, lane_name, place + lane_x, vss_y - width // 2 + lane_y))
    print(f"model: {len(probes)} probes on {len(pairs)} {layer} strap pairs of each lane")

    # Components: the top's own, each lane's cells or block, and the probes
    components, powers = [], dict(top_powers)
    for name, master, status, x, y, orient in top_components:
        if name in lane_names and not args.lumped:
            continue
        components.append(f"    - {name} {master} {status}( {x} {y} ) {orient} ;")
        if name in lane_names:
            powers[name] = lane_total
    if not args.lumped:
        for lane_name, _, _, lane_x, lane_y, _ in lanes:
            for name, master, status, x, y, orient in lane_components:
                components.append(f"    - {lane_name}/{name} {master} {status}( {x + lane_x} {y + lane_y} ) {orient} ;")
                powers[f"{lane_name}/{name}"] = lane_powers[name]
    for name, lane_name, x, y in probes:
        components.append(f"    - {name} {PROBE} + FIXED ( {x} {y} ) N ;")

    # Vias of both levels, the lane's renamed where a name means another via
    vias = read_vias(top.get("VIAS") or [])
    renamed = {}
    if not args.lumped:
        for name, text in read_vias(lane.get("VIAS") or []).items():
            if name in vias and vias[name].split(None, 2)[2] != text.split(None, 2)[2]:
                renamed[name] = f"{name}_{args.lane_master}"
                text = text.replace(f"- {name} ", f"- {renamed[name]} ", 1)
            vias[renamed.get(name, name)] = text

    # Supply wiring of the top, and of each lane moved to its place
    nets = {}
    for net in ("VDD", "VSS"):
        routes = list(top_nets[net]["routes"])
        if not args.lumped:
            lane_routes = [re.sub(r"^\+ (ROUTED|FIXED|COVER) ", "NEW ", route) for route in lane_nets[net]["routes"]]
            for old, new in renamed.items():
                lane_routes = [re.sub(rf"\b{re.escape(old)}$", new, route) for route in lane_routes]
            for _, _, _, lane_x, lane_y, _ in lanes:
                routes += [shift(route, lane_x, lane_y) for route in lane_routes]
        nets[net] = [top_nets[net]["head"]] + [f"      {route}" for route in routes]
        nets[net][-1] += " ;"

    # Write the model
    with open(out / "model.def", "w") as handle:
        handle.writelines(top_header)
        handle.write(f"VIAS {len(vias)} ;\n")
        handle.writelines(vias.values())
        handle.write(f"END VIAS\nCOMPONENTS {len(components)} ;\n")
        handle.write("\n".join(components) + "\n")
        handle.write(f"END COMPONENTS\nSPECIALNETS {len(nets)} ;\n")
        for lines in nets.values():
            handle.write("\n".join(lines) + "\n")
        handle.write("END SPECIALNETS\nEND DESIGN\n")
    with open(out / "power.tsv", "w") as handle:
        handle.writelines(f"{name}\t{watts!r}\n" for name, watts in powers.items())
    with open(out / "probes.tsv", "w") as handle:
        handle.writelines(f"{name}\t{lane_name}\n" for name, lane_name, _, _ in probes)
    with open(out / "levels.tsv", "w") as handle:
        handle.write(f"top\t{sum(top_powers.values())!r}\n")
        handle.writelines(f"{name}\t{lane_total!r}\n" for name in sorted(lane_names))

    # Feed points, each a box on the top supply layer
    top_stripes = {net: stripes(top_nets[net]["routes"]) for net in ("VDD", "VSS")}
    counts = feed_points(args.bumps, args.volts, args.feed_um, scale, top_stripes, out)
    print(f"model: {'lumped' if args.lumped else 'flat'}, {len(components)} instances, "
          f"{counts['VDD']} VDD and {counts['VSS']} VSS feed points of {args.feed_um:g} um, in {out}")


if __name__ == "__main__":
    main()
