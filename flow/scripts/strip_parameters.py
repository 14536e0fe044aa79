#!/usr/bin/env python3
import re
import sys

netlist, modules = sys.argv[1], sys.argv[2:]
text = open(netlist).read()

# Yosys writes the elaborated parameters on each black-box instance, but the hardened partitions have none.
pattern = re.compile(r"\b(" + "|".join(map(re.escape, modules)) + r") #\(.*?\n  \) (\S+) \(", re.S)
text, count = pattern.subn(r"\1 \2 (", text)
open(netlist, "w").write(text)
print(f"{netlist}: parameters removed from {count} instances of {', '.join(modules)}")
