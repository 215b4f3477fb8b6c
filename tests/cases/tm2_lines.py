#!/usr/bin/env python3
import sys

import klayout.db as db

target = sys.argv[1]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tsa")
metal = layout.layer(134, 0)

# pairs of lines as widths, space and run in um; the first two break TM2.bR and the others keep to it
pairs = [
    (6.0, 6.0, 3.0, 60.0),
    (6.0, 3.0, 3.0, 60.0),
    (6.0, 6.0, 3.0, 40.0),
    (6.0, 6.0, 6.0, 60.0),
    (5.0, 5.0, 3.0, 60.0),
]
for number, (first, second, space, run) in enumerate(pairs):
    x = 100.0 * number
    top.shapes(metal).insert(db.DBox(x, 0.0, x + first, run))
    top.shapes(metal).insert(db.DBox(x + first + space, 0.0, x + first + space + second, run))
layout.write(target)
print(f"{target}: {len(pairs)} pairs of TopMetal2 lines, two of them breaking TM2.bR")
