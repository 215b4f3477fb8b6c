#!/usr/bin/env python3
"""Compare two extractions of one layout on its clock nets and its signal nets.

Ratios are the first SPEF over the second, each read in its own units. The DEF names the clock nets (USE CLOCK)
and gives each net's routed length by layer and its vias.
"""

import argparse
import re
import statistics
import sys

CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
LENGTH_BINS = [(0, 50), (50, 100), (100, 200), (200, 500), (500, 1000), (1000, None)]


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Nets of a SPEF file: name -> [connections, ground fF, coupling fF, resistance ohm]."""
    cap_scale = None
    res_scale = None
    names = {}
    nets = {}
    net = None
    section = None
    divider = "/"
    with open(path) as spef:
        first = spef.readline()
        if not first.startswith("*SPEF"):
            raise ParseError(f"{path}: no *SPEF line at the top")
        for number, line in enumerate(spef, 2):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            where = f"{path}:{number}"
            try:
                if net is None:
                    if keyword == "*C_UNIT":
                        cap_scale = float(fields[1]) * CAP_UNITS[fields[2].upper()]
                    elif keyword == "*R_UNIT":
                        res_scale = float(fields[1]) * RES_UNITS[fields[2].upper()]
                    elif keyword == "*DIVIDER":
                        divider = fields[1]
                    elif keyword == "*NAME_MAP":
                        section = "map"
                    elif keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                        section = None
                    elif keyword == "*D_NET":
                        if cap_scale is None or res_scale is None:
                            raise ParseError(f"{where}: *D_NET before *C_UNIT and *R_UNIT")
                        name = names.get(fields[1], fields[1])
                        name = plain(name).replace(divider, "/")
                        float(fields[2])
                        net = [0, 0.0, 0.0, 0.0]
                        nets[name] = net
                        section = None
                    elif keyword == "*R_NET" or keyword == "*RC_NET":
                        raise ParseError(f"{where}: reduced nets are not read")
                    elif section == "map" and re.fullmatch(r"\*\d+", keyword):
                        names[keyword] = fields[1]
                    continue
                if keyword == "*END":
                    net = None
                    section = None
                elif keyword in ("*CONN", "*CAP", "*RES"):
                    section = keyword
                elif keyword in ("*P", "*I"):
                    net[0] += 1
                elif section == "*CAP" and len(fields) == 3:
                    net[1] += float(fields[2]) * cap_scale
                elif section == "*CAP" and len(fields) == 4:
                    net[2] += float(fields[3]) * cap_scale
                elif section == "*RES" and len(fields) == 4:
                    net[3] += float(fields[3]) * res_scale
                elif keyword.startswith("*") and section != "*CONN":
                    raise ParseError(f"{where}: unexpected {keyword} inside a net")
                elif section not in ("*CONN",):
                    raise ParseError(f"{where}: cannot read '{line.strip()}'")
            except (ValueError, IndexError, KeyError) as error:
                raise ParseError(f"{where}: cannot read '{line.strip()}' ({error})")
    if net is not None:
        raise ParseError(f"{path}: ends inside a net, without *END")
    if not nets:
        raise ParseError(f"{path}: no nets")
    return nets, cap_scale, res_scale


def via_layers(name, generated):
    if name in generated:
        return generated[name]
    match = re.match(r"(?i)(top)?via(\d)", name)
    if not match:
        raise ParseError(f"unknown via {name}")
    level = int(match.group(2))
    if match.group(1):
        bottom = "Metal5" if level == 1 else f"TopMetal{level - 1}"
        return bottom, f"TopVia{level}", f"TopMetal{level}"
    return f"Metal{level}", f"Via{level}", f"Metal{level + 1}" if level < 5 else "TopMetal1"


def route_shapes(tokens, generated, dbu, lengths, vias):
    layer = None
    last = None
    routing = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            routing = tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            index += 1
            continue
        if not routing or token == ";":
            index += 1
            continue
        if token in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "SHAPE", "MASK"):
            index += 2
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL":
            end = tokens.index(")", index)
            point = tokens[index + 2:end]
            last = (float(point[0]), float(point[1]))
            index = end + 1
        elif token == "(":
            end = tokens.index(")", index)
            point = tokens[index + 1:end]
            x = last[0] if point[0] == "*" else float(point[0])
            y = last[1] if point[1] == "*" else float(point[1])
            if last is not None:
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / dbu
            last = (x, y)
            index = end + 1
        else:
            bottom, cut, top = via_layers(token, generated)
            vias[cut] = vias.get(cut, 0) + 1
            layer = top if layer == bottom else bottom
            index += 1


def read_def(path):
    """Clock nets, and each net's routed length by layer (um) and vias by cut layer."""
    dbu = None
    generated = {}
    nets = {}
    clocks = set()
    section = None
    statement = []
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] == "UNITS":
                    dbu = float(fields[3])
                elif fields[0] == "VIAS":
                    section = "vias"
                elif fields[0] == "NETS":
                    section = "nets"
                continue
            if fields[0] == "END" and fields[1:2] in (["VIAS"], ["NETS"]):
                section = None
                continue
            statement += fields
            if fields[-1] != ";":
                continue
            if section == "vias":
                if "LAYERS" in statement:
                    at = statement.index("LAYERS")
                    generated[statement[1]] = tuple(statement[at + 1:at + 4])
            else:
                name = plain(statement[1])
                lengths = {}
                vias = {}
                if "CLOCK" in statement and statement[statement.index("CLOCK") - 1] == "USE":
                    clocks.add(name)
                try:
                    route_shapes(statement, generated, dbu, lengths, vias)
                except (ValueError, IndexError, TypeError) as error:
                    raise ParseError(f"{path}:{number}: cannot read the routing of {name} ({error})")
                nets[name] = (lengths, vias)
            statement = []
    if dbu is None or not nets:
        raise ParseError(f"{path}: no UNITS or no NETS")
    return clocks, nets


