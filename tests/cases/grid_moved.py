#!/usr/bin/env python3
import re
import sys

# a copy of a DEF with one VDD Metal5 strap segment shifted by two tracks (strap) or one VDD via left out (via)
source, target, change = sys.argv[1], sys.argv[2], sys.argv[3] if len(sys.argv) > 3 else "strap"
if change not in ("strap", "via"):
    sys.exit(f"unknown change {change}, strap or via")
strap = re.compile(r"^(\s+(?:NEW|\+ ROUTED) Metal5 \d+ \+ SHAPE STRIPE )\( (\d+) (\d+) \) \( (\d+) (\d+) \)(.*)$")
via = re.compile(r"^\s+NEW \w+ \d+ \+ SHAPE \w+ \( \d+ \d+ \) via\w+$")
shift = 840

done = None
net = None
section = False
with open(source) as reading, open(target, "w") as writing:
    for line in reading:
        if line.startswith("SPECIALNETS"):
            section = True
        elif line.startswith("END SPECIALNETS"):
            section = False
        elif section and line.lstrip().startswith("- "):
            net = line.split()[1]
        elif section and net == "VDD" and not done:
            if change == "strap" and (match := strap.match(line)):
                x1, y1, x2, y2 = (int(value) for value in match.group(2, 3, 4, 5))
                if y1 == y2:
                    y1, y2 = y1 + shift, y2 + shift
                else:
                    x1, x2 = x1 + shift, x2 + shift
                done = f"{line.strip()} moved to ( {x1} {y1} ) ( {x2} {y2} )"
                line = f"{match.group(1)}( {x1} {y1} ) ( {x2} {y2} ){match.group(6)}\n"
            elif change == "via" and via.match(line):
                done = f"{line.strip()} left out"
                continue
        writing.write(line)
if not done:
    sys.exit(f"{source}: no VDD {change} to change")
print(f"{target}: {done}")
