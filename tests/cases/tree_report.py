#!/usr/bin/env python3
import re
import sys

# the clock report with the clk skew at the slow corner raised to 0.30 ns and one memory lead to 0.80 ns
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text, clocks = re.subn(r"^(clk\s+slow\s+\d+\s+\S+\s+\S+\s+\S+\s+)\S+$", r"\g<1>0.300", text, count=1, flags=re.M)
text, leads = re.subn(r"^(\S+/u_mem\s+)\S+", r"\g<1>0.800", text, count=1, flags=re.M)
if clocks != 1 or leads != 1:
    sys.exit(f"{source}: no clk line or memory lead")
open(target, "w").write(text)
print(f"{target}: clk skew 0.300 ns, a memory lead 0.800 ns")
