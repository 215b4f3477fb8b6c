import sys
from collections import Counter, defaultdict

SUPPLY_NETS = ("VDD", "VSS")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHOWN = 10


class ParseError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.components = set()
        self.vias = {}
        self.pins = {}
        self.nets = {}
        self.connections = {}
        self.attributes = {}
        self.sections = set()


def statements(lines, number):
    tokens = []
    for line in lines:
        number[0] += 1
        words = line.split()
        if words and words[0] == "END":
            if tokens:
                raise ParseError(f"line {number[0]}: statement left open before {line.strip()}")
            return
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            elif word.endswith(";") and not word.startswith('"'):
                tokens.append((word[:-1], number[0]))
                yield tokens
                tokens = []
            else:
                tokens.append((word, number[0]))
    raise ParseError("file ends inside a section")


def read_layout(path):
    layout = Layout(path)
    number = [0]
    with open(path) as stream:
        lines = iter(stream)
        for line in lines:
            number[0] += 1
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "END" and words[1:2] == ["DESIGN"]:
                layout.sections.add("END DESIGN")
            elif keyword == "UNITS":
                layout.units = words[3]
            elif keyword == "COMPONENTS":
                layout.sections.add(keyword)
                for tokens in statements(lines, number):
                    if tokens and tokens[0][0] == "-":
                        layout.components.add(tokens[1][0])
            elif keyword == "VIAS":
                layout.sections.add(keyword)
                for tokens in statements(lines, number):
                    expect(tokens, 0, "-")
                    layout.vias[tokens[1][0]] = tuple(word for word, _ in tokens[2:])
            elif keyword == "PINS":
                layout.sections.add(keyword)
                for tokens in statements(lines, number):
                    read_pin(layout, tokens)
            elif keyword == "SPECIALNETS":
                layout.sections.add(keyword)
                for tokens in statements(lines, number):
                    read_special_net(layout, tokens)
    return layout


def expect(tokens, index, word):
    if index >= len(tokens) or tokens[index][0] != word:
        line = tokens[min(index, len(tokens) - 1)][1] if tokens else "?"
        raise ParseError(f"line {line}: expected {word}")


