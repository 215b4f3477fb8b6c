#!/usr/bin/env python3
import argparse
import itertools
import re
from collections import defaultdict

from eco_patch import Netlist, compile_function, pin_direction, read_liberty

SPARE = re.compile(r"spare_(grid_\d+_\d+|pcr_\d+|regs_\d+)_\d+$")
SPARE_FLOP = "sg13g2_sdfrbpq_1"

# each patch gate as a small netlist of spare gates: (cell, {pin: source}) in order, the last one driving the
# output; a source is an input pin of the patch gate, an earlier gate's output (#index) or 0, the spare's tie net
BUILDS = {
    "sg13g2_inv_1": [
        [("sg13g2_inv_2", {"A": "A"})],
        [("sg13g2_nand2_1", {"A": "A", "B": "A"})],
        [("sg13g2_nor2_1", {"A": "A", "B": "A"})],
    ],
    "sg13g2_nand2_1": [
        [("sg13g2_nand2_1", {"A": "A", "B": "B"})],
        [("sg13g2_a21oi_1", {"A1": "A", "A2": "B", "B1": 0})],
        [("sg13g2_and2_1", {"A": "A", "B": "B"}), ("sg13g2_inv_2", {"A": "#0"})],
    ],
    "sg13g2_nor2_1": [
        [("sg13g2_nor2_1", {"A": "A", "B": "B"})],
        [("sg13g2_or2_1", {"A": "A", "B": "B"}), ("sg13g2_inv_2", {"A": "#0"})],
    ],
    "sg13g2_and2_1": [
        [("sg13g2_and2_1", {"A": "A", "B": "B"})],
        [("sg13g2_nand2_1", {"A": "A", "B": "B"}), ("sg13g2_inv_2", {"A": "#0"})],
        [("sg13g2_a21oi_1", {"A1": "A", "A2": "B", "B1": 0}), ("sg13g2_inv_2", {"A": "#0"})],
    ],
    "sg13g2_or2_1": [
        [("sg13g2_or2_1", {"A": "A", "B": "B"})],
        [("sg13g2_nor2_1", {"A": "A", "B": "B"}), ("sg13g2_inv_2", {"A": "#0"})],
    ],
    "sg13g2_nor2b_1": [
        [("sg13g2_mux2_1", {"A0": "B_N", "A1": 0, "S": "A"})],
        [("sg13g2_inv_2", {"A": "A"}), ("sg13g2_and2_1", {"A": "#0", "B": "B_N"})],
        [("sg13g2_inv_2", {"A": "B_N"}), ("sg13g2_nor2_1", {"A": "A", "B": "#0"})],
    ],
    "sg13g2_nand2b_1": [
        [("sg13g2_inv_2", {"A": "B"}), ("sg13g2_or2_1", {"A": "#0", "B": "A_N"})],
        [("sg13g2_inv_2", {"A": "A_N"}), ("sg13g2_nand2_1", {"A": "#0", "B": "B"})],
    ],
    "sg13g2_nand3_1": [
        [("sg13g2_and2_1", {"A": "A", "B": "B"}), ("sg13g2_nand2_1", {"A": "#0", "B": "C"})],
        [("sg13g2_nand2_1", {"A": "A", "B": "B"}), ("sg13g2_inv_2", {"A": "#0"}), ("sg13g2_nand2_1", {"A": "#1", "B": "C"})],
    ],
    "sg13g2_nand4_1": [
        [("sg13g2_nand2_1", {"A": "A", "B": "B"}), ("sg13g2_nand2_1", {"A": "C", "B": "D"}),
         ("sg13g2_or2_1", {"A": "#0", "B": "#1"})],
        [("sg13g2_and2_1", {"A": "A", "B": "B"}), ("sg13g2_and2_1", {"A": "C", "B": "D"}),
         ("sg13g2_nand2_1", {"A": "#0", "B": "#1"})],
    ],
    "sg13g2_a21oi_1": [
        [("sg13g2_a21oi_1", {"A1": "A1", "A2": "A2", "B1": "B1"})],
    ],
    "sg13g2_o21ai_1": [
        [("sg13g2_o21ai_1", {"A1": "A1", "A2": "A2", "B1": "B1"})],
    ],
    "sg13g2_a22oi_1": [
        [("sg13g2_and2_1", {"A": "A1", "B": "A2"}), ("sg13g2_a21oi_1", {"A1": "B1", "A2": "B2", "B1": "#0"})],
        [("sg13g2_and2_1", {"A": "B1", "B": "B2"}), ("sg13g2_a21oi_1", {"A1": "A1", "A2": "A2", "B1": "#0"})],
    ],
    "sg13g2_xor2_1": [[("sg13g2_xor2_1", {"A": "A", "B": "B"})]],
    "sg13g2_mux2_1": [[("sg13g2_mux2_1", {"A0": "A0", "A1": "A1", "S": "S"})]],
    "sg13g2_buf_1": [[("sg13g2_buf_2", {"A": "A"})]],
}
# a wider build costs this much more than a gate per spare it takes, in um
GATE_COST = 20.0


