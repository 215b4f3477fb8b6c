#!/usr/bin/env python3
import argparse
import re
import sys

MODES = ("func", "shift")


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
                    macro = words[1]
                    cells[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    cells[macro][pin] = ["", "SIGNAL"]
                elif words[0] == "DIRECTION" and pin is not None:
                    cells[macro][pin][0] = words[1]
                elif words[0] == "USE" and pin is not None:
                    cells[macro][pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
    signal = {}
    for name, pins in cells.items():
        signal[name] = {pin: direction for pin, (direction, use) in pins.items() if use not in ("POWER", "GROUND")}
    return signal


def sections(path):
    # yields each statement of PINS, COMPONENTS and NETS as words, without the routing after the first '+'
    section = None
    words = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            stripped = line.strip()
            if not stripped:
                continue
            if section is None:
                head = stripped.split()[0]
                if head in ("PINS", "COMPONENTS", "NETS"):
                    section = head
                continue
            if not words and stripped.startswith("END "):
                section = None
                continue
            if not words and not stripped.startswith("- "):
                raise ReadError(f"line {number}: unparsed statement {stripped[:60]}")
            if "+" not in words:
                words.extend(stripped.rstrip(";").split())
            if stripped.endswith(";"):
                yield section, number, words
                words = []
    if words or section is not None:
        raise ReadError("file ends inside a section")


def read_def(path):
    masters = {}
    nets = {}
    directions = {}
    for section, number, words in sections(path):
        if section == "PINS":
            if "DIRECTION" not in words[:-1]:
                raise ReadError(f"line {number}: pin {words[1]} has no direction")
            directions[words[1]] = words[words.index("DIRECTION") + 1]
            continue
        if section == "COMPONENTS":
            if len(words) < 3:
                raise ReadError(f"line {number}: unparsed component")
            masters[words[1]] = words[2]
            continue
        members = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                raise ReadError(f"line {number}: unparsed connection in net {words[1]}")
            members.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = members
    if not masters or not nets:
        raise ReadError("no components or no nets")
    return masters, nets, directions


class Netlist:
    def __init__(self, masters, nets, directions, cells):
        self.masters = masters
        self.directions = directions
        self.cells = cells
        self.nets = nets
        self.net_of = {}
        for net, members in nets.items():
            for member in members:
                self.net_of[member] = net

    def pins(self, instance):
        master = self.masters[instance]
        if master not in self.cells:
            raise ReadError(f"cell {instance} of {master} is in no LEF")
        return self.cells[master]

    def one_to_one(self, instance):
        directions = list(self.pins(instance).values())
        return directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1

    def register(self, instance):
        pins = self.pins(instance)
        return pins.get("CLK") == "INPUT" and pins.get("Q") == "OUTPUT"

    def pin(self, instance, direction):
        return next(pin for pin, kind in self.pins(instance).items() if kind == direction)

    def driver(self, net):
        for instance, pin in self.nets[net]:
            if self.directions.get(pin) == "INPUT" if instance == "PIN" else self.pins(instance).get(pin) == "OUTPUT":
                return instance, pin
        raise ReadError(f"net {net} has no driver")

    def clock_root(self, instance):
        # back from a register's clock pin through the tree's buffers, delay cells and clock gates to a port
        net = self.net_of.get((instance, "CLK"))
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            source, pin = self.driver(net)
            if source == "PIN":
                return pin
            if self.one_to_one(source):
                net = self.net_of.get((source, self.pin(source, "INPUT")))
            elif self.pins(source).get("CLK") == "INPUT":
                net = self.net_of.get((source, "CLK"))
            else:
                raise ReadError(f"clock of {instance} passes {source} ({self.masters[source]})")
        raise ReadError(f"clock of {instance} reaches no port")

    def chain_ends(self, port, direction):
        # the registers that a scan port meets first, through cells of one input and one output
        net = self.net_of.get(("PIN", port))
        if net is None:
            raise ReadError(f"port {port} is on no net")
        ends = []
        todo = [net]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if direction == "input":
                members = [member for member in self.nets[net] if member[0] != "PIN" and
                           self.pins(member[0]).get(member[1]) == "INPUT"]
            else:
                members = [self.driver(net)]
            for instance, pin in members:
                if instance == "PIN":
                    raise ReadError(f"port {port} reaches port {pin}")
                if "OUTPUT" not in self.pins(instance).values():
                    # an antenna diode
                    continue
                if self.one_to_one(instance):
                    through = self.pin(instance, "OUTPUT" if direction == "input" else "INPUT")
                    todo.append(self.net_of.get((instance, through)))
                elif self.register(instance):
                    ends.append(instance)
                else:
                    raise ReadError(f"port {port} reaches {instance} ({self.masters[instance]}), no register")
        if not ends:
            raise ReadError(f"port {port} reaches no register")
        return ends


def read_budgets(path):
    clocks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "mode":
                continue
            if words[0] not in MODES or len(words) < 4:
                raise ReadError(f"{path} line {number}: unparsed budget line")
            match = re.fullmatch(r"(scan_(?:in|out))\[(\d+)(?::(\d+))?\]", words[1])
            if not match:
                continue
            high = int(match.group(2))
            low = int(match.group(3) or high)
            for bit in range(low, high + 1):
                port = f"{match.group(1)}[{bit}]"
                if (words[0], port) in clocks:
                    raise ReadError(f"{path} line {number}: a second {words[0]} budget of {port}")
                clocks[(words[0], port)] = words[3]
    return clocks


def main():
    parser = argparse.ArgumentParser(description="each scan port's budgets against the clock of its chain")
    parser.add_argument("def_file")
    parser.add_argument("budgets", help="port_budgets.txt")
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(*read_def(arguments.def_file), read_lef(arguments.lef))
        budgets = read_budgets(arguments.budgets)
        ports = sorted({pin for instance, pin in netlist.net_of if instance == "PIN" and
                        re.fullmatch(r"scan_(in|out)\[\d+\]", pin)})
        if not ports:
            raise ReadError(f"{arguments.def_file} has no scan ports")
        misses = []
        count = {}
        for port in ports:
            direction = "input" if port.startswith("scan_in") else "output"
            roots = {netlist.clock_root(end) for end in netlist.chain_ends(port, direction)}
            if len(roots) != 1:
                misses.append(f"{port}: its chain starts on clocks {', '.join(sorted(roots))}")
                continue
            chain = roots.pop()
            count[chain] = count.get(chain, 0) + 1
            for mode in MODES:
                clock = budgets.get((mode, port))
                if clock is None:
                    misses.append(f"{port}: no {mode} budget")
                elif clock != chain:
                    other = MODES[1] if mode == MODES[0] else MODES[0]
                    misses.append(f"{port}: the {mode} budget names {clock}, its chain runs on {chain}, "
                                  f"the {other} budget names {budgets.get((other, port))}")
    except (ReadError, OSError) as error:
        print(f"FAIL  {error}")
        return 1

    for miss in misses:
        print(f"FAIL  {miss}")
    if misses:
        return 1
    chains = ", ".join(f"{clock} {number}" for clock, number in sorted(count.items()))
    print(f"PASS  {len(ports)} scan ports of {arguments.def_file}: the {' and '.join(MODES)} budgets of "
          f"{arguments.budgets} name the clocks of their chains (ports by clock: {chains})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
