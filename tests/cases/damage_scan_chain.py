#!/usr/bin/env python3
# Damaged copy of a stitched netlist with one flop out of shift

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: damage_scan_chain.py NETLIST DAMAGED_NETLIST")
source, damaged = sys.argv[1:]
text = open(source).read()

# Tie the scan enable of the first scan flop low, so that it captures its
# functional input while the others shift
for match in re.finditer(r"\n\s*(sg13g2_sdf\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
    body = match.group(3)
    if re.search(r"\.SCE\(\s*[^)\s']+\s*\)", body):
        body = re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b0)", body)
        text = text[:match.start(3)] + body + text[match.end(3):]
        open(damaged, "w").write(text)
        print("tied the scan enable of %s low" % match.group(2))
        sys.exit(0)
sys.exit("no scan flop with a scan enable in %s" % source)
