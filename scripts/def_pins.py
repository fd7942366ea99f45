#!/usr/bin/env python3
"""Die area and pins of a DEF, one pin a line, for comparing outlines and pins between layouts.

    scripts/def_pins.py LAYOUT.def > PINS.txt

Each pin's statement (net, direction, use, every port's layer and shape, its placement) is printed
on one line in the DEF's units, after the die area and the units. A DEF without a die area, units or
a PINS section, or whose PINS count differs from the pins found, is an error.
"""

import sys


class DefError(Exception):
    pass


def read_pins(path):
    header = []
    pins = []
    declared = None
    statement = None
    in_pins = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] in ("UNITS", "DIEAREA"):
                    header.append(" ".join(words))
                elif words[0] == "PINS":
                    if len(words) != 3 or words[2] != ";":
                        raise DefError(f"{path}:{number}: unparsed PINS line")
                    declared = int(words[1])
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                if statement is not None:
                    raise DefError(f"{path}:{number}: pin statement without its ';'")
                in_pins = False
                break
            if words[0] == "-":
                if statement is not None:
                    raise DefError(f"{path}:{number}: pin statement without its ';'")
                statement = []
            elif statement is None:
                raise DefError(f"{path}:{number}: unparsed line in PINS")
            statement.extend(words)
            if statement[-1] == ";":
                pins.append(" ".join(statement[1:-1]))
                statement = None
    if declared is None:
        raise DefError(f"{path}: no PINS section")
    if in_pins:
        raise DefError(f"{path}: PINS section without its end")
    if [line.split()[0] for line in header] != ["UNITS", "DIEAREA"]:
        raise DefError(f"{path}: no UNITS and DIEAREA lines before the pins")
    if len(pins) != declared:
        raise DefError(f"{path}: PINS declares {declared} pins, {len(pins)} found")
    return header, sorted(pins)


def main(argv):
    if len(argv) != 2:
        print("usage: def_pins.py LAYOUT.def", file=sys.stderr)
        return 2
    try:
        header, pins = read_pins(argv[1])
    except (OSError, ValueError, DefError) as error:
        print(f"def_pins: {error}", file=sys.stderr)
        return 1
    for line in header + pins:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
