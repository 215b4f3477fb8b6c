import os, re, sys
out = []
base = sys.argv[1]
for mode in ("func", "shift"):
    for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
        for kind in ("setup", "hold"):
            text = open(os.path.join(base, "timing", mode, corner, kind + ".rpt")).read()
            paths = []
            for block in text.split("Startpoint: ")[1:]:
                start = block.split()[0]
                end = re.search(r"Endpoint: (\S+)", block).group(1)
                group = re.search(r"Path Group: (\S+)", block).group(1)
                slack = float(re.search(r"^\s*(-?[\d.]+)\s+slack \(", block, re.M).group(1))
                paths.append((slack, group, start, end))
            slack, group, start, end = min(paths)
            out.append(f"{mode:5s} {corner:16s} {kind:5s} worst {slack:8.3f} ns, group {group}")
            out.append(f"      from {start}")
            out.append(f"      to   {end}")
print("\n".join(out))
