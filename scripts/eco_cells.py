#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = re.compile(r"sg13g2_(fill|decap)_\d+|.*tap.*", re.I)


def components(path):
    cells = {}
    inside = False
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if not fields or fields[0] != "-":
                continue
            name, master = fields[1], fields[2]
            place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", " ".join(fields))
            cells[name] = (master, place.groups()[1:] if place else None)
    if not cells:
        raise SystemExit(f"{path}: no components read")
    return cells


def main():
    parser = argparse.ArgumentParser(description="cells added, moved, removed and resized between two DEFs")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--limit", type=int, default=400, help="most cells added or moved")
    parser.add_argument("--list", help="file for the names of the counted cells")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    added, moved, resized, removed = [], [], [], []
    fill = {"added": 0, "removed": 0}
    for name, (master, place) in final.items():
        if PHYSICAL.fullmatch(master):
            fill["added"] += name not in start
            continue
        if name not in start:
            added.append(name)
            continue
        old_master, old_place = start[name]
        if old_place != place:
            moved.append(name)
        if old_master != master:
            resized.append(name)
    for name, (master, _) in start.items():
        if name not in final:
            if PHYSICAL.fullmatch(master):
                fill["removed"] += 1
            else:
                removed.append(name)

    counted = len(added) + len(moved)
    print(f"cells added {len(added)}, moved {len(moved)}, removed {len(removed)}, resized {len(resized)}; "
          f"fill and tap cells added {fill['added']}, removed {fill['removed']}")
    if args.list:
        with open(args.list, "w") as out:
            for kind, names in (("added", added), ("moved", moved), ("removed", removed), ("resized", resized)):
                for name in sorted(names):
                    out.write(f"{kind} {name}\n")
    if counted > args.limit:
        print(f"FAIL  {counted} cells added or moved, over the limit of {args.limit}")
        sys.exit(1)
    print(f"PASS  {counted} cells added or moved, limit {args.limit}")


if __name__ == "__main__":
    main()
