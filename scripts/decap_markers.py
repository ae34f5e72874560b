import argparse
import collections
import glob
import os
import sys

import klayout.db as kdb
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("run_dir", help="run folder of the kit's run_drc.py")
parser.add_argument("boundaries", nargs="?", help="boundaries.txt of decap_pairs.tcl")
parser.add_argument("--row-height", type=float, default=3.78)
parser.add_argument("--reach", type=float, default=0.3, help="distance of a marker from a boundary (um)")
parser.add_argument("--pairs", action="store_true", help="list every cell pair with markers")
parser.add_argument("--inside", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                    help="count only markers inside this box (um), away from the edges of a clipped window")
args = parser.parse_args()

# BOUNDARIES
# One line per abutment: x and row y in um, the spacer of the group, left master and orientation,
# right master and orientation.
rows = collections.defaultdict(list)
with open(args.boundaries or os.devnull) as stream:
    for line in stream:
        x, y, spacer, left, left_orient, right, right_orient = line.split()
        subject = right if left == spacer else left
        rows[round(float(y), 3)].append((float(x), spacer, subject, f"{left} {left_orient} | {right} {right_orient}"))

# MARKERS
# The merged database of the run, or each table's database where the run did not merge them.
paths = glob.glob(os.path.join(args.run_dir, "*_full.lyrdb"))
if not paths:
    paths = glob.glob(os.path.join(args.run_dir, "*.lyrdb"))
if not paths:
    sys.exit(f"decap_markers: no DRC result database in {args.run_dir}")

inside = kdb.DBox(*args.inside) if args.inside else None
outside = 0
rules = collections.Counter()
pairs = collections.Counter()
spacers = collections.defaultdict(set)
descriptions = {}
unplaced = collections.Counter()
for path in paths:
    database = rdb.ReportDatabase()
    database.load(path)
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        rule = category.name()
        box = kdb.DBox()
        for value in item.each_value():
            for kind, get in (("is_box", "box"), ("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"),
                              ("is_edge", "edge"), ("is_path", "path")):
                if getattr(value, kind)():
                    box += getattr(value, get)().bbox()
        if inside is not None and not (inside.contains(box.p1) and inside.contains(box.p2)):
            outside += 1
            continue
        descriptions[rule] = category.description
        rules[rule] += 1
        found = None
        for y in rows:
            if box.bottom < y + args.row_height and box.top > y:
                for x, spacer, subject, pair in rows[y]:
                    if box.left - args.reach <= x <= box.right + args.reach:
                        found = pair
                        spacers[(rule, spacer)].add(subject)
                        break
            if found:
                break
        if found:
            pairs[(rule, found)] += 1
        else:
            unplaced[rule] += 1

total = sum(rules.values())
print(f"decap_markers: {total} markers in {len(paths)} result databases"
      + (f", {outside} more outside the box" if inside is not None else ""))
for rule, count in sorted(rules.items()):
    print(f"  {rule}: {count} ({descriptions[rule]})")
for (rule, spacer), subjects in sorted(spacers.items()):
    print(f"  {rule} beside {spacer}: {len(subjects)} masters ({' '.join(sorted(subjects)[:8])}"
          f"{' ...' if len(subjects) > 8 else ''})")
if args.pairs or len(pairs) <= 40:
    for (rule, pair), count in sorted(pairs.items()):
        print(f"  {rule} at {pair}: {count}")
if args.boundaries:
    for rule, count in sorted(unplaced.items()):
        print(f"  {rule} away from any spacer boundary: {count}")
