#!/usr/bin/env python3
import re
import sys

# a copy of an ECO configuration whose [frozen] except list has lost its first cell name
source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
for index, line in enumerate(lines):
    match = re.fullmatch(r'\s*"([^"*?]+)",?', line)
    if match:
        del lines[index]
        open(target, "w").write("\n".join(lines))
        print(match.group(1))
        sys.exit(0)
sys.exit(f"{source}: no cell name in an except list")
