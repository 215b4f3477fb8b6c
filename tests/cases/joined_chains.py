#!/usr/bin/env python3
import re
import sys

# chain 1 hung behind the last flop of chain 0, which makes chain 0 twice the mean of its domain
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
nets = re.compile(r"^ *- (\S+)((?: \( \S+ \S+ \))+)(.*?;)$", re.M)


def net_with(pin):
    for match in nets.finditer(text):
        if pin in match.group(2):
            return match
    sys.exit(f"{source}: no net with {pin.strip()}")


# scan_in[1] through its input buffer to the first flop
port_net = net_with("( PIN scan_in[1] )")
buffer = re.search(r"\( (\S+) A \)", port_net.group(2)).group(1)
first_net = net_with(f"( {buffer} X )")
first_pin = re.search(r"\( \S+ SCD \)", first_net.group(2)).group(0)

# scan_out[0] back through buffers to the net of the last flop's output
last_net = net_with("( PIN scan_out[0] )")
while not re.search(r" Q \)", last_net.group(2)):
    driver = re.search(r"\( (\S+) X \)", last_net.group(2)).group(1)
    last_net = net_with(f"( {driver} A )")
tail = re.search(r"\( \S+ Q \)", last_net.group(2)).group(0)

edits = [
    (first_net, first_net.group(0).replace(" " + first_pin, "")),
    (last_net, last_net.group(0).replace(" " + tail, " " + tail + " " + first_pin)),
]
for match, line in sorted(edits, key=lambda edit: -edit[0].start()):
    text = text[:match.start()] + line + text[match.end():]
open(target, "w").write(text)
print(f"{target}: {first_pin} moved behind chain 0")
