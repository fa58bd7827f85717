#!/usr/bin/env python3
# Abstract comparison
"""Compare a block's LEF abstract with a reference abstract.

Usage: abstract_compare.py REFERENCE_LEF LEF

The macro's header (class, origin, size, symmetry, site) and every pin,
with its direction, use, layers and shapes, must be equal. Pins are
compared by name, in any order. The obstructions over the core and the
pins' antenna areas follow the block's own routing: the script reports how
far they differ and does not fail on them.
"""

import sys


def fail(message):
    print(f"ABSTRACT COMPARE FAIL: {message}")
    sys.exit(1)


def read_abstract(path):
    """Split a LEF into its macro header, pins by name and obstruction lines."""
    try:
        lines = [line.rstrip() for line in open(path)]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macro = [index for index, line in enumerate(lines) if line.startswith("MACRO ")]
    if len(macro) != 1:
        fail(f"{path} holds {len(macro)} macros, expected one")
    header, pins, obstructions, antenna = [], {}, [], {}
    index = macro[0] + 1
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if stripped.startswith("PIN "):
            name = stripped.split()[1]
            body = []
            index += 1
            while lines[index].strip() != f"END {name}":
                if lines[index].strip().startswith("ANTENNA"):
                    antenna.setdefault(name, []).append(lines[index].strip())
                else:
                    body.append(lines[index].strip())
                index += 1
                if index >= len(lines):
                    fail(f"{path}: pin {name} has no END")
            if name in pins:
                fail(f"{path}: pin {name} stands twice")
            pins[name] = body
        elif stripped == "OBS":
            index += 1
            while lines[index].strip() != "END":
                obstructions.append(lines[index].strip())
                index += 1
                if index >= len(lines):
                    fail(f"{path}: obstructions have no END")
        elif stripped.startswith("END "):
            break
        elif stripped:
            header.append(stripped)
        index += 1
    if not pins:
        fail(f"{path} has no pins")
    return header, pins, obstructions, antenna


def main():
    if len(sys.argv) != 3:
        fail("usage: abstract_compare.py REFERENCE_LEF LEF")
    reference_path, path = sys.argv[1:]
    print(f"abstract_compare: {path} against {reference_path}")
    reference = read_abstract(reference_path)
    layout = read_abstract(path)
    failures = []

    # Compare the header and the pins
    if reference[0] != layout[0]:
        failures.append(f"header differs: {reference[0]} against {layout[0]}")
    for name in sorted(set(reference[1]) | set(layout[1])):
        if name not in layout[1]:
            failures.append(f"pin {name} is missing")
        elif name not in reference[1]:
            failures.append(f"pin {name} is not in the reference")
        elif reference[1][name] != layout[1][name]:
            failures.append(f"pin {name} differs")
    print(f"header: {' '.join(layout[0])}")
    print(f"pins: {len(layout[1])}, {len(reference[1])} in the reference")

    # Report what follows the routing
    layers = lambda lines: sorted({line for line in lines if line.startswith("LAYER")})
    print(f"obstruction layers: {' '.join(layers(layout[2]))}; reference {' '.join(layers(reference[2]))}")
    print(f"obstruction shapes: {len(layout[2])}, {len(reference[2])} in the reference (not compared)")
    differing = sum(1 for name in layout[3] if layout[3].get(name) != reference[3].get(name))
    print(f"pins whose antenna areas differ: {differing} of {len(layout[1])} (not compared)")

    for failure in failures[:20]:
        print(f"  {failure}")
    if failures:
        fail(f"{len(failures)} differences in the header and pins")
    print("ABSTRACT COMPARE PASS")


if __name__ == "__main__":
    main()
