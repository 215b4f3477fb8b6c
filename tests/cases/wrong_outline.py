#!/usr/bin/env python3
import re
import sys

# the die widened by a tenth, on the site grid: over the area limit and past 1.4:1
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text)
if match is None:
    sys.exit(f"{source}: no rectangular die area")
width = int(match.group(1))
wider = (width * 11 // 10) // 480 * 480
text = text[:match.start(1)] + str(wider) + text[match.end(1):]
open(target, "w").write(text)
print(f"{target}: die widened from {width} to {wider}")