def read_places(path):
    places = {}
    unit = None
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    unit = float(match.group(1))
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if not places or unit is None:
        raise SystemExit(f"{path}: no units or no placed components read")
    return places, unit


def output_pin(cells, master):
    return next(pin for pin, data in cells[master]["pins"].items() if data.get("direction") == "output")


def check_build(cells, master, build):
    # the build gives the patch gate's function for every input, the tied pins at 0
    output = output_pin(cells, master)
    function, names = compile_function(cells[master]["pins"][output]["function"], 1)
    inputs = sorted(pin for pin, data in cells[master]["pins"].items() if data.get("direction") == "input")
    for values in itertools.product((0, 1), repeat=len(inputs)):
        given = dict(zip(inputs, values))
        results = []
        for spare_master, pins in build:
            spare_output = output_pin(cells, spare_master)
            spare_function, spare_names = compile_function(cells[spare_master]["pins"][spare_output]["function"], 1)
            known = {}
            for pin in spare_names:
                source = pins.get(pin, 0)
                if source == 0:
                    known[pin] = 0
                elif str(source).startswith("#"):
                    known[pin] = results[int(source[1:])]
                else:
                    known[pin] = given[source]
            results.append(spare_function(known) & 1)
        if results[-1] != function({name: given[name] for name in names}) & 1:
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description="an edit list onto spare cells, with no cell added or moved")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--netlist", required=True, help="flat netlist of the routed start")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed start, for the places")
    parser.add_argument("--edits", required=True, help="the patch's edit list")
    parser.add_argument("--output", required=True)
    parser.add_argument("--record", required=True, help="table of patch gates and the spares that carry them")
    parser.add_argument("--flop-groups", default="spare_regs_*", help="spare groups whose flops take new registers")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    for master, builds in BUILDS.items():
        for build in builds:
            if not check_build(cells, master, build):
                raise SystemExit(f"a build of {master} does not give its function: {build}")

    start = Netlist(args.netlist, cells)
    places, unit = read_places(args.def_file)

    # free spares: every input on the group's tie net, through buffers, and no output in use
    def tied(net):
        for _ in range(8):
            driver = start.driver.get(net)
            if driver is None or driver[0] == "<port>":
                return False
            master = start.insts[driver[0]][0]
            if master == "sg13g2_tielo":
                return True
            if not re.fullmatch(r"sg13g2_buf_\d+", master):
                return False
            net = start.insts[driver[0]][1]["A"]
        return False

    free = defaultdict(list)
    for name, (master, pins) in sorted(start.insts.items()):
        if not SPARE.match(name) or master == "sg13g2_tielo" or name not in places:
            continue
        inputs = [net for pin, net in pins.items() if pin_direction(cells[master], pin) != "output"]
        outputs = [net for pin, net in pins.items() if pin_direction(cells[master], pin) == "output"]
        if all(tied(net) for net in inputs) and all(not start.loads.get(net) for net in outputs):
            free[master].append(name)

    def place(name):
        _, x, y = places[name]
        return x, y

    # the patch
    gates, flops, connects = [], [], []
    with open(args.edits) as edits:
        for line in edits:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "remove":
                raise SystemExit(f"a metal-only change removes no cell: {line.strip()}")
            if fields[0] in ("cell", "flop"):
                pins = dict(field.split("=", 1) for field in fields[3:])
                (gates if fields[0] == "cell" else flops).append((fields[1], fields[2], pins))
            elif fields[0] == "connect":
                connects.append(tuple(fields[1:4]))

    # places of the patch's nets: their start cells, and new gates at the mean of what they connect to
    loads_of = defaultdict(list)
    for name, pin, net in connects:
        loads_of[net].append(name)
    driven_by = {}
    for name, master, pins in gates + flops:
        for pin, net in pins.items():
            if master in cells and pin_direction(cells[master], pin) == "output":
                driven_by[net] = name
            elif not net.startswith("@"):
                loads_of[net].append(name)

    estimate = {}

    def net_points(net, asking):
        points = []
        for alternative in net.split("|")[:1]:
            if alternative in driven_by and driven_by[alternative] != asking:
                if driven_by[alternative] in estimate:
                    points.append(estimate[driven_by[alternative]])
            driver = start.driver.get(alternative)
            if driver and driver[0] in places:
                points.append(place(driver[0]))
            start_loads = [name for name, _ in start.loads.get(alternative, []) if name in places]
            if len(start_loads) <= 8:
                points.extend(place(name) for name in start_loads)
            for name in loads_of.get(alternative, []):
                if name == asking:
                    continue
                points.append(estimate[name] if name in estimate else place(name) if name in places else None)
        return [point for point in points if point is not None]

    for _ in range(20):
        for name, master, pins in gates + flops:
            points = []
            for net in pins.values():
                if not net.startswith("@"):
                    points.extend(net_points(net, name))
            if points:
                estimate[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def distance(name, point):
        x, y = place(name)
        return (abs(x - point[0]) + abs(y - point[1])) / unit

    used = set()
    lines = [f"# written by scripts/eco_spare_map.py: {args.edits} onto the spare cells of {args.netlist}"]
    record = []
    for name, master, pins in gates:
        if master not in BUILDS:
            raise SystemExit(f"{name}: no build of {master} from spare cells")
        point = estimate.get(name)
        if point is None:
            raise SystemExit(f"{name}: connects to nothing placed")
        best = None
        for choice, build in enumerate(BUILDS[master]):
            taken = []
            cost = 0.0
            for spare_master, _ in build:
                options = [spare for spare in free.get(spare_master, []) if spare not in used and spare not in taken]
                if not options:
                    break
                nearest = min(options, key=lambda spare: distance(spare, point))
                taken.append(nearest)
                cost += distance(nearest, point)
            else:
                cost += GATE_COST * (len(build) - 1)
                if best is None or cost < best[0]:
                    best = (cost, choice, build, taken)
        if best is None:
            raise SystemExit(f"{name} ({master}): no free spares for any build near ({point[0] / unit:.0f}, "
                             f"{point[1] / unit:.0f}) um")
        cost, choice, build, taken = best
        used.update(taken)
        output = output_pin(cells, master)
        inner = [f"{pins[output]}_{index}" for index in range(len(build) - 1)] + [pins[output]]
        for index, ((spare_master, spare_pins), spare) in enumerate(zip(build, taken)):
            connections = {}
            for pin, source in spare_pins.items():
                if source == 0:
                    continue
                connections[pin] = inner[int(source[1:])] if str(source).startswith("#") else pins[source]
            connections[output_pin(cells, spare_master)] = inner[index]
            lines.append(f"spare {spare} {spare_master} " + " ".join(f"{pin}={net}" for pin, net in sorted(connections.items())))
        same = [spare for spare in free.get(master, []) if spare not in used]
        if len(build) == 1 and build[0][0] == master:
            why = "same cell, nearest free"
        elif same:
            nearest = min(distance(spare, point) for spare in same)
            why = " + ".join(cell for cell, _ in build) + f", nearer than a free {master} ({nearest:.0f} um)"
        else:
            why = " + ".join(cell for cell, _ in build) + f", no free {master} among the spares"
        record.append((name, master, taken, [distance(spare, point) for spare in taken], why))

    # new registers take the spare flops of the named groups, nearest first
    group_pattern = re.compile(args.flop_groups.replace("*", ".*") + r"$")
    for name, master, pins in flops:
        point = estimate.get(name)
        options = [spare for spare in free.get(SPARE_FLOP, []) if spare not in used
                   and group_pattern.match(spare.rsplit("_", 1)[0])]
        if not options or point is None:
            raise SystemExit(f"{name}: no free spare flop in {args.flop_groups}")
        spare = min(options, key=lambda spare: distance(spare, point))
        used.add(spare)
        connections = {pin: net for pin, net in pins.items()}
        lines.append(f"spare {spare} {SPARE_FLOP} " + " ".join(f"{pin}={net}" for pin, net in sorted(connections.items())))
        record.append((name, master, [spare], [distance(spare, point)], "spare flop beside the register file"))

    for name, pin, net in connects:
        lines.append(f"connect {name} {pin} {net}")

    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.record, "w") as out:
        out.write(f"{'patch cell':<36} {'cell':<18} {'spares':<44} {'um':>7}  reason\n")
        for name, master, taken, distances, why in record:
            for index, (spare, far) in enumerate(zip(taken, distances)):
                first = index == 0
                out.write(f"{name if first else '':<36} {master if first else '':<18} {spare:<44} {far:7.1f}  "
                          f"{why if first else ''}\n")
        out.write(f"spares used {len(used)}, patch cells {len(record)}\n")
    print(open(args.record).read(), end="")


if __name__ == "__main__":
    main()
