#!/usr/bin/env python3
import re
import sys

source, register, target = sys.argv[1], sys.argv[2], sys.argv[3]
lines = open(source).read().split("\n")
assignment = re.compile(r"^\s*" + re.escape(register) + r"\s*<=\s*[^;]*;\s*$")

# the register's first assignment inside a reset branch
in_reset = False
for number, line in enumerate(lines):
    if re.search(r"\bif\s*\(\s*!\s*\w*rst\w*\s*\)", line):
        in_reset = True
    elif re.search(r"\bend\b", line):
        in_reset = False
    elif in_reset and assignment.match(line):
        del lines[number]
        break
else:
    sys.exit(f"{source}: no reset of {register}")
open(target, "w").write("\n".join(lines))
print(f"{target}: reset of {register} removed from line {number + 1} of {source}")
