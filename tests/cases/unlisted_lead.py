#!/usr/bin/env python3
import re
import sys

# two slow-corner clock reports against the base's tree targets: in the first exactly the open items of the
# pending row miss, in the second one memory lead that the row does not name misses as well
pending, key, listed_path, unlisted_path = sys.argv[1:5]
row = re.search(rf"^{re.escape(key)}\s.*open items: (.*)$", open(pending).read(), re.M)
if not row:
    sys.exit(f"{pending}: no open items under {key}")
items = [item.strip() for item in row.group(1).split(", ")]

memories = [f"u_{unit}/u_{name}" for unit, names in
            (("lookup", ["lookup_way0", "lookup_way1"]), ("pcr", ["pcr_state", "pcr_hist"]),
             ("section", ["section_ram0", "section_ram1", "section_ram2", "section_ram3"]),
             ("check", ["check_bank0_lo", "check_bank0_hi", "check_bank1_lo", "check_bank1_hi"]))
            for name in names]
clocks = {"clk": [11364, 1.719, 1.801, 1.979, 0.200], "pclk": [1121, 1.450, 1.524, 1.590, 0.140]}
leads = {f"{memory}/u_mem": 1.000 for memory in memories}
trees = {"scan enable tree": [4210, 610, 6, 8], "reset tree rst_n": [11364, 1640, 5, 8],
         "reset tree presetn": [1121, 150, 4, 8]}
fanout = 8

# each open item misses its target
for item in items:
    clock, _, figure = item.partition(" ")
    memory = item.removesuffix(" lead")
    if clock in clocks and figure == "skew":
        clocks[clock][4] = 0.300
    elif clock in clocks and figure == "insertion delay":
        clocks[clock][3] = 2.500
    elif memory in leads:
        leads[memory] = 1.130
    elif item.startswith(("scan enable tree", "reset tree ")):
        trees.setdefault(item, [100, 10, 3, 8])[2] = 9
    elif item == "clock nets":
        fanout = 9
    else:
        sys.exit(f"{pending}: {key} lists {item}, which a clock report does not hold")


def write(path, leads):
    lines = ["clock  corner  sinks  min     mean    max     skew (ns)"]
    lines += [f"{clock:<6} slow    {sinks:5d}  {low:.3f}   {mean:.3f}   {high:.3f}   {skew:.3f}"
              for clock, (sinks, low, mean, high, skew) in clocks.items()]
    lines += ["", "memory                               slow lead  worst input hold slow (ns)"]
    lines += [f"{memory:<36}  {lead:6.3f}      0.052" for memory, lead in leads.items()]
    lines += ["", f"clock gates: 214, largest clock net fanout {fanout}"]
    lines += [f"{name + ':':<24} {loads} loads, {buffers} buffers in {levels} levels, largest fanout {widest}"
              for name, (loads, buffers, levels, widest) in trees.items()]
    open(path, "w").write("\n".join(lines) + "\n")


write(listed_path, leads)
extra = next(memory for memory, lead in leads.items() if lead <= 1.1)
write(unlisted_path, {**leads, extra: 1.130})
print(extra)
