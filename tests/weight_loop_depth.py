#!/usr/bin/env python3
# Weight loop register depth

import argparse
import os
import re
import sys

PLATFORM = "/opt/orfs/flow/platforms/ihp-sg13g2"
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram")
DEFAULT_LIBERTY = [
    os.path.join(PLATFORM, "lib/sg13g2_stdcell_slow_1p08V_125C.lib"),
    os.path.join(SRAM, "lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"),
    os.path.join(SRAM, "lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"),
    os.path.join(SRAM, "lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"),
]
DEFAULT_ACCUMULATOR = r"^u_weight_loop[./]acc_[iq]\b"
STAGE_LIMIT = 5
CLOCK_PORT = "clk_core"

# Scan pins carry no functional data: scan_en is 0 outside shift.
SCAN_PINS = {"SCD", "SCE"}


class CheckError(Exception):
    pass


def fail(message):
    print("WEIGHT LOOP DEPTH FAIL: %s" % message)
    sys.exit(1)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False


def read_liberty(path, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;?')
    stack = []
    cell = None
    count = 0
    for match in token.finditer(text):
        if match.group(1):
            group = match.group(1)
            argument = match.group(2).strip().strip('"')
            stack.append((group, argument))
            if group == "cell" and len(stack) == 2:
                cell = Cell(argument)
                cells[argument] = cell
                count += 1
            elif cell and group in ("ff", "latch", "memory", "statetable"):
                cell.sequential = True
        elif match.group(0) == "}":
            if not stack:
                raise CheckError("unbalanced braces in %s" % path)
            group, _ = stack.pop()
            if group == "cell" and len(stack) == 1:
                cell = None
        elif cell:
            attribute = match.group(3)
            value = match.group(4).strip().strip('"')
            pins = [argument for group, argument in stack if group in ("pin", "bus")]
            if attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif pins and attribute == "direction":
                cell.directions.setdefault(pins[0], value)
            elif pins and attribute == "clock" and value == "true":
                cell.clock_pins.add(pins[0])
    if stack:
        raise CheckError("unbalanced braces in %s" % path)
    return count


# Verilog netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    for item in TOKEN.findall(text):
        if item.startswith("\\"):
            item = item[1:]
        tokens.append(item)
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def parse_netlist(path):
    tokens = tokenize(open(path).read())
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise CheckError("expected '%s' near token %d ('%s') of %s"
                             % (value, position, tokens[position], path))
        position += 1

    def take_until(end):
        nonlocal position
        start = position
        depth = 0
        while True:
            item = tokens[position]
            if depth == 0 and item == end:
                position += 1
                return tokens[start:position - 1]
            if item in ("(", "{"):
                depth += 1
            elif item in (")", "}"):
                depth -= 1
            position += 1

    def parse_range(items):
        if len(items) == 5 and items[0] == "[" and items[2] == ":" and items[4] == "]":
            return int(items[1]), int(items[3])
        raise CheckError("unsupported range %s in %s" % (" ".join(items), path))

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        position += 1
        module = Module(tokens[position])
        modules[module.name] = module
        position += 1
        if tokens[position] == "(":
            header = take_until(";")
            declared = None
            for item in header:
                if item in ("input", "output", "inout"):
                    declared = item
                elif re.match(r"[A-Za-z_]", item) and item not in ("wire", "logic", "reg"):
                    module.ports.append(item)
                    if declared:
                        module.directions[item] = declared
        else:
            expect(";")
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                position += 1
                statement = take_until(";")
                bit_range = None
                if statement and statement[0] == "[":
                    close = statement.index("]")
                    bit_range = parse_range(statement[:close + 1])
                    statement = statement[close + 1:]
                for name in statement:
                    if name == ",":
                        continue
                    if bit_range:
                        module.ranges[name] = bit_range
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
            elif word == "assign":
                position += 1
                statement = take_until(";")
                split = statement.index("=")
                module.assigns.append((statement[:split], statement[split + 1:]))
            elif re.match(r"[A-Za-z_]", word):
                cell = word
                position += 1
                if tokens[position] == "#":
                    position += 1
                    expect("(")
                    take_until(")")
                name = tokens[position]
                position += 1
                expect("(")
                connections = {}
                body = take_until(")")
                expect(";")
                index = 0
                while index < len(body):
                    if body[index] == ".":
                        pin = body[index + 1]
                        if body[index + 2] != "(":
                            raise CheckError("unparsed connection of %s in %s" % (name, path))
                        depth = 0
                        end = index + 2
                        while True:
                            if body[end] == "(":
                                depth += 1
                            elif body[end] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            end += 1
                        connections[pin] = body[index + 3:end]
                        index = end + 1
                    elif body[index] == ",":
                        index += 1
                    else:
                        raise CheckError("positional connections of %s are not read (%s)" % (name, path))
                module.instances.append((cell, name, connections))
            else:
                raise CheckError("unparsed statement at '%s' in module %s of %s" % (word, module.name, path))
        position += 1
    return modules


def bits_of(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
    return [name]


def expand(module, items, path):
    """Bits of an expression, most significant first; None for a constant."""
    if not items:
        return []
    if items[0] == "{":
        if items[-1] != "}":
            raise CheckError("unparsed concatenation %s in %s" % (" ".join(items), path))
        inner = items[1:-1]
        if len(inner) > 1 and inner[0].isdigit() and inner[1] == "{":
            return expand(module, inner[1:], path) * int(inner[0])
        parts = []
        depth = 0
        current = []
        for item in inner:
            if item == "{":
                depth += 1
            elif item == "}":
                depth -= 1
            if item == "," and depth == 0:
                parts.append(current)
                current = []
            else:
                current.append(item)
        parts.append(current)
        bits = []
        for part in parts:
            bits.extend(expand(module, part, path))
        return bits
    if "'" in items[0]:
        match = re.match(r"(\d*)'", items[0])
        return [None] * int(match.group(1) or 32)
    if items[0].isdigit() and len(items) == 1:
        return [None] * 32
    name = items[0]
    if len(items) == 1:
        return bits_of(module, name)
    if items[1] == "[" and items[-1] == "]":
        if len(items) == 4:
            return ["%s[%s]" % (name, items[2])]
        if len(items) == 6 and items[3] == ":":
            high, low = int(items[2]), int(items[4])
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
    raise CheckError("unparsed expression %s in %s" % (" ".join(items), path))


# Flat design

class Design:
    def __init__(self):
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.ports = {}


def flatten(modules, top_name, cells, path):
    design = Design()
    top = modules[top_name]
    for port in top.ports:
        design.ports[port] = (top.directions.get(port), bits_of(top, port))

    aliases = {}

    def resolve(bit):
        while bit in aliases:
            bit = aliases[bit]
        return bit

    def walk(module, prefix, port_map):
        def net(bit):
            if bit is None:
                return None
            if bit in port_map:
                return port_map[bit]
            return prefix + bit

        for left, right in module.assigns:
            targets = expand(module, left, path)
            sources = expand(module, right, path)
            if len(sources) < len(targets):
                sources = [None] * (len(targets) - len(sources)) + sources
            sources = sources[len(sources) - len(targets):]
            for target, source in zip(targets, sources):
                if source is not None:
                    design.instances[prefix + "assign:" + net(target)] = ("assign", {"A": [net(source)], "X": [net(target)]})
        for cell_name, name, connections in module.instances:
            if cell_name in modules and cell_name not in cells:
                child = modules[cell_name]
                child_map = {}
                for pin, items in connections.items():
                    bits = expand(module, items, path)
                    formal = bits_of(child, pin)
                    for formal_bit, actual in zip(reversed(formal), reversed(bits)):
                        child_map[formal_bit] = net(actual)
                walk(child, prefix + name + "/", child_map)
                continue
            if cell_name not in cells:
                raise CheckError("cell %s of %s%s is in no Liberty file" % (cell_name, prefix, name))
            pins = {}
            for pin, items in connections.items():
                pins[pin] = [net(bit) for bit in expand(module, items, path)]
            design.instances[prefix + name] = (cell_name, pins)

    walk(top, "", {})

    # Join nets that assigns tie together
    for name, (cell_name, pins) in design.instances.items():
        if cell_name == "assign":
            continue
        for pin, bits in pins.items():
            cell = cells[cell_name]
            base = re.sub(r"\[\d+\]$", "", pin)
            direction = cell.directions.get(base)
            if direction is None:
                raise CheckError("cell %s has no pin %s (instance %s)" % (cell_name, pin, name))
            for bit in bits:
                if bit is None:
                    continue
                if direction == "output":
                    design.drivers[bit] = (name, base)
                else:
                    design.loads.setdefault(bit, []).append((name, base))
    for name, (cell_name, pins) in design.instances.items():
        if cell_name == "assign":
            source = pins["A"][0]
            target = pins["X"][0]
            design.drivers[target] = (name, "X")
            design.loads.setdefault(source, []).append((name, "A"))
    return design


# Register stages

def classify(design, cells):
    kinds = {}
    for name, (cell_name, _) in design.instances.items():
        if cell_name == "assign":
            kinds[name] = "logic"
            continue
        cell = cells[cell_name]
        if cell.clock_gate:
            kinds[name] = "clock_gate"
        elif cell.sequential:
            kinds[name] = "register"
        else:
            kinds[name] = "logic"
    return kinds


def output_bits(design, cells, name):
    cell_name, pins = design.instances[name]
    bits = []
    for pin, connected in pins.items():
        direction = "output" if cell_name == "assign" and pin == "X" else None
        if cell_name != "assign":
            direction = cells[cell_name].directions.get(re.sub(r"\[\d+\]$", "", pin))
        if direction == "output":
            bits.extend(bit for bit in connected if bit is not None)
    return bits


def registers_reached(design, cells, kinds, start_bits):
    """Registers whose data inputs the bits reach through logic alone."""
    reached = set()
    seen_bits = set()
    seen_logic = set()
    pending = list(start_bits)
    while pending:
        bit = pending.pop()
        if bit in seen_bits:
            continue
        seen_bits.add(bit)
        for name, pin in design.loads.get(bit, []):
            kind = kinds[name]
            cell_name = design.instances[name][0]
            if kind == "register":
                if pin in SCAN_PINS or pin in cells[cell_name].clock_pins:
                    continue
                reached.add(name)
            elif kind == "logic" and name not in seen_logic:
                seen_logic.add(name)
                pending.extend(output_bits(design, cells, name))
    return reached


def clock_roots(design, cells, kinds, name):
    cell_name, pins = design.instances[name]
    roots = set()
    pending = []
    for pin in cells[cell_name].clock_pins:
        pending.extend(bit for bit in pins.get(pin, []) if bit is not None)
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in design.ports:
            roots.add(bit)
            continue
        driver = design.drivers.get(bit)
        if driver is None:
            roots.add("undriven " + bit)
            continue
        source, _ = driver
        source_cell, source_pins = design.instances[source]
        if kinds[source] == "register":
            roots.add("register " + source)
            continue
        if kinds[source] == "clock_gate":
            follow = cells[source_cell].clock_pins
        elif source_cell == "assign":
            follow = {"A"}
        else:
            follow = {pin for pin in source_pins
                      if cells[source_cell].directions.get(re.sub(r"\[\d+\]$", "", pin)) == "input"}
        for pin in follow:
            pending.extend(bit for bit in source_pins.get(pin, []) if bit is not None)
    return roots


def main():
    parser = argparse.ArgumentParser(description="Register stages from the error inputs to the weight accumulators")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="cuyahoga_ifc")
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--accumulator", default=DEFAULT_ACCUMULATOR,
                        help="regular expression of the accumulator flops' instance names")
    parser.add_argument("--inputs", default="dem_err_", help="prefix of the error input ports")
    arguments = parser.parse_args()

    try:
        # Read the cells and the netlist
        cells = {}
        for path in arguments.liberty or DEFAULT_LIBERTY:
            if not os.path.isfile(path):
                fail("no Liberty file %s" % path)
            print("reading %s: %d cells" % (path, read_liberty(path, cells)))
        if not os.path.isfile(arguments.netlist):
            fail("no netlist %s" % arguments.netlist)
        print("reading %s" % arguments.netlist)
        modules = parse_netlist(arguments.netlist)
        if arguments.top not in modules:
            fail("no module %s in %s" % (arguments.top, arguments.netlist))
        design = flatten(modules, arguments.top, cells, arguments.netlist)
        kinds = classify(design, cells)
        print("flat design: %d instances, %d registers"
              % (len(design.instances), sum(1 for kind in kinds.values() if kind == "register")))
    except CheckError as error:
        fail(str(error))

    # Find the ports and the accumulator flops
    input_bits = []
    for port, (direction, bits) in sorted(design.ports.items()):
        if port.startswith(arguments.inputs) and direction == "input":
            input_bits.extend(bits)
    if not input_bits:
        fail("no input port starts with %s" % arguments.inputs)
    pattern = re.compile(arguments.accumulator)
    targets = {name for name, kind in kinds.items() if kind == "register" and pattern.search(name)}
    if not targets:
        fail("no register matches %s" % arguments.accumulator)
    groups = {}
    for name in targets:
        groups.setdefault(re.sub(r"\[.*$", "", name), []).append(name)
    for group, members in sorted(groups.items()):
        print("accumulator %s: %d flops" % (group, len(members)))

    # Build the register graph of the cone
    # Paths end at the first accumulator flop, since the accumulator feeds
    # itself back.
    successors = {}
    pending = []
    first = {}
    for bit in input_bits:
        first[bit] = registers_reached(design, cells, kinds, [bit])
        pending.extend(first[bit])
    while pending:
        name = pending.pop()
        if name in successors:
            continue
        if name in targets:
            successors[name] = set()
            continue
        successors[name] = registers_reached(design, cells, kinds, output_bits(design, cells, name))
        pending.extend(successors[name])
    print("cone of the error inputs: %d registers" % len(successors))

    # Keep registers that lead to an accumulator
    leads = set(targets)
    changed = True
    while changed:
        changed = False
        for name, following in successors.items():
            if name not in leads and following & leads:
                leads.add(name)
                changed = True

    # Count stages along the longest and shortest paths
    longest = {}
    shortest = {}
    best_next = {}
    state = {}

    def visit(name, trail):
        if state.get(name) == "open":
            fail("register loop on the way to the accumulator: %s" % " -> ".join(trail + [name]))
        if name in longest:
            return
        state[name] = "open"
        if name in targets:
            longest[name] = 1
            shortest[name] = 1
        else:
            following = [item for item in successors[name] if item in leads]
            for item in following:
                visit(item, trail + [name])
            longest[name] = 1 + max(longest[item] for item in following)
            shortest[name] = 1 + min(shortest[item] for item in following)
            best_next[name] = max(following, key=lambda item: longest[item])
        state[name] = "closed"

    sys.setrecursionlimit(100000)
    failures = []
    rows = []
    for bit in input_bits:
        starts = [name for name in first[bit] if name in leads]
        if not starts:
            failures.append("%s reaches no accumulator flop" % bit)
            rows.append((bit, None, None, 0, None))
            continue
        for name in starts:
            visit(name, [bit])
        reached = set()
        pending = list(starts)
        while pending:
            name = pending.pop()
            if name in reached:
                continue
            reached.add(name)
            pending.extend(item for item in successors[name] if item in leads)
        worst = max(starts, key=lambda item: longest[item])
        rows.append((bit, min(shortest[name] for name in starts), longest[worst],
                     len(reached & targets), worst))

    # Check the clock of every stage
    stage_clocks = {}
    for name in leads:
        if name in successors:
            roots = clock_roots(design, cells, kinds, name)
            stage_clocks[name] = roots
            if CLOCK_PORT not in roots:
                failures.append("stage %s is clocked from %s, not %s"
                                % (name, ", ".join(sorted(roots)) or "nothing", CLOCK_PORT))

    # Report
    print("")
    print("%-18s %8s %8s %12s" % ("input", "fewest", "most", "acc flops"))
    for bit, fewest, most, count, _ in rows:
        print("%-18s %8s %8s %12d" % (bit, "-" if fewest is None else fewest,
                                       "-" if most is None else most, count))
    deepest = max((row for row in rows if row[2] is not None), key=lambda row: row[2], default=None)
    if deepest:
        print("")
        print("deepest path, from %s:" % deepest[0])
        name = deepest[4]
        stage = 1
        while True:
            print("  edge %d  %s" % (stage, name))
            if name in targets:
                break
            name = best_next[name]
            stage += 1
        if deepest[2] > STAGE_LIMIT:
            failures.append("%s needs %d clk_core edges, over the limit of %d"
                            % (deepest[0], deepest[2], STAGE_LIMIT))
    print("")
    print("stages clocked from %s: %d of %d" % (CLOCK_PORT, sum(1 for roots in stage_clocks.values()
                                                                 if CLOCK_PORT in roots), len(stage_clocks)))
    print("limit: %d clk_core edges from the error pins to the weight register" % STAGE_LIMIT)

    if failures:
        for line in failures[:20]:
            print("  " + line)
        if len(failures) > 20:
            print("  and %d more" % (len(failures) - 20))
        fail("%d findings" % len(failures))
    print("WEIGHT LOOP DEPTH PASS: at most %d clk_core edges" % deepest[2])
    return 0


if __name__ == "__main__":
    sys.exit(main())
