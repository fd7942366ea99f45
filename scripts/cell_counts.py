#!/usr/bin/env python3
"""Cell counts, area and threshold mix of a netlist (Verilog) or a placed design (DEF)."""
import argparse
import collections
import gzip
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def lef_sizes():
    sizes = {}
    lef_dir = os.path.join(PLATFORM, "lef")
    for name in os.listdir(lef_dir):
        if not name.endswith(".lef"):
            continue
        macro = None
        with open(os.path.join(lef_dir, name)) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def instances_of_def(path):
    masters = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters.append(line.split()[2])
    return masters


def instances_of_verilog(path, known):
    opener = gzip.open if path.endswith(".gz") else open
    masters = []
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
            if match and match.group(1) in known:
                masters.append(match.group(1))
    return masters


def kind_of(master, sizes):
    if master.startswith("fakeram"):
        return "macro"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if master.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "register"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist or DEF")
    parser.add_argument("--max-slvt", type=float, help="fail above this SLVT share of cells, in percent")
    args = parser.parse_args()

    sizes = lef_sizes()
    if args.design.endswith(".def"):
        masters = instances_of_def(args.design)
    else:
        masters = instances_of_verilog(args.design, sizes)
    if not masters:
        sys.exit(f"{args.design}: no instances found")

    unknown = sorted({m for m in masters if m not in sizes})
    if unknown:
        sys.exit(f"{args.design}: no LEF size for {', '.join(unknown[:5])}")

    kinds = collections.Counter()
    kind_area = collections.Counter()
    flavors = collections.Counter()
    for master in masters:
        kind = kind_of(master, sizes)
        kinds[kind] += 1
        kind_area[kind] += sizes[master]
        if kind not in ("macro", "physical"):
            match = FLAVOR.search(master)
            flavors[match.group(1) if match else "other"] += 1

    cells = sum(count for kind, count in kinds.items() if kind not in ("macro", "physical"))
    area = sum(value for kind, value in kind_area.items() if kind not in ("macro", "physical"))
    print(f"design      {args.design}")
    print(f"cells       {cells}  (area {area:.1f} um2, without macros, taps and fill)")
    for kind in ("register", "clock gate", "buffer", "logic", "macro", "physical"):
        print(f"  {kind:<10} {kinds[kind]:>7}  {kind_area[kind]:>10.1f} um2")
    for flavor, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("other", "other")):
        if flavors[flavor]:
            print(f"  {label:<10} {flavors[flavor]:>7}  {100.0 * flavors[flavor] / cells:5.1f}%")
    slvt = 100.0 * flavors["SL"] / cells
    if args.max_slvt is not None and slvt > args.max_slvt:
        print(f"FAIL: SLVT share {slvt:.1f}% is above {args.max_slvt:.0f}%")
        sys.exit(1)
    print(f"SLVT share {slvt:.1f}%")


if __name__ == "__main__":
    main()
