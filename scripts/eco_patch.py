#!/usr/bin/env python3
import argparse
import fnmatch
import random
import re
import sys
from collections import defaultdict

BLOCK = 64
# pattern blocks by kind; bus-wide kinds give compares against constants of any size a fair chance
KINDS = ["uniform"] * 12 + ["sparse"] * 6 + ["dense"] * 6 + ["magnitude"] * 12 + ["negative"] * 6 + ["small"] * 6
WIDTH = BLOCK * len(KINDS)
FULL = (1 << WIDTH) - 1
# a net whose value is almost constant over the patterns is not taken as proof of a match
LEAST_SPREAD = 24
CANDIDATES = 8


# liberty: pin directions and functions, and which cells hold state
def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*\(([^)]*)\)\s*;|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;?')
    stack = []
    for match in token.finditer(text):
        group, name, _, _, key, value = match.groups()
        if group:
            name = name.strip().strip('"')
            stack.append((group, name))
            if group == "cell":
                cells[name] = {"pins": {}, "state": False}
            elif group in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] == "cell":
                cells[stack[-2][1]]["pins"].setdefault(name, {})
            elif group in ("ff", "latch", "statetable", "memory") and stack[-2][0] == "cell":
                cells[stack[-2][1]]["state"] = True
        elif match.group(0) == "}":
            if stack:
                stack.pop()
        elif key and stack:
            value = value.strip().strip('"')
            if stack[-1][0] in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] == "cell":
                cells[stack[-2][1]]["pins"][stack[-1][1]][key] = value
            elif stack[-1][0] == "cell" and key == "clock_gating_integrated_cell":
                cells[stack[-1][1]]["state"] = True
            elif stack[-1][0] == "cell" and key == "is_macro_cell":
                cells[stack[-1][1]]["state"] = True
    return cells


def pin_direction(cell, pin):
    pins = cell["pins"]
    if pin in pins:
        return pins[pin].get("direction", "input")
    return pins.get(re.sub(r"\[\d+\]$", "", pin), {}).get("direction", "input")


def compile_function(expression, full=FULL):
    # liberty's ! ' * & + | ^ and juxtaposition, on integers that carry one bit per pattern
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        text = exclusive()
        while peek() in ("+", "|"):
            take()
            text = f"({text} | {exclusive()})"
        return text

    def exclusive():
        text = both()
        while peek() == "^":
            take()
            text = f"({text} ^ {both()})"
        return text

    def both():
        text = unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            text = f"({text} & {unary()})"
        return text

    def unary():
        if peek() == "!":
            take()
            return f"(FULL ^ {unary()})"
        text = atom()
        while peek() == "'":
            take()
            text = f"(FULL ^ {text})"
        return text

    def atom():
        token = take()
        if token == "(":
            text = either()
            take()
            return text
        if token == "1":
            return "FULL"
        if token == "0":
            return "0"
        names.add(token)
        return f"v['{token}']"

    names = set()
    body = either()
    return eval(f"lambda v: {body}", {"FULL": full}), names


# flat gate-level verilog
def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_nets(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        return [identifier(part) for part in re.split(r",(?![^\[]*\])", expression[1:-1])]
    return [identifier(expression)]


def constant_net(name):
    if re.fullmatch(r"\d*'[bB]0", name):
        return "<0>"
    if re.fullmatch(r"\d*'[bB]1", name):
        return "<1>"
    return name


class Netlist:
    def __init__(self, path, cells, ignore=()):
        self.cells = cells
        self.ignore = ignore
        self.inputs = []
        self.outputs = []
        self.insts = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout"):
                self.declare(word, statement)
            elif word in ("wire", "tri", "supply0", "supply1"):
                continue
            elif word == "assign":
                raise SystemExit(f"{path}: assign statements are not expected in a flat netlist: {statement[:80]}")
            else:
                self.instance(statement)
        for port in self.inputs:
            self.driver[port] = ("<port>", port)
        for port in self.outputs:
            self.loads[port].append(("<port>", port))

    def declare(self, word, statement):
        match = re.match(r"\w+\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        names = [identifier(name) for name in match.group(4).split(",")]
        for name in names:
            bits = [name]
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            (self.inputs if word == "input" else self.outputs).extend(bits)

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"can't read statement: {statement[:120]}")
        master, name, connections = match.group(1), identifier(match.group(2)), match.group(3)
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in self.ignore):
            return
        if master not in self.cells:
            raise SystemExit(f"cell {master} of {name} is in no liberty file")
        cell = self.cells[master]
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            nets = [constant_net(net) for net in split_nets(expression)]
            if len(nets) > 1 or (pin not in cell["pins"] or cell["pins"][pin].get("bus_type")):
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            elif nets:
                pins[pin] = nets[0]
        self.insts[name] = (master, pins)
        for pin, net in pins.items():
            if pin_direction(cell, pin) == "output":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.insts[name][0]
        cell = self.cells[master]
        if cell["state"]:
            if any("IQ" in pin.get("function", "") for pin in cell["pins"].values()):
                return "register"
            return "gate_cell" if "GCLK" in cell["pins"] else "macro"
        outputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "output"]
        if not outputs:
            return "physical"
        return "logic"