# a pin as its net, its other attributes and a multiset of (port placement, shape)
def read_pin(layout, tokens):
    expect(tokens, 0, "-")
    name = tokens[1][0]
    groups = []
    for word, line in tokens[2:]:
        if word == "+":
            groups.append([])
        elif not groups:
            raise ParseError(f"line {line}: {word} outside a + group of pin {name}")
        else:
            groups[-1].append(word)
    net = None
    attributes = []
    ports = [[]]
    for group in groups:
        head = group[0] if group else ""
        if head == "NET":
            net = group[1]
        elif head == "PORT":
            if ports[-1]:
                ports.append([])
        elif head in ("LAYER", "POLYGON", "VIA", "MASK", "SPACING", "DESIGNRULEWIDTH",
                      "PLACED", "FIXED", "COVER"):
            ports[-1].append(tuple(group))
        else:
            attributes.append(tuple(group))
    shapes = Counter()
    for port in ports:
        placement = next((group for group in port if group[0] in ("PLACED", "FIXED", "COVER")), ())
        current = []
        for group in port:
            if group[0] in ("PLACED", "FIXED", "COVER"):
                continue
            if group[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH") and current:
                current[-1] += group
            else:
                current.append(group)
        for shape in current:
            shapes[(" ".join(shape), " ".join(placement))] += 1
    layout.pins[name] = (net, tuple(sorted(attributes)), shapes)


def point(tokens, index, previous):
    expect(tokens, index, "(")
    words = []
    index += 1
    while index < len(tokens) and tokens[index][0] != ")":
        words.append(tokens[index][0])
        index += 1
    expect(tokens, index, ")")
    if len(words) not in (2, 3):
        raise ParseError(f"line {tokens[index][1]}: a point of {len(words)} values")
    try:
        values = [previous[position] if word == "*" else int(word) for position, word in enumerate(words[:2])]
    except (TypeError, ValueError):
        raise ParseError(f"line {tokens[index][1]}: bad point ( {' '.join(words)} )")
    extension = int(words[2]) if len(words) == 3 else None
    return (values[0], values[1], extension), index + 1


# one special net: its connections, attributes and shapes, each wire segment and via on its own
def read_special_net(layout, tokens):
    expect(tokens, 0, "-")
    name = tokens[1][0]
    if name in layout.nets:
        raise ParseError(f"line {tokens[0][1]}: special net {name} given twice")
    shapes = Counter()
    connections = set()
    attributes = []
    index = 2
    count = len(tokens)

    while index < count and tokens[index][0] == "(":
        words = []
        index += 1
        while index < count and tokens[index][0] != ")":
            words.append(tokens[index][0])
            index += 1
        expect(tokens, index, ")")
        connections.add(" ".join(words))
        index += 1

    while index < count:
        expect(tokens, index, "+")
        keyword = tokens[index + 1][0] if index + 1 < count else ""
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            status = keyword
            if keyword == "SHIELD":
                status += " " + tokens[index][0]
                index += 1
            index = read_wiring(layout, tokens, index, status, shapes)
        elif keyword in ("RECT", "POLYGON", "VIA"):
            index = read_net_shape(tokens, index, keyword, shapes)
        elif keyword in ("USE", "SOURCE", "PATTERN", "ORIGINAL", "WEIGHT", "ESTCAP", "VOLTAGE"):
            attributes.append((keyword, tokens[index][0]))
            index += 1
        elif keyword == "FIXEDBUMP":
            attributes.append((keyword,))
        elif keyword == "PROPERTY":
            words = []
            while index < count and tokens[index][0] != "+":
                words.append(tokens[index][0])
                index += 1
            attributes.append((keyword, " ".join(words)))
        else:
            raise ParseError(f"line {tokens[index - 1][1]}: unknown item + {keyword} in special net {name}")

    layout.nets[name] = shapes
    layout.connections[name] = connections
    layout.attributes[name] = tuple(sorted(attributes))


def read_wiring(layout, tokens, index, status, shapes):
    count = len(tokens)
    while True:
        layer = tokens[index][0]
        try:
            width = int(tokens[index + 1][0])
        except (IndexError, ValueError):
            raise ParseError(f"line {tokens[index][1]}: no width after layer {layer}")
        index += 2
        shape = style = ""
        previous = None
        mask = ""
        while index < count:
            word = tokens[index][0]
            if word == "+" and index + 1 < count and tokens[index + 1][0] in ("SHAPE", "STYLE"):
                if tokens[index + 1][0] == "SHAPE":
                    shape = tokens[index + 2][0]
                else:
                    style = tokens[index + 2][0]
                index += 3
            elif word == "MASK":
                mask = tokens[index + 1][0]
                index += 2
            elif word == "(":
                here, index = point(tokens, index, previous)
                if previous is not None:
                    ends = tuple(sorted((previous, here)))
                    shapes[(layer, "wire", status, shape, style, mask, width, ends)] += 1
                previous = here
                mask = ""
            elif word in ("+", "NEW"):
                break
            else:
                if previous is None:
                    raise ParseError(f"line {tokens[index][1]}: via {word} before any point")
                via = word
                index += 1
                orient = ""
                if index < count and tokens[index][0] in ORIENTS:
                    orient = tokens[index][0]
                    index += 1
                array = ""
                if index < count and tokens[index][0] == "DO":
                    array = " ".join(word for word, _ in tokens[index:index + 7])
                    index += 7
                cut, layer = via_layers(layout, via, layer)
                shapes[(cut, "via", status, shape, style, mask, via, orient, array, previous)] += 1
                mask = ""
        if previous is None:
            raise ParseError(f"line {tokens[index - 1][1]}: wiring on {layer} without a point")
        if index < count and tokens[index][0] == "NEW":
            index += 1
            continue
        return index


# a via's cut layer, and the layer that the path goes on with after it
def via_layers(layout, via, layer):
    words = layout.vias.get(via, ())
    if "LAYERS" in words:
        position = words.index("LAYERS")
        bottom, cut, top = words[position + 1:position + 4]
        return cut, top if layer == bottom else bottom if layer == top else layer
    return via, layer


def read_net_shape(tokens, index, keyword, shapes):
    words = []
    while index < len(tokens):
        if tokens[index][0] == "+" and tokens[index + 1][0] != "MASK":
            break
        words.append(tokens[index][0])
        index += 1
    if keyword == "VIA":
        shapes[(words[0], "via", "", "", "", "", " ".join(words))] += 1
    else:
        shapes[(words[0], keyword.lower(), "", "", "", "", " ".join(words[1:]))] += 1
    return index


def describe(key):
    layer, kind = key[0], key[1]
    if kind == "wire":
        status, shape, style, mask, width, ends = key[2:]
        text = " ".join(f"( {x} {y}{'' if ext is None else f' {ext}'} )" for x, y, ext in ends)
        extra = "".join(f" {label} {value}" for label, value in (("style", style), ("mask", mask)) if value)
        return f"{layer} {(shape or 'wire').lower()} width {width} {text} {status.lower()}{extra}"
    if kind == "via" and len(key) == 10:
        status, shape, style, mask, via, orient, array, (x, y, _) = key[2:]
        extra = " ".join(word for word in (orient, array, f"mask {mask}" if mask else "") if word)
        return f"{layer} {(shape or 'via').lower()} {via} at ( {x} {y} ) {status.lower()} {extra}".rstrip()
    return f"{layer} {kind} {key[-1]}"


def location(key):
    if key[1] == "wire":
        return key[-1][0][:2]
    if key[1] == "via" and len(key) == 10:
        return key[-1][:2]
    return (0, 0)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_grid.py REVISION_DEF BASE_DEF")
    try:
        revision, base = (read_layout(path) for path in sys.argv[1:3])
    except (OSError, ParseError, IndexError) as error:
        print(f"FAIL  cannot read the DEF: {error}")
        sys.exit(1)

    failures = []
    for layout in (revision, base):
        for section in ("COMPONENTS", "PINS", "SPECIALNETS", "END DESIGN"):
            if section not in layout.sections:
                failures.append(f"{layout.path}: no {section}")
        for net in SUPPLY_NETS:
            if not layout.nets.get(net):
                failures.append(f"{layout.path}: no special wiring of {net}")
    if revision.units != base.units:
        failures.append(f"DEF units {revision.units} in the revision, {base.units} in the base")
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        sys.exit(1)

    print(f"grid of {revision.path} against {base.path}, {base.units} DEF units per um")
    for net in sorted(set(revision.nets) ^ set(base.nets)):
        failures.append(f"special net {net} only in the {'revision' if net in revision.nets else 'base'}")

    # wiring per net and layer
    print(f"\n{'net':5}{'layer':11}{'base':>8}{'revision':>10}  shape types in the base")
    shown = 0
    for net in sorted(set(revision.nets) & set(base.nets)):
        if revision.attributes[net] != base.attributes[net]:
            failures.append(f"{net}: attributes {revision.attributes[net]} in the revision, {base.attributes[net]} in the base")
        rows = defaultdict(Counter)
        counts = Counter()
        for key, number in base.nets[net].items():
            rows[key[0]][(key[3] or key[1]).lower()] += number
        for key, number in revision.nets[net].items():
            counts[key[0]] += number
        extra = revision.nets[net] - base.nets[net]
        missing = base.nets[net] - revision.nets[net]
        for layer in sorted(set(rows) | set(counts), key=lambda name: (name.startswith("Top"), name.lstrip("TopMetalVia"), name)):
            kinds = ", ".join(f"{kind} {number}" for kind, number in sorted(rows[layer].items()))
            print(f"{net:5}{layer:11}{sum(rows[layer].values()):8}{counts[layer]:10}  {kinds}")
        differing = sorted([(key, "revision") for key in extra] + [(key, "base") for key in missing],
                           key=lambda item: (item[0][0], location(item[0]), item[1]))
        for key, side in differing:
            if shown < SHOWN:
                print(f"FAIL  {net} {describe(key)}: only in the {side}")
            shown += 1
        if differing:
            failures.append(f"{net}: {sum(extra.values())} shapes only in the revision, "
                            f"{sum(missing.values())} only in the base")

    # vias that the grid places
    used = {key[6] for shapes in base.nets.values() for key in shapes if key[1] == "via" and len(key) == 10}
    used |= {key[6] for shapes in revision.nets.values() for key in shapes if key[1] == "via" and len(key) == 10}
    defined = sorted(via for via in used if via in base.vias or via in revision.vias)
    for via in defined:
        if revision.vias.get(via) != base.vias.get(via):
            failures.append(f"via {via} is defined differently")
    print(f"\nvias  {len(defined)} defined in the DEF, {len(used) - len(defined)} taken from the LEF")

    # supply pins
    for net in SUPPLY_NETS:
        pins = sorted({name for layout in (revision, base) for name, pin in layout.pins.items() if pin[0] == net})
        if not pins:
            failures.append(f"no pin on {net}")
        for name in pins:
            new, old = revision.pins.get(name), base.pins.get(name)
            if not new or not old:
                failures.append(f"pin {name} of {net} only in the {'revision' if new else 'base'}")
                continue
            if new[:2] != old[:2]:
                failures.append(f"pin {name}: net or attributes differ")
            for side, difference in (("revision", new[2] - old[2]), ("base", old[2] - new[2])):
                for shape, placement in sorted(difference)[:SHOWN]:
                    print(f"FAIL  pin {name} {shape} at {placement}: only in the {side}")
                if difference:
                    failures.append(f"pin {name}: {sum(difference.values())} shapes only in the {side}")
            print(f"pin  {name} on {net}, {sum(old[2].values())} shapes")

    # supply connections, which the DEF holds only in the special nets' headers
    both = revision.components & base.components
    for net in SUPPLY_NETS:
        new, old = revision.connections[net], base.connections[net]
        named_new = {item for item in new if item.split()[0] not in ("*", "PIN")}
        named_old = {item for item in old if item.split()[0] not in ("*", "PIN")}
        general_new, general_old = new - named_new, old - named_old
        for item in sorted(general_new ^ general_old):
            failures.append(f"{net}: connection ( {item} ) only in the {'revision' if item in new else 'base'}")
        shared_new = {item for item in named_new if item.split()[0] in both}
        shared_old = {item for item in named_old if item.split()[0] in both}
        for item in sorted(shared_new ^ shared_old)[:SHOWN]:
            print(f"FAIL  {net}: cell connection ( {item} ) only in the {'revision' if item in new else 'base'}")
        if shared_new != shared_old:
            failures.append(f"{net}: {len(shared_new ^ shared_old)} cell connections differ")
        general = " ".join(f"( {item} )" for item in sorted(general_old))
        named = f"{len(shared_old)} by cell name" if shared_old else "by pin name only, no cell named"
        print(f"connections  {net} {general}, {named} ({len(both)} cells in both DEFs)")

    for failure in failures:
        print(f"FAIL  {failure}")
    total = sum(sum(base.nets[net].values()) for net in base.nets)
    print(f"{'ok  ' if not failures else 'FAIL'}  {total} grid shapes of {len(base.nets)} special nets compared")
    sys.exit(1 if failures else 0)


main()
