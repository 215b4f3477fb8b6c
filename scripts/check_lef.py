import re
import sys

lef_file, def_file = sys.argv[1], sys.argv[2]

# ports of the layout: direction, use and layers
ports = {}
die = None
with open(def_file) as reader:
    inside = False
    for line in reader:
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
        elif line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("PINS "):
            inside = True
            text = ""
        elif inside and line.startswith("END PINS"):
            break
        elif inside:
            text += line
for entry in text.split(";"):
    match = re.match(r"\s*- (\S+)", entry)
    if match:
        name = match.group(1).replace("\\", "")
        port = ports.setdefault(name, {"direction": None, "use": "SIGNAL", "layers": set()})
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        port["direction"] = direction.group(1) if direction else port["direction"]
        port["use"] = use.group(1) if use else port["use"]
        port["layers"] |= set(re.findall(r"\+ LAYER (\w+)", entry))

# the abstract's pins and obstructions
text = open(lef_file).read()
pins = {}
for name, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
    direction = re.search(r"DIRECTION (\w+)", body)
    use = re.search(r"USE (\w+)", body)
    layers = set()
    for port in re.findall(r"PORT(.*?)END", body, re.S):
        for layer, shapes in re.findall(r"LAYER (\w+) ;(.*?)(?=LAYER|\Z)", port, re.S):
            if "RECT" in shapes or "POLYGON" in shapes:
                layers.add(layer)
    pins[name] = {"direction": direction and direction.group(1), "use": use and use.group(1) or "SIGNAL", "layers": layers}
obstructions = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)

failures = []
if size is None or die is None or [round(float(value) * units) for value in size.groups()] != list(die):
    failures.append(f"size {size and size.groups()} against the die {die and [value / units for value in die]}")
if obstructions is None or "RECT" not in obstructions.group(1):
    failures.append("no obstruction")
for name in sorted(set(ports) - set(pins)):
    failures.append(f"pin {name} missing")
for name in sorted(set(pins) - set(ports)):
    failures.append(f"pin {name} is no port of the layout")
for name in sorted(set(ports) & set(pins)):
    port, pin = ports[name], pins[name]
    if pin["direction"] != port["direction"] or pin["use"] != port["use"]:
        failures.append(f"pin {name}: {pin['direction']} {pin['use']}, layout {port['direction']} {port['use']}")
    if not pin["layers"] or pin["layers"] != port["layers"] and port["use"] == "SIGNAL":
        failures.append(f"pin {name}: shapes on {sorted(pin['layers'])}, layout {sorted(port['layers'])}")
supplies = [name for name in pins if pins[name]["use"] in ("POWER", "GROUND")]
for use in ("POWER", "GROUND"):
    if not any(pins[name]["use"] == use and "TopMetal1" in pins[name]["layers"] for name in supplies):
        failures.append(f"no {use.lower()} pin on TopMetal1")

for failure in failures:
    print(f"FAIL  {lef_file}: {failure}")
if failures:
    sys.exit(1)
print(f"PASS  {lef_file}: {len(pins)} pins, supplies {' '.join(sorted(supplies))} on TopMetal1, obstructions")
