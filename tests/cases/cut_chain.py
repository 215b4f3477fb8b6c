#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
flops = list(re.finditer(r"^\s*sg13g2_sdf\w+\s+(\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL))
if not flops:
    sys.exit(f"{source}: no scan flop")

# the scan input of a flop in the middle of the netlist is left open
for flop in flops[len(flops) // 2:]:
    scan_data = re.search(r"\.SCD\(([^()]*)\)", flop.group(2))
    if scan_data and not scan_data.group(1).strip().startswith("scan_in"):
        break
else:
    sys.exit(f"{source}: no flop fed by another")
start = flop.start(2) + scan_data.start(1)
end = flop.start(2) + scan_data.end(1)
open(target, "w").write(text[:start] + text[end:])
print(f"{target}: SCD of {flop.group(1)} cut from {scan_data.group(1).strip()}")
