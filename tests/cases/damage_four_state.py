#!/usr/bin/env python3
# Damaged copy of a netlist with an unknown dem_out_valid register

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: damage_four_state.py NETLIST DAMAGED_NETLIST")
source, damaged = sys.argv[1:]
text = open(source).read()

# Find the register that drives dem_out_valid
instance = None
for match in re.finditer(r"\n\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
    if re.search(r"\.Q\(\s*dem_out_valid\s*\)", match.group(3)):
        instance = match
        break
if not instance:
    sys.exit("no register drives dem_out_valid in %s" % source)

# Hold its reset off and feed it an unknown value
body = instance.group(3)
body = re.sub(r"\.D\([^)]*\)", ".D(1'bx)", body)
body = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", body)
text = text[:instance.start(3)] + body + text[instance.end(3):]

open(damaged, "w").write(text)
print("fed an unknown value to %s, reset held off" % instance.group(2))
