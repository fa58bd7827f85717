#!/usr/bin/env python3
"""Copy the wires of listed nets from a routed DEF into a layout DEF."""

import re
import sys


def fail(message):
    sys.exit("splice_routes: " + message)


def section(text, name):
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s\n" % (name, name), text, re.S | re.M)
    if not match:
        fail("no %s section" % name)
    return match


def entries(body):
    found = {}
    for entry in re.findall(r"^ *- .*?;\n", body, re.S | re.M):
        name = entry.split()[1]
        found[name] = entry
    return found


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


if len(sys.argv) != 5:
    sys.exit("usage: splice_routes.py LAYOUT_DEF ROUTED_DEF NET_LIST OUTPUT_DEF")
layout_path, routed_path, net_path, output_path = sys.argv[1:]
layout = open(layout_path).read()
routed = open(routed_path).read()
names = [line.strip() for line in open(net_path) if line.strip()]
if not names:
    fail("no nets listed in %s" % net_path)

# Take the routed nets' entries
layout_nets = section(layout, "NETS")
routed_nets = entries(section(routed, "NETS").group(2))
body = layout_nets.group(2)
layout_entries = entries(body)
for name in names:
    if name not in layout_entries or name not in routed_nets:
        fail("net %s is missing from one of the DEFs" % name)
    if connections(layout_entries[name]) != connections(routed_nets[name]):
        fail("net %s has other pins in the routed DEF" % name)
    if "ROUTED" not in routed_nets[name] and len(connections(routed_nets[name])) > 1:
        fail("net %s has no wires in the routed DEF" % name)
    body = body.replace(layout_entries[name], routed_nets[name], 1)
print("splice_routes: copied the wires of %d nets" % len(names))

# Add the vias that the new wires use
layout_vias = section(layout, "VIAS")
vias = entries(layout_vias.group(2))
added = []
for name, entry in entries(section(routed, "VIAS").group(2)).items():
    if name in vias:
        if " ".join(vias[name].split()) != " ".join(entry.split()):
            fail("via %s differs between the DEFs" % name)
        continue
    used = any(re.search(r"\s%s\s" % re.escape(name), routed_nets[net]) for net in names)
    if used:
        added.append(entry)
vias_text = "VIAS %d ;\n%s%sEND VIAS\n" % (int(layout_vias.group(1)) + len(added), layout_vias.group(2), "".join(added))

start, end = layout_nets.span(2)
text = layout[:start] + body + layout[end:]
text = text.replace(layout_vias.group(0), vias_text, 1)
with open(output_path, "w") as output:
    output.write(text)
print("splice_routes: added %d vias, wrote %s" % (len(added), output_path))
