#!/usr/bin/env python3
import argparse
import json
import re
import sys

import klayout.db as db

# Rule 3 of the manufacturability rules: Metal5 track k lies at k * pitch from the die origin, and
# every track with k mod 4 = 3 is kept for the chip.
RESERVED_LAYER = "Metal5"
RESERVED_EVERY = 4
RESERVED_INDEX = 3
COVERED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"


def read_gds_map(path):
    layers = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 4 and "NET" in fields[1].split(","):
                layers[fields[0]] = (int(fields[2]), int(fields[3]))
    return layers


def read_pins(text, dbu):
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                box = [round(float(value) * dbu) for value in words[1:5]]
                pins.append((match.group(1), layer, db.Box(*box)))
    return pins


def reserved_tracks(die, layer):
    pitch = layer["pitch"]
    first = -(-die.bottom // pitch)
    last = die.top // pitch
    return [track * pitch for track in range(first, last + 1) if track % RESERVED_EVERY == RESERVED_INDEX]


def microns(value, dbu):
    return f"{value / dbu:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.layout) as stream:
        facts = json.load(stream)
    with open(args.abstract) as stream:
        abstract = stream.read()
    dbu = facts["dbu"]
    die = db.Box(*facts["die"])
    layers = {layer["name"]: layer for layer in facts["layers"]}
    gds_layers = read_gds_map(facts["gds_map"])
    pins = read_pins(abstract, dbu)
    if not pins:
        sys.exit(f"no pins in {args.abstract}")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if round(layout.dbu * dbu) != 1:
        sys.exit(f"GDS unit {layout.dbu} um does not match the database's {1 / dbu} um")
    if top.bbox() != die:
        sys.exit(f"GDS extent {top.bbox()} differs from the die {die}")

    # Routed shapes carry their net name as a property, which would keep them from merging.
    def metal(name, window=None):
        index = layout.layer(*gds_layers[name])
        if window is None:
            region = db.Region(top.begin_shapes_rec(index))
        else:
            region = db.Region(top.begin_shapes_rec_touching(index, window))
        region.remove_properties()
        return region

    obstructions = {}

    # COVER AND PIN OPENINGS
    # A signal pin is opened by its layer's spacing on every side, less any metal of another net,
    # so that a chip wire can land on the pin and still keep its spacing to the obstruction.
    for name in COVERED_LAYERS:
        spacing = layers[name]["spacing"]
        cover = db.Region(die)
        for pin_name, layer, box in pins:
            if layer != name:
                continue
            opening = db.Region(box.enlarged(spacing, spacing)) & db.Region(die)
            nearby = metal(name, box.enlarged(2 * spacing, 2 * spacing))
            opening -= nearby.not_interacting(db.Region(box))
            cover -= opening
        obstructions[name] = cover

    # RESERVED TRACKS
    # Each reserved track is opened for a minimum-width chip wire and its spacing on both sides.
    # Block metal inside that band stays obstructed, so a trimmed band shows a rule 3 violation.
    reserved = layers[RESERVED_LAYER]
    reach = reserved["width"] // 2 + reserved["spacing"]
    tracks = reserved_tracks(die, reserved)
    bands = db.Region()
    for y in tracks:
        bands.insert(db.Box(die.left, y - reach, die.right, y + reach))
    bands &= db.Region(die)
    openings = bands - metal(RESERVED_LAYER)
    trimmed = (bands - openings).merged()
    obstructions[RESERVED_LAYER] -= openings
    print(f"{len(tracks)} reserved {RESERVED_LAYER} tracks opened {microns(2 * reach, dbu)} um wide, "
          f"{trimmed.count()} pieces of block metal inside the bands")
    for polygon in list(trimmed.each())[:10]:
        print(f"  block metal in a reserved band: {polygon.bbox().to_dtype(1 / dbu)}")

    # SUPPLY LAYER
    # The supply straps are the pins. Any other metal on the layer is obstructed as drawn.
    straps = db.Region([box for _, layer, box in pins if layer == SUPPLY_LAYER])
    obstructions[SUPPLY_LAYER] = metal(SUPPLY_LAYER) - straps

    # OUTPUT
    lines = ["  OBS"]
    for name in COVERED_LAYERS + [SUPPLY_LAYER]:
        region = obstructions[name].merged()
        if region.is_empty():
            continue
        lines.append(f"    LAYER {name} ;")
        pieces = region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
        for piece in sorted(pieces.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left)):
            if not piece.is_box():
                sys.exit(f"{name} obstruction piece {piece} is not a rectangle")
            box = piece.bbox()
            corners = " ".join(microns(value, dbu) for value in (box.left, box.bottom, box.right, box.top))
            lines.append(f"      RECT {corners} ;")
    lines.append("  END")

    head = abstract.split("\n  OBS\n")[0]
    if head == abstract or not head.lstrip().startswith("VERSION"):
        sys.exit(f"{args.abstract} has no obstruction section to replace")
    with open(args.out, "w") as stream:
        stream.write(head + "\n" + "\n".join(lines) + "\nEND amc\nEND LIBRARY\n")


if __name__ == "__main__":
    main()
