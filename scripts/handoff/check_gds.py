#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, kit_lefs, read_lef, read_netlist  # noqa: E402

# The kit ships the register files and the window RAM as abstracts only.
EMPTY = re.compile(r"fakeregfile_\w+|fakeram_\w+")
PHYSICAL = re.compile(r"(FILLER\w*|DECAP\w*|TAPCELL\w*)_ASAP7_75t_\w+")
TOLERANCE = 0.001


def layer_map():
    """GDS layer of each LEF layer's labels and of the die area, from the kit's KLayout technology."""
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt")
    text = open(path).read()
    pairs = dict((name, (int(layer), int(datatype)))
                 for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", text))
    if "DIEAREA" not in pairs or "M1.LABEL" not in pairs:
        raise NetlistError(f"{path} has no layer map with DIEAREA and label layers")
    return pairs


def instance_counts(cell):
    counts = collections.Counter()
    for instance in cell.each_inst():
        counts[instance.cell.name] += instance.cell_inst.size()
    return counts


def die_box(layout, cell, die_layer):
    index = layout.find_layer(*die_layer)
    if index is None:
        return None
    box = db.DBox()
    for shape in cell.shapes(index).each():
        box += shape.dbbox()
    return None if box.empty() else box


def same(first, second):
    return abs(first - second) <= TOLERANCE


def main():
    parser = argparse.ArgumentParser(description="GDS cells, outline and pin labels against the LEF macros.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True, help="LEF of the level itself")
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--block-lef", action="append", default=[], help="LEF of a hardened block inside")
    args = parser.parse_args()

    errors = []
    try:
        macros = {}
        for path in kit_lefs() + args.block_lef:
            macros.update(read_lef(path))
        own = read_lef(args.lef).get(args.level)
        if own is None:
            raise NetlistError(f"{args.lef} has no macro {args.level}")
        layers = layer_map()
        module = read_netlist(args.netlist).get(args.level)
        if module is None:
            raise NetlistError(f"{args.netlist} has no module {args.level}")
        if not os.path.isfile(args.gds):
            raise NetlistError(f"{args.gds} not found")
        layout = db.Layout()
        layout.read(args.gds)
    except (NetlistError, OSError, RuntimeError, KeyError) as error:
        print(f"HANDOFF GDS FAIL: {error}")
        return 1

    # top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.level]:
        errors.append(f"top cells are {tops}, not {args.level} alone")
    top = layout.cell(args.level)
    if top is None:
        print(f"HANDOFF GDS FAIL: {args.gds} has no cell {args.level}")
        return 1
    width, height = own["size"]
    die = die_box(layout, top, layers["DIEAREA"])
    if die is None:
        errors.append(f"{args.level} has no die area shape")
    elif not (same(die.left, 0) and same(die.bottom, 0) and same(die.width(), width) and same(die.height(), height)):
        errors.append(f"die area of {args.level} is {die}, the LEF size {width} x {height}")
    if die and not top.dbbox().inside(die.enlarged(TOLERANCE, TOLERANCE)):
        errors.append(f"layout of {args.level} reaches beyond its die area: {top.dbbox()}")

    # cells against the LEF macros
    cells = 0
    for cell in layout.each_cell():
        if cell.name == args.level or cell.name.startswith("VIA_"):
            continue
        cells += 1
        macro = macros.get(cell.name)
        if macro is None:
            errors.append(f"cell {cell.name} is no LEF macro")
            continue
        if cell.is_empty():
            if not EMPTY.fullmatch(cell.name):
                errors.append(f"cell {cell.name} has no layout")
            continue
        if macro["class"] == "BLOCK":
            box = die_box(layout, cell, layers["DIEAREA"])
            block_width, block_height = macro["size"]
            if box is None or not (same(box.width(), block_width) and same(box.height(), block_height)):
                errors.append(f"die area of block {cell.name} is {box}, the LEF size {block_width} x {block_height}")

    # instances against the netlist
    placed = instance_counts(top)
    listed = collections.Counter(cell for cell, _ in module.instances.values())
    for master, count in sorted(listed.items()):
        if placed.get(master, 0) != count:
            errors.append(f"{master}: {count} in the netlist, {placed.get(master, 0)} in the GDS")
    for master, count in sorted(placed.items()):
        if master not in listed and not master.startswith("VIA_") and not PHYSICAL.fullmatch(master):
            errors.append(f"{master}: {count} in the GDS and none in the netlist")

    # pin labels
    label_layers = {name.split(".")[0]: pair for name, pair in layers.items() if name.endswith(".LABEL")}
    labels = collections.defaultdict(list)
    for name, pair in label_layers.items():
        index = layout.find_layer(*pair)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            point = shape.dtext.trans.disp
            labels[shape.text_string].append((name, point.x, point.y))
    for pin, data in sorted(own["pins"].items()):
        found = labels.get(pin, [])
        if not found:
            errors.append(f"pin {pin} of the LEF has no label in the GDS")
            continue
        for layer, x, y in found:
            inside = any(rect_layer == layer and rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE and
                         rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE
                         for rect_layer, *rect in data["rects"])
            if not inside:
                errors.append(f"label {pin} on {layer} at ({x:.3f}, {y:.3f}) is outside the LEF pin")
    for name in sorted(set(labels) - set(own["pins"])):
        errors.append(f"label {name} in the GDS is no pin of the LEF")

    print(f"{args.level}: {cells} cells besides vias, {sum(placed.values())} instances, "
          f"{len(own['pins'])} LEF pins, die {width} x {height} um")
    if errors:
        for error in errors:
            print(f"error: {error}")
        print(f"HANDOFF GDS FAIL ({args.level}): {len(errors)} errors")
        return 1
    print(f"HANDOFF GDS PASS ({args.level})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
