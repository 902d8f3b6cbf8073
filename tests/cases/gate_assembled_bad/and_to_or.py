#!/usr/bin/env python3
# AND turned OR in a tile netlist

import re
import sys

NET = r"\u_sample.centre[16] "

# Find the one AND gate that drives the sample net
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
gate = re.compile(r"^( *)AND2(x\w+_ASAP7_75t_\w+)( \S+ \([^;]*\.Y\(" + re.escape(NET) + r"\)\);)", re.M)
found = gate.findall(text)
if len(found) != 1:
    sys.exit(f"{len(found)} AND gates drive {NET.strip()} in {source}, not one")

# Write the netlist with that gate as an OR of the same drive
text = gate.sub(r"\1OR2\2\3", text)
open(target, "w").write(text)
name = found[0][2].split()[0]
print(f"{name} drives {NET.strip()} as OR2{found[0][1]} in {target}")
