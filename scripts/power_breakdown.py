#!/usr/bin/env python3
"""Where a configuration's power goes, from one sign-off run of it.

Reads the sign-off command's own results of the run (report.json for the power classes, power/instances.tsv
for each instance's power, activity/activity.tcl for each pin's toggle rate and duty on the workload) and the
final DEF that the run judged (for the clock tree's and the top-level buffers' connections), and writes
reStructuredText tables:

- power by class, as the sign-off command gives it;
- power by unit: each unit's instances, the clock tree behind its gates, its share of the tree ahead of the
  gates (split by the clock pins that each trunk buffer drives), and the top-level buffers on its nets;
- the clock's split between the tree ahead of the clock gates and the branches behind them;
- each unit's registers: how many stand behind a clock gate, the share of register clocks that the gates hold
  off on the workload, and the registers that are clocked in nine cycles of ten or more but change in fewer
  than one in twenty (a multiplexer holds them: enables that a gate could take);
- each memory's accesses per packet (read and write enables' duty times the cycles of a packet) and the energy
  of an access at the power corner, from the Liberty of the memory;
- the combinational power of the named wide data paths.

Every figure names nothing but what these files hold; a file that is missing or a line that can't be read
stops the script with an error.

    python3 scripts/power_breakdown.py RUN_DIR DEF [--liberty DIR] [--out FILE] [--label TEXT]
"""
import argparse
import collections
import json
import re
import sys

CLOCK_PERIOD_NS = {"clk": 8.51}
CELL_FLOP = re.compile(r"sg13g2_(s)?dfr")
CELL_GATE = re.compile(r"sg13g2_s?lgcp")
MACROS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": "512x64",
    "RM_IHPSG13_1P_256x64_c2_bm_bist": "256x64",
}
# wide data paths whose combinational power is named in the specification: (title, instance prefixes)
DATA_PATHS = [
    ("payload into the section banks (section align)", ["u_section/u_align/"]),
    ("section prepare and CRC", ["u_section/u_prepare/"]),
    ("section track", ["u_section/u_track/"]),
    ("section bank interfaces", ["u_section/u_section_ram"]),
    ("section records and verdict", ["u_section/u_records/", "u_section/u_verdict/"]),
    ("ingress payload and records", ["u_ingress/"]),
    ("event queue records", ["u_evq/"]),
    ("checker bank interfaces", ["u_check/u_check_bank"]),
]


def fail(message):
    sys.exit("power_breakdown: " + message)


def read_activity(path):
    """pin or port name -> (toggles per second, duty)"""
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("foreach {objects setter}"):
                # the block that applies the table to the pins and ports ends the file
                break
            match = pattern.match(line)
            if not match:
                fail("%s: unread line: %s" % (path, line[:120]))
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        fail("%s: no activity for clk" % path)
    return activity


def read_instances(path):
    rows = []
    with open(path) as handle:
        head = handle.readline().rstrip("\n").split("\t")
        if head != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("%s: unexpected columns %s" % (path, head))
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("%s: unread line: %s" % (path, line[:120]))
            rows.append((fields[0], fields[1]) + tuple(float(value) for value in fields[2:]))
    return rows


