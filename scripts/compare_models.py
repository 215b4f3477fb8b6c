import argparse
import fnmatch
import json
import re
import sys

# the larger of these two is the tolerance of a figure
TOLERANCE_NS = 0.010
TOLERANCE_SHARE = 0.01

GROUPS = [
    ("TS ingress", ["ts_*"]),
    ("time of day", ["tod_time*"]),
    ("events", ["evt_*"]),
    ("pass-through", ["pt_*"]),
    ("APB", ["apb_*"]),
    ("scan", ["scan_*", "test_mode"]),
    ("resets", ["rst_n", "presetn"]),
    ("clocks", ["clk", "pclk"]),
]

FIGURES = ["setup", "hold", "max_out", "min_out", "latency_min", "latency_max"]


class Unreadable(Exception):
    pass


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    raise Unreadable(f"port {port} belongs to no group")


def read_figures(path):
    text = open(path).read()
    decoder = json.JSONDecoder()
    found = {"ports": {}, "latency": {}, "paths": {}, "ends": {}, "arrivals": {}, "header": None}
    position = 0
    number = 0
    while position < len(text):
        end = text.find("\n", position)
        end = len(text) if end < 0 else end
        line = text[position:end]
        number += 1
        position = end + 1
        words = line.split()
        if not words:
            continue
        if words[0] == "#" and found["header"] is None and len(words) == 4:
            found["header"] = words[1:]
        elif words[0] == "port" and len(words) == 3:
            found["ports"][words[1]] = words[2]
        elif words[0] == "reference" and len(words) == 3:
            float(words[2])
        elif words[0] == "latency" and len(words) == 7:
            clock, kind, count = words[1], words[2], int(words[3])
            found["latency"][(clock, kind)] = (count, float(words[4]), float(words[5]), float(words[6]))
        elif words[0] == "paths" and len(words) == 4:
            try:
                document, stop = decoder.raw_decode(text, position)
            except json.JSONDecodeError as error:
                raise Unreadable(f"{path}:{number + 1}: path report of {words[1]} unreadable ({error})")
            number += text.count("\n", position, stop)
            position = stop
            if not isinstance(document, dict) or not isinstance(document.get("checks"), list):
                raise Unreadable(f"{path}:{number}: path report without checks")
            found["paths"][tuple(words[1:])] = document["checks"]
        elif words[0] == "end" and len(words) == 9:
            times = [None if value == "-" else float(value) for value in words[5:]]
            found["ends"][tuple(words[1:5])] = times
        elif words[0] == "arrival":
            match = re.fullmatch(r"arrival (\S+) \((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)", line)
            if not match:
                raise Unreadable(f"{path}:{number}: unreadable line: {line}")
            port, clock, edge = match.group(1, 2, 3)
            values = [None if value == "---" else float(value) for value in match.group(4, 5, 6, 7)]
            found["arrivals"].setdefault(port, {})[clock if edge == "^" else f"{clock}(fall)"] = values
        else:
            raise Unreadable(f"{path}:{number}: unreadable line: {line}")
    if found["header"] is None:
        raise Unreadable(f"{path}: no header line")
    if not found["ports"]:
        raise Unreadable(f"{path}: no ports")
    return found


def seconds(value):
    return float(value) * 1e9


# setup or hold requirement at the input pin against the clock pin, with the delay behind it; the times come
# in full from the end lines, margin and reconvergence from the path report
def check_figures(key, checks, ends):
    port, clock, delay = key
    best = None
    for check in checks:
        if check.get("type") not in ("check", "path_delay") or check.get("path_type") != delay:
            raise Unreadable(f"{port} to {clock}: unexpected path {check.get('type')} {check.get('path_type')}")
        source = check["source_path"]
        if not source or source[0]["pin"] != port:
            raise Unreadable(f"{port} to {clock}: path starts at {source[0]['pin'] if source else 'nothing'}")
        times = ends.get((port, clock, delay, check["endpoint"]))
        if times is None or times[0] is None or times[1] is None:
            raise Unreadable(f"{port} to {clock}: no end line for {check['endpoint']}")
        data, start, early, late = times
        path = data - start
        margin = seconds(check["margin"])
        reconvergence = seconds(check["crpr"])
        latency = 0.0
        if check["type"] == "check":
            latency = early if delay == "max" else late
            if latency is None:
                raise Unreadable(f"{port} to {clock}: no clock arrival at {check['endpoint']}")
        # the timer reports a hold margin with its sign turned, as the amount taken off the required time
        if delay == "max":
            value = path - latency + margin - reconvergence
        else:
            value = latency - margin - reconvergence - path
        weight = abs(path) + abs(latency)
        if best is None or value > best[0]:
            best = (value, weight, check["endpoint"])
    return best


