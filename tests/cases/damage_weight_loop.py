#!/usr/bin/env python3
# Damaged copy of a netlist with two extra error stages

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: damage_weight_loop.py NETLIST DAMAGED_NETLIST")
source, damaged = sys.argv[1:]
text = open(source).read()

# Take the clock of the error input register
statement = re.search(r"\\u_weight_loop\.error_i\[\d+\]\S*\s*\((.*?)\);", text, re.S)
if not statement:
    sys.exit("no error input register in %s" % source)
clock = re.search(r"\.CLK\(([^)]*)\)", statement.group(1)).group(1).strip()

# Move every load of dem_err_i[0] behind two new flops
text, moved = re.subn(r"\(\s*dem_err_i\[0\]\s*\)", "(damage_error_late)", text)
if not moved:
    sys.exit("no load of dem_err_i[0] in %s" % source)
header = re.search(r"module\s+cuyahoga_ifc\b.*?\);", text, re.S)
wires = "\n wire damage_error_early;\n wire damage_error_late;\n"
text = text[:header.end()] + wires + text[header.end():]
flops = (
    " sg13g2_dfrbpq_1 damage_stage_0 (.CLK(%s), .D(dem_err_i[0]), .RESET_B(1'b1), .Q(damage_error_early));\n"
    " sg13g2_dfrbpq_1 damage_stage_1 (.CLK(%s), .D(damage_error_early), .RESET_B(1'b1), .Q(damage_error_late));\n"
    % (clock, clock))
end = text.index("endmodule", header.end())
text = text[:end] + flops + text[end:]

open(damaged, "w").write(text)
print("moved %d loads of dem_err_i[0] behind two flops on %s" % (moved, clock))
