#!/usr/bin/env python3
# a copy of a DEF in which a given number of placed logic cells are shifted by one site
import re
import sys

source, count, target = sys.argv[1], int(sys.argv[2]), sys.argv[3]
shifted = 0
inside = False
place = re.compile(r"(\+\s*PLACED\s*\(\s*)(-?\d+)(\s+-?\d+\s*\))")
with open(source) as def_file, open(target, "w") as out:
    for line in def_file:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and shifted < count and re.match(r"\s*- \S+ sg13g2_(?!fill|decap)", line) and place.search(line):
            line = place.sub(lambda match: f"{match.group(1)}{int(match.group(2)) + 480}{match.group(3)}", line, count=1)
            shifted += 1
        out.write(line)
if shifted < count:
    raise SystemExit(f"{source}: only {shifted} placed cells to shift")