# the arrival behind the clock port's driving cell, early and late, from the clock paths of the checks
def port_drive(found, clock):
    early, late = [], []
    for key, checks in found["paths"].items():
        for check in checks:
            target = check.get("target_clock_path") or []
            if target and target[0]["pin"] == clock:
                (early if key[2] == "max" else late).append(seconds(target[0]["arrival"]))
    if not early or not late:
        raise Unreadable(f"no clock path starts at {clock}")
    return min(early), max(late)


def clock_tree_tables(liberty):
    text = open(liberty).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variable = re.search(r"variable_1\s*:\s*(\w+)", body)
        index = re.search(r'index_1\("([^"]*)"\)', body)
        if variable and index:
            templates[match.group(1)] = (variable.group(1), [float(value) for value in index.group(1).split(",")])
    tables = {}
    for match in re.finditer(r'pin\("(\w+)"\)\s*\{', text):
        start = match.end()
        depth = 1
        position = start
        while depth:
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        body = text[start:position]
        if not re.search(r"clock\s*:\s*true", body):
            continue
        for arc in re.finditer(
                r"timing_type\s*:\s*(min|max)_clock_tree_path;.*?cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]*)\"\)",
                body, re.S):
            side, template, values = arc.groups()
            if template not in templates or templates[template][0] != "input_net_transition":
                raise Unreadable(f"{liberty}: clock tree arc of {match.group(1)} on template {template}")
            slews = templates[template][1]
            delays = [float(value) for value in values.split(",")]
            if len(slews) != len(delays):
                raise Unreadable(f"{liberty}: clock tree arc of {match.group(1)} has {len(delays)} values")
            tables[(match.group(1), side)] = (slews, delays)
    return tables


def interpolate(slews, delays, slew):
    for low in range(len(slews) - 1):
        if slew <= slews[low + 1] or low == len(slews) - 2:
            share = (slew - slews[low]) / (slews[low + 1] - slews[low])
            return delays[low] + share * (delays[low + 1] - delays[low])
    return delays[0]


def figures_of(found, liberty=None, flat=None):
    figures = {}
    for key, checks in found["paths"].items():
        port, clock, delay = key
        if port not in found["ports"]:
            raise Unreadable(f"paths of {port}, which is not among the ports")
        if checks:
            value, weight, endpoint = check_figures(key, checks, found["ends"])
            figures[(port, clock, "setup" if delay == "max" else "hold")] = (value, weight, endpoint)
    for port, clocks in found["arrivals"].items():
        if found["ports"].get(port) != "output":
            continue
        for clock, (rise_early, rise_late, fall_early, fall_late) in clocks.items():
            late = [value for value in (rise_late, fall_late) if value is not None]
            early = [value for value in (rise_early, fall_early) if value is not None]
            if late:
                figures[(port, clock, "max_out")] = (max(late), max(late), "")
            if early:
                figures[(port, clock, "min_out")] = (min(early), min(early), "")
    if liberty:
        for (clock, side), (slews, delays) in clock_tree_tables(liberty).items():
            if clock not in flat["clock_slews"]:
                raise Unreadable(f"model has a clock tree arc on {clock}, the flat timing no clock there")
            value = interpolate(slews, delays, flat["clock_slews"][clock])
            figures[(clock, clock, f"latency_{side}")] = (value, value, "")
    elif found["latency"]:
        clock_slews = {}
        for clock in sorted({clock for clock, _ in found["latency"]}):
            early, late = port_drive(found, clock)
            drive = (early + late) / 2
            sinks = [value for (name, _), value in found["latency"].items() if name == clock]
            low = min(sink[1] for sink in sinks) - drive
            high = max(sink[2] for sink in sinks) - drive
            count = sum(sink[0] for sink in sinks)
            figures[(clock, clock, "latency_min")] = (low, low, f"{count} sinks")
            figures[(clock, clock, "latency_max")] = (high, high, f"{count} sinks")
            clock_slews[clock] = sinks[0][3]
        found["clock_slews"] = clock_slews
    return figures


