#!/usr/bin/env python3
# Scan chain lengths of a stitched netlist

import argparse
import re
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LOCKUP = re.compile(r"^sg13g2_dllrq")
PASS_CELL = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
CONTROLLER = "u_occ_"


def fail(message):
    print("SCAN CHAIN FAIL: %s" % message)
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    loads = {}
    statement = re.compile(r"(?:^|;)\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+|[^()\s])[^()]*?)?\s*\)")
    for match in statement.finditer(text):
        cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in connection.findall(body):
            if net:
                pins[pin] = net_name(net)
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return instances, loads


def output_net(instances, name, pin):
    net = instances[name][1].get(pin)
    if net is None:
        fail("%s has no %s connection" % (name, pin))
    return net


def next_stage(instances, loads, net, chain):
    """Scan inputs reached from a net through buffers and inverters, with
    their inversion, and the inversion at the scan output if it is reached."""
    found = []
    at_output = None
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if (current, inverted) in seen:
            continue
        seen.add((current, inverted))
        if current == "scan_out[%d]" % chain:
            at_output = inverted
        for name, pin in loads.get(current, []):
            cell = instances[name][0]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append((name, "flop", inverted))
            elif LOCKUP.match(cell) and pin == "D":
                found.append((name, "lockup", inverted))
            elif PASS_CELL.match(cell) and pin == "A":
                pending.append((output_net(instances, name, "X"), inverted))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((output_net(instances, name, "Y"), 1 - inverted))
    return found, at_output


def trace(instances, loads, chain):
    net = "scan_in[%d]" % chain
    flops = []
    lockups = 0
    inversions = 0
    visited = set()
    while True:
        found, at_output = next_stage(instances, loads, net, chain)
        if len(found) > 1:
            fail("chain %d forks at %s into %s" % (chain, net, ", ".join(item[0] for item in found)))
        if not found:
            if at_output is not None:
                return flops, lockups, (inversions + at_output) % 2
            fail("chain %d stops at net %s after %d flops" % (chain, net, len(flops)))
        name, kind, inverted = found[0]
        if name in visited:
            fail("chain %d loops at %s" % (chain, name))
        visited.add(name)
        inversions += inverted
        if kind == "flop":
            flops.append(name)
        else:
            lockups += 1
        net = output_net(instances, name, "Q")


def read_chain_file(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"chain (\d+) \S+ -> \S+, (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        fail("no chain lines in %s" % path)
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="chain file written by the layout flow")
    arguments = parser.parse_args()

    # Trace every chain from its scan input to its scan output
    try:
        instances, loads = read_netlist(arguments.netlist)
    except OSError as error:
        fail(str(error))
    # A spare flop whose clock is still on a spare tie net is unused and in
    # no chain; a spare flop wired to a clock counts as any other
    unused = {name for name, (cell, pins) in instances.items() if SCAN_FLOP.match(cell)
              and name.startswith("spare_") and pins.get("CLK", "").startswith("spare_")}
    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)} - unused
    print("%s: %d instances, %d scan flops, %d unused spare flops"
          % (arguments.netlist, len(instances), len(scan_flops), len(unused)))
    if not scan_flops:
        fail("no scan flop in %s: is the netlist stitched?" % arguments.netlist)
    traced = {}
    inverting = {}
    on_chains = set()
    for chain in range(CHAINS):
        flops, lockups, inverting[chain] = trace(instances, loads, chain)
        traced[chain] = len(flops)
        on_chains.update(flops)
        print("chain %d: %d flops, %d lockup latches%s"
              % (chain, len(flops), lockups, ", inverting" if inverting[chain] else ""))

    # Hold the lengths to the chain file and to the scan flop count
    findings = []
    if arguments.chains:
        listed = read_chain_file(arguments.chains)
        for chain in range(CHAINS):
            if listed.get(chain) != traced[chain]:
                findings.append("chain %d has %d flops in the netlist and %s in %s"
                                % (chain, traced[chain], listed.get(chain, "none"), arguments.chains))
    plain = sorted(name for name, (cell, _) in instances.items() if PLAIN_FLOP.match(cell))
    outside = [name for name in plain if CONTROLLER not in name]
    print("%d plain flops, %d of them outside the clock controllers" % (len(plain), len(outside)))
    if outside:
        findings.append("%d flops outside the clock controllers are not scan flops, such as %s"
                        % (len(outside), outside[0]))
    missing = scan_flops - on_chains
    if missing:
        findings.append("%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    if max(traced.values()) - min(traced.values()) > 1:
        findings.append("chains differ by more than one flop")
    for line in findings:
        print(line)
    if findings:
        fail("%d findings" % len(findings))
    print("lengths: %s" % " ".join(str(traced[chain]) for chain in range(CHAINS)))
    print("inverting: %s" % " ".join(str(inverting[chain]) for chain in range(CHAINS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
