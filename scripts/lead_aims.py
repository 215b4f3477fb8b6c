#!/usr/bin/env python3
"""Memory branch aims that put each signed-off lead at the plan's lead, from the leads that the branch builder
aimed at in one layout and the leads that the signed-off extraction measured on it."""
import argparse
import re
import sys


def builder_leads(path):
    leads = {}
    for line in open(path):
        match = re.match(r"^(u_\S+/u_mem)\s+[\d.]+\s+[\d.]+\s+(-?[\d.]+) \S+ sg13g2_\S+$", line)
        if match:
            leads[match.group(1)] = float(match.group(2))
    return leads


def signed_leads(path):
    leads = {}
    in_table = False
    for line in open(path):
        if line.startswith("memory "):
            in_table = True
        elif in_table:
            match = re.match(r"^(u_\S+/u_mem)\s+(-?[\d.]+)\s", line)
            if not match:
                break
            leads[match.group(1)] = float(match.group(2))
    return leads


parser = argparse.ArgumentParser()
parser.add_argument("cts_log", help="the clock tree stage's log, with the branch builder's table")
parser.add_argument("tree_log", help="the signed-off tree report at the slow corner")
parser.add_argument("out", help="the Tcl file of aims")
parser.add_argument("--lead", type=float, default=1.0)
parser.add_argument("--source", required=True, help="the layout and run that the leads come from")
arguments = parser.parse_args()

built = builder_leads(arguments.cts_log)
signed = signed_leads(arguments.tree_log)
if len(built) != 12 or sorted(built) != sorted(signed):
    sys.exit(f"memories differ: builder {sorted(built)}, signed-off {sorted(signed)}")
lines = [f"# written by scripts/lead_aims.py from {arguments.source}; the builder's aim for each branch, the plan's",
         f"# {arguments.lead:.2f} ns less what the signed-off lead gained over the builder's",
         "set memory_leads {"]
for memory in sorted(built):
    wrapper = memory[: -len("/u_mem")]
    aim = arguments.lead - (signed[memory] - built[memory])
    lines.append(f"  {wrapper} {aim:.3f}")
    print(f"{wrapper:32} built {built[memory]:.3f} signed {signed[memory]:.3f} aim {aim:.3f}")
lines.append("}")
open(arguments.out, "w").write("\n".join(lines) + "\n")
