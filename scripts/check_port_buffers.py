#!/usr/bin/env python3
import argparse
import glob
import os
import sys
import tomllib

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
PIN_KEYS = {"NET", "SPECIAL", "DIRECTION", "USE", "PORT", "LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER",
            "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA",
            "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
            "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"}


class ReadError(Exception):
    pass


def read_lef(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = {"class": "", "size": None, "pins": {}}
                    cells[words[1]] = macro
                    name = words[1]
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:])
                elif words[0] == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro["pins"][pin] = ""
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        macro = pin = None
    return cells


def statements(stream, number, wanted=None):
    # nets outside wanted are only framed, so that their routing is not split into words
    tokens = []
    inside = False
    keep = True
    for line in stream:
        number[0] += 1
        stripped = line.strip()
        if not stripped:
            continue
        if not inside:
            if stripped.startswith("END "):
                return
            if not stripped.startswith("- "):
                raise ReadError(f"line {number[0]}: unparsed statement {stripped[:60]}")
            inside = True
            keep = wanted is None or stripped.split()[1] in wanted
            start = number[0]
        if keep:
            tokens.extend(stripped.split())
        if stripped.endswith(";"):
            inside = False
            if keep:
                if tokens[-1] == ";":
                    tokens.pop()
                else:
                    tokens[-1] = tokens[-1][:-1]
                yield start, tokens
            tokens = []
    raise ReadError("file ends inside a section")


def point(tokens, index, number):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise ReadError(f"line {number}: no point at {' '.join(tokens[index:index + 4])}")
    return int(tokens[index + 1]), int(tokens[index + 2])


def read_pin(tokens, number):
    pin = {"name": tokens[1], "net": tokens[1], "direction": "", "use": "SIGNAL", "special": False,
           "locations": [], "shapes": 0}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens) or tokens[index + 1] not in PIN_KEYS:
            raise ReadError(f"line {number}: unparsed pin statement at {' '.join(tokens[index:index + 3])}")
        key = tokens[index + 1]
        index += 2
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = tokens[index]
            index += 1
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "LAYER":
            while tokens[index] != "(":
                index += 1
            point(tokens, index, number)
            point(tokens, index + 4, number)
            pin["shapes"] += 1
            index += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            pin["locations"].append(point(tokens, index, number))
            if tokens[index + 4] not in ORIENTS:
                raise ReadError(f"line {number}: pin {pin['name']} has no orientation")
            index += 5
        elif key != "PORT":
            while index < len(tokens) and tokens[index] != "+":
                index += 1
    return pin


def read_component(tokens, number):
    if len(tokens) < 3:
        raise ReadError(f"line {number}: unparsed component statement")
    place = None
    for index, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            if index + 5 >= len(tokens) or tokens[index + 5] not in ORIENTS:
                raise ReadError(f"line {number}: component {tokens[1]} has no orientation")
            place = (*point(tokens, index + 1, number), tokens[index + 5])
    return tokens[2], place


def read_net(tokens, number):
    members = []
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise ReadError(f"line {number}: unparsed connection in net {tokens[1]}")
        members.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    return members


def read_def(path):
    units = None
    pins = []
    components = {}
    nets = {}
    number = [0]
    with open(path) as stream:
        for line in stream:
            number[0] += 1
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "PINS":
                for start, tokens in statements(stream, number):
                    pins.append(read_pin(tokens, start))
            elif words[0] == "COMPONENTS":
                for start, tokens in statements(stream, number):
                    components[tokens[1]] = read_component(tokens, start)
            elif words[0] == "NETS":
                wanted = {pin["net"] for pin in pins}
                if not wanted:
                    raise ReadError("NETS come before PINS")
                for start, tokens in statements(stream, number, wanted):
                    nets[tokens[1]] = read_net(tokens, start)
    if units is None:
        raise ReadError("no UNITS DISTANCE MICRONS")
    if not pins:
        raise ReadError("no pins")
    return units, pins, components, nets


