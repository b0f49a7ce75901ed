# Layout pictures of a routed level

import argparse
import fnmatch
import os
import sys
import time
import tomllib

import klayout.db as db
import klayout.lay as lay

OUTLINE = db.LayerInfo(100, 0)
SPECIAL_DATATYPE = 5
METALS = [f"M{number}" for number in range(1, 10)]
PHYSICAL_CELLS = ["DECAP*", "FILLER*", "TAPCELL*"]

# Placement picture: fill and frame colour of each group, drawn in this order
PLACEMENT_STYLE = {
    "cell": (0xa8a8a8, 0xa8a8a8),
    "block": (0x1f5c34, 0x5fd08a),
    "macro": (0x6b5a12, 0xf0c838),
    "die": (None, 0x909090),
}

# Supply picture: VDD in reds and VSS in blues, lighter on higher metals
SUPPLY_COLOURS = {
    "VDD": [0x4a0c0c, 0x5a1010, 0x701818, 0x882020, 0xa02828, 0xb83030, 0xd03838, 0xe85858, 0xff8080],
    "VSS": [0x0c2448, 0x10305a, 0x184070, 0x205088, 0x2860a0, 0x3070b8, 0x3880d0, 0x58a0e8, 0x80c0ff],
}


def say(text):
    print(f"picture: {text}", flush=True)


def fail(text):
    print(f"picture: FAIL {text}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser(description="Draw the placement and the supply grid of a routed DEF.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells, SRAMs and blocks")
parser.add_argument("--macros", nargs="*", default=[], help="SRAM masters")
parser.add_argument("--blocks", nargs="*", default=[], help="hardened partition masters")
parser.add_argument("--resolution", type=float, required=True, help="microns per pixel")
parser.add_argument("--placement", help="PNG of the blocks, SRAMs and standard cells")
parser.add_argument("--supply", help="PNG of the VDD and VSS straps")
parser.add_argument("--sources", help="sign-off's feed points, drawn over the supply straps")
arguments = parser.parse_args()
if not arguments.placement and not arguments.supply:
    fail("name --placement, --supply or both")
for path in [arguments.def_file] + arguments.lef:
    if not os.path.isfile(path):
        fail(f"{path} is missing")
started = time.time()

# Read the DEF over the LEFs
# The LEFs are given with absolute paths, since the reader takes relative ones
# from the folder of the DEF. Macros take their LEF geometry even where they
# name a foreign GDS cell, which would otherwise leave them empty. Special
# wiring goes to a datatype of its own, so that the supply straps can be told
# from signal wires on the same metal.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = f"OUTLINE ({OUTLINE.layer}/{OUTLINE.datatype})"
lefdef.produce_special_routing = True
lefdef.special_routing_datatype = SPECIAL_DATATYPE
lefdef.produce_net_names = True
lefdef.net_property_name = 1
lefdef.instance_property_name = 2
options.lefdef_config = lefdef
layout = db.Layout()
try:
    layout.read(arguments.def_file, options)
except RuntimeError as error:
    fail(f"{arguments.def_file} not read: {error}")
top = layout.top_cell()
outline = layout.find_layer(OUTLINE)
if outline is None or top.shapes(outline).is_empty():
    fail(f"no die area in {arguments.def_file}")
die = top.shapes(outline).each().__next__().dbbox()
say(f"read {top.name}, {die.width():.1f} x {die.height():.1f} um, in {time.time() - started:.0f} s")


# Set up a view of one drawn cell
def new_view(cell):
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.active_cellview().set_cell(cell.cell_index())
    view.clear_layers()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#ffffff")
    return view


# Add a drawn layer, later ones on top
def add_layer(view, layer, fill, frame, hollow=False):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer.layer}/{layer.datatype}@1"
    if fill is not None:
        node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if hollow or fill is None else 0
    view.insert_layer(view.end_layers(), node)


# Write the view at the given resolution
def save(view, path):
    width = round(die.width() / arguments.resolution)
    height = round(die.height() / arguments.resolution)
    view.max_hier()
    view.zoom_box(die)
    view.save_image_with_options(path, width, height, 0, 1, 0, die, False)
    say(f"wrote {path}, {width} x {height} pixels")


