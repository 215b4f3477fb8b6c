import argparse
import re
import sys

# the tree targets of the specification against the clock report on the signed-off extraction; the
# defaults are the base's, a speed grade gives its own
parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--insertion", type=float, default=2.3)
parser.add_argument("--skew", type=float, default=0.25)
parser.add_argument("--lead", type=float, nargs=2, default=(0.9, 1.1))
parser.add_argument("--plan", help="Tcl file of planned leads, one 'wrapper lead' pair a line")
parser.add_argument("--tolerance", type=float, default=0.15)
arguments = parser.parse_args()
planned = {}
if arguments.plan:
    planned = {wrapper: float(lead) for wrapper, lead in
               re.findall(r"^\s*(u_\S+)\s+([\d.]+)\s*$", open(arguments.plan).read(), re.M)}
    if not planned:
        sys.exit(f"FAIL  {arguments.plan}: no planned leads")
INSERTION_NS = arguments.insertion
SKEW_NS = arguments.skew
LEAD_NS = tuple(arguments.lead)
LEVELS = 8
FANOUT = 8

text = open(arguments.report).read()
failures = 0


# a FAIL line names its item before the first colon, as the open items of a row in signoff/pending do
def check(good, line):
    global failures
    print(f"{'ok  ' if good else 'FAIL'}  {line}")
    failures += 0 if good else 1


clocks = re.findall(r"^(clk|pclk)\s+slow\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$", text, re.M)
leads = re.findall(r"^(\S+/u_mem)\s+([\d.]+)\s+([\d.]+)\s+", text, re.M)
trees = re.findall(r"^(scan enable tree|reset tree \S+):\s+(\d+) loads,\s+(\d+) buffers in\s+(\d+) levels, largest fanout (\d+)$",
                   text, re.M)
fanout = re.search(r"largest clock net fanout (\d+)", text)
if len(clocks) != 2 or len(leads) != 12 or len(trees) < 3 or not fanout:
    sys.exit(f"FAIL  {arguments.report}: the report lacks clocks, memory leads, trees or the clock fanout")

for clock, sinks, low, mean, high, skew in clocks:
    check(float(high) <= INSERTION_NS, f"{clock} insertion delay: {high} ns at most, {sinks} registers (at most {INSERTION_NS})")
    check(float(skew) <= SKEW_NS, f"{clock} skew: {skew} ns among registers (at most {SKEW_NS})")
for memory, lead, _ in leads:
    low, high = LEAD_NS
    if planned:
        wrapper = memory[:-len("/u_mem")]
        if wrapper not in planned:
            sys.exit(f"FAIL  {memory}: no planned lead in {arguments.plan}")
        low, high = planned[wrapper] - arguments.tolerance, planned[wrapper] + arguments.tolerance
    check(low <= float(lead) <= high, f"{memory} lead: {lead} ns ({low:.2f} to {high:.2f})")
for name, loads, buffers, levels, widest in trees:
    check(int(levels) <= LEVELS and int(widest) <= FANOUT,
          f"{name}: {loads} loads, {buffers} buffers, {levels} levels, fanout {widest} (at most {LEVELS} and {FANOUT})")
check(int(fanout.group(1)) <= FANOUT, f"clock nets: largest fanout {fanout.group(1)} (at most {FANOUT})")
print(f"check_trees: {failures} faults")
sys.exit(1 if failures else 0)
