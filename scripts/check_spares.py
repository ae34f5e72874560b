#!/usr/bin/env python3
import argparse
import math
import sys
from collections import defaultdict

KINDS = ("flop", "buf", "inv", "nand2", "nor2", "ao21", "mux2", "xor2")


def read_dump(path, removed):
    spares = defaultdict(list)
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "spare" and len(fields) == 7:
                if int(fields[2]) not in removed:
                    spares[fields[3]].append((float(fields[5]), float(fields[6])))
            elif fields[0] == "row" and len(fields) == 6:
                rows.append(tuple(float(value) for value in fields[1:]))
            else:
                sys.exit(f"FAIL: line {number} of {path} does not parse: {line.strip()}")
    return spares, rows


def farthest_on_row(points, y, x_low, x_high):
    """Largest distance from a point of the segment to the nearest of the points, and where."""
    # Squared distance to point i is x^2 + line_i(x), with line_i(x) = -2 xi x + xi^2 + dyi^2. The
    # nearest point follows the lower envelope of the lines, so the farthest place on the segment
    # is an end or a breakpoint of that envelope.
    lines = sorted({(-2.0 * px, px * px + (py - y) ** 2) for px, py in points}, key=lambda line: (-line[0], line[1]))
    hull = []
    for slope, offset in lines:
        if hull and hull[-1][0] == slope:
            continue
        while len(hull) >= 2:
            (s1, o1), (s2, o2) = hull[-2], hull[-1]
            if (offset - o1) * (s1 - s2) <= (o2 - o1) * (s1 - slope):
                hull.pop()
            else:
                break
        hull.append((slope, offset))
    candidates = [x_low, x_high]
    for (s1, o1), (s2, o2) in zip(hull, hull[1:]):
        x = (o2 - o1) / (s1 - s2)
        if x_low < x < x_high:
            candidates.append(x)
    best = (-1.0, 0.0)
    for x in candidates:
        squared = min(x * x + slope * x + offset for slope, offset in hull)
        distance = math.sqrt(max(squared, 0.0))
        if distance > best[0]:
            best = (distance, x)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--remove-cluster", type=int, action="append", default=[])
    args = parser.parse_args()

    spares, rows = read_dump(args.dump, set(args.remove_cluster))
    if not rows:
        sys.exit("FAIL: no rows in the dump")
    failures = 0
    if args.remove_cluster:
        print(f"clusters removed from the reading: {', '.join(map(str, args.remove_cluster))}")
    print(f"{'kind':6} {'count':>6} {'farthest site (um)':>19}  at")
    for kind in KINDS:
        points = spares.get(kind, [])
        if not points:
            print(f"FAIL: no spare {kind}")
            failures += 1
            continue
        worst = (-1.0, 0.0, 0.0)
        for x_low, y_low, x_high, y_high, site in rows:
            y = (y_low + y_high) / 2
            distance, x = farthest_on_row(points, y, x_low + site / 2, x_high - site / 2)
            if distance > worst[0]:
                worst = (distance, x, y)
        print(f"{kind:6} {len(points):6} {worst[0]:19.1f}  ({worst[1]:.1f}, {worst[2]:.1f})")
        if worst[0] > args.radius:
            print(f"FAIL: a row site at ({worst[1]:.1f}, {worst[2]:.1f}) is {worst[0]:.1f} um from the nearest spare "
                  f"{kind}, the radius is {args.radius:.0f} um")
            failures += 1
    unknown = sorted(set(spares) - set(KINDS))
    for kind in unknown:
        print(f"FAIL: unknown spare kind {kind}")
        failures += 1
    print(f"check_spares: {len(rows)} rows, radius {args.radius:.0f} um, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