def main_layer(lengths):
    if not lengths:
        return "none"
    return max(lengths, key=lengths.get)


def length_bin(length):
    for low, high in LENGTH_BINS:
        if high is None or length < high:
            return f"{low}-{high} um" if high else f"{low}+ um"


def ratio(a, b):
    return a / b if b else float("nan")


def summary(title, rows, key):
    groups = {}
    for row in rows:
        groups.setdefault(key(row), []).append(row)
    lines = [title,
             f"{'group':<14} {'nets':>6} {'length um':>10} {'C flow fF':>11} {'C signed':>11} {'C ratio':>7} "
             f"{'median':>6} {'R flow ohm':>11} {'R signed':>11} {'R ratio':>7} {'median':>6}"]
    order = sorted(groups, key=lambda group: (group[0].isdigit() and int(re.match(r"\d+", group).group()), group))
    for group in order:
        members = groups[group]
        length = sum(row["length"] for row in members)
        c_flow = sum(row["c_flow"] for row in members)
        c_signed = sum(row["c_signed"] for row in members)
        r_flow = sum(row["r_flow"] for row in members)
        r_signed = sum(row["r_signed"] for row in members)
        c_median = statistics.median(ratio(row["c_flow"], row["c_signed"]) for row in members)
        r_values = [ratio(row["r_flow"], row["r_signed"]) for row in members if row["r_signed"] > 0]
        r_median = statistics.median(r_values) if r_values else float("nan")
        lines.append(f"{group:<14} {len(members):>6} {length:>10.0f} {c_flow:>11.1f} {c_signed:>11.1f} "
                     f"{ratio(c_flow, c_signed):>7.3f} {c_median:>6.3f} {r_flow:>11.0f} {r_signed:>11.0f} "
                     f"{ratio(r_flow, r_signed):>7.3f} {r_median:>6.3f}")
    return lines


def solve(matrix, vector):
    size = len(vector)
    rows = [matrix[row][:] + [vector[row]] for row in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-12:
            raise ParseError("per-layer fit is singular")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[row][size] / rows[row][row] for row in range(size)]


def least_squares(samples, targets):
    size = len(samples[0])
    normal = [[sum(sample[i] * sample[j] for sample in samples) for j in range(size)] for i in range(size)]
    right = [sum(sample[i] * target for sample, target in zip(samples, targets)) for i in range(size)]
    return solve(normal, right)