# source values: one integer a source bit, drawn from its name alone so that both netlists agree
class Patterns:
    def __init__(self, block=BLOCK, tag=""):
        self.magnitudes = {}
        self.block = block
        self.tag = tag
        self.width = block * len(KINDS)
        self.full = (1 << self.width) - 1

    def bus(self, key):
        match = re.match(r"^(.*)\[(\d+)\]([^\[\]]*)$", key)
        if match:
            return match.group(1) + "[]" + match.group(3), int(match.group(2))
        return key, 0

    def masks(self, group):
        if group not in self.magnitudes:
            draw = random.Random(self.tag + "magnitude:" + group)
            positions = [[] for _ in range(64)]
            for block, kind in enumerate(KINDS):
                if kind in ("magnitude", "negative"):
                    for pattern in range(self.block):
                        positions[draw.randrange(64)].append(block * self.block + pattern)
            by_top = [sum(1 << position for position in bits) for bits in positions]
            above = [0] * 65
            for top in range(63, -1, -1):
                above[top] = above[top + 1] | by_top[top + 1] if top < 63 else 0
            self.magnitudes[group] = (by_top, above)
        return self.magnitudes[group]

    def value(self, key):
        group, index = self.bus(key)
        draw = random.Random(self.tag + "bit:" + key)
        words = [draw.getrandbits(self.width) for _ in range(3)]
        by_top, above = self.masks(group)
        result = 0
        for block, kind in enumerate(KINDS):
            mask = ((1 << self.block) - 1) << (block * self.block)
            if kind == "uniform":
                word = words[0]
            elif kind == "sparse":
                word = words[0] & words[1] & words[2]
            elif kind == "dense":
                word = words[0] | words[1] | words[2]
            elif kind in ("magnitude", "negative"):
                word = by_top[index] | (above[index] & words[0]) if index < 64 else 0
                if kind == "negative":
                    word = ~word
            else:
                word = words[0] if index < 4 else 0
            result |= word & mask
        return result & self.full


def source_key(netlist, net):
    # the source behind a net and whether it is inverted, or None where logic drives it
    if net in ("<0>", "<1>"):
        return net, False
    driver = netlist.driver.get(net)
    if driver is None:
        return "<0>", False
    if driver[0] == "<port>":
        return "port:" + driver[1], False
    name, pin = driver
    kind = netlist.kind(name)
    cell = netlist.cells[netlist.insts[name][0]]
    if kind == "register":
        return "reg:" + name, "IQN" in cell["pins"][pin].get("function", "")
    if kind in ("macro", "gate_cell"):
        return f"{kind}:{name}:{pin}", False
    return None


