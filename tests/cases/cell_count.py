#!/usr/bin/env python3
import sys

source, total, target = sys.argv[1], int(sys.argv[2]), sys.argv[3]
rows = [line.split() for line in open(source)]
units = [row for row in rows if len(row) == 3 and row[1].isdigit() and row[0] != "total"]
cells = sum(int(row[1]) for row in units)

# every unit scaled alike, and the rounding left on the largest
for row in units:
    row[1] = str(round(int(row[1]) * total / cells))
largest = max(units, key=lambda row: int(row[1]))
largest[1] = str(int(largest[1]) + total - sum(int(row[1]) for row in units))
registers = sum(int(row[2]) for row in units)

with open(target, "w") as out:
    out.write(f"{'unit':12s} {'cells':>8s} {'registers':>10s}\n")
    for row in units + [["total", str(total), str(registers)]]:
        out.write(f"{row[0]:12s} {row[1]:>8s} {row[2]:>10s}\n")
print(f"{target}: {cells} cells scaled to {total}")
