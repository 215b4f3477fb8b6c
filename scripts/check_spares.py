import re
import sys
from collections import defaultdict

# the spare cells of a layout: every group complete, every input on its group's tie net, no output loaded,
# and the groups beside the PCR loop update and the register file present
GROUP_GATES = 13
GRID_GROUPS = 40
UNIT_GROUPS = {"pcr": 6, "regs": 6}

text = open(sys.argv[1]).read()
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
nets = text[text.index("\nNETS"):text.index("END NETS")]
every_master = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))
masters = {name: master for name, master in every_master.items() if name.startswith("spare_")}

groups = defaultdict(list)
for name in masters:
    match = re.match(r"(spare_\w+?_\d+(?:_\d+)?)_(tie|\d+)$", name)
    if not match:
        sys.exit(f"FAIL  {name}: not a spare cell name of a group")
    groups[match.group(1)].append(name)

failures = []
outputs = {"X", "Y", "Q", "L_LO", "L_HI"}
pins = defaultdict(list)
driver = {}
input_net = {}
for net, body in re.findall(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))+)", nets, re.M):
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body):
        if inst in masters:
            pins[net].append((inst, pin))
        if pin in outputs:
            driver[net] = inst
        elif pin == "A":
            input_net[inst] = net


# repair may hang a buffer between a tie net and some of its loads
def tie_net(net):
    while net in driver and every_master.get(driver[net], "").startswith("sg13g2_buf_"):
        net = input_net.get(driver[net], "")
    return net


for net, members in pins.items():
    for inst, pin in members:
        group = next(name for name in groups if inst in groups[name])
        if pin in outputs and inst.endswith("_tie"):
            if net != f"{group}_low":
                failures.append(f"{inst} ties {net}, not {group}_low")
        elif pin in outputs:
            failures.append(f"{inst}/{pin} drives {net}")
        elif tie_net(net) != f"{group}_low":
            failures.append(f"{inst}/{pin} is on {net}, not its group's tie net")

for group, members in groups.items():
    gates = [name for name in members if not name.endswith("_tie") and "sdf" not in masters[name]]
    if len(gates) != GROUP_GATES or f"{group}_tie" not in members:
        failures.append(f"{group}: {len(gates)} gates and {'a' if f'{group}_tie' in members else 'no'} tie cell")
grid = sum(1 for group in groups if group.startswith("spare_grid_"))
if grid < GRID_GROUPS:
    failures.append(f"{grid} groups in the grid, fewer than {GRID_GROUPS}")
for unit, count in UNIT_GROUPS.items():
    found = sum(1 for group in groups if group.startswith(f"spare_{unit}_"))
    if found < count:
        failures.append(f"{found} groups beside {unit}, fewer than {count}")

for failure in failures:
    print(f"FAIL  {failure}")
print(f"{'ok  ' if not failures else 'FAIL'}  {len(masters)} spare cells in {len(groups)} groups ({grid} in the grid)")
sys.exit(1 if failures else 0)
