#!/usr/bin/env python3
import re
import sys

# scan flops that a netlist's chains must hold: every scan flop but the spare ones that an ECO has not taken.
# An unused spare flop has every input on its group's tie net; a taken one has its clock on a clock net.
text = open(sys.argv[1]).read()
count = 0
for cell, name, pins in re.findall(r"^\s*(sg13g2_sdf\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
    nets = dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins))
    if "CLK" not in nets:
        sys.exit(f"FAIL  {sys.argv[1]}: {cell} {name} has no clock pin")
    if not name.lstrip("\\").startswith("spare_") or nets["CLK"] != nets.get("RESET_B"):
        count += 1
if count == 0:
    sys.exit(f"FAIL  {sys.argv[1]}: no scan flop")
print(count)