class Evaluator:
    def __init__(self, netlist, source_value, full):
        self.netlist = netlist
        self.source_value = source_value
        self.full = full
        self.values = {}
        self.functions = {}

    def function_of(self, master, pin):
        if (master, pin) not in self.functions:
            self.functions[(master, pin)] = compile_function(self.netlist.cells[master]["pins"][pin]["function"], self.full)
        return self.functions[(master, pin)]

    def value(self, net):
        values = self.values
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = source_key(self.netlist, current)
            if source is not None:
                key, inverted = source
                value = self.full if key == "<1>" else 0 if key == "<0>" else self.source_value(key)
                values[current] = value ^ self.full if inverted else value
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.insts[name]
            function, names = self.function_of(master, pin)
            missing = [pins[input_pin] for input_pin in names if input_pin in pins and pins[input_pin] not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = function({input_pin: values.get(pins.get(input_pin, "<0>"), 0) for input_pin in names})
            stack.pop()
        return values[net]


def simulate(netlist, patterns):
    evaluator = Evaluator(netlist, patterns.value, FULL)
    for net in list(netlist.driver) + list(netlist.loads):
        evaluator.value(net)
    return evaluator.values


def support(netlist, net, memo):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        source = source_key(netlist, current)
        if source is not None:
            memo[current] = frozenset() if source[0] in ("<0>", "<1>") else frozenset([source[0]])
            stack.pop()
            continue
        name, pin = netlist.driver[current]
        master, pins = netlist.insts[name]
        inputs = [other for input_pin, other in pins.items() if pin_direction(netlist.cells[master], input_pin) != "output"]
        missing = [other for other in inputs if other not in memo]
        if missing:
            stack.extend(missing)
            continue
        memo[current] = frozenset().union(*[memo[other] for other in inputs])
        stack.pop()
    return memo[net]


# every assignment of a small support, for a proof of two nets' equality
EXHAUSTIVE = 16
# how deep into the changed cones, and how wide behind a net, a correction inside them is looked for
INNER_DEPTH = 12
INNER_CONE = 4000
INNER_BLOCK = 1024
INNER_LOADS = 6
INNER_PAIRS = 80
INNER_PAIR_COST = 12
# a correction must change a net in at least this many of the wide patterns
INNER_SPREAD = 8


def every_assignment(keys):
    keys = sorted(keys)
    width = 1 << len(keys)
    full = (1 << width) - 1
    assignment = {}
    for index, key in enumerate(keys):
        pattern = ((1 << (1 << index)) - 1) << (1 << index)
        length = 1 << (index + 1)
        while length < width:
            pattern |= pattern << length
            length *= 2
        assignment[key] = pattern & full
    return assignment, full


def equal_everywhere(new_netlist, new_net, old_netlist, old_net, keys):
    assignment, full = every_assignment(keys)
    new_value = Evaluator(new_netlist, assignment.__getitem__, full).value(new_net)
    old_value = Evaluator(old_netlist, assignment.__getitem__, full).value(old_net)
    return new_value == old_value


def spread(value):
    ones = bin(value).count("1")
    return min(ones, WIDTH - ones)


def clock_source(netlist, net):
    seen = 0
    while seen < 64:
        seen += 1
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "<port>":
            return "@" + driver[1]
        kind = netlist.kind(driver[0])
        if kind == "gate_cell":
            return "@" + driver[0]
        master, pins = netlist.insts[driver[0]]
        inputs = [pin for pin in pins if pin_direction(netlist.cells[master], pin) == "input"]
        if kind != "logic" or len(inputs) != 1:
            return None
        net = pins[inputs[0]]
    return None


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="edit list that carries a revision's netlist onto a routed one")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--start", required=True, help="flat netlist of the routed start database")
    parser.add_argument("--revision", required=True, help="flat netlist of the revision's synthesis")
    parser.add_argument("--prefix", required=True, help="start of the names of new cells and nets")
    parser.add_argument("--ignore-port", action="append", default=[], help="output ports not compared (glob)")
    parser.add_argument("--ignore-instance", action="append", default=["spare_*"],
                        help="start instances that are no logic of the design, the spare cells (glob)")
    parser.add_argument("--scan-pins", default="SCD,SCE", help="pins of the start's flops that only scan uses")
    parser.add_argument("--rectify", action="store_true",
                        help="where cheaper, keep the start's cone and correct it with one gate")
    parser.add_argument("--reference", help="flat netlist of the synthesis that the start was proved equal to; "
                        "an endpoint of the same value there and in the revision is left as it is")
    parser.add_argument("--rectify-inside", action="store_true",
                        help="where cheaper, correct a net inside the start's cones with one gate, for all its loads")
    parser.add_argument("--output", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    start = Netlist(args.start, cells, args.ignore_instance)
    revision = Netlist(args.revision, cells)
    patterns = Patterns()
    old = simulate(start, patterns)
    new = simulate(revision, patterns)
    scan_pins = set(args.scan_pins.split(","))

    # start nets by value, logic ahead of buffers and hold delays; input ports only feed their buffers
    by_value = defaultdict(list)
    for net, value in old.items():
        if net.startswith("<") or net not in start.driver or spread(value) < LEAST_SPREAD:
            continue
        driver = start.driver[net]
        if driver[0] == "<port>" or start.kind(driver[0]) in ("gate_cell", "physical"):
            continue
        master = start.insts[driver[0]][0]
        rank = 2 if "dlygate" in master else 1 if "_buf_" in master else 0
        by_value[value].append((rank, net))

    # endpoints: register, clock gate and macro inputs, and output ports
    def endpoints(netlist):
        points = {}
        for name, (master, pins) in netlist.insts.items():
            kind = netlist.kind(name)
            if kind in ("register", "gate_cell", "macro"):
                for pin, net in pins.items():
                    if pin_direction(cells[master], pin) == "input" and pin not in scan_pins:
                        points[(name, pin)] = net
        for port in netlist.outputs:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.ignore_port):
                points[("<port>", port)] = port
        return points

    old_points = endpoints(start)
    new_points = endpoints(revision)
    problems = []

    # the previous revision's synthesis: its endpoints that the revision leaves as they were need no change on a
    # layout proved equal to it, whatever the start's cones do in states that it never reaches
    reference_points = {}
    if args.reference:
        reference = Netlist(args.reference, cells)
        reference_values = simulate(reference, patterns)
        reference_points = endpoints(reference)
        reference_supports = {}

    for name in sorted(set(start.insts) - set(revision.insts)):
        if start.kind(name) in ("register", "gate_cell", "macro"):
            problems.append(f"{name}: a {start.kind(name)} of the start is not in the revision")
    new_flops = sorted(name for name in set(revision.insts) - set(start.insts) if revision.kind(name) == "register")
    for name in sorted(set(revision.insts) - set(start.insts)):
        if revision.kind(name) in ("gate_cell", "macro"):
            problems.append(f"{name}: new {revision.kind(name)}s are not handled")
    for port in set(revision.inputs) ^ set(start.inputs):
        problems.append(f"input port {port} is in one netlist only")

    # the cone of each changed endpoint, cut where a start net carries the same value
    added = []
    new_net_of = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}{counter[0]}"

    def resolve(net):
        if net in new_net_of:
            return new_net_of[net]
        driver = revision.driver.get(net)
        value = new.get(net, 0)
        if driver is None:
            result = tie(net == "<1>")
        elif driver[0] == "<port>":
            # an input port's loads in the start hang on its buffer
            buffered = [other for _, other in sorted(by_value.get(value, [])) if start.driver[other][0] != "<port>"]
            result = buffered[:CANDIDATES] or [net]
        else:
            name, pin = driver
            kind = revision.kind(name)
            master, pins = revision.insts[name]
            function = cells[master]["pins"][pin].get("function", "")
            if kind in ("register", "gate_cell", "macro") and name in start.insts:
                old_pins = start.insts[name][1]
                if pin in old_pins:
                    result = [old_pins[pin]]
                elif kind == "register" and "IQN" in function:
                    q = next(p for p, n in old_pins.items() if "IQ" == cells[start.insts[name][0]]["pins"][p].get("function"))
                    output = fresh("n")
                    added.append(("cell", fresh("g"), "sg13g2_inv_1", {"A": [old_pins[q]], "Y": [output]}))
                    result = [output]
                else:
                    raise SystemExit(f"{name}/{pin}: no such pin in the start netlist")
            elif kind == "register":
                result = [new_flop_output(name, pin)]
            elif function in ("0", "1"):
                result = tie(function == "1")
            elif re.fullmatch(r"\(?\w+\)?", function):
                # buffers of the revision are left to timing repair
                result = resolve(pins[function.strip("()")])
            elif value in by_value and spread(value) >= LEAST_SPREAD and proven(net, value):
                result = proven(net, value)
            else:
                output = fresh("n")
                new_net_of[net] = [output]
                connections = {pin: [output]}
                for input_pin, input_net in pins.items():
                    if pin_direction(cells[master], input_pin) != "output":
                        connections[input_pin] = resolve(input_net)
                added.append(("cell", fresh("g"), master, connections))
                result = [output]
        new_net_of[net] = result
        return result

    # a start net stands in for a revision net only with the same sources, and where they are few, the same
    # value under every assignment of them
    new_supports = {}
    old_supports = {}
    matches = {}
    unproven = set()

    def proven(net, value):
        if net not in matches:
            wanted = support(revision, net, new_supports)
            found = []
            for _, candidate in sorted(by_value[value]):
                if support(start, candidate, old_supports) != wanted:
                    continue
                if len(wanted) <= EXHAUSTIVE and not equal_everywhere(revision, net, start, candidate, wanted):
                    continue
                found.append(candidate)
                if len(found) == CANDIDATES:
                    break
            if found and len(wanted) > EXHAUSTIVE:
                unproven.add(net)
            matches[net] = found
        return matches[net]

    # the revision gates that resolve would copy for a net, without copying them
    copies = {}

    def needed(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in copies:
                stack.pop()
                continue
            driver = revision.driver.get(current)
            gates = frozenset()
            inputs = []
            if driver is not None and driver[0] != "<port>" and revision.kind(driver[0]) == "logic":
                master, pins = revision.insts[driver[0]]
                function = cells[master]["pins"][driver[1]].get("function", "")
                value = new.get(current, 0)
                if re.fullmatch(r"\(?\w+\)?", function):
                    inputs = [pins[function.strip("()")]]
                elif function not in ("0", "1") and not (value in by_value and spread(value) >= LEAST_SPREAD
                                                       and proven(current, value)):
                    gates = frozenset([driver[0]])
                    inputs = [other for input_pin, other in pins.items()
                              if pin_direction(cells[master], input_pin) != "output"]
            missing = [other for other in inputs if other not in copies]
            if missing:
                stack.extend(missing)
                continue
            copies[current] = gates.union(*[copies[other] for other in inputs])
            stack.pop()
        return copies[net]

    # a changed endpoint that differs from its start value by one gate's worth: the start net joined with
    # another net of the revision's cone by one of these gates
    corrections = [
        ("sg13g2_or2_1", "A", "B", "X", lambda start, other, full: start | other),
        ("sg13g2_nand2b_1", "A_N", "B", "Y", lambda start, other, full: start | (other ^ full)),
        ("sg13g2_and2_1", "A", "B", "X", lambda start, other, full: start & other),
        ("sg13g2_nor2b_1", "B_N", "A", "Y", lambda start, other, full: start & (other ^ full)),
        ("sg13g2_xor2_1", "A", "B", "X", lambda start, other, full: start ^ other),
        ("sg13g2_xnor2_1", "A", "B", "Y", lambda start, other, full: start ^ other ^ full),
    ]
    rectified = []

    def rectify(point, net, old_net):
        full_cost = len(needed(net))
        wanted = new.get(net, 0)
        start_value = old.get(old_net, 0)
        best = None
        for other in sorted(set().union(*[revision.insts[gate][1].values() for gate in needed(net)]) | {net}):
            if other.startswith("<"):
                continue
            value = new.get(other, 0)
            for master, start_pin, other_pin, output_pin, join in corrections:
                if join(start_value, value, FULL) != wanted:
                    continue
                cost = len(needed(other)) + 1
                if cost >= full_cost or (best is not None and cost >= best[0]):
                    continue
                keys = support(revision, net, new_supports) | support(revision, other, new_supports) \
                    | support(start, old_net, old_supports)
                if len(keys) <= EXHAUSTIVE:
                    assignment, full = every_assignment(keys)
                    revision_values = Evaluator(revision, assignment.__getitem__, full)
                    start_values = Evaluator(start, assignment.__getitem__, full)
                    if join(start_values.value(old_net), revision_values.value(other), full) != revision_values.value(net):
                        continue
                if cost < full_cost and (best is None or cost < best[0]):
                    best = (cost, other, master, start_pin, other_pin, output_pin)
        if best is None:
            return None
        _, other, master, start_pin, other_pin, output_pin = best
        output = fresh("n")
        added.append(("cell", fresh("g"), master, {start_pin: [old_net], other_pin: resolve(other), output_pin: [output]}))
        rectified.append(point)
        return [output]

    # corrections inside the changed cones: loads of a start net move to the net joined by one gate with a
    # revision net, so that every endpoint behind them takes its revision value and the others stay as they are.
    # A change that only a rare state shows is seen in few of the patterns above, so this search draws many more
    # patterns of its own, on the cones that it reads
    wide = Patterns(INNER_BLOCK, "inner:")
    start_wide = Evaluator(start, wide.value, wide.full)
    revision_wide = Evaluator(revision, wide.value, wide.full)
    reference_wide = Evaluator(reference, wide.value, wide.full) if args.reference else None

    def fanout_cone(net, moved):
        # the gates behind the moved loads of a net, in order, and the endpoints that they reach
        ends = set()
        children = {}
        roots = []
        for name, pin in sorted(moved):
            if start.kind(name) != "logic":
                ends.add((name, pin))
                continue
            master, pins = start.insts[name]
            roots.extend(output for output_pin, output in sorted(pins.items())
                         if pin_direction(cells[master], output_pin) == "output")
        work = list(roots)
        while work:
            current = work.pop()
            if current in children:
                continue
            following = []
            for name, pin in start.loads.get(current, []):
                if name == "<port>":
                    ends.add(("<port>", pin))
                    continue
                master, pins = start.insts[name]
                kind = start.kind(name)
                if kind == "physical":
                    continue
                if pin in scan_pins:
                    return None
                if kind != "logic":
                    ends.add((name, pin))
                    continue
                following.extend(output for output_pin, output in sorted(pins.items())
                                 if pin_direction(cells[master], output_pin) == "output")
            children[current] = following
            work.extend(following)
            if len(children) > INNER_CONE:
                return None

        # depth first, each net after all that drive it
        order = []
        state = set()
        for root in sorted(children):
            if root in state:
                continue
            state.add(root)
            stack = [(root, iter(children[root]))]
            while stack:
                current, rest = stack[-1]
                for child in rest:
                    if child not in state:
                        state.add(child)
                        stack.append((child, iter(children[child])))
                        break
                else:
                    stack.pop()
                    order.append(current)
        order.reverse()
        return order, ends

    def forced_pins(held_pins, order):
        values = {}
        for current in order:
            name, pin = start.driver[current]
            master, pins = start.insts[name]
            function, names = start_wide.function_of(master, pin)
            inputs = {}
            for input_pin in names:
                other = pins.get(input_pin, "<0>")
                if (name, input_pin) in held_pins:
                    inputs[input_pin] = held_pins[(name, input_pin)]
                elif other in values:
                    inputs[input_pin] = values[other]
                else:
                    inputs[input_pin] = start_wide.value(other)
            values[current] = function(inputs)
        return values

    def start_leaves(net):
        # start nets that resolve would take for a revision net, without copying anything
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = revision.driver.get(current)
            if driver is None:
                continue
            if driver[0] == "<port>":
                found.update(other for _, other in by_value.get(new.get(current, 0), []))
                continue
            master, pins = revision.insts[driver[0]]
            kind = revision.kind(driver[0])
            if kind != "logic":
                if driver[0] in start.insts:
                    old_master, old_pins = start.insts[driver[0]]
                    found.update(other for pin, other in old_pins.items()
                                 if pin_direction(cells[old_master], pin) == "output")
                continue
            if not needed(current):
                function = cells[master]["pins"][driver[1]].get("function", "")
                if not re.fullmatch(r"\(?\w+\)?", function) and function not in ("0", "1"):
                    found.update(proven(current, new.get(current, 0)))
                    continue
            stack.extend(other for input_pin, other in pins.items() if pin_direction(cells[master], input_pin) != "output")
        return found

    def inner_corrections(points):
        full = wide.full
        targets = {}
        for point, net in old_points.items():
            if point not in points:
                continue
            targets[point] = revision_wide.value(new_points[point])
            if args.reference and point in reference_points:
                # the change from the reference, carried onto the start's own value
                targets[point] ^= start_wide.value(net) ^ reference_wide.value(reference_points[point])
        wanted = set(points)

        def unreached(ends):
            mask = 0
            if args.reference:
                for end in ends:
                    if end in reference_points:
                        mask |= start_wide.value(old_points[end]) ^ reference_wide.value(reference_points[end])
            return mask

        # start nets in the changed cones, nearest first
        candidates = []
        seen = set()
        frontier = [old_points[point] for point in points]
        for depth in range(INNER_DEPTH):
            following = []
            for net in frontier:
                if net in seen:
                    continue
                seen.add(net)
                driver = start.driver.get(net)
                if driver is None or driver[0] == "<port>" or start.kind(driver[0]) != "logic":
                    continue
                candidates.append(net)
                master, pins = start.insts[driver[0]]
                following.extend(other for pin, other in pins.items() if pin_direction(cells[master], pin) != "output")
            frontier = following

        others = set()
        for point in points:
            stack = [new_points[point]]
            while stack:
                current = stack.pop()
                if current in others or current.startswith("<"):
                    continue
                others.add(current)
                driver = revision.driver.get(current)
                if driver is None or driver[0] == "<port>" or revision.kind(driver[0]) != "logic":
                    continue
                master, pins = revision.insts[driver[0]]
                stack.extend(other for pin, other in pins.items() if pin_direction(cells[master], pin) != "output")
        costs = sorted((len(needed(other)) + 1, other) for other in others)
        # start nets of the changed cones, and those that stand for nets of the revision's cones, join the search
        # as the second input of a gate; the farthest from the endpoints come first, since they arrive earliest
        side_nets = list(reversed(candidates))
        for other in sorted(others):
            value = new.get(other, 0)
            if value in by_value and spread(value) >= LEAST_SPREAD:
                side_nets.extend(match for match in proven(other, value)[:1] if match not in side_nets)
        fresh_state = {"reg:" + name for name in new_flops}
        new_state = sorted((len(needed(other)), other) for other in others
                           if support(revision, other, new_supports) & fresh_state and len(needed(other)) <= 4)

        found = []
        relevant_loads = {}
        for net in candidates:
            loads = sorted((name, pin) for name, pin in start.loads[net]
                           if name == "<port>" or (pin not in scan_pins and start.kind(name) != "physical"))
            if any(name == "<port>" for name, _ in loads):
                continue
            # only loads with a changed endpoint behind them are worth moving
            relevant = []
            for load in loads:
                cone = fanout_cone(net, {load})
                if cone is None or cone[1] & wanted:
                    relevant.append(load)
            loads = relevant
            relevant_loads[net] = loads
            if not loads:
                continue
            if len(loads) <= INNER_LOADS:
                choices = [[load for bit, load in enumerate(loads) if mask >> bit & 1]
                           for mask in range(1, 1 << len(loads))]
            else:
                choices = [loads]
            start_value = start_wide.value(net)
            for moved in choices:
                moved = set(moved)
                cone = fanout_cone(net, moved)
                if cone is None:
                    continue
                order, ends = cone
                covered = ends & wanted
                if not covered or any(end[0] == "<port>" for end in ends):
                    continue
                low = forced_pins({load: 0 for load in moved}, order)
                high = forced_pins({load: full for load in moved}, order)
                allowed_low = allowed_high = full
                for end in ends:
                    end_net = old_points[end]
                    target = targets[end] if end in targets else start_wide.value(end_net)
                    if end in moved:
                        end_low, end_high = 0, full
                    else:
                        end_low = low.get(end_net, start_wide.value(end_net))
                        end_high = high.get(end_net, start_wide.value(end_net))
                    allowed_low &= ~(end_low ^ target) & full
                    allowed_high &= ~(end_high ^ target) & full
                # where the start and the reference differ, the state is one that the start never reaches
                unreachable = unreached(ends)
                allowed_low |= unreachable
                allowed_high |= unreachable
                if allowed_low | allowed_high != full:
                    continue
                care = allowed_low ^ allowed_high
                required = allowed_high & care
                flips = bin((start_value ^ required) & care).count("1")
                if flips < INNER_SPREAD:
                    continue
                cone_nets = set(order) | {net}
                best = None
                for cost, other in costs:
                    value = revision_wide.value(other)
                    gate = next((entry for entry in corrections
                                 if entry[4](start_value, value, full) & care == required), None)
                    if gate is None or start_leaves(other) & cone_nets:
                        continue
                    best = (cost, gate, other)
                    break

                # or a revision net of the new state joined with a start net of the cones by one more gate
                for cost, other in new_state:
                    if best is not None and cost + 2 >= best[0]:
                        break
                    if start_leaves(other) & cone_nets:
                        continue
                    value = revision_wide.value(other)
                    for side in side_nets:
                        if side in cone_nets:
                            continue
                        side_value = start_wide.value(side)
                        pair = None
                        for inner_gate in corrections:
                            joined = inner_gate[4](side_value, value, full)
                            gate = next((entry for entry in corrections
                                         if entry[4](start_value, joined, full) & care == required), None)
                            if gate is not None:
                                pair = (inner_gate, gate)
                                break
                        if pair is not None:
                            best = (cost + 2, pair[1], (pair[0], side, other))
                            break
                if best is not None:
                    cost, gate, other = best
                    found.append((cost, len(moved), net, frozenset(covered), cone_nets, (gate[0], gate[1], gate[3]),
                                  gate[2], other, sorted(moved)))

        # two nets of the cones, each held at a constant while one condition is set: the condition is a revision net,
        # or one of the new state joined with a start net
        def condition(must, may, cone_nets, limit):
            for cost, other in costs:
                if cost - 1 >= limit:
                    break
                value = revision_wide.value(other)
                if value & ~may & full == 0 and must & ~value == 0 and not start_leaves(other) & cone_nets:
                    return cost - 1, other
            sides = [(side, start_wide.value(side)) for side in side_nets if side not in cone_nets]
            # the second start net on the first pin, the net that it joins on the second
            narrowing = [corrections[2], ("sg13g2_nor2b_1", "A", "B_N", "Y", lambda side, other, full: other & (side ^ full))]
            widening = [corrections[0], ("sg13g2_nand2b_1", "B", "A_N", "Y", lambda side, other, full: other | (side ^ full))]
            for levels in (1, 2):
                for cost, other in new_state:
                    if cost + levels >= limit or start_leaves(other) & cone_nets:
                        continue
                    value = revision_wide.value(other)
                    for side, side_value in sides:
                        for entry in corrections:
                            joined = entry[4](side_value, value, full)
                            if levels == 1:
                                if joined & ~may & full == 0 and must & ~joined == 0:
                                    return cost + 1, (entry, side, other)
                                continue
                            # a second start net narrows a net that holds the condition, or widens one inside it
                            wider = must & ~joined == 0
                            if not wider and joined & ~may & full != 0:
                                continue
                            for outer in narrowing if wider else widening:
                                for second, second_value in sides:
                                    condition_value = outer[4](second_value, joined, full)
                                    if condition_value & ~may & full == 0 and must & ~condition_value == 0:
                                        return cost + 2, (outer, second, (entry, side, other))
            return None

        remaining = wanted
        held = set()
        taken = set()
        pool = [net for net in candidates[:INNER_PAIRS] if relevant_loads.get(net)]
        best = {}
        for first_index, first in enumerate(pool):
            if not remaining:
                break
            for second in pool[first_index + 1:]:
                moved = set(relevant_loads[first]) | set(relevant_loads[second])
                cone = fanout_cone(first, moved)
                if cone is None:
                    continue
                order, ends = cone
                if first in order or second in order or not ends & remaining or ends & taken \
                        or any(end[0] == "<port>" for end in ends):
                    continue
                cone_nets = set(order) | {first, second}
                if cone_nets & held:
                    continue
                unreachable = unreached(ends)
                keep = full
                for end in ends:
                    end_net = old_points[end]
                    target = targets[end] if end in targets else start_wide.value(end_net)
                    keep &= ~(start_wide.value(end_net) ^ target)
                keep |= unreachable
                for first_value in (0, full):
                    for second_value in (0, full):
                        held_pins = {load: first_value for load in relevant_loads[first]}
                        held_pins.update({load: second_value for load in relevant_loads[second]})
                        values = forced_pins(held_pins, order)
                        kill = full
                        for end in ends:
                            end_net = old_points[end]
                            target = targets[end] if end in targets else start_wide.value(end_net)
                            end_value = held_pins[end] if end in held_pins else values.get(end_net, start_wide.value(end_net))
                            kill &= ~(end_value ^ target)
                        kill |= unreachable
                        must = full & ~keep
                        if kill | keep != full or bin(must).count("1") < INNER_SPREAD:
                            continue
                        covered = frozenset(ends & wanted)
                        limit = best[covered][0] if covered in best else INNER_PAIR_COST
                        found_condition = condition(must, kill, cone_nets, limit)
                        if found_condition is None:
                            continue
                        cost, other = found_condition
                        best[covered] = (cost, first, first_value, second, second_value, other, covered, cone_nets)
        for entry in best.values():
            found.append((entry[0] + 2, 0, "", entry[6], entry[7], None, None, entry, None))

        # the cheapest first, each over endpoints and cones that no earlier choice holds
        chosen = {}
        taken = set()
        held = set()
        for cost, size, net, covered, cone_nets, gate, other_pin, other, loads in sorted(found, key=lambda entry: (
                entry[0] / len(entry[3]), len(entry[4]), entry[1], entry[2])):
            if covered & taken or cone_nets & held or net in chosen:
                continue
            if not net:
                _, first, first_value, second, second_value, other, _, _ = other
                for net, value in ((first, first_value), (second, second_value)):
                    gate = corrections[0] if value else corrections[3]
                    chosen[net] = ((gate[0], gate[1], gate[3]), gate[2], other, sorted(relevant_loads[net]))
            else:
                chosen[net] = (gate, other_pin, other, loads)
            taken |= covered
            held |= cone_nets

        return taken, chosen

    def tie(high):
        output = fresh("n")
        master, pin = ("sg13g2_tiehi", "L_HI") if high else ("sg13g2_tielo", "L_LO")
        added.append(("cell", fresh("g"), master, {pin: [output]}))
        return [output]

    flop_outputs = {}

    def new_flop_output(name, pin):
        if (name, pin) not in flop_outputs:
            flop_outputs[(name, pin)] = fresh("n")
        return flop_outputs[(name, pin)]

    connects = []
    changed = []
    support_only = []
    as_reference = []
    for point, net in sorted(new_points.items()):
        if point[0] in new_flops:
            continue
        if point not in old_points:
            problems.append(f"{point[0]}/{point[1]}: endpoint not in the start netlist")
            continue
        name, pin = point
        if name != "<port>" and revision.kind(name) == "register" and cells[revision.insts[name][0]]["pins"][pin].get("clock") == "true":
            old_source = clock_source(start, old_points[point])
            new_source = clock_source(revision, net)
            if old_source != new_source:
                problems.append(f"{name}: clock moves from {old_source} to {new_source}")
            continue
        if new.get(net, 0) == old.get(old_points[point], 0):
            if support(revision, net, new_supports) != support(start, old_points[point], old_supports):
                support_only.append(point)
            continue
        if point in reference_points and reference_values.get(reference_points[point], 0) == new.get(net, 0):
            keys = support(revision, net, new_supports)
            if keys == support(reference, reference_points[point], reference_supports) and (
                    len(keys) > EXHAUSTIVE or equal_everywhere(revision, net, reference, reference_points[point], keys)):
                as_reference.append(point)
                continue
        if name == "<port>":
            problems.append(f"output port {pin} changes, which is not handled")
            continue
        changed.append(point)

    inner_points, inner = inner_corrections(changed) if args.rectify_inside else (set(), {})
    for point in changed:
        if point in inner_points:
            continue
        name, pin = point
        net = new_points[point]
        patch = rectify(point, net, old_points[point]) if args.rectify else None
        connects.append((name, pin, patch or resolve(net)))
    joined_nets = {}

    def joined(other):
        # a revision net, or a start net joined by one gate with such a construction
        if not isinstance(other, tuple):
            return resolve(other)
        if other not in joined_nets:
            (side_master, side_pin, state_pin, side_output, _), side, state = other
            state_nets = joined(state)
            joined_nets[other] = [fresh("n")]
            added.append(("cell", fresh("g"), side_master, {side_pin: [side], state_pin: state_nets,
                                                           side_output: joined_nets[other]}))
        return joined_nets[other]

    for old_net, (gate, other_pin, other, loads) in sorted(inner.items()):
        master, start_pin, output_pin = gate
        other_nets = joined(other)
        output = fresh("n")
        added.append(("cell", fresh("g"), master, {start_pin: [old_net], other_pin: other_nets, output_pin: [output]}))
        for name, pin in loads:
            connects.append((name, pin, [output]))

    flops = []
    for name in new_flops:
        master, pins = revision.insts[name]
        connections = {}
        for pin, net in pins.items():
            data = cells[master]["pins"].get(pin, {})
            if pin_direction(cells[master], pin) == "output":
                connections[pin] = [new_flop_output(name, pin)]
            elif data.get("clock") == "true":
                source = clock_source(revision, net)
                if source is None:
                    problems.append(f"{name}: clock {net} leads to no clock port or clock gate")
                connections[pin] = [source or "?"]
            else:
                connections[pin] = resolve(net)
        flops.append(("flop", name, master, connections))

    # existing cells that a new flop feeds must have been seen as changed
    for (name, pin), net in sorted(new_points.items()):
        driver = revision.driver.get(net)
        if driver and driver[0] in new_flops and (name, pin) not in changed and name not in new_flops:
            problems.append(f"{name}/{pin}: fed by a new flop but not seen as changed")

    # cells of the start whose outputs are left without loads
    load_count = {net: len(loads) for net, loads in start.loads.items()}
    used = set()
    for record in added + flops:
        for nets in record[3].values():
            if len(nets) == 1:
                used.add(nets[0])
    for _, _, nets in connects:
        if len(nets) == 1:
            used.add(nets[0])

    def sweep(pinned):
        counts = dict(load_count)
        removed = []
        gone = set()
        work = []
        for name, pin, _ in connects:
            net = start.insts[name][1].get(pin)
            if net is not None:
                counts[net] -= 1
                work.append(net)
        while work:
            net = work.pop()
            if counts.get(net, 0) > 0 or net in pinned:
                continue
            driver = start.driver.get(net)
            if driver is None or driver[0] == "<port>" or driver[0] in gone or start.kind(driver[0]) != "logic":
                continue
            master, pins = start.insts[driver[0]]
            if any(counts.get(other, 0) > 0 or other in pinned for pin, other in pins.items()
                   if pin_direction(cells[master], pin) == "output"):
                continue
            removed.append(driver[0])
            gone.add(driver[0])
            for pin, other in pins.items():
                if pin_direction(cells[master], pin) != "output":
                    counts[other] -= 1
                    work.append(other)
        return removed

    pinned = set(used)
    while True:
        removed = sweep(pinned)
        dead = set()
        for name in removed:
            master, pins = start.insts[name]
            dead.update(net for pin, net in pins.items() if pin_direction(cells[master], pin) == "output")
        extra = set()
        for record in added + flops:
            for pin, nets in record[3].items():
                alive = [net for net in nets if net not in dead]
                if not alive:
                    extra.add(nets[0])
                record[3][pin] = alive or nets[:1]
        for index, (name, pin, nets) in enumerate(connects):
            alive = [net for net in nets if net not in dead]
            if not alive:
                extra.add(nets[0])
            connects[index] = (name, pin, alive or nets[:1])
        if not extra - pinned:
            break
        pinned |= extra

    with open(args.summary, "w") as out:
        out.write(f"changed endpoints: {len(changed)}\n")
        for name, pin in changed:
            out.write(f"  {name}/{pin}\n")
        out.write(f"new flops: {len(flops)}\n")
        for record in flops:
            out.write(f"  {record[1]} {record[2]} clock {record[3].get('CLK', ['?'])[0]}\n")
        masters = defaultdict(int)
        for record in added:
            masters[record[2]] += 1
        out.write(f"cells added: {len(added)}\n")
        for master in sorted(masters):
            out.write(f"  {master} {masters[master]}\n")
        out.write(f"cells removed: {len(removed)}\n")
        out.write(f"pins reconnected: {len(connects)}\n")
        out.write(f"endpoints corrected by one gate after their start cone: {len(rectified)}\n")
        if args.rectify_inside:
            out.write(f"start nets corrected by one gate for all their loads: {len(inner)}\n")
            for net, (gate, other_pin, other, loads) in sorted(inner.items()):
                def describe(other):
                    if not isinstance(other, tuple):
                        return other
                    return f"({describe(other[2])} {other[0][0]} {other[1]})"
                other = describe(other)
                out.write(f"  {net} {gate[0]} with {other}, {len(loads)} loads\n")
            out.write(f"endpoints behind them: {len(inner_points)}\n")
        if args.reference:
            out.write(f"endpoints equal in the reference and the revision, left as they are: {len(as_reference)}\n")
            for name, pin in as_reference:
                out.write(f"  {name}/{pin}\n")
        out.write(f"matches resting on simulation alone (over {EXHAUSTIVE} sources): {len(unproven)}\n")
        out.write(f"endpoints of equal value but other sources, left as they are: {len(support_only)}\n")
        for name, pin in support_only[:50]:
            out.write(f"  {name}/{pin}\n")
        for problem in problems:
            out.write(f"problem: {problem}\n")

    with open(args.output, "w") as out:
        out.write(f"# written by scripts/eco_patch.py: {args.revision} onto {args.start}\n")
        for name in removed:
            out.write(f"remove {name}\n")
        for kind, name, master, connections in added + flops:
            pins = " ".join(f"{pin}={'|'.join(nets)}" for pin, nets in sorted(connections.items()))
            out.write(f"{kind} {name} {master} {pins}\n")
        for name, pin, nets in connects:
            out.write(f"connect {name} {pin} {'|'.join(nets)}\n")

    print(open(args.summary).read(), end="")
    if problems:
        print(f"FAIL  {len(problems)} problems, see {args.summary}")
        sys.exit(1)


if __name__ == "__main__":
    main()
