#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

# the [frozen] except list of an ECO revision against the ECO count's removed and moved cells: every such cell
# is listed by its own name, and every other entry is a pattern for added cells
parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("cells_list")
arguments = parser.parse_args()

frozen = tomllib.load(open(arguments.config, "rb")).get("frozen", {})
listed = frozen.get("except", [])
changed = {}
added = set()
for number, line in enumerate(open(arguments.cells_list), 1):
    fields = line.split()
    if len(fields) != 2 or fields[0] not in ("added", "moved", "removed", "resized"):
        sys.exit(f"FAIL  {arguments.cells_list}:{number}: unread line {line.strip()!r}")
    name = fields[1].replace("\\", "")
    if fields[0] in ("moved", "removed"):
        changed[name] = fields[0]
    elif fields[0] == "added":
        added.add(name)

failures = []
names = [entry for entry in listed if not any(character in entry for character in "*?")]
patterns = [entry for entry in listed if entry not in names]
for name, kind in sorted(changed.items()):
    if name not in names:
        failures.append(f"{kind} cell {name} is not listed")
for name in names:
    if name not in changed:
        failures.append(f"listed cell {name} was neither moved nor removed")
for pattern in patterns:
    expression = re.compile(".*".join(".".join(map(re.escape, part.split("?"))) for part in pattern.split("*")))
    if not any(expression.fullmatch(name) for name in added):
        failures.append(f"pattern {pattern} matches no added cell")

for failure in failures:
    print(f"FAIL  {arguments.config}: {failure}")
if failures:
    sys.exit(1)
print(f"PASS  {arguments.config}: {len(names)} listed cells are the {len(changed)} moved or removed, "
      f"{len(patterns)} patterns match added cells")