def cell_box(place, size, units):
    x, y, orient = place
    width, height = (round(value * units) for value in size)
    if orient in TURNED:
        width, height = height, width
    return x, y, x + width, y + height


def distance(location, box):
    x, y = location
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--limit", type=float, default=100.0, help="um from the pin")
parser.add_argument("--lef", action="append", help="cell LEF, by default every LEF of the kit's lef folder")
parser.add_argument("--all", action="store_true", help="a line for every port, not only the misses")
parser.add_argument("--unread", action="append", default=[],
                    help="sign-off configuration whose unread_input allowances name inputs that reach no cell")
arguments = parser.parse_args()

unread = set()
for path in arguments.unread:
    try:
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"FAIL  {path}: {error}")
    for allowance in settings.get("allow", []):
        if allowance.get("what") == "unread_input":
            unread.update(allowance.get("names", []))

lefs = arguments.lef
if not lefs:
    lefs = sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/*.lef")))
    if not lefs:
        sys.exit("FAIL  no cell LEF: set FLOW_HOME or give --lef")
cells = read_lef(lefs)
try:
    units, pins, components, nets = read_def(arguments.def_file)
except (OSError, ReadError, ValueError, IndexError) as error:
    sys.exit(f"FAIL  {arguments.def_file}: {error}")

# first or last cell of every signal port
results = []
misses = []
lines = []
for pin in pins:
    if pin["special"] or pin["use"] in ("POWER", "GROUND"):
        continue
    if not pin["locations"]:
        sys.exit(f"FAIL  {pin['name']}: pin is not placed")
    if not pin["shapes"]:
        sys.exit(f"FAIL  {pin['name']}: pin has no shape")
    output = pin["direction"] == "OUTPUT"
    ends = []
    for inst, pin_name in nets.get(pin["net"], []):
        if inst == "PIN":
            continue
        if inst not in components:
            sys.exit(f"FAIL  {pin['name']}: net {pin['net']} names {inst}, not a component")
        master, place = components[inst]
        cell = cells.get(master)
        if cell is None or cell["size"] is None or pin_name not in cell["pins"]:
            sys.exit(f"FAIL  {pin['name']}: no LEF size or pin {pin_name} for {master}")
        # antenna diodes hang on the net beside the cell that they guard
        if cell["class"] == "CORE ANTENNACELL":
            continue
        direction = cell["pins"][pin_name]
        if output and not direction.startswith("OUTPUT") and direction != "INOUT":
            continue
        if pin["direction"] == "INPUT" and direction.startswith("OUTPUT"):
            continue
        if place is None:
            sys.exit(f"FAIL  {pin['name']}: {inst} is not placed")
        box = cell_box(place, cell["size"], units)
        ends.append((min(distance(location, box) for location in pin["locations"]) / units, inst))
    if not ends and not output and pin["name"] in unread:
        lines.append(f"note  {pin['name']}: reaches no cell, listed as an unread input")
        continue
    if not ends:
        misses.append((float("inf"), pin["name"], None))
        lines.append(f"FAIL  {pin['name']}: no {'driver' if output else 'cell'} on net {pin['net']}")
        continue
    far, inst = max(ends)
    results.append((far, pin["name"], inst))
    if far > arguments.limit:
        misses.append((far, pin["name"], inst))
        lines.append(f"FAIL  {pin['name']}: {inst} {far:.1f} um from its pin, limit {arguments.limit:g}")
    elif arguments.all:
        others = f" (and {len(ends) - 1} more)" if len(ends) > 1 else ""
        lines.append(f"ok    {pin['name']}: {inst}{others} {far:.1f} um from its pin")

for line in lines:
    print(line)
unloaded = sum(1 for miss in misses if miss[2] is None)
if not results and not unloaded:
    sys.exit("FAIL  no signal port")
worst = f", worst {max(results)[1]} ({max(results)[2]}, {max(results)[0]:.1f} um)" if results else ""
print(f"{'ok  ' if not misses else 'FAIL'}  {len(results) + unloaded} ports checked, {len(misses)} misses "
      f"({unloaded} without a cell){worst}")
sys.exit(1 if misses else 0)