def main():
    parser = argparse.ArgumentParser(description="a timing model in a wrapper against the flat timing")
    parser.add_argument("flat")
    parser.add_argument("model")
    parser.add_argument("liberty")
    parser.add_argument("report")
    parser.add_argument("--listed", action="append", default=[], metavar="'PORT FIGURE: cause'")
    arguments = parser.parse_args()

    listed = {}
    for entry in arguments.listed:
        match = re.fullmatch(r"(\S+) (\w+): (.+)", entry.strip())
        if not match or match.group(2) not in FIGURES:
            print(f"FAIL  listed entry unreadable: {entry}")
            return 1
        listed[match.group(1, 2)] = match.group(3)

    try:
        flat = read_figures(arguments.flat)
        model = read_figures(arguments.model)
        if flat["header"][0] != "flat" or model["header"][0] != "model" or flat["header"][1:] != model["header"][1:]:
            raise Unreadable(f"sessions don't match: {' '.join(flat['header'])} against {' '.join(model['header'])}")
        flat_figures = figures_of(flat)
        if "clock_slews" not in flat:
            raise Unreadable("the flat timing gives no clock latency")
        model_figures = figures_of(model, arguments.liberty, flat)
        for side, figures in (("flat timing", flat_figures), ("model", model_figures)):
            if all(key[2].startswith("latency_") for key in figures):
                raise Unreadable(f"the {side} times no path and no output")
        for port in flat["ports"]:
            group_of(port)
    except (Unreadable, OSError, KeyError, ValueError, IndexError, TypeError, AttributeError) as error:
        print(f"FAIL  {arguments.model} against {arguments.flat}: {error}")
        return 1

    mode, corner = flat["header"][1:]
    label = f"{mode} {corner}"
    failures = []
    if flat["ports"] != model["ports"]:
        for port in sorted(set(flat["ports"]) | set(model["ports"])):
            if flat["ports"].get(port) != model["ports"].get(port):
                failures.append(f"port {port}: {flat['ports'].get(port, 'missing')} in the flat timing, "
                                f"{model['ports'].get(port, 'missing')} in the model")

    rows = []
    for key in sorted(set(flat_figures) | set(model_figures), key=lambda key: (group_of(key[0]), key)):
        port, clock, figure = key
        if key not in flat_figures or key not in model_figures:
            side = "model" if key not in model_figures else "flat timing"
            failures.append(f"{port} {figure} {clock}: missing in the {side}")
            continue
        value, weight, note = flat_figures[key]
        difference = model_figures[key][0] - value
        tolerance = max(TOLERANCE_NS, TOLERANCE_SHARE * weight)
        status = "ok"
        if abs(difference) > tolerance:
            cause = next((cause for (pattern, name), cause in listed.items()
                          if name == figure and fnmatch.fnmatchcase(port, pattern)), None)
            status = "listed" if cause else "FAIL"
            if not cause:
                failures.append(f"{port} {figure} {clock}: model {model_figures[key][0]:.4f}, flat {value:.4f} ns, "
                                f"{difference * 1000:+.1f} ps beyond {tolerance * 1000:.1f} ps")
        rows.append((group_of(port), port, clock, figure, value, model_figures[key][0], difference, tolerance,
                     status, note))

    timed = {key[0] for key in flat_figures} | {key[0] for key in model_figures}
    silent = sorted(port for port in flat["ports"] if port not in timed)
    if not rows:
        failures.append("no figure to compare")

    with open(arguments.report, "w") as report:
        report.write(f"# {label}: model against flat timing, in ns; tolerance {TOLERANCE_NS * 1000:.0f} ps "
                     f"or {TOLERANCE_SHARE:.0%} of the delay behind the figure\n")
        report.write(f"{'group':<13} {'port':<18} {'clock':<7} {'figure':<12} {'flat':>8} {'model':>8} "
                     f"{'diff':>8} {'tol':>6}  status  endpoint\n")
        for group, port, clock, figure, value, modelled, difference, tolerance, status, note in rows:
            report.write(f"{group:<13} {port:<18} {clock:<7} {figure:<12} {value:8.4f} {modelled:8.4f} "
                         f"{difference:8.4f} {tolerance:6.4f}  {status:<6}  {note}\n")
        report.write(f"# no path in either: {' '.join(silent) if silent else 'none'}\n")

    print(f"{label}: {len(rows)} figures, {len(silent)} ports without a path in either")
    print(f"{'group':<13} {'figure':<12} {'count':>5} {'worst ps':>9}  port")
    for group, _ in GROUPS:
        for figure in FIGURES:
            selected = [row for row in rows if row[0] == group and row[3] == figure]
            if selected:
                worst = max(selected, key=lambda row: abs(row[6]))
                print(f"{group:<13} {figure:<12} {len(selected):5d} {worst[6] * 1000:+9.1f}  {worst[1]}")
    for (pattern, figure), cause in listed.items():
        hits = [row for row in rows if row[8] == "listed" and row[3] == figure and fnmatch.fnmatchcase(row[1], pattern)]
        for row in hits:
            print(f"LISTED  {row[1]} {figure} {row[2]}: {row[6] * 1000:+.1f} ps, {cause}")
    for failure in failures:
        print(f"FAIL  {label} {failure}")
    if failures:
        return 1
    print(f"PASS  {label}: every figure within tolerance or listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
