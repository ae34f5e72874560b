#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

TARGET = 0.15
TOLERANCE = 1e-3
GROUPS = ("clock", "sequential", "combinational", "macro", "pad")
KINDS = ("internal", "switching", "leakage")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"


class ReportError(Exception):
    pass


def read_report(folder):
    path = folder / "report.json"
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path} does not read: {error}")
    if not isinstance(report, dict):
        raise ReportError(f"{path} is not a sign-off report")
    for section in ("figures", "checks", "inputs"):
        if not isinstance(report.get(section), dict):
            raise ReportError(f"{path} has no {section} section")
    power = report["checks"].get("power")
    if not isinstance(power, dict):
        raise ReportError(f"{path}: the power check did not run")
    if power.get("status") != "pass":
        raise ReportError(f"{path}: the power check is {power.get('status')}")
    return report


def figure(report, folder, name):
    value = report["figures"].get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ReportError(f"{folder}/report.json gives no {name}")
    return float(value)


def item(report, folder, name, pattern):
    for entry in report["checks"]["power"].get("items", []):
        if isinstance(entry, dict) and entry.get("name") == name:
            match = re.fullmatch(pattern, str(entry.get("text", "")))
            if not match:
                raise ReportError(f"{folder}/report.json: power item {name} does not parse: {entry.get('text')!r}")
            return match.groups()
    raise ReportError(f"{folder}/report.json has no power item {name}")


def window(report, folder):
    pattern = rf"activity is counted from {NUMBER} to {NUMBER} ns of the run's {NUMBER}"
    for note in report["checks"]["power"].get("notes", []):
        match = re.fullmatch(pattern, str(note))
        if match:
            return tuple(float(value) for value in match.groups())
    raise ReportError(f"{folder}/report.json has no note on the activity window")


# SRAM CELLS
# The macro Liberty files are the power run's own copies, so their cell names are the SRAMs it saw.
def macro_libraries(folder):
    paths = sorted((folder / "power").glob("macro*.lib"))
    libraries = {}
    for path in paths:
        try:
            text = path.read_text(errors="replace")
        except OSError as error:
            raise ReportError(f"{path} does not read: {error}")
        library = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.MULTILINE)
        cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.MULTILINE)
        if not library or not cells:
            raise ReportError(f"{path} has no library or cell statement")
        libraries[library.group(1)] = cells
    return libraries


