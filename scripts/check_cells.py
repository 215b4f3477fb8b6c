import sys

source, planned = sys.argv[1], int(sys.argv[2])
tolerance = 0.10

units = {}
for line in open(source):
    fields = line.split()
    if len(fields) == 3 and fields[1].isdigit():
        units[fields[0]] = int(fields[1])
if "total" not in units:
    sys.exit(f"{source}: no total")
cells = units.pop("total")
if sum(units.values()) != cells:
    sys.exit(f"{source}: units add up to {sum(units.values())}, total says {cells}")

ratio = cells / planned
good = abs(ratio - 1) <= tolerance
print(f"{'ok  ' if good else 'FAIL'}  {cells} cells synthesized, {ratio:.3f} of the planned {planned} "
      f"(passes within {tolerance:.0%})")
for unit, count in sorted(units.items(), key=lambda item: -item[1])[:3]:
    print(f"        {unit:12s} {count:6d}")
sys.exit(0 if good else 1)