# Draw the placement
# Each component is drawn as its box, with the physical cells left out, since
# decaps and fillers would cover every row. Vias are instances too, but only
# components carry a name.
if arguments.placement:
    drawing = layout.create_cell("placement")
    groups = {name: layout.layer(db.LayerInfo(200 + index, 0)) for index, name in enumerate(PLACEMENT_STYLE)}
    counts = dict.fromkeys(PLACEMENT_STYLE, 0)
    found = set()
    empty = set()
    for instance in top.each_inst():
        name = instance.property(2)
        master = instance.cell.name
        if name is None or any(fnmatch.fnmatchcase(master, pattern) for pattern in PHYSICAL_CELLS):
            continue
        if master in arguments.blocks:
            group = "block"
            center = instance.dbbox().center()
            drawing.shapes(groups[group]).insert(db.DText(str(name), db.DTrans(center.x, center.y)))
        elif master in arguments.macros:
            group = "macro"
        else:
            group = "cell"
        box = instance.dbbox()
        if box.empty():
            empty.add(master)
            continue
        found.add(master)
        counts[group] += 1
        drawing.shapes(groups[group]).insert(box)
    drawing.shapes(groups["die"]).insert(die)
    if empty:
        fail(f"no LEF for {' '.join(sorted(empty))}")
    missing = sorted(set(arguments.macros + arguments.blocks) - found)
    if missing:
        fail(f"no instance of {' '.join(missing)} in {arguments.def_file}")
    if counts["cell"] == 0:
        fail(f"no standard cell in {arguments.def_file}")
    say(f"placement of {counts['block']} blocks, {counts['macro']} SRAMs and {counts['cell']} standard cells")
    view = new_view(drawing)
    for name, (fill, frame) in PLACEMENT_STYLE.items():
        add_layer(view, layout.get_info(groups[name]), fill, frame)
    save(view, arguments.placement)

# Draw the supply straps of each metal, split by net
if arguments.supply:
    drawing = layout.create_cell("supply")
    nets = {}
    for number, metal in enumerate(METALS, start=1):
        for net in SUPPLY_COLOURS:
            nets[(metal, net)] = layout.layer(db.LayerInfo((300 if net == "VDD" else 400) + number, 0))
    counts = {}
    others = set()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.datatype != SPECIAL_DATATYPE or info.name not in METALS:
            continue
        for shape in top.shapes(layer).each():
            net = str(shape.property(1))
            if (info.name, net) not in nets:
                others.add(net)
                continue
            drawing.shapes(nets[(info.name, net)]).insert(shape)
            counts[(info.name, net)] = counts.get((info.name, net), 0) + 1
    if others:
        fail(f"special wiring of other nets than VDD and VSS: {' '.join(sorted(others))}")
    for net in SUPPLY_COLOURS:
        metals = [metal for metal in METALS if counts.get((metal, net))]
        if not metals:
            fail(f"no {net} straps in {arguments.def_file}")
        say(f"{net} straps on {' '.join(metals)}, {sum(counts.get((metal, net), 0) for metal in METALS)} shapes")

    # Mark the feed points of each bump as 4 um squares
    # M9 is then drawn as outlines, so that the bumps and the metal below show.
    feeds = {}
    if arguments.sources:
        sources = tomllib.loads(open(arguments.sources).read()).get("power", {}).get("sources", {})
        for net in SUPPLY_COLOURS:
            feeds[net] = layout.layer(db.LayerInfo(500 + len(feeds), 0))
            points = sources.get(net, [])
            if not points:
                fail(f"{arguments.sources} gives no feed points of {net}")
            half = round(2.0 / layout.dbu)
            for _, x, y in points:
                centre = db.Point(round(x / layout.dbu), round(y / layout.dbu))
                drawing.shapes(feeds[net]).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
            say(f"{net} feed points: {len(points)}")
    view = new_view(drawing)
    for number, metal in enumerate(METALS):
        for net, colours in SUPPLY_COLOURS.items():
            hollow = bool(feeds) and metal == METALS[-1]
            add_layer(view, layout.get_info(nets[(metal, net)]), colours[number], colours[number], hollow)
    for net, layer in feeds.items():
        add_layer(view, layout.get_info(layer), 0xffe040 if net == "VDD" else 0x20e0e0, 0x000000)
    save(view, arguments.supply)

say(f"done in {time.time() - started:.0f} s")