# INSTANCE TABLE
def read_instances(folder, macros):
    path = folder / "power" / "instances.tsv"
    classes = {"standard cells": [0.0] * 4 + [0], "SRAM macros": [0.0] * 4 + [0]}
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header != HEADER:
                raise ReportError(f"{path}:1: unexpected header {header}")
            for number, line in enumerate(stream, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(HEADER):
                    raise ReportError(f"{path}:{number}: {len(fields)} fields instead of {len(HEADER)}")
                try:
                    values = [float(field) for field in fields[2:]]
                except ValueError:
                    raise ReportError(f"{path}:{number}: a power value does not parse: {line.strip()!r}")
                if not all(math.isfinite(value) for value in values):
                    raise ReportError(f"{path}:{number}: a power value is not finite: {line.strip()!r}")
                sums = classes["SRAM macros" if fields[1] in macros else "standard cells"]
                for index, value in enumerate(values):
                    sums[index] += value * 1e3
                sums[4] += 1
    except OSError as error:
        raise ReportError(f"{path} does not read: {error}")
    if classes["standard cells"][4] == 0:
        raise ReportError(f"{path} lists no instance")
    return classes


def agree(value, reference, margin=0.0):
    return abs(value - reference) <= max(TOLERANCE * abs(reference), margin, 1e-9)


def read_window(folder):
    report = read_report(folder)
    figures = {name: figure(report, folder, f"{name}_power_mw") for name in GROUPS + KINDS}
    total = figure(report, folder, "power_mw")
    length = figure(report, folder, "workload_ns")
    energy = figure(report, folder, "workload_energy_nj")
    reported, run, mode, corner = item(report, folder, "total", rf"{NUMBER} mW on the run (\S+), mode (\S+), corner (\S+)")
    annotated, minimum, pins = item(report, folder, "annotated", rf"{NUMBER} % \(at least {NUMBER}\), of (\d+) pins")
    start, end, run_length = window(report, folder)
    libraries = macro_libraries(folder)
    if figures["macro"] > 0 and not libraries:
        raise ReportError(f"{folder}/power holds no macro Liberty file, but report.json gives macro power")
    macros = {cell for cells in libraries.values() for cell in cells}
    classes = read_instances(folder, macros)

    # The figures, the items and the instance table must describe the same run.
    decimals = len(reported.partition(".")[2])
    checks = [
        ("the groups", sum(figures[name] for name in GROUPS), total, 0.0),
        ("internal, switching and leakage power", sum(figures[name] for name in KINDS), total, 0.0),
        ("the instances", sum(values[3] for values in classes.values()), total, 0.0),
        ("the SRAM instances", classes["SRAM macros"][3], figures["macro"], 0.0),
        ("the total item", float(reported), total, 0.5 * 10 ** -decimals),
    ]
    for label, value, reference, margin in checks:
        if not agree(value, reference, margin):
            raise ReportError(f"{folder}: {label} add up to {value:.6f} mW against {reference:.6f} mW in report.json")
    if not agree(end - start, length):
        raise ReportError(f"{folder}: the activity window is {end - start:.0f} ns against workload_ns {length:.0f}")

    databases = {name: digest for name, digest in report["inputs"].items() if name.endswith(".odb")}
    if not databases:
        raise ReportError(f"{folder}/report.json names no database among its inputs")
    return {
        "folder": folder, "name": report.get("name", "?"), "inputs": report["inputs"], "databases": databases,
        "figures": figures, "total": total, "cells": total - figures["macro"], "length": length,
        "energy": energy, "run": run, "mode": mode, "corner": corner, "annotated": annotated,
        "minimum": minimum, "pins": pins, "start": start, "end": end, "run_length": run_length,
        "libraries": libraries, "classes": classes,
        "notes": [str(note) for note in report["checks"]["power"].get("notes", [])],
    }


def render(label, data, ratio, busy_cells, idle_cells):
    lines = [f"amc power, {label} window ({data['name']}, {data['folder']})", ""]
    for name, digest in sorted(data["databases"].items()):
        lines.append(f"database   {name} (sha256 {str(digest)[:12]})")
    lines += [
        f"workload   {data['run']}, mode {data['mode']}, corner {data['corner']}",
        f"window     {data['start']:.0f} to {data['end']:.0f} ns of {data['run_length']:.0f} ns ({data['length']:.0f} ns),"
        f" {data['energy']:.2f} nJ",
        f"activity   {data['annotated']} % of {data['pins']} pins annotated (at least {data['minimum']})",
    ]
    for library in sorted(data["libraries"]):
        lines.append(f"SRAM model {library}")
    lines += ["", f"{'group':<16}{'power_mw':>12}{'share':>9}"]
    for name in GROUPS:
        value = data["figures"][name]
        lines.append(f"{name:<16}{value:>12.4f}{100 * value / data['total']:>8.1f}%")
    lines.append(f"{'total':<16}{data['total']:>12.4f}{100.0:>8.1f}%")
    lines += ["", f"{'class':<16}{'instances':>10}{'internal_mw':>13}{'switching_mw':>14}{'leakage_mw':>12}{'total_mw':>12}"]
    for name, values in data["classes"].items():
        lines.append(f"{name:<16}{values[4]:>10}{values[0]:>13.4f}{values[1]:>14.4f}{values[2]:>12.5f}{values[3]:>12.4f}")
    kinds = data["figures"]
    lines.append(f"{'total':<16}{'':>10}{kinds['internal']:>13.4f}{kinds['switching']:>14.4f}"
                 f"{kinds['leakage']:>12.5f}{data['total']:>12.4f}")
    lines += [""] + [f"note: {note}" for note in data["notes"]]
    verdict = "met" if ratio <= TARGET else "missed"
    lines += ["", f"idle over busy standard-cell power: {idle_cells:.4f} / {busy_cells:.4f} mW = {100 * ratio:.2f} %"
              f" (target {100 * TARGET:.0f} %, {verdict})"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="power of the busy and idle windows, split by group")
    parser.add_argument("busy", type=Path, help="sign-off run folder of the busy window")
    parser.add_argument("idle", type=Path, help="sign-off run folder of the idle window")
    parser.add_argument("out", type=Path, help="folder for busy.txt and idle.txt")
    parser.add_argument("--database", help="the database whose power both runs take, as report.json names it; a full "
                        "run of an ECO's configuration also reads its frozen start, which the power check does not")
    arguments = parser.parse_args()

    # Remove the old reports first, so a failed run leaves none behind.
    outputs = {"busy": arguments.out / "busy.txt", "idle": arguments.out / "idle.txt"}
    for path in outputs.values():
        path.unlink(missing_ok=True)

    try:
        busy = read_window(arguments.busy)
        idle = read_window(arguments.idle)
        # A variant run names its own database, which a comparison of shared inputs alone would miss.
        if arguments.database:
            for data in (busy, idle):
                if arguments.database not in data["databases"]:
                    raise ReportError(f"{data['folder']} did not read {arguments.database}")
            busy["databases"] = {arguments.database: busy["databases"][arguments.database]}
        if busy["databases"] != idle["databases"]:
            names = [", ".join(f"{name} ({str(digest)[:12]})" for name, digest in sorted(data["databases"].items()))
                     for data in (busy, idle)]
            raise ReportError(f"the busy run read {names[0]}, the idle run {names[1]}")
        changed = sorted(name for name in set(busy["inputs"]) & set(idle["inputs"])
                         if busy["inputs"][name] != idle["inputs"][name])
        if changed:
            raise ReportError(f"the two runs read different versions of {', '.join(changed)}")
        if busy["corner"] != idle["corner"] or busy["mode"] != idle["mode"]:
            raise ReportError("the two runs use different modes or corners")
        if busy["cells"] <= 0 or idle["cells"] < 0:
            raise ReportError(f"standard-cell power is {busy['cells']:.4f} mW busy and {idle['cells']:.4f} mW idle")
    except ReportError as error:
        print(f"power_report: FAIL: {error}", file=sys.stderr)
        sys.exit(1)

    ratio = idle["cells"] / busy["cells"]
    arguments.out.mkdir(parents=True, exist_ok=True)
    for label, data in (("busy", busy), ("idle", idle)):
        text = render(label, data, ratio, busy["cells"], idle["cells"])
        outputs[label].write_text(text)
        print(text)


if __name__ == "__main__":
    main()
