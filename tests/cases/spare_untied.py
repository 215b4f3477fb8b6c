#!/usr/bin/env python3
import re
import sys

# one input of a spare gate moved from its group's tie net onto a net of the design's logic
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
tie = re.search(r"^( *- (spare_grid_\w+_low) .*?)( \( (spare_grid_\S+) (A|A1|B) \))(.*)$", text, re.M)
logic = re.search(r"^( *- (_\d+_) \( \S+ [XY] \))(.*)$", text, re.M)
if not tie or not logic:
    sys.exit(f"{source}: no spare tie net or logic net found")
moved = tie.group(3)
text = text.replace(tie.group(0), tie.group(1) + tie.group(6), 1)
line = re.search(r"^ *- " + re.escape(logic.group(2)) + r" .*$", text, re.M).group(0)
text = text.replace(line, line.replace(logic.group(1), logic.group(1) + moved, 1), 1)
open(target, "w").write(text)
print(f"{target}:{moved} moved onto {logic.group(2)}")
