#!/usr/bin/env python3
import argparse
import filecmp
import glob
import os
import re
import subprocess
import sys

import klayout.db as db

# Liberty arcs must agree with the block's own timing to 20 ps or 5%, whichever is larger.
TOLERANCE_NS = 0.020
TOLERANCE_SHARE = 0.05

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
COVERED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
RESERVED_LAYER = "Metal5"
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"

# Only SDC commands may appear in a hand-off SDC, and no Tcl variable.
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "group_path", "set_case_analysis", "set_clock_gating_check",
    "set_clock_groups", "set_clock_latency", "set_clock_transition", "set_clock_uncertainty",
    "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_input_delay",
    "set_input_transition", "set_load", "set_max_capacitance", "set_max_delay", "set_max_fanout",
    "set_max_transition", "set_min_delay", "set_multicycle_path", "set_output_delay",
    "set_propagated_clock", "set_sense", "set_timing_derate", "current_design", "set_units",
}
QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "all_clocks",
           "all_inputs", "all_outputs", "all_registers", "concat", "list"}

failures = []


def fail(message):
    print(f"FAIL: {message}")
    failures.append(message)


def note(message):
    print(f"note: {message}")


# SESSIONS
def run_session(args, step, out, tool="openroad", **env):
    environment = dict(os.environ, AMC_CHECK_STEP=step, AMC_CHECK_OUT=out, AMC_VARS=args.vars,
                       AMC_CHECK_DB=args.db, **env)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
    command = [tool, "-exit", "-no_init", "-no_splash", "-threads", str(args.threads), script]
    log = out + ".log"
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=os.environ.get("FLOW_HOME", "/"), env=environment,
                                stdout=stream, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    with open(log) as stream:
        text = stream.read()
    if result.returncode != 0 or not os.path.isfile(out):
        fail(f"{tool} session '{step}' failed (exit {result.returncode}), see {log}")
        return None
    return text


def read_layout(path):
    facts = {"pins": {}, "layers": {}, "obstructions": [], "masters": {}}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[0] in ("die", "core"):
                facts[words[0]] = db.Box(*map(int, words[1:5]))
            elif words[0] == "dbu":
                facts["dbu"] = int(words[1])
            elif words[0] == "layer":
                facts["layers"][words[1]] = {"width": int(words[2]), "spacing": int(words[3]),
                                             "pitch": int(words[4])}
            elif words[0] == "pin":
                pin = facts["pins"].setdefault(words[1], {"use": words[2], "direction": words[3], "shapes": []})
                pin["shapes"].append((words[4], db.Box(*map(int, words[5:9]))))
            elif words[0] == "obstruction":
                facts["obstructions"].append((words[1], db.Box(*map(int, words[2:6]))))
            elif words[0] == "master":
                facts["masters"][words[1]] = (int(words[2]), int(words[3]))
    return facts


# LEF
def read_lef(path, dbu):
    with open(path) as stream:
        text = stream.read()
    lef = {"pins": {}, "obs": {}}
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    lef["size"] = (round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu)) if size else None
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        pin = {"use": None, "direction": None, "shapes": []}
        layer = None
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("USE", "DIRECTION"):
                pin[words[0].lower()] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pin["shapes"].append((layer, db.Box(*[round(float(value) * dbu) for value in words[1:5]])))
            elif words[0] not in ("PORT", "END", "SHAPE"):
                fail(f"LEF pin {match.group(1)}: unread line '{line.strip()}'")
        lef["pins"][match.group(1)] = pin
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obs:
        fail(f"{path} has no OBS section")
        return lef
    layer = None
    for line in obs.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            lef["obs"].setdefault(layer, db.Region())
        elif words[:1] == ["RECT"]:
            lef["obs"][layer].insert(db.Box(*[round(float(value) * dbu) for value in words[1:5]]))
        elif words:
            fail(f"LEF obstruction: unread line '{line.strip()}'")
    return lef


