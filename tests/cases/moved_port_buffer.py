#!/usr/bin/env python3
import re
import sys

# a copy of a DEF with the cells on one port's net (its input buffer, by default that of ts_valid) moved to the
# corner of the die farthest from its pin
source, target = sys.argv[1], sys.argv[2]
port = sys.argv[3] if len(sys.argv) > 3 else "ts_valid"
text = open(source).read()

die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
pin = re.search(rf"^ *- {re.escape(port)} \+ NET (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
if not die or not pin:
    sys.exit(f"{source}: no die area or no placed pin {port}")
net = re.search(rf"^ *- {re.escape(pin.group(1))}((?: \( \S+ \S+ \))+)", text[text.index("\nNETS"):], re.M)
cells = [inst for inst, _ in re.findall(r"\( (\S+) (\S+) \)", net.group(1)) if inst != "PIN"] if net else []
if not cells:
    sys.exit(f"{source}: no cell on the net of {port}")

# the far corner, 20 um inside the die and on the row grid of the kit
x_low, y_low, x_high, y_high = (int(value) for value in die.groups())
pin_x, pin_y = int(pin.group(2)), int(pin.group(3))
x = x_low + 20160 if pin_x > (x_low + x_high) // 2 else (x_high - 20160) // 480 * 480
y = y_low + 18900 if pin_y > (y_low + y_high) // 2 else (y_high - 20000) // 3780 * 3780

for cell in cells:
    text, count = re.subn(rf"^( *- {re.escape(cell)} \S+ .*?\+ (?:PLACED|FIXED) )\( -?\d+ -?\d+ \)",
                          rf"\g<1>( {x} {y} )", text, count=1, flags=re.M)
    if not count:
        sys.exit(f"{source}: {cell} is not placed")
open(target, "w").write(text)
print(f"{target}: {' '.join(cells)} of {port}, pin at ( {pin_x} {pin_y} ), moved to ( {x} {y} )")
