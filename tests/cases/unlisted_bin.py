#!/usr/bin/env python3
import os
import re
import sys

# two layouts with the twelve memories and a street in the west: in the first exactly the bins that are open
# items of the pending row are 85% full, in the second one bin that the row does not name is as well
pending, key, folder = sys.argv[1:4]
row = re.search(rf"^{re.escape(key)}\s.*open items: (.*)$", open(pending).read(), re.M)
if not row:
    sys.exit(f"{pending}: no open items under {key}")
bins = []
for item in row.group(1).split(", "):
    match = re.fullmatch(r"bin (\d+) (\d+)", item.strip())
    if not match:
        sys.exit(f"{pending}: {key} lists {item}, which the case does not build")
    bins.append((int(match.group(1)), int(match.group(2))))

# the bin grid starts at the core's lower left corner, 100 um a bin, rows 4 um high; a bin of the lowest row
# starts the rows itself
x0 = min(x for x, _ in bins) - 300
y0 = min(y for _, y in bins)
y0 -= 100 * min(1, y0 // 100)
x1 = max(x for x, _ in bins) + 300
y1 = max(y for _, y in bins) + 200
extra = (x1 - 200, y1 - 100)
if x0 < 0 or y0 < 0:
    sys.exit(f"{pending}: {key} lists bins too near the origin for the case")
memories = ["u_lookup_way0", "u_lookup_way1", "u_section_ram2", "u_section_ram3", "u_check_bank0_lo",
            "u_check_bank0_hi", "u_section_ram0", "u_section_ram1", "u_pcr_state", "u_pcr_hist",
            "u_check_bank1_lo", "u_check_bank1_hi"]
os.makedirs(folder, exist_ok=True)
open(os.path.join(folder, "cells.lef"), "w").write(
    "MACRO sg13g2_inv_1\n  SIZE 8.5 BY 4 ;\nEND sg13g2_inv_1\n"
    "MACRO RM_IHPSG13_1P_256x64_c2_bm_bist\n  SIZE 20 BY 20 ;\nEND RM_IHPSG13_1P_256x64_c2_bm_bist\n")


def write(path, full):
    rows = [f"ROW ROW_{index} CoreSite {x0 * 1000} {y * 1000} N DO {x1 - x0} BY 1 STEP 1000 0 ;"
            for index, y in enumerate(range(y0, y1, 4))]
    cells = [f"- u_top/{name}/u_mem RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( {(x0 + 110) * 1000} "
             f"{(y0 + 25 * index) * 1000} ) N ;" for index, name in enumerate(memories)]
    for bin_x, bin_y in full:
        cells += [f"- cell_{bin_x}_{bin_y}_{y}_{x} sg13g2_inv_1 + PLACED ( {x * 1000} {y * 1000} ) N ;"
                  for y in range(bin_y, bin_y + 100, 4) for x in range(bin_x, bin_x + 100, 10)]
    lines = ["VERSION 5.8 ;", "DESIGN tsa ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {x1 * 1000} {y1 * 1000} ) ;", *rows,
             "REGIONS 1 ;", f"- street ( {(x0 + 100) * 1000} {y0 * 1000} ) ( {(x0 + 200) * 1000} {y1 * 1000} ) ;",
             "END REGIONS", f"COMPONENTS {len(cells)} ;", *cells, "END COMPONENTS", "END DESIGN"]
    open(path, "w").write("\n".join(lines) + "\n")


write(os.path.join(folder, "listed.def"), bins)
write(os.path.join(folder, "unlisted.def"), bins + [extra])
print(f"bin {extra[0]} {extra[1]}")
