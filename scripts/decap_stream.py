import argparse
import os
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                    help="clip to this box (um)")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# DEF WITH LEF VIEWS
# The reader settings are the platform's, as the flow's own GDS step uses them.
technology = kdb.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
layout = kdb.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"decap_stream: no cell {args.top} in {args.def_file}")

# CELL GDS
# The LEF views are emptied and the kit's GDS fills them by name. Vias written by the DEF reader
# keep their geometry.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)
empty = [cell.name for cell in top.each_child_cell() if layout.cell(cell).is_empty()]
if empty:
    sys.exit(f"decap_stream: no GDS for {', '.join(sorted(empty))}")

output = kdb.Layout()
output.dbu = layout.dbu
if args.window:
    box = kdb.DBox(*args.window).to_itype(layout.dbu)
    clipped = layout.clip(top.cell_index(), box)
    output.create_cell(args.top).copy_tree(layout.cell(clipped))
else:
    output.create_cell(args.top).copy_tree(top)
output.write(args.out)
print(f"decap_stream: {args.out}, {sum(1 for _ in output.each_cell())} cells")
