#!/usr/bin/env python3
import argparse
import bisect
import collections
import glob
import os
import re
import subprocess
import sys
import tempfile

# OpenROAD's analyze_power_grid -em_outfile header, in amperes. Any other header fails, because a
# renamed or added column would otherwise be read as the wrong figure.
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

BUCKET_UM = 5.0
VIA_REACH_UM = 5.0

# The CSV has no widths, so the supply shapes are read back from the database: special wires, the
# metal of every via, and the supply pins of cells and macros.
DUMP_TCL = r"""
read_db $::env(AMC_CHECK_DB)
set block [ord::get_db_block]
set out [open $::env(AMC_SHAPES) w]
puts $out "UNITS [$block getDbUnitsPerMicron]"
foreach name $::env(AMC_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $out "MISSING $name"
    continue
  }
  puts $out "NET $name"
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out "W [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      set cuts [dict create]
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          dict lappend cuts [$layer getName] [list [$shape getDX] [$shape getDY]]
        } else {
          puts $out "W [$layer getName] [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]"
        }
      }
      dict for {layer sizes} $cuts {
        lassign [lindex $sizes 0] dx dy
        puts $out "V $layer [llength $sizes] $dx $dy [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      puts $out "W [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
    }
  }
}
close $out
"""


class CheckError(Exception):
    pass


# TECHNOLOGY LEF
BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "ARRAY"}
SECTIONS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"}


