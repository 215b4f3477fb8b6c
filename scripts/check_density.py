#!/usr/bin/env python3
"""Cell density of the compact derivative's regions, and of 100 um bins, over the rows of a DEF."""
import argparse
import glob
import os
import re
import sys

COLUMNS = {
    "west": ["u_lookup_way0", "u_lookup_way1", "u_section_ram2", "u_section_ram3", "u_check_bank0_lo",
             "u_check_bank0_hi"],
    "east": ["u_section_ram0", "u_section_ram1", "u_pcr_state", "u_pcr_hist", "u_check_bank1_lo", "u_check_bank1_hi"],
}
CHANNELS = {"lookup": "u_lookup_way0", "pcr": "u_pcr_state", "check0": "u_check_bank0_lo",
            "section01": "u_section_ram0", "section23": "u_section_ram2", "check1": "u_check_bank1_lo"}


def masters(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    # every component counts, whatever attributes (SOURCE, REGION, WEIGHT) stand before its placement
    statements = [" ".join(part.split()) for part in section.split(";")[1:] if part.strip()]
    cells = []
    for statement in statements:
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not match:
            sys.exit(f"{path}: component without a placement: {statement[:120]}")
        cells.append(match.groups())
    declared = int(re.search(r"\nCOMPONENTS (\d+) ;", text).group(1))
    if len(cells) != declared:
        sys.exit(f"{path}: {len(cells)} components read, {declared} declared")
    street = re.search(r"- street \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not rows or not cells or not street:
        sys.exit(f"{path}: no rows, placed cells or street region")
    return units, rows, cells, [int(value) for value in street.groups()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--bin", type=float, default=100.0, help="um")
    parser.add_argument("--limit", type=float, default=0.80, help="largest bin density outside the street")
    parser.add_argument("--plan", default="", help="region=low:high, the planned density of each region")
    arguments = parser.parse_args()

    lefs = arguments.lef or sorted(glob.glob(os.path.join(os.environ["PLATFORM_DIR"], "lef", "*.lef")))
    sizes = masters(lefs)
    units, rows, cells, street = read_def(arguments.def_path)
    row_height = round(sizes["sg13g2_inv_1"][1] * units)

    # memories by wrapper, and the regions between them
    boxes = {}
    for name, master, x, y, orient in cells:
        match = re.search(r"(?:^|[./])(u_\w+)[./]u_mem$", name)
        if match and master.startswith("RM_IHPSG13_1P_"):
            width, height = sizes[master]
            boxes[match.group(1)] = (int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    if sorted(boxes) != sorted(COLUMNS["west"] + COLUMNS["east"]):
        sys.exit(f"{arguments.def_path}: memories {sorted(boxes)} are not the derivative's twelve")
    regions = {}
    for channel, upper in CHANNELS.items():
        column = "west" if upper in COLUMNS["west"] else "east"
        lower = COLUMNS[column][COLUMNS[column].index(upper) + 1]
        regions[f"channel {channel}"] = (boxes[upper][0], boxes[lower][3], boxes[upper][2], boxes[upper][1])
    low_y = min(row[1] for row in rows)
    high_y = max(row[1] for row in rows) + row_height
    west_edge = boxes["u_lookup_way0"][2]
    east_edge = boxes["u_section_ram0"][0]
    regions["band west"] = (west_edge, low_y, street[0], high_y)
    regions["street"] = (street[0], low_y, street[2], high_y)
    regions["band east"] = (street[2], low_y, east_edge, high_y)

    def row_area(x0, y0, x1, y1):
        total = 0
        for x, y, count, step in rows:
            # a row across the box's edge counts by its share, as its cells count by their centres
            height = max(0, min(y1, y + row_height) - max(y0, y))
            total += max(0, min(x1, x + count * step) - max(x0, x)) * height
        return total

    def cell_area(x0, y0, x1, y1):
        total = 0.0
        for name, master, x, y, orient in cells:
            if master.startswith("RM_IHPSG13_1P_") or "fill" in master:
                continue
            if master not in sizes:
                sys.exit(f"{arguments.def_path}: {name} is a {master}, which no LEF holds")
            width, height = sizes[master]
            center_x = int(x) + width * units / 2
            center_y = int(y) + height * units / 2
            if x0 <= center_x < x1 and y0 <= center_y < y1:
                total += width * height * units * units
        return total

    plan = {}
    for item in filter(None, arguments.plan.split(",")):
        region, bounds = item.split("=")
        low, high = (float(value) for value in bounds.split(":"))
        plan[region.replace("_", " ")] = (low, high)

    # a FAIL line names its region or bin before the first colon, as the open items of a row in signoff/pending do
    misses = []
    print(f"{'region':<18} {'rows um2':>10} {'cells um2':>10} {'density':>8}  plan")
    for region, box in regions.items():
        rows_um2 = row_area(*box) / units / units
        cells_um2 = cell_area(*box) / units / units
        density = cells_um2 / rows_um2 if rows_um2 else 0.0
        verdict = ""
        if region in plan:
            low, high = plan[region]
            verdict = f"{low:.0%} to {high:.0%}"
            if not low <= density <= high:
                verdict += "  FAIL"
                misses.append(f"{region} density: {density:.1%} (plan {low:.0%} to {high:.0%})")
        print(f"{region:<18} {rows_um2:>10.0f} {cells_um2:>10.0f} {density:>8.1%}  {verdict}")
    missing = set(plan) - set(regions)
    if missing:
        sys.exit(f"plan names unknown regions: {sorted(missing)}")

    # bins over the rows, the street left out
    step = round(arguments.bin * units)
    worst = (0.0, None)
    over = 0
    core_x0 = min(row[0] for row in rows)
    core_x1 = max(row[0] + row[2] * row[3] for row in rows)
    for bin_x in range(core_x0, core_x1, step):
        for bin_y in range(low_y, high_y, step):
            box = (bin_x, bin_y, bin_x + step, bin_y + step)
            if box[0] < street[2] and box[2] > street[0]:
                continue
            rows_um2 = row_area(*box)
            if rows_um2 < 0.25 * step * step:
                continue
            density = cell_area(*box) / rows_um2
            if density > worst[0]:
                worst = (density, box)
            if density > arguments.limit:
                over += 1
                misses.append(f"bin {bin_x / units:.0f} {bin_y / units:.0f}: {density:.1%} (at most {arguments.limit:.0%})")
    x0, y0 = worst[1][0] / units, worst[1][1] / units
    print(f"bins of {arguments.bin:g} um: densest {worst[0]:.1%} at ({x0:.0f}, {y0:.0f}) um, {over} over {arguments.limit:.0%}")
    for miss in misses:
        print("FAIL  " + miss)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
