# ----------------------------------------------------------------------------
# gds.py
# Final DEF merged with the cell layouts into GDS
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("design")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--platform", required=True)
parser.add_argument("--lef", nargs="*", default=[], help="LEF files beyond the platform's")
parser.add_argument("--gds", nargs="*", default=[], help="GDS files beyond the platform's")
args = parser.parse_args()

platform = args.platform

# The memories are abstract models with no layout, so their cells stay
# empty, as in a stock block.
ALLOW_EMPTY = re.compile(r"fake(ram|regfile)_\w+")

# ============================================================================
# Technology
# ============================================================================

# LEF paths are given in full. The platform's .lyt counts them from the DEF's
# folder, and a DEF read from elsewhere then loses its vias with a warning.
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "fake*.lef")))
lef_files += [os.path.abspath(path) for path in args.lef]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# ============================================================================
# DEF and cell layouts
# ============================================================================

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.design)
if top is None:
    sys.exit(f"gds.py: {args.def_file} has no cell {args.design}")

vias = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        vias += 1
        continue
    cell.clear()
if vias == 0:
    sys.exit("gds.py: the DEF gave no via cells, so the LEF files were not read")

gds_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
gds_files += [os.path.abspath(path) for path in args.gds]
for path in gds_files:
    layout.read(path)

# ============================================================================
# Top cell alone
# ============================================================================

final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(args.design)
final_top.copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.cell_index() == final_top.cell_index():
        continue
    if cell.is_empty():
        if ALLOW_EMPTY.fullmatch(cell.name):
            print(f"gds.py: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"gds.py: error: {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"gds.py: error: orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(f"gds.py: {errors} errors, no GDS written")

# The records' times are written as zero, so that the same geometry gives
# the same bytes, and a partition's GDS that its own sign-off judged is not
# made new by a run that only redoes the file.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
final.write(args.gds_file, save)
print(f"gds.py: {args.gds_file} written, {vias} via cells, {final.cells()} cells")
