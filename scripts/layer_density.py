# layer density of the block's GDS, memories merged, over the die and in 800 um windows stepped by 400 um,
# beside the kit's density rules; the block has no fill of its own, so the top fills what is marked low

import sys

import klayout.db as kdb

# name, GDS layer (drawing datatype 0, filler 22), global min and max, window min and max (percent; None: no rule)
RULES = [
    ("Activ", 1, 35, 55, 25, 65),
    ("GatPoly", 5, 15, None, None, None),
    ("Metal1", 8, 35, 60, 25, 75),
    ("Metal2", 10, 35, 60, 25, 75),
    ("Metal3", 30, 35, 60, 25, 75),
    ("Metal4", 50, 35, 60, 25, 75),
    ("Metal5", 67, 35, 60, 25, 75),
    ("TopMetal1", 126, 25, 70, None, None),
    ("TopMetal2", 134, 25, 70, None, None),
]
WINDOW_UM = 800.0
STEP_UM = 400.0


def windows(box, dbu):
    size = int(WINDOW_UM / dbu)
    step = int(STEP_UM / dbu)
    x = box.left
    while True:
        y = box.bottom
        while True:
            yield kdb.Box(x, y, min(x + size, box.right), min(y + size, box.top))
            if y + size >= box.top:
                break
            y += step
        if x + size >= box.right:
            break
        x += step


def mark(value, low, high):
    if low is not None and value < low:
        return "low"
    if high is not None and value > high:
        return "high"
    return ""


def main(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.bbox()
    dbu = layout.dbu
    print(f"{path}: die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um")
    print(f"{'layer':10} {'global %':>8} {'rule':>9} {'':5} {'windows %':>13} {'rule':>9}")
    for name, number, global_min, global_max, window_min, window_max in RULES:
        region = kdb.Region()
        for datatype in (0, 22):
            index = layout.find_layer(number, datatype)
            if index is not None:
                region += kdb.Region(top.begin_shapes_rec(index))
        region.merge()
        density = 100.0 * region.area() / die.area()
        rule = f"{global_min}-{global_max or ''}"
        line = f"{name:10} {density:8.1f} {rule:>9} {mark(density, global_min, global_max):5}"
        if window_min is not None:
            values = []
            for window in windows(die, dbu):
                values.append(100.0 * (region & kdb.Region(window)).area() / window.area())
            low, high = min(values), max(values)
            flag = mark(low, window_min, None) or mark(high, None, window_max)
            line += f" {low:6.1f}-{high:5.1f} {window_min:>4}-{window_max:<4} {flag}"
        print(line)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: layer_density.py BLOCK.gds")
    main(sys.argv[1])