def gds_layers(map_path, purpose):
    layers = {}
    with open(map_path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 4 and purpose in fields[1].split(","):
                layers.setdefault(fields[0], []).append((int(fields[2]), int(fields[3])))
    return layers


def um(box, dbu):
    return f"({box.left / dbu:g}, {box.bottom / dbu:g})-({box.right / dbu:g}, {box.top / dbu:g})"


def check_lef(path, facts, layout, top, drawing):
    dbu = facts["dbu"]
    die = facts["die"]
    lef = read_lef(path, dbu)
    if lef["size"] != (die.width(), die.height()):
        fail(f"LEF SIZE {lef['size']} differs from the die {die.width()} x {die.height()}")

    # PINS
    for name in sorted(set(facts["pins"]) | set(lef["pins"])):
        if name not in lef["pins"]:
            fail(f"pin {name} of the database is missing from the LEF")
            continue
        if name not in facts["pins"]:
            fail(f"LEF pin {name} is no block terminal")
            continue
        ours, theirs = lef["pins"][name], facts["pins"][name]
        key = lambda shape: (shape[0], shape[1].left, shape[1].bottom, shape[1].right, shape[1].top)
        if sorted(map(key, ours["shapes"])) != sorted(map(key, theirs["shapes"])):
            moved = [f"{layer} {um(box, dbu)}" for layer, box in ours["shapes"] if key((layer, box)) not in
                     set(map(key, theirs["shapes"]))]
            fail(f"pin {name}: LEF shapes differ from the database ({', '.join(moved[:3]) or 'shapes missing'})")
        if theirs["use"] in ("POWER", "GROUND"):
            if ours["use"] != theirs["use"]:
                fail(f"supply pin {name} has USE {ours['use']}, expected {theirs['use']}")
            if {layer for layer, _ in ours["shapes"]} != {SUPPLY_LAYER}:
                fail(f"supply pin {name} is not on {SUPPLY_LAYER} alone")
        else:
            if ours["direction"] != theirs["direction"]:
                fail(f"pin {name} has DIRECTION {ours['direction']}, expected {theirs['direction']}")
            for layer, box in ours["shapes"]:
                if not (box.left == die.left or box.right == die.right or box.bottom == die.bottom
                        or box.top == die.top):
                    fail(f"pin {name} on {layer} {um(box, dbu)} does not reach the die edge")
    supplies = [name for name, pin in facts["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    if sorted(supplies) != ["VDD", "VSS"]:
        fail(f"supply terminals are {supplies}, expected VDD and VSS")

    # Metal1 and Metal2 hold millions of cell shapes, so shapes are read only where they matter.
    def metal(name, window=None):
        region = db.Region()
        for layer, datatype in drawing[name]:
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            if window is None:
                region.insert(top.begin_shapes_rec(index))
            else:
                for polygon in window.each():
                    region.insert(top.begin_shapes_rec_touching(index, polygon.bbox()))
        # Routed shapes carry their net name as a property, which would keep them from merging.
        region.remove_properties()
        return region.merged()

    # COVER
    # Outside the pin openings and the reserved bands, Metal1 to Metal5 must be obstructed, and no
    # block metal may lie in an opening unless it touches that opening's pin.
    reserved = facts["layers"][RESERVED_LAYER]
    reserved_y = sorted({(box.bottom + box.top) // 2 for layer, box in facts["obstructions"]
                         if layer == RESERVED_LAYER})
    pitch = reserved["pitch"]
    expected = [track * pitch for track in range(-(-die.bottom // pitch), die.top // pitch + 1) if track % 4 == 3]
    if reserved_y != expected:
        fail(f"the database reserves {len(reserved_y)} {RESERVED_LAYER} tracks, rule 3 gives {len(expected)}")
    reach = reserved["width"] // 2 + reserved["spacing"]
    bands = db.Region([db.Box(die.left, y - reach, die.right, y + reach) for y in expected]) & db.Region(die)
    tracks = db.Region([db.Box(die.left, y - reserved["width"] // 2, die.right, y + reserved["width"] // 2)
                        for y in expected])
    for name in COVERED_LAYERS:
        obs = lef["obs"].get(name, db.Region())
        if obs.is_empty():
            fail(f"the LEF has no {name} obstruction")
            continue
        spacing = facts["layers"][name]["spacing"]
        pins = db.Region([box for pin in facts["pins"].values() for layer, box in pin["shapes"] if layer == name])
        allowed = pins.sized(spacing)
        if name == RESERVED_LAYER:
            allowed += bands
        uncovered = db.Region(die) - obs
        for polygon in list((uncovered - allowed).each())[:5]:
            fail(f"{name} is not obstructed at {um(polygon.bbox(), dbu)}")
        nearby = metal(name, uncovered)
        exposed = (nearby.not_interacting(pins) if not pins.is_empty() else nearby) & uncovered
        for polygon in list(exposed.each())[:5]:
            fail(f"{name} block metal at {um(polygon.bbox(), dbu)} lies outside the obstruction")
        if name == RESERVED_LAYER:
            blocked = obs & tracks
            for polygon in list(blocked.each())[:5]:
                fail(f"reserved {name} track obstructed at {um(polygon.bbox(), dbu)}")
            needless = (obs & bands) - nearby
            for polygon in list(needless.each())[:5]:
                fail(f"{name} obstruction in a reserved band without block metal at {um(polygon.bbox(), dbu)}")
            open_share = (bands - obs).area() / bands.area()
            print(f"LEF: {len(expected)} reserved {name} tracks, {open_share:.1%} of their bands "
                  f"(track and {spacing / dbu:g} um on each side) open")

    # UPPER LAYERS
    if CHIP_LAYER in lef["obs"] and not lef["obs"][CHIP_LAYER].is_empty():
        fail(f"the LEF obstructs {CHIP_LAYER}")
    if not metal(CHIP_LAYER).is_empty():
        fail(f"the layout has {CHIP_LAYER} shapes")
    straps = db.Region([box for pin in facts["pins"].values() for layer, box in pin["shapes"]
                        if layer == SUPPLY_LAYER])
    hidden = metal(SUPPLY_LAYER) - straps - lef["obs"].get(SUPPLY_LAYER, db.Region())
    for polygon in list(hidden.each())[:5]:
        fail(f"{SUPPLY_LAYER} block metal at {um(polygon.bbox(), dbu)} is neither pin nor obstruction")
    print(f"LEF: {len(lef['pins'])} pins compared with the database")


# GDS
def check_gds(path, final_gds, facts, layout, top, map_path):
    if not filecmp.cmp(path, final_gds, shallow=False):
        fail(f"{path} differs from the flow's GDS {final_gds}")
    if top.name != "amc":
        fail(f"GDS top cell is {top.name}")
    if top.bbox() != facts["die"]:
        fail(f"GDS extent {top.bbox()} differs from the die {facts['die']}")
    for name, pairs in gds_layers(map_path, "FILL").items():
        for layer, datatype in pairs:
            index = layout.find_layer(layer, datatype)
            if index is not None and not db.Region(top.begin_shapes_rec(index)).is_empty():
                fail(f"GDS holds {name} fill on {layer}/{datatype}")
    for master in facts["masters"]:
        if master.startswith("RM_IHPSG13"):
            cell = layout.cell(master)
            if cell is None or cell.bbox().empty() or not any(True for _ in cell.each_inst()):
                fail(f"GDS lacks the layout of {master}")
    print(f"GDS: top cell {top.name}, {layout.cells()} cells")


# NETLISTS
def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    header = re.search(r"^module amc\s*\((.*?)\);", text, re.M | re.S)
    ports = set(re.findall(r"[\w\\\[\]$.]+", header.group(1))) if header else set()
    counts = {}
    for master in re.findall(r"^\s+([A-Za-z_]\w*)\s+(?:\\\S+|[\w$\[\].]+)\s*\(", text, re.M):
        counts[master] = counts.get(master, 0) + 1
    return ports, counts


def check_netlists(views, facts, final_net):
    logical = {master: count for master, (count, signals) in facts["masters"].items() if signals}
    decaps = {master: count for master, (count, signals) in facts["masters"].items()
              if not signals and master.startswith("sg13g2_decap_")}
    for name, supplies in (("amc.v", False), ("amc_pg.v", True)):
        # The netlist with supplies keeps the decaps for the chip's LVS.
        expected = {**logical, **decaps} if supplies else logical
        physical = {master for master, (count, signals) in facts["masters"].items()
                    if not signals and master not in expected}
        ports, counts = read_netlist(os.path.join(views, name))
        if not ports:
            fail(f"{name} has no module amc")
            continue
        if ({"VDD", "VSS"} <= ports) != supplies:
            fail(f"{name} {'lacks' if supplies else 'has'} supply ports")
        if counts != expected:
            differ = sorted(set(counts) ^ set(expected) | {m for m in counts if counts.get(m) != expected.get(m)})
            fail(f"{name} instances differ from the database's logical cells: {differ[:5]}")
        if physical & set(counts):
            fail(f"{name} holds physical-only cells {sorted(physical & set(counts))[:5]}")
        print(f"{name}: {sum(counts.values())} instances")
    if final_net:
        _, counts = read_netlist(final_net)
        ours = read_netlist(os.path.join(views, "amc.v"))[1]
        if counts != ours:
            fail(f"amc.v and the flow's netlist {final_net} hold different cells")


# SDC
def tcl_commands(text):
    """One pass over a Tcl file: each command's line, words, variables and bracketed commands."""
    commands = []
    words, word, stack, variables, queries = [], "", [], [], []
    line, start, position = 1, 1, 0

    def finish_word():
        nonlocal word
        if word:
            words.append(word)
        word = ""

    def finish_command():
        nonlocal words, variables, queries
        finish_word()
        if words:
            commands.append((start, words, variables, queries))
        words, variables, queries = [], [], []

    while position < len(text):
        char = text[position]
        if not stack and not words and not word:
            if char in " \t\n;":
                line += char == "\n"
                position += 1
                continue
            if char == "#":
                while position < len(text) and text[position] != "\n":
                    position += 2 if text[position] == "\\" else 1
                continue
            start = line
        if char == "\\":
            word += text[position:position + 2]
            line += text[position + 1:position + 2] == "\n"
            position += 2
            continue
        if not stack and char in " \t":
            finish_word()
        elif not stack and char in "\n;":
            finish_command()
        else:
            word += char
            braced = "{" in stack
            if char == "{" and (not stack or stack[-1] != '"'):
                stack.append("{")
            elif char == "}" and stack and stack[-1] == "{":
                stack.pop()
            elif char == "[" and not braced:
                stack.append("[")
                queries.append(re.match(r"\s*([^\s\]]*)", text[position + 1:]).group(1))
            elif char == "]" and stack and stack[-1] == "[":
                stack.pop()
            elif char == '"' and stack and stack[-1] == '"':
                stack.pop()
            elif char == '"' and not braced and word == '"':
                stack.append('"')
            elif char == "$" and not braced:
                variables.append(word[-20:] + text[position + 1:position + 20].split()[0])
        line += char == "\n"
        position += 1
    finish_command()
    return commands, not stack


def check_sdc_text(path):
    with open(path) as stream:
        commands, complete = tcl_commands(stream.read())
    if not complete:
        fail(f"{path}: unbalanced braces or brackets")
    for line, words, variables, queries in commands:
        if words[0] not in SDC_COMMANDS:
            fail(f"{path} line {line}: '{words[0]}' is no SDC command")
        for variable in variables:
            fail(f"{path} line {line}: Tcl variable in '{variable}'")
        for query in queries:
            if query not in QUERIES:
                fail(f"{path} line {line}: command '{query}' inside a constraint")
    return len(commands)


def sdc_body(path):
    with open(path) as stream:
        return [line for line in stream.read().splitlines() if line.strip() and not line.startswith("#")]


def check_sdcs(args, libraries):
    for mode in MODES:
        path = os.path.join(args.views, f"amc_{mode}.sdc")
        count = check_sdc_text(path)
        out = os.path.join(args.work, f"readback_{mode}.sdc")
        log = run_session(args, "sdc", out, tool="sta", AMC_CHECK_SDC=path, AMC_CHECK_LIBS=" ".join(libraries),
                          AMC_CHECK_NETLIST=os.path.join(args.views, "amc.v"))
        if log is None:
            continue
        for line in log.splitlines():
            if re.match(r"\s*(\[?(WARNING|ERROR)|Warning|Error)", line):
                fail(f"amc_{mode}.sdc read-back: {line.strip()}")
        live = os.path.join(args.views, "work", f"amc_{mode}.live.sdc")
        if not os.path.isfile(live):
            fail(f"{live} is missing, the resolved SDC cannot be compared")
        elif sdc_body(out) != sdc_body(live):
            fail(f"amc_{mode}.sdc reads back to other constraints than the project SDC gave ({out} against {live})")
        print(f"amc_{mode}.sdc: {count} commands, read back in a fresh sta session")


# LIBERTY
def liberty_groups(text):
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', re.sub(r"/\*.*?\*/|\\\n", " ", text, flags=re.S))
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                while tokens[position] != ";":
                    value += " " + tokens[position]
                    position += 1
                position += 1
                items.append(("attribute", name, value.strip('"')))
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 1:close] if token != ","]
                position = close + 1
                if tokens[position] == "{":
                    position += 1
                    items.append(("group", name, arguments, group()))
                    position += 1
                else:
                    if tokens[position] == ";":
                        position += 1
                    items.append(("call", name, arguments))
            else:
                raise ValueError(f"unexpected token {tokens[position]} after {name}")
        return items

    return group()


def liberty_arcs(path):
    with open(path) as stream:
        items = liberty_groups(stream.read())
    arcs = {}
    pins = {}

    def walk(items):
        for item in items:
            if item[0] != "group":
                continue
            if item[1] in ("library", "cell", "bus"):
                walk(item[3])
            elif item[1] == "pin":
                name = item[2][0]
                attributes = {entry[1]: entry[2] for entry in item[3] if entry[0] == "attribute"}
                pins[name] = attributes
                for timing in (entry for entry in item[3] if entry[0] == "group" and entry[1] == "timing"):
                    fields = {entry[1]: entry[2] for entry in timing[3] if entry[0] == "attribute"}
                    tables = {}
                    for table in (entry for entry in timing[3] if entry[0] == "group"):
                        calls = {entry[1]: entry[2] for entry in table[3] if entry[0] == "call"}
                        values = [float(value) for value in ",".join(calls.get("values", [])).split(",") if value]
                        index = [float(value) for value in ",".join(calls.get("index_1", [])).split(",") if value]
                        tables[table[1]] = (index, values)
                    arcs[(name, fields.get("related_pin"), fields.get("timing_type"))] = tables

    walk(items)
    return pins, arcs


def lookup(table, load):
    index, values = table
    if len(values) == 1:
        return values[0]
    for position in range(len(index) - 1):
        if load <= index[position + 1] or position == len(index) - 2:
            low, high = index[position], index[position + 1]
            share = (load - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])


def check_liberty(args, corner, timing):
    path = os.path.join(args.views, f"amc_{corner}.lib")
    try:
        pins, arcs = liberty_arcs(path)
    except (ValueError, IndexError, OSError) as error:
        fail(f"{path} does not parse: {error}")
        return
    if "VDD" not in pins and not re.search(r'pg_pin\("VDD"\)', open(path).read()):
        fail(f"{path} has no VDD pg_pin")
    compared = 0
    worst = (0.0, "")
    gaps = {}
    seen = set()
    bounded = set()
    kinds = {"setup": ("setup_rising", "rise_constraint", "fall_constraint"),
             "hold": ("hold_rising", "rise_constraint", "fall_constraint"),
             "output": ("rising_edge", "cell_rise", "cell_fall")}
    for basis, kind, port, clock, rf, *values in timing:
        if kind == "bounded":
            bounded.add(port)
            continue
        timing_type, rise_table, fall_table = kinds[kind]
        key = (port, clock, timing_type)
        tables = arcs.get(key)
        if tables is None:
            if basis == "nominal":
                fail(f"{corner}: no {timing_type} arc from {clock} on {port} in the Liberty abstract")
            continue
        table = tables.get(rise_table if rf == "rise" else fall_table)
        if table is None:
            fail(f"{corner}: {timing_type} arc of {port} has no {rf} table")
            continue
        measured = float(values[0])
        load = float(values[1]) + float(pins[port].get("capacitance", 0)) if kind == "output" else 0.0
        modelled = lookup(table, load)
        difference = modelled - measured
        if basis == "derated":
            gap = gaps.get(kind, (0.0, ""))
            if abs(difference) > abs(gap[0]):
                gaps[kind] = (difference, f"{port} {rf}")
            continue
        seen.add(key)
        compared += 1
        if abs(difference) > max(TOLERANCE_NS, TOLERANCE_SHARE * abs(measured)):
            fail(f"{corner}: {timing_type} {port} {rf} against {clock}: Liberty {modelled:.4f} ns, "
                 f"block {measured:.4f} ns")
        if abs(difference) > abs(worst[0]):
            worst = (difference, f"{timing_type} {port} {rf}")
    for key in sorted(set(arcs) - seen):
        port, clock, timing_type = key
        if timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        if port in bounded:
            continue
        fail(f"{corner}: Liberty {timing_type} arc of {port} against {clock} has no counterpart in the block")
    print(f"amc_{corner}.lib: {compared} arc values compared, largest difference {worst[0] * 1000:.1f} ps "
          f"({worst[1] or 'none'})")
    if bounded:
        note(f"{corner}: {', '.join(sorted(bounded))} are bounded by set_max_delay in the SDC, so their "
             f"Liberty setup arcs are not compared")
    for kind, (gap, where) in sorted(gaps.items()):
        note(f"{corner}: the block's derated timing differs from the Liberty {kind} arcs by up to "
             f"{gap * 1000:.0f} ps ({where})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--vars", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    for name in ("views", "db", "gds", "netlist", "signoff", "sdc_dir", "vars", "work"):
        if getattr(args, name):
            setattr(args, name, os.path.abspath(getattr(args, name)))
    os.makedirs(args.work, exist_ok=True)

    views = ["amc.gds", "amc.lef", "amc.v", "amc_pg.v"] + [f"amc_{corner}.{kind}" for corner in CORNERS
                                                           for kind in ("lib", "spef")] + \
        [f"amc_{mode}.sdc" for mode in MODES]
    missing = [name for name in views if not os.path.isfile(os.path.join(args.views, name))]
    for name in missing:
        fail(f"{name} is missing from {args.views}")

    layout_dump = os.path.join(args.work, "layout.txt")
    if run_session(args, "layout", layout_dump) is None:
        print(f"check_views: {len(failures)} failures")
        return 1
    facts = read_layout(layout_dump)
    variables = {}
    with open(args.vars) as stream:
        for match in re.finditer(r'^set env\((\w+)\) "(.*)"$', stream.read(), re.M):
            variables[match.group(1)] = match.group(2).replace("$::env(FLOW_HOME)", os.environ["FLOW_HOME"])
    map_path = os.path.join(variables["PLATFORM_DIR"], "sg13g2.map")

    if "amc.gds" not in missing:
        layout = db.Layout()
        layout.read(os.path.join(args.views, "amc.gds"))
        top = layout.top_cell()
        check_gds(os.path.join(args.views, "amc.gds"), args.gds, facts, layout, top, map_path)
        if "amc.lef" not in missing:
            check_lef(os.path.join(args.views, "amc.lef"), facts, layout, top, gds_layers(map_path, "NET"))
    if "amc.v" not in missing and "amc_pg.v" not in missing:
        check_netlists(args.views, facts, args.netlist)

    # Extraction copies
    for corner in CORNERS:
        sources = glob.glob(os.path.join(args.signoff, "parasitics", f"{corner}_*.spef"))
        copy = os.path.join(args.views, f"amc_{corner}.spef")
        if len(sources) != 1:
            fail(f"sign-off parasitics hold {len(sources)} SPEF files for {corner}")
        elif os.path.isfile(copy) and not filecmp.cmp(sources[0], copy, shallow=False):
            fail(f"amc_{corner}.spef differs from {sources[0]}")

    if all(f"amc_{mode}.sdc" in views and f"amc_{mode}.sdc" not in missing for mode in MODES):
        check_sdcs(args, variables["TYP_LIB_FILES"].split())

    for corner in CORNERS:
        library = os.path.join(args.views, f"amc_{corner}.lib")
        if not os.path.isfile(library):
            continue
        if run_session(args, "liberty", os.path.join(args.work, f"liberty_{corner}.txt"), tool="sta",
                       AMC_CHECK_LIB=library) is None:
            continue
        sources = glob.glob(os.path.join(args.signoff, "parasitics", f"{corner}_*.spef"))
        if len(sources) != 1:
            continue
        out = os.path.join(args.work, f"timing_{corner}.txt")
        if run_session(args, "timing", out, AMC_CHECK_CORNER=corner, AMC_CHECK_SPEF=sources[0],
                       AMC_CHECK_SDC=os.path.join(args.sdc_dir, "amc_func.sdc")) is None:
            continue
        with open(out) as stream:
            timing = [line.split() for line in stream if line.strip()]
        if not timing:
            fail(f"{corner}: the block timing session measured nothing")
            continue
        check_liberty(args, corner, timing)

    note("the Liberty clock tree path arcs and the shift mode are not compared with the block's timing")
    print(f"check_views: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
