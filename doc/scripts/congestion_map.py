#!/usr/bin/env python3
# ------------------------------------------------------------------
# congestion_map.py : global-route overflow by region and layer
# ------------------------------------------------------------------
"""Usage: congestion_map.py ROUTE_LOG CONGESTION_REPORT [--die W H] [--cells N]

Prints the final congestion table of the global router's log and the
overflow of the congestion report, binned over the die in N x N regions.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("report")
parser.add_argument("--die", nargs=2, type=float, default=(290.304, 240.030))
parser.add_argument("--cells", type=int, default=5)
args = parser.parse_args()

log = open(args.log).read()
found = log.rfind("Final congestion report")
if found < 0:
    sys.exit("congestion_map: no final congestion report in " + args.log)
table = log[found:].split("\n")[1:13]
print("Global route, final congestion table:")
for line in table:
    if line.strip():
        print("  " + line)

width, height = args.die
grid = [[0] * args.cells for _ in range(args.cells)]
kinds = {}
total = 0
text = open(args.report).read()
entries = re.findall(r"violation type: (\w+) congestion.*?overflow:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                     text, re.S)
if not entries and "violation type" in text:
    sys.exit("congestion_map: the report could not be parsed")
for kind, overflow, x0, y0, x1, y1 in entries:
    x = (float(x0) + float(x1)) / 2
    y = (float(y0) + float(y1)) / 2
    column = min(int(x / width * args.cells), args.cells - 1)
    row = min(int(y / height * args.cells), args.cells - 1)
    grid[row][column] += int(overflow)
    kinds[kind] = kinds.get(kind, 0) + int(overflow)
    total += int(overflow)

print(f"Overflow in the congestion report: {total} over {len(entries)} gcells "
      + ", ".join(f"{kind.lower()} {count}" for kind, count in sorted(kinds.items())))
print(f"By region ({args.cells} x {args.cells}, north row first, x in um):")
step = width / args.cells
print("  " + " ".join(f"{column * step:>7.0f}" for column in range(args.cells)))
for row in reversed(range(args.cells)):
    y = row * height / args.cells
    print(f"  " + " ".join(f"{grid[row][column]:>7d}" for column in range(args.cells)) + f"   y {y:.0f} um")
