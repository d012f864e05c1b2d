"""Stream a routed DEF to GDS with the ASAP7 cell layouts merged in."""

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("definition", help="routed DEF")
parser.add_argument("output", help="GDS to write")
parser.add_argument("--top", required=True, help="top cell name")
parser.add_argument("--lef", action="append", default=[], help="macro or block LEF")
parser.add_argument("--gds", action="append", default=[], help="macro or block GDS")
parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The technology names its LEF relative to the DEF's folder, and a DEF read
# from anywhere else would lose every via without an error. All LEFs are
# given here by absolute path instead.
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += [os.path.abspath(lef) for lef in args.lef]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.definition, options)
top_index = layout.cell(args.top).cell_index()

# cell abstracts out, layouts in
# An emptied abstract is marked as a ghost cell, which a GDS fills. A cell
# that one file has filled keeps that layout, so a block's copies of the
# library cells and of vias with the same name are not added twice.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for name in cell_gds + [os.path.abspath(path) for path in args.gds]:
    layout.read(name, gds_options)
for cell in layout.each_cell():
    cell.ghost_cell = False

result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(args.top)
top.copy_tree(layout.cell(args.top))

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in result.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"empty cell {cell.name} kept as a black box")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != args.top and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(f"{errors} cells without layout, no GDS written")
# no time stamps, so that an unchanged layout gives the same GDS
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(args.output, save_options)
print(f"wrote {args.output}: {sum(1 for _ in result.each_cell())} cells")
