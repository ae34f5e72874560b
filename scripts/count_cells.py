#!/usr/bin/env python3
"""Cell counts of a synthesized netlist from the flow's synth_stat.txt."""
import re
import sys

BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
TIES = re.compile(r"^sg13g2_tie(hi|lo)$")
MACROS = re.compile(r"^RM_IHPSG13_")


def count(path):
    cells = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^\s+(\d+)\s+\S+\s+(\S+)$", line)
            if match and re.match(r"^(sg13g2_|RM_IHPSG13_)", match.group(2)):
                cells[match.group(2)] = int(match.group(1))
    if not cells:
        raise SystemExit(f"{path}: no cell lines found")
    total = sum(cells.values())
    buffers = sum(n for name, n in cells.items() if BUFFERS.match(name))
    ties = sum(n for name, n in cells.items() if TIES.match(name))
    macros = sum(n for name, n in cells.items() if MACROS.match(name))
    flops = sum(n for name, n in cells.items() if "df" in name)
    gates = sum(n for name, n in cells.items() if "gcp" in name)
    return total, total - buffers - ties - macros, flops, gates, macros


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: count_cells.py SYNTH_STAT [SYNTH_STAT ...]")
    print("report, all cells, logic cells without buffers and ties, flops, clock gates, macros")
    for path in sys.argv[1:]:
        print(", ".join([path] + [str(value) for value in count(path)]))


if __name__ == "__main__":
    main()
