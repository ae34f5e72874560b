#!/usr/bin/env python3
import argparse
import json
import math
import sys

LIMIT = 0.15


class CheckError(Exception):
    pass


def read_report(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise CheckError(f"{path} does not read: {error}")
    if not isinstance(report, dict):
        raise CheckError(f"{path} is not a sign-off report")
    for section in ("figures", "checks", "inputs"):
        if not isinstance(report.get(section), dict):
            raise CheckError(f"{path} has no {section} section")
    power = report["checks"].get("power")
    if not isinstance(power, dict):
        raise CheckError(f"{path}: the power check did not run")
    if power.get("status") != "pass":
        raise CheckError(f"{path}: the power check is {power.get('status')}")
    return report


def figure(report, path, name):
    value = report["figures"].get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise CheckError(f"{path} gives no {name}")
    return float(value)


def cell_power(report, path):
    total = figure(report, path, "power_mw")
    macros = figure(report, path, "macro_power_mw")
    return total, macros, total - macros


def main():
    parser = argparse.ArgumentParser(description="standard-cell idle power against sustained-workload power")
    parser.add_argument("busy", help="report.json of the run over the workload's busy window")
    parser.add_argument("idle", help="report.json of the run over the idle window")
    arguments = parser.parse_args()

    try:
        busy = read_report(arguments.busy)
        idle = read_report(arguments.idle)

        # Both runs must have judged the same design, so every input that they share must agree.
        changed = sorted(name for name in set(busy["inputs"]) & set(idle["inputs"])
                         if busy["inputs"][name] != idle["inputs"][name])
        if changed:
            raise CheckError(f"the two runs read different versions of {', '.join(changed)}")

        rows = []
        for label, report, path in (("busy", busy, arguments.busy), ("idle", idle, arguments.idle)):
            rows.append((label,) + cell_power(report, path) + (report["figures"].get("workload_ns"),))
        if rows[0][3] <= 0 or rows[1][3] < 0:
            raise CheckError(f"standard-cell power is {rows[0][3]:.4f} mW busy and {rows[1][3]:.4f} mW idle")
    except CheckError as error:
        print(f"FAIL: {error}")
        print("check_idle_power: 1 failures")
        sys.exit(1)

    print(f"{'window':<6} {'power_mw':>10} {'macro_mw':>10} {'cells_mw':>10} {'window_ns':>10}")
    for label, total, macros, cells, window in rows:
        length = f"{window:.0f}" if isinstance(window, (int, float)) else "-"
        print(f"{label:<6} {total:>10.4f} {macros:>10.4f} {cells:>10.4f} {length:>10}")
    ratio = rows[1][3] / rows[0][3]
    print(f"idle over busy standard-cell power {ratio:.4f} (limit {LIMIT})")
    if ratio > LIMIT:
        print(f"FAIL: standard-cell idle power is {100 * ratio:.1f}% of the busy power, above {100 * LIMIT:.0f}%")
        print("check_idle_power: 1 failures")
        sys.exit(1)
    print("check_idle_power: passed")


if __name__ == "__main__":
    main()
