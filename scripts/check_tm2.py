import os
import sys
import xml.etree.ElementTree as xml

import klayout.db as db

gds = sys.argv[1]
layout = db.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{gds}: {len(tops)} top cells")
top = tops[0]
micron = 1 / layout.dbu

# layer numbers from the kit's layer properties
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
sources = {entry.findtext("name"): entry.findtext("source") for entry in xml.parse(properties).iter("properties")}
layer, datatype = (int(number) for number in sources["TopMetal2.drawing"].split("@")[0].split("/"))

failures = 0
print(f"{gds}: top cell {top.name}, TopMetal2 is {layer}/{datatype}")

# no shape on any datatype of TopMetal2
found = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != layer:
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        key = (f"{info.layer}/{info.datatype}", layout.cell(shapes.cell_index()).name)
        found[key] = found.get(key, 0) + 1
        shapes.next()
if found:
    failures += 1
    print(f"FAIL  {sum(found.values())} TopMetal2 shapes")
    for (name, cell), count in sorted(found.items()):
        print(f"        {count:6d} on {name} in {cell}")
else:
    print("ok    no TopMetal2 shape")

# TM2.bR: 5 um between lines where one is wider than 5 um and they run side by side for more than 50 um
space = 5.0
wide = 5.0
run = 50.0
index = layout.find_layer(layer, datatype)
metal = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
metal.merge()
half = round(wide / 2 * micron)
wide_lines = metal.sized(-half).sized(half)
# a wide line lies in both layers and would shield itself, and a pair of wide lines is found from both sides
pairs = metal.separation_check(wide_lines, round(space * micron), metrics=db.Metrics.Projection,
                               min_projection=round(run * micron) + 1, shielded=False)
places = {}
for pair in pairs.each():
    places.setdefault(pair.bbox(), pair)
if not places:
    print(f"ok    TM2.bR: {metal.count()} TopMetal2 polygons, {wide_lines.count()} wider than {wide:.2f} um, "
          f"no space under {space:.2f} um along more than {run:.2f} um")
else:
    failures += 1
    count = f"{len(places)} space" + ("" if len(places) == 1 else "s")
    print(f"FAIL  TM2.bR: {count} under {space:.2f} um along more than {run:.2f} um "
          f"beside a line wider than {wide:.2f} um")
    for box, pair in sorted(places.items(), key=lambda item: (item[0].left, item[0].bottom)):
        length = max(pair.first.length(), pair.second.length()) / micron
        low_x, low_y, high_x, high_y = (value / micron for value in (box.left, box.bottom, box.right, box.top))
        print(f"        {pair.distance() / micron:.2f} um over {length:.2f} um at ({low_x:.2f}, {low_y:.2f}) "
              f"to ({high_x:.2f}, {high_y:.2f})")

sys.exit(1 if failures else 0)
