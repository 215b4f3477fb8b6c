import re
import sys

# the synthesized cells per unit against the planned size that the specification's table gives, so that growth
# beyond the tolerance shows; with --total only the planned total is printed
TOTAL_TOLERANCE = 0.05
UNIT_TOLERANCE = 0.10
UNIT_SLACK = 20


def planned_units(spec, title):
    text = open(spec).read()
    start = text.find(f".. list-table:: {title}")
    if start < 0:
        sys.exit(f"{spec}: no table '{title}'")
    table = text[start:].split("\n\n", 2)[1]
    rows = re.findall(r"\* - ``(\S+)``\n\s+- [\d,]+\n\s+- ([\d,]+)", table)
    if not rows:
        sys.exit(f"{spec}: the planned size table has no rows")
    return {unit: int(count.replace(",", "")) for unit, count in rows}


def synthesized_units(source):
    units = {}
    for line in open(source):
        fields = line.split()
        if len(fields) == 3 and fields[1].isdigit():
            units[fields[0]] = int(fields[1])
    if "total" not in units:
        sys.exit(f"{source}: no total")
    total = units.pop("total")
    if sum(units.values()) != total:
        sys.exit(f"{source}: units add up to {sum(units.values())}, total says {total}")
    return units


# the base's table comes first; a speed grade names its own
TITLE = "Planned size per unit"

if sys.argv[1] == "--total":
    print(sum(planned_units(sys.argv[2], sys.argv[3] if len(sys.argv) > 3 else TITLE).values()))
    sys.exit(0)

units = synthesized_units(sys.argv[1])
planned = planned_units(sys.argv[2], sys.argv[3] if len(sys.argv) > 3 else TITLE)
if set(units) != set(planned):
    sys.exit(f"units differ: synthesized {sorted(set(units) - set(planned))}, planned {sorted(set(planned) - set(units))}")

good = True
for unit in sorted(planned, key=lambda name: -planned[name]):
    limit = max(planned[unit] * UNIT_TOLERANCE, UNIT_SLACK)
    fits = abs(units[unit] - planned[unit]) <= limit
    good &= fits
    print(f"{'ok  ' if fits else 'FAIL'}  {unit:12s} {units[unit]:6d} against {planned[unit]:6d}")
cells = sum(units.values())
total = sum(planned.values())
fits = abs(cells / total - 1) <= TOTAL_TOLERANCE
good &= fits
print(f"{'ok  ' if fits else 'FAIL'}  {cells} cells synthesized, {cells / total:.3f} of the planned {total} "
      f"(within {TOTAL_TOLERANCE:.0%} in total and {UNIT_TOLERANCE:.0%} a unit)")
sys.exit(0 if good else 1)