def layer_fit(title, rows):
    """Per-layer wire figures that best explain each net's totals in both extractions."""
    totals = {}
    cuts = {}
    for row in rows:
        for layer, length in row["lengths"].items():
            totals[layer] = totals.get(layer, 0.0) + length
        for cut, count in row["vias"].items():
            cuts[cut] = cuts.get(cut, 0) + count
    everything = sum(totals.values())
    layers = sorted(layer for layer in totals if totals[layer] > 0.01 * everything)
    cut_layers = sorted(cut for cut in cuts if cuts[cut] > 0.01 * sum(cuts.values()))
    if not layers:
        return [title, "no routed wire"]
    kept = [row for row in rows if sum(row["lengths"].get(layer, 0.0) for layer in layers)
            > 0.95 * row["length"] and row["length"] > 0]
    c_samples = [[row["lengths"].get(layer, 0.0) for layer in layers] + [1.0] for row in kept]
    r_samples = [[row["lengths"].get(layer, 0.0) for layer in layers]
                 + [float(row["vias"].get(cut, 0)) for cut in cut_layers] for row in kept]
    lines = [title, f"{len(kept)} nets; capacitance per um with a constant per net, resistance per um and per via",
             f"{'layer':<10} {'share':>6} {'fF/um flow':>10} {'signed':>8} {'ratio':>6} "
             f"{'ohm/um flow':>11} {'signed':>8} {'ratio':>6}"]
    fits = {}
    for side in ("flow", "signed"):
        c_fit = least_squares(c_samples, [row[f"c_{side}"] for row in kept])
        r_fit = least_squares(r_samples, [row[f"r_{side}"] for row in kept])
        fits[side] = (c_fit, r_fit)
    for index, layer in enumerate(layers):
        c_flow = fits["flow"][0][index]
        c_signed = fits["signed"][0][index]
        r_flow = fits["flow"][1][index]
        r_signed = fits["signed"][1][index]
        lines.append(f"{layer:<10} {totals[layer] / everything:>6.1%} {c_flow:>10.4f} {c_signed:>8.4f} "
                     f"{ratio(c_flow, c_signed):>6.3f} {r_flow:>11.4f} {r_signed:>8.4f} "
                     f"{ratio(r_flow, r_signed):>6.3f}")
    lines.append(f"{'per net':<10} {'':>6} {fits['flow'][0][-1]:>10.3f} {fits['signed'][0][-1]:>8.3f}  fF")
    for index, cut in enumerate(cut_layers, len(layers)):
        r_flow = fits["flow"][1][index]
        r_signed = fits["signed"][1][index]
        lines.append(f"{cut:<10} {cuts[cut]:>6d} vias {'':>21} {r_flow:>11.2f} {r_signed:>8.2f} "
                     f"{ratio(r_flow, r_signed):>6.3f}  ohm per via")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flow_spef")
    parser.add_argument("signed_spef")
    parser.add_argument("layout_def")
    parser.add_argument("--csv", help="per-net figures of the clock nets")
    arguments = parser.parse_args()

    try:
        flow, flow_c, flow_r = read_spef(arguments.flow_spef)
        signed, signed_c, signed_r = read_spef(arguments.signed_spef)
        clocks, routes = read_def(arguments.layout_def)
    except (OSError, ParseError) as error:
        print(f"compare_clock_parasitics: {error}", file=sys.stderr)
        return 2

    # a net of a single pin (an unread input) has nothing to compare, and one extraction may leave it out
    missing = []
    single = 0
    for name in set(flow) ^ set(signed):
        net = flow.get(name) or signed.get(name)
        if net[0] < 2:
            single += 1
        else:
            missing.append(name)
    missing += [name for name in clocks if name not in flow or name not in signed]
    if missing:
        for name in sorted(set(missing))[:20]:
            where = "flow" if name not in flow else "signed-off"
            print(f"compare_clock_parasitics: net {name} missing in the {where} extraction", file=sys.stderr)
        print(f"compare_clock_parasitics: {len(set(missing))} nets missing", file=sys.stderr)
        return 1

    rows = []
    for name in sorted(set(flow) & set(signed)):
        if flow[name][0] < 2:
            continue
        if name not in routes:
            print(f"compare_clock_parasitics: net {name} missing in {arguments.layout_def}", file=sys.stderr)
            return 1
        lengths, vias = routes[name]
        rows.append({
            "name": name, "clock": name in clocks, "lengths": lengths, "vias": vias,
            "length": sum(lengths.values()), "layer": main_layer(lengths),
            "c_flow": flow[name][1] + flow[name][2], "c_signed": signed[name][1] + signed[name][2],
            "couple_flow": flow[name][2], "couple_signed": signed[name][2],
            "r_flow": flow[name][3], "r_signed": signed[name][3]})
    clock_rows = [row for row in rows if row["clock"]]
    signal_rows = [row for row in rows if not row["clock"]]

    output = [f"flow:       {arguments.flow_spef} (C unit {flow_c:g} fF, R unit {flow_r:g} ohm)",
              f"signed-off: {arguments.signed_spef} (C unit {signed_c:g} fF, R unit {signed_r:g} ohm)",
              f"layout:     {arguments.layout_def}",
              f"nets compared: {len(clock_rows)} clock, {len(signal_rows)} signal; "
              f"{single} single-pin nets in one file only", ""]
    for label, members in (("clock nets", clock_rows), ("signal nets", signal_rows)):
        if not members:
            continue
        couple_flow = sum(row["couple_flow"] for row in members) / sum(row["c_flow"] for row in members)
        couple_signed = sum(row["couple_signed"] for row in members) / sum(row["c_signed"] for row in members)
        output += summary(f"{label}: all", members, lambda row: "all")
        output.append(f"coupling share of C: flow {couple_flow:.1%}, signed-off {couple_signed:.1%}")
        output.append("")
        output += summary(f"{label}: by routed length", members, lambda row: length_bin(row["length"]))
        output.append("")
        output += summary(f"{label}: by the layer mostly used", members, lambda row: row["layer"])
        output.append("")
        output += layer_fit(f"{label}: per-layer fit", members)
        output.append("")
    print("\n".join(output))

    if arguments.csv:
        with open(arguments.csv, "w") as table:
            table.write("net,length_um,layer,c_flow_ff,c_signed_ff,c_ratio,r_flow_ohm,r_signed_ohm,r_ratio\n")
            for row in clock_rows:
                table.write(f"{row['name']},{row['length']:.1f},{row['layer']},{row['c_flow']:.3f},"
                            f"{row['c_signed']:.3f},{ratio(row['c_flow'], row['c_signed']):.4f},"
                            f"{row['r_flow']:.2f},{row['r_signed']:.2f},"
                            f"{ratio(row['r_flow'], row['r_signed']):.4f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
