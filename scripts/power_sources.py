import re
import sys

# feed points where the top's TopMetal2 straps cross the block's TopMetal1 straps
PITCH_UM = 75.6

def_path, out_path = sys.argv[1], sys.argv[2]
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
straps = {}
for block in section.split(";"):
    name = re.search(r"-\s+(\S+)", block)
    if not name:
        continue
    for x0, y0, x1, y1 in re.findall(
            r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
        if x1 == "*" or x1 == x0:
            x = int(x0) / units
            top = int(y1 if y1 != "*" else y0) / units
            straps.setdefault(name.group(1), []).append((x, int(y0) / units, top))

if set(straps) != {"VDD", "VSS"}:
    sys.exit(f"expected vertical TopMetal1 straps of VDD and VSS, found {sorted(straps)}")

# the two nets' TopMetal2 straps interleave at half a pitch
offsets = {"VDD": PITCH_UM / 2, "VSS": PITCH_UM}
lines = ["# written by scripts/power_sources.py from the final DEF; do not edit", "[power]"]
for net in ("VDD", "VSS"):
    points = []
    y = offsets[net]
    while y < die[3] / units:
        for x, bottom, top in sorted(straps[net]):
            if bottom <= y <= top:
                points.append(f'["TopMetal1", {x:.3f}, {y:.3f}]')
        y += PITCH_UM
    if not points:
        sys.exit(f"no feed point on {net}")
    lines.append(f"sources.{net} = [\n  " + ",\n  ".join(points) + ",\n]")
    print(f"{net}: {len(straps[net])} straps, {len(points)} feed points")
open(out_path, "w").write("\n".join(lines) + "\n")
