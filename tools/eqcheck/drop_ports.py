#!/usr/bin/env python3
"""Copy of a flat netlist with some output ports turned into plain wires, and cells renamed.

A spare flop that a metal-only change made into a register of the RTL keeps its spare's name in
the layout. The copy gives it the name of the register that synthesis made, so that the checker
pairs the two by name; the proof is the same with any names."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--rename", help="file of cell names and their new names, a pair a line")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;" % re.escape(args.top), text, flags=re.S)
    if not header:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"drop_ports: {port} is not a port of {args.top}")
    kept = [name for name in names if name not in args.port]
    start, end = header.span(1)
    text = text[:start] + ", ".join(kept) + text[end:]

    for port in args.port:
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?%s\s*;" % re.escape(port), flags=re.M)
        if len(declaration.findall(text)) != 1:
            sys.exit(f"drop_ports: no single output declaration of {port}")
        wire = re.search(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?%s\s*;" % re.escape(port), text, flags=re.M)
        if wire:
            text = declaration.sub("", text)
        else:
            text = declaration.sub(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{port};", text)

    if args.rename:
        with open(args.rename) as handle:
            pairs = [line.split() for line in handle if line.strip()]
        for pair in pairs:
            if len(pair) != 2:
                sys.exit(f"drop_ports: unparsed line in {args.rename}: {' '.join(pair)}")
            old, new = pair
            cell = re.compile(r"(^\s*\S+\s+)%s(\s*\()" % re.escape(old), flags=re.M)
            if len(cell.findall(text)) != 1:
                sys.exit(f"drop_ports: no single cell {old}")
            text = cell.sub(lambda match: f"{match.group(1)}\\{new} {match.group(2)}", text)

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
