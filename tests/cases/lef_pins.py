import re
import sys

source, pin, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

# one signal pin taken out, and the power pin moved off TopMetal1
block = re.compile(rf"^\s*PIN {re.escape(pin)}\s*\n.*?^\s*END {re.escape(pin)}\s*\n", re.M | re.S)
power = re.compile(r"^(\s*PIN VDD\s*\n.*?^\s*END VDD\s*$)", re.M | re.S)
if not block.search(text) or not power.search(text):
    sys.exit(f"{source}: no pin {pin} or VDD")
text = block.sub("", text, count=1)
text = power.sub(lambda match: match.group(1).replace("LAYER TopMetal1", "LAYER Metal5"), text, count=1)
open(target, "w").write(text)
print(f"{target}: {pin} removed, VDD on Metal5")