def read_limits(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CheckError(f"technology LEF {path} does not read: {error}")
    try:
        return parse_limits(path, text)
    except (ValueError, IndexError) as error:
        raise CheckError(f"technology LEF {path} does not parse: {error}")


def parse_limits(path, text):
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', re.sub(r"#[^\n]*", "", text))

    order = []
    kinds = {}
    limits = {}
    index = 0

    def statement():
        nonlocal index
        words = []
        while index < len(tokens) and tokens[index] != ";":
            words.append(tokens[index])
            index += 1
        index += 1
        return words

    while index < len(tokens):
        word = tokens[index].upper()
        if word in SECTIONS:
            while index < len(tokens) and [token.upper() for token in tokens[index:index + 2]] != ["END", word]:
                index += 1
            index += 2
            continue
        if word not in BLOCKS:
            statement()
            continue
        name = tokens[index + 1]
        index += 2
        if word != "LAYER":
            while index < len(tokens) and tokens[index:index + 2] != ["END", name]:
                index += 1
            index += 2
            continue

        order.append(name)
        table = None
        while index < len(tokens) and tokens[index:index + 2] != ["END", name]:
            words = statement()
            if not words:
                continue
            if words[0] == "TYPE":
                kinds[name] = words[1]
            elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                values = words[2:]
                if len(values) == 1:
                    limits[name] = ("value", [], [float(values[0])])
                elif values and values[0] in ("WIDTH", "CUTAREA"):
                    table = (values[0], [float(value) for value in values[1:]])
                else:
                    raise CheckError(f"{path}: {name}: DCCURRENTDENSITY AVERAGE {' '.join(values)} is not understood")
            elif words[0] == "TABLEENTRIES" and table:
                entries = [float(value) for value in words[1:]]
                if len(entries) != len(table[1]):
                    raise CheckError(f"{path}: {name}: DCCURRENTDENSITY has {len(table[1])} keys and {len(entries)} entries")
                limits[name] = (table[0], table[1], entries)
                table = None
            elif words[0] == "DCCURRENTDENSITY":
                raise CheckError(f"{path}: {name}: {' '.join(words)} is not understood")
        if table:
            raise CheckError(f"{path}: {name}: DCCURRENTDENSITY table has no TABLEENTRIES")
        index += 2

    if not limits:
        raise CheckError(f"{path} holds no DCCURRENTDENSITY")
    routing = [name for name in order if kinds.get(name) == "ROUTING"]
    cuts = {}
    for lower, upper in zip(routing, routing[1:]):
        between = [name for name in order[order.index(lower) + 1:order.index(upper)] if kinds.get(name) == "CUT"]
        if len(between) == 1:
            cuts[(lower, upper)] = between[0]
    return order, kinds, limits, cuts


def table_value(keys, entries, key):
    index = bisect.bisect_right(keys, key) - 1
    return entries[max(index, 0)]


# Routing layers are limited in mA per um of width. The LEF reference gives cut layers in mA per
# um2, but a single value on a cut layer is read here as mA per cut, because that is how the kit's
# figures fit: per area, a Via1 cut would carry 14 uA, a tenth of a minimum Metal1 wire's limit. A
# CUTAREA table is taken per um2 and scaled by the cut's area.
def limit_of(limits, layer, width_um=None, cut_area_um2=None):
    form, keys, entries = limits[layer]
    if form == "value":
        return entries[0]
    if form == "WIDTH":
        return table_value(keys, entries, width_um)
    return table_value(keys, entries, cut_area_um2) * cut_area_um2


# DATABASE SHAPES
class Shapes:
    def __init__(self, units):
        self.units = units
        self.step = int(BUCKET_UM * units)
        self.buckets = collections.defaultdict(list)

    def add(self, key, item, box):
        xlo, ylo, xhi, yhi = box
        for bx in range(xlo // self.step, xhi // self.step + 1):
            for by in range(ylo // self.step, yhi // self.step + 1):
                self.buckets[(key, bx, by)].append(item)

    def near(self, key, points, reach):
        xlo = min(x for x, y in points) - reach
        xhi = max(x for x, y in points) + reach
        ylo = min(y for x, y in points) - reach
        yhi = max(y for x, y in points) + reach
        found = set()
        for bx in range(xlo // self.step, xhi // self.step + 1):
            for by in range(ylo // self.step, yhi // self.step + 1):
                found.update(self.buckets.get((key, bx, by), ()))
        return found

    def at(self, key, x, y):
        found = []
        for item in self.buckets.get((key, x // self.step, y // self.step), ()):
            xlo, ylo, xhi, yhi = item[-4:]
            if xlo <= x <= xhi and ylo <= y <= yhi:
                found.append(item)
        return found


def read_shapes(database, nets):
    if not os.path.isfile(database):
        raise CheckError(f"database {database} does not exist")
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "shapes.tcl")
        dump = os.path.join(folder, "shapes.txt")
        with open(script, "w") as stream:
            stream.write(DUMP_TCL)
        environment = dict(os.environ, AMC_CHECK_DB=database, AMC_SHAPES=dump, AMC_NETS=" ".join(nets))
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                                    env=environment, capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CheckError(f"openroad did not read the supply shapes: {error}")
        if result.returncode or not os.path.isfile(dump):
            raise CheckError(f"openroad did not read the supply shapes:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        with open(dump) as stream:
            lines = stream.read().split("\n")

    units = int(lines[0].split()[1])
    wires = {}
    vias = {}
    net = None
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if words[0] == "MISSING":
            raise CheckError(f"net {words[1]} is not in {database}")
        if words[0] == "NET":
            net = words[1]
            wires[net] = Shapes(units)
            vias[net] = Shapes(units)
        elif words[0] == "W":
            box = tuple(int(value) for value in words[2:6])
            wires[net].add(words[1], box, box)
        elif words[0] == "V":
            cuts, dx, dy = (int(value) for value in words[2:5])
            box = tuple(int(value) for value in words[5:9])
            vias[net].add(words[1], (cuts, dx, dy) + box, box)
    return units, wires, vias


# CURRENTS
def read_rows(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise CheckError(f"{path} does not read: {error}")
    if not lines:
        raise CheckError(f"{path} is empty")
    header = [column.strip() for column in lines[0].split(",")]
    if header != HEADER:
        unknown = [column for column in header if column not in HEADER]
        missing = [column for column in HEADER if column not in header]
        raise CheckError(f"{path}: header {header} is not the expected one"
                         f" (unknown {unknown}, missing {missing})")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = [field.strip() for field in line.split(",")]
        if len(fields) != len(HEADER):
            raise CheckError(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}")
        try:
            rows.append((fields[0], float(fields[1]), float(fields[2]),
                         fields[3], float(fields[4]), float(fields[5]), abs(float(fields[6]))))
        except ValueError:
            raise CheckError(f"{path}:{number}: {line} does not parse")
    if not rows:
        raise CheckError(f"{path} holds a header and no segment")
    return rows


def distance(box, point):
    xlo, ylo, xhi, yhi = box
    x, y = point
    return max(xlo - x, 0, x - xhi) + max(ylo - y, 0, y - yhi)


class Worst:
    def __init__(self, unit):
        self.unit = unit
        self.items = 0
        self.over = 0
        self.ratio = -1.0
        self.density = 0.0
        self.limit = 0.0
        self.where = ""

    def add(self, density, limit, where):
        self.items += 1
        ratio = density / limit
        if ratio > 1.0:
            self.over += 1
        if ratio > self.ratio:
            self.ratio, self.density, self.limit, self.where = ratio, density, limit, where


def judge(net, rows, wires, vias, units, kinds, limits, cuts, results, problems):
    def dbu(value):
        return int(round(value * units))

    via_current = collections.defaultdict(float)
    via_place = {}
    unmatched = collections.Counter()
    narrowed = collections.Counter()
    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        for layer in (layer0, layer1):
            if layer not in kinds:
                raise CheckError(f"{net}: layer {layer} is not in the technology LEF")
        milliamperes = amperes * 1000.0
        points = [(dbu(x0), dbu(y0)), (dbu(x1), dbu(y1))]

        if layer0 == layer1:
            if layer0 not in limits:
                raise CheckError(f"{net}: {layer0} has no DCCURRENTDENSITY in the technology LEF")
            first = wires[net].at(layer0, *points[0])
            second = wires[net].at(layer0, *points[1])
            both = [box for box in first if box in second]
            horizontal = points[0][1] == points[1][1]
            vertical = points[0][0] == points[1][0]
            if both and (horizontal or vertical):
                # Overlapping shapes are one piece of metal, at least as wide as the widest of them.
                widths = [max((box[3] - box[1]) if horizontal else (box[2] - box[0]) for box in both)]
            else:
                # A diagonal segment joins a rail to a pin's own node inside a cell. It is held to the
                # narrowest shape at either end, which is the pin's finger.
                ends = both or first + second
                widths = [min(box[2] - box[0], box[3] - box[1]) for box in ends]
                if ends:
                    narrowed[layer0] += 1
            if not widths:
                unmatched[layer0] += 1
                continue
            width_um = min(widths) / units
            limit = limit_of(limits, layer0, width_um=width_um)
            results.setdefault((layer0, "wire"), Worst("mA/um")).add(
                milliamperes / width_um, limit, f"{net} {x0:.3f},{y0:.3f} to {x1:.3f},{y1:.3f} width {width_um:.3f}")
            continue

        if (layer1, layer0) in cuts:
            points.reverse()
        cut = cuts.get((layer0, layer1)) or cuts.get((layer1, layer0))
        if cut is None:
            raise CheckError(f"{net}: no single cut layer joins {layer0} and {layer1}")
        if cut not in limits:
            raise CheckError(f"{net}: {cut} has no DCCURRENTDENSITY in the technology LEF")
        # The solver joins a via to the nearest node on each layer, which can lie a few um outside
        # the via, so the via is the one of that cut layer nearest to both nodes.
        reach = int(VIA_REACH_UM * units)
        found = sorted((max(distance(box[-4:], point) for point in points), box)
                       for box in vias[net].near(cut, points, reach))
        if not found or found[0][0] > reach:
            unmatched[cut] += 1
            continue
        via = (cut,) + found[0][1]
        via_current[via] += milliamperes
        via_place[via] = f"{net} {points[1][0] / units:.3f},{points[1][1] / units:.3f}"

    # Several segments can end on one via, so a via's current is their sum, shared by its cuts.
    for via, milliamperes in via_current.items():
        cut, count, dx, dy = via[:4]
        where = via_place[via]
        limit = limit_of(limits, cut, cut_area_um2=dx * dy / units ** 2)
        results.setdefault((cut, "via"), Worst("mA/cut")).add(milliamperes / count, limit, f"{where} {count} cuts")

    for layer, count in sorted(unmatched.items()):
        problems.append(f"{net}: {count} segments on {layer} match no shape in the database")
    for layer, count in sorted(narrowed.items()):
        print(f"{net}: {count} pin segments on {layer} held to the narrowest shape at their ends")


def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply grid against the technology LEF")
    parser.add_argument("signoff_out", help="sign-off output folder that holds ir/NET.current.csv")
    parser.add_argument("database", help="the database that the sign-off run read")
    parser.add_argument("--lef", help="technology LEF (default: the platform's)")
    arguments = parser.parse_args()

    problems = []
    try:
        lef = arguments.lef
        if lef is None:
            if "FLOW_HOME" not in os.environ:
                raise CheckError("FLOW_HOME is not set, so the platform's technology LEF is not found")
            lef = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
        order, kinds, limits, cuts = read_limits(lef)
        print(f"limits from {lef}")

        folder = os.path.join(arguments.signoff_out, "ir")
        if not os.path.isdir(folder):
            raise CheckError(f"{folder} does not exist")
        files = sorted(glob.glob(os.path.join(folder, "*.current.csv")))
        if not files:
            raise CheckError(f"{folder} holds no NET.current.csv")
        nets = [os.path.basename(path)[:-len(".current.csv")] for path in files]
        currents = {net: read_rows(path) for net, path in zip(nets, files)}

        units, wires, vias = read_shapes(arguments.database, nets)
        results = {}
        for net in nets:
            print(f"{net}: {len(currents[net])} segments")
            judge(net, currents[net], wires, vias, units, kinds, limits, cuts, results, problems)
    except CheckError as error:
        print(f"FAIL: {error}")
        print("check_current: 1 failures")
        sys.exit(1)

    print(f"{'layer':<10} {'items':>8} {'worst':>10} {'limit':>8} {'unit':<7} {'use':>7} {'over':>6}  worst at")
    for (layer, kind), worst in sorted(results.items(), key=lambda item: order.index(item[0][0])):
        print(f"{layer:<10} {worst.items:>8} {worst.density:>10.4f} {worst.limit:>8.3f} {worst.unit:<7} "
              f"{100 * worst.ratio:>6.1f}% {worst.over:>6}  {worst.where}")
        if worst.over:
            problems.append(f"{worst.over} {kind}s on {layer} are over their limit, worst {worst.density:.4f} "
                            f"{worst.unit} against {worst.limit} at {worst.where}")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print(f"check_current: {len(problems)} failures")
        sys.exit(1)
    print("check_current: passed")


if __name__ == "__main__":
    main()
