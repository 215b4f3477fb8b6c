#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(- \S+ RM_IHPSG13_1P_\S+ \+ (?:FIXED|PLACED|COVER) \( -?\d+ -?\d+ \) )(\w+)( ;)")
match = pattern.search(text)
if match is None:
    sys.exit(f"{source}: no placed memory")
text = text[:match.start(2)] + "N" + text[match.end(2):]
open(target, "w").write(text)
print(f"{target}: {match.group(1).split()[1]} turned from {match.group(2)} to N")
