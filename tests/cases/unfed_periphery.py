#!/usr/bin/env python3
import re
import sys

# the VDD straps over the periphery bars of the first memory moved 60 um into its array, so that no VDD strap
# lies within 38.8 um of its pin edge
HEIGHTS = {"RM_IHPSG13_1P_512x64_c2_bm_bist": 191.34, "RM_IHPSG13_1P_256x64_c2_bm_bist": 118.78}
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
memory = re.search(r"- (\S+) (RM_IHPSG13_1P_\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+) ;", text)
if memory is None:
    sys.exit(f"{source}: no placed memory")
name, master, x, y, orient = memory.groups()
x, y = int(x), int(y)
height = round(HEIGHTS[master] * units)
reach = round(38.8 * units)
pins_up = orient in ("FS", "MX")
low, high = (y + height - reach, y + height) if pins_up else (y, y + reach)
shift = -60 * units if pins_up else 60 * units

start = text.index("\n    - VDD ( PIN VDD )")
end = text.index(";", start)
net = text[start:end]
stripe = re.compile(r"(Metal5 \d+ \+ SHAPE STRIPE \( (\d+) )(\d+)( \) \( (\d+) )(\d+)( \))")
moved = 0


def move(match):
    global moved
    row = int(match.group(3))
    if low <= row <= high and int(match.group(2)) < x + 700 * units and int(match.group(5)) > x:
        moved += 1
        return f"{match.group(1)}{row + shift}{match.group(4)}{row + shift}{match.group(7)}"
    return match.group(0)


net = stripe.sub(move, net)
if moved == 0:
    sys.exit(f"{source}: no VDD strap over the periphery bars of {name}")
open(target, "w").write(text[:start] + net + text[end:])
print(f"{target}: {moved} VDD straps of {name} moved off its periphery bars")