def read_def(path):
    """instance -> cell, and net -> list of (instance, pin), with PIN for ports"""
    cells = {}
    nets = {}
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                pending = ""
                continue
            if section is None:
                continue
            pending += " " + stripped
            if not pending.rstrip().endswith(";"):
                continue
            statement, pending = pending.strip(), ""
            if section == "components":
                words = statement.split()
                if words[0] == "-":
                    cells[words[1].replace("\\", "")] = words[2]
            else:
                match = re.match(r"-\s+(\S+)(.*)", statement)
                if match:
                    nets[match.group(1).replace("\\", "")] = [
                        (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
    if not cells or not nets:
        fail("%s: no components or nets read" % path)
    return cells, nets


def unit_of(instance):
    return instance.split("/")[0] if "/" in instance else None


def macro_energy(liberty_dir, macro, corner):
    """energy of a read and a write (pJ) of one memory at the corner, from its Liberty: the clock pin's internal
    power under the read and the write condition"""
    path = "%s/%s_%s.lib" % (liberty_dir, macro, corner)
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    clock = re.search(r"pin\s*\(\s*A_CLK\s*\)\s*\{", text)
    if not clock:
        fail("%s: no A_CLK pin" % path)
    depth, index = 1, clock.end()
    while depth:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    block = text[clock.end():index]
    energies = {}
    for power in re.finditer(r"internal_power\s*\(\s*\)\s*\{", block):
        depth, end = 1, power.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(block[end], 0)
            end += 1
        body = block[power.end():end]
        when = re.search(r'when\s*:\s*"([^"]*)"', body)
        values = []
        for table in re.finditer(r"(rise_power|fall_power)\s*\([^)]*\)\s*\{[^}]*values\s*\(([^)]*)\)", body):
            numbers = [float(value) for value in re.findall(r"[-+0-9.eE]+", table.group(2))]
            values.append(max(numbers))
        if when and values:
            energies[when.group(1).replace(" ", "")] = sum(values)
    if not energies:
        fail("%s: no internal power of A_CLK read" % path)
    return energies, path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("def_file")
    parser.add_argument("--liberty", default=None)
    parser.add_argument("--corner", default="typ_1p20V_25C")
    parser.add_argument("--label", default="the run")
    parser.add_argument("--out", default=None)
    args = parser.parse_args()

    report = json.load(open("%s/report.json" % args.run))
    figures = report.get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                "leakage_power_mw", "internal_power_mw", "switching_power_mw", "workload_ns"):
        if key not in figures:
            fail("%s/report.json: no figure %s" % (args.run, key))
    rows = read_instances("%s/power/instances.tsv" % args.run)
    activity = read_activity("%s/activity/activity.tcl" % args.run)
    cells, nets = read_def(args.def_file)
    clock_rate = activity["clk"][0]
    cycles = clock_rate / 2 * figures["workload_ns"] * 1e-9
    if "ts_sop" not in activity:
        fail("no activity for ts_sop")
    packets = activity["ts_sop"][0] / 2 * figures["workload_ns"] * 1e-9
    cycles_per_packet = cycles / packets

    power = {row[0]: row[5] for row in rows}
    cell_of = {row[0]: row[1] for row in rows}
    total = sum(power.values())
    if abs(total * 1e3 - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail("instances sum to %.3f mW, the run's figure is %.3f mW" % (total * 1e3, figures["power_mw"]))

    def pin_activity(instance, pin):
        return activity.get("%s.%s" % (instance.replace("/", "."), pin))

    # drivers and sinks of each net
    driver = {}
    sinks = collections.defaultdict(list)
    output_pins = {"X", "Y", "Q", "GCLK", "Q_N"}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if pin in output_pins or pin.startswith("A_DOUT"):
                driver[net] = (instance, pin)
            else:
                sinks[net].append((instance, pin))
    net_of_output = {value: net for net, value in driver.items()}
    ports_of_net = collections.defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                ports_of_net[net].append(pin)

    # the clock tree: buffers named by the tree builder, from the clock port or from a gate's output
    tree = [name for name in power if name.startswith(("clkbuf_", "clkload"))]
    gates = [name for name in power if CELL_GATE.match(cell_of[name])]
    gate_outputs = {net_of_output.get((gate, "GCLK")): gate for gate in gates}

    def clock_root(net, seen=0):
        """the gate or clock port at the root of a clock net, through tree buffers"""
        while seen < 64:
            if net in gate_outputs:
                return ("gate", gate_outputs[net])
            if net in ("clk", "pclk") or any(port in ("clk", "pclk") for port in ports_of_net.get(net, [])):
                return ("port", ports_of_net[net][0] if ports_of_net.get(net) else net)
            source = driver.get(net)
            if source is None:
                return ("none", net)
            instance = source[0]
            if instance not in power or not instance.startswith(("clkbuf_", "clkload")):
                return ("other", instance)
            net = input_net.get(instance)
            seen += 1
        return ("loop", net)

    input_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in power and instance.startswith(("clkbuf_", "clkload")) and pin == "A":
                input_net[instance] = net

    # sinks below each tree buffer, by unit (registers, gates, memories)
    def sink_units(buffer_name):
        counts = collections.Counter()
        net = net_of_output.get((buffer_name, "X"))
        if net is None:
            return counts
        for instance, pin in sinks.get(net, []):
            if instance.startswith(("clkbuf_", "clkload")):
                counts.update(sink_units(instance))
            else:
                counts[unit_of(instance) or "(top)"] += 1
        return counts

    tree_split = collections.defaultdict(float)   # ahead / behind / gate cells
    unit_power = collections.defaultdict(lambda: collections.defaultdict(float))
    for name in tree:
        net = input_net.get(name)
        kind, root = clock_root(net) if net else ("none", None)
        if kind == "gate":
            tree_split["tree behind the clock gates"] += power[name]
            unit_power[unit_of(root) or "(top)"]["clock tree behind its gates"] += power[name]
        else:
            tree_split["tree ahead of the clock gates (%s)" % root] += power[name]
            counts = sink_units(name)
            whole = sum(counts.values())
            for unit, count in counts.items():
                unit_power[unit]["clock tree ahead of the gates, by its clock pins"] += power[name] * count / whole
            if not whole:
                unit_power["(top)"]["clock tree ahead of the gates, by its clock pins"] += power[name]
    for gate in gates:
        tree_split["clock gate cells"] += power[gate]

    # the remaining instances: in a unit by name, or top-level buffers on a unit's nets
    tree_names = set(tree)
    for name, cell, internal, switching, leakage, whole in rows:
        if name in tree_names:
            continue
        unit = unit_of(name)
        if CELL_GATE.match(cell):
            unit_power[unit or "(top)"]["clock gates"] += whole
            continue
        if unit:
            kind = "registers" if CELL_FLOP.match(cell) else ("memories" if cell in MACROS else "logic")
            unit_power[unit][kind] += whole
            continue
        if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")) or whole == 0.0:
            unit_power["(top)"]["fill, tap and antenna cells"] += whole
            continue
        # a top-level cell: the units that its nets reach, else the ports
        reach = collections.Counter()
        for net in (net_of_output.get((name, "X")), net_of_output.get((name, "Y")), net_of_output.get((name, "Q"))):
            if not net:
                continue
            for instance, pin in sinks.get(net, []):
                if unit_of(instance):
                    reach[unit_of(instance)] += 1
            for port in ports_of_net.get(net, []):
                reach["ports"] += 1
        target = reach.most_common(1)[0][0] if reach else "(top)"
        if name.startswith(("input", "output")):
            label = "port buffers"
        elif name.startswith("hold"):
            label = "hold buffers"
        else:
            label = "top-level buffers on its nets"
        unit_power[target if target != "ports" else "(top)"][label] += whole

    out = open(args.out, "w") if args.out else sys.stdout
    mw = lambda value: "%.2f" % (value * 1e3)

    def table(title, head, lines, widths=None):
        out.write(".. list-table:: %s\n   :header-rows: 1\n\n" % title)
        for line in [head] + lines:
            out.write("   * - %s\n" % line[0])
            for item in line[1:]:
                out.write("     - %s\n" % item)
        out.write("\n")

    out.write(".. written by scripts/power_breakdown.py from %s; do not edit\n\n" % args.label)
    classes = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
               ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"),
               ("leakage", "leakage_power_mw")]
    table("Power by class, %s" % args.label, ["class", "mW", "share"],
          [[name, "%.2f" % figures[key], "%.1f%%" % (100 * figures[key] / figures["power_mw"])]
           for name, key in classes] +
          [["total (internal %.2f, switching %.2f)" % (figures["internal_power_mw"], figures["switching_power_mw"]),
            "%.2f" % figures["power_mw"], "100%"]])

    kinds = ["registers", "logic", "memories", "clock gates", "clock tree behind its gates",
             "clock tree ahead of the gates, by its clock pins", "top-level buffers on its nets", "port buffers",
             "hold buffers", "fill, tap and antenna cells"]
    lines = []
    for unit in sorted(unit_power, key=lambda u: -sum(unit_power[u].values())):
        values = unit_power[unit]
        lines.append([unit] + [mw(values.get(kind, 0.0)) for kind in kinds] + [mw(sum(values.values()))])
    lines.append(["total"] + [mw(sum(unit_power[u].get(kind, 0.0) for u in unit_power)) for kind in kinds] +
                 [mw(sum(sum(v.values()) for v in unit_power.values()))])
    table("Power by unit (mW), %s" % args.label,
          ["unit", "registers", "logic", "memories", "clock gates", "tree behind gates",
           "tree ahead of gates", "top-level buffers", "port buffers", "hold buffers", "fill and tap", "total"],
          lines)

    table("The clock's split, %s" % args.label, ["part", "mW"],
          [[part, mw(value)] for part, value in sorted(tree_split.items(), key=lambda t: -t[1])] +
          [["registers' own clock and data power (in sequential)", mw(sum(
              power[name] for name in power if CELL_FLOP.match(cell_of[name])))]])

    # registers
    stats = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0, 0.0, 0.0])
    for name in power:
        if not CELL_FLOP.match(cell_of[name]):
            continue
        unit = unit_of(name) or "(top)"
        if name.startswith("spare"):
            unit = "spare cells"
        clock = pin_activity(name, "CLK")
        data = pin_activity(name, "Q")
        if clock is None:
            fail("no activity for %s CLK" % name)
        clocked = clock[0] / clock_rate
        toggles = data[0] / clock_rate if data else 0.0
        entry = stats[unit]
        entry[0] += 1
        entry[2] += clocked
        entry[3] += power[name]
        if clocked > 0.9 and toggles < 0.05:
            entry[4] += 1
            entry[5] += power[name]
    behind = collections.Counter()
    for net, connections in nets.items():
        flops = [(i, p) for i, p in connections if p == "CLK" and i in power and CELL_FLOP.match(cell_of[i])]
        if not flops:
            continue
        kind, root = clock_root(net)
        if kind == "gate":
            for instance, pin in flops:
                behind["spare cells" if instance.startswith("spare") else (unit_of(instance) or "(top)")] += 1
    lines = []
    for unit in sorted(stats, key=lambda u: -stats[u][3]):
        count, _, clocked, watts, idle, idle_watts, _ = stats[unit]
        lines.append([unit, str(count), str(behind[unit]), "%.0f%%" % (100 * (1 - clocked / count)),
                      mw(watts), str(idle), mw(idle_watts)])
    table("Registers by unit, %s" % args.label,
          ["unit", "registers", "behind a clock gate", "register clocks held off", "register power (mW)",
           "clocked, seldom changed", "their power (mW)"], lines)

    # memories
    if args.liberty:
        lines = []
        for name in sorted(power):
            if cell_of[name] not in MACROS:
                continue
            energies, path = macro_energy(args.liberty, cell_of[name], args.corner)
            read = pin_activity(name, "A_REN")
            write = pin_activity(name, "A_WEN")
            enable = pin_activity(name, "A_MEN")
            if read is None or write is None or enable is None:
                fail("no activity for the enables of %s" % name)
            reads = read[1] * cycles / packets
            writes = write[1] * cycles / packets
            read_energy = energies.get("A_MEN&!A_WEN&A_REN")
            write_energy = energies.get("A_MEN&A_WEN&!A_REN")
            if read_energy is None or write_energy is None:
                fail("%s: no read or write condition on A_CLK" % path)
            lines.append([name.rsplit("/", 1)[0], MACROS[cell_of[name]], "%.2f" % reads, "%.2f" % writes,
                          "%.1f" % read_energy, "%.1f" % write_energy, mw(power[name])])
        table("Memory accesses per packet, %s (%.2f cycles a packet, %d packets)" % (args.label, cycles_per_packet, round(packets)),
              ["memory", "size", "reads", "writes", "read energy (pJ)", "write energy (pJ)", "power (mW)"], lines)

    lines = []
    for title, prefixes in DATA_PATHS:
        logic = sum(power[n] for n in power if n.startswith(tuple(prefixes)) and not CELL_FLOP.match(cell_of[n])
                    and cell_of[n] not in MACROS and not CELL_GATE.match(cell_of[n]))
        flops = sum(power[n] for n in power if n.startswith(tuple(prefixes)) and CELL_FLOP.match(cell_of[n]))
        lines.append([title, mw(logic), mw(flops)])
    passthru = sum(value for kind, value in unit_power.get("u_passthru", {}).items()
                   if kind in ("top-level buffers on its nets", "port buffers"))
    lines.append(["144-bit pass-through: buffers and port buffers on its nets", mw(passthru),
                  mw(unit_power.get("u_passthru", {}).get("registers", 0.0))])
    table("Wide data paths, %s" % args.label, ["path", "logic (mW)", "registers (mW)"], lines)


if __name__ == "__main__":
    main()
