import re
import sys

source, pin, timing_type, shift, target = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]), sys.argv[5]
text = open(source).read()

# the first arc of this type on the pin, with every value of its tables moved
start = text.find(f'pin("{pin}") {{')
arc = re.compile(rf"timing\(\) \{{\s*related_pin : \"\w+\";\s*timing_type : {timing_type};.*?\n      \}}\n", re.S)
found = arc.search(text, start) if start >= 0 else None
following = text.find("pin(", start + 1)
if not found or 0 <= following < found.start():
    sys.exit(f"{source}: no {timing_type} arc on {pin}")


def moved(values):
    numbers = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group()) + shift:.5f}", values.group(2))
    return values.group(1) + numbers


changed, count = re.subn(r"(values\()([^;]*)", moved, found.group())
if count == 0:
    sys.exit(f"{source}: the {timing_type} arc on {pin} has no table")
open(target, "w").write(text[:found.start()] + changed + text[found.end():])
print(f"{target}: {count} tables of the {timing_type} arc on {pin} moved by {shift:g} ns")
