#!/usr/bin/env python3
"""Port timing of the timing models beside the flat block, from the runs of scripts/port_timing.tcl."""
import argparse
import re
import sys
from pathlib import Path

# Largest difference between a model and the flat block that passes, in ps. A model may read up to
# PESSIMISM ps on the safe side (a larger setup or hold requirement, a later latest or an earlier
# earliest clock to output), because the router that writes it takes the fastest of a cell's
# conditional arcs for a hold path, where the sign-off's timer takes the arc that the cell's other
# inputs allow; every such difference is printed.
TOLERANCE = 2.0
PESSIMISM = 20.0
SAFE_SIDE = {"setup": 1, "hold": 1, "output_max": 1, "output_min": -1}
# The models give clock-tree delays at nominal, and the top's 5% OCV derate applies to them
EARLY_DERATE = 0.95
LATE_DERATE = 1.05

ASCAN_INPUTS = re.compile(r"ascan_(tdata\[\d+\]|tvalid|tlast|tuser)$")
IMAGE_OUTPUTS = re.compile(r"image_(tdata\[\d+\]|tvalid|tlast|tuser)$")
CORNERS = {"slow": "SS", "fast": "FF"}


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: expected port, figure and value: {line}")
        figures[(fields[0], fields[1])] = float(fields[2])
    return figures


def warnings(path):
    return [line for line in path.read_text().splitlines()
            if re.search(r"\[(WARNING|ERROR)|^Error|^error", line)]


def worst(figures, pattern, name, pick):
    values = [value for (port, figure), value in figures.items() if figure == name and pattern.match(port)]
    if not values:
        raise ValueError(f"no {name} figure of {pattern.pattern}")
    return pick(values)


ROWS = [
    ("A-scan inputs, setup (worst)", lambda f: worst(f, ASCAN_INPUTS, "setup", max)),
    ("A-scan inputs, hold (worst)", lambda f: worst(f, ASCAN_INPUTS, "hold", max)),
    ("image_tready, setup", lambda f: f[("image_tready", "setup")]),
    ("image_tready, hold", lambda f: f[("image_tready", "hold")]),
    ("ascan_tready, clock to output, latest", lambda f: f[("ascan_tready", "output_max")]),
    ("ascan_tready, clock to output, earliest", lambda f: f[("ascan_tready", "output_min")]),
    ("image outputs, clock to output, latest", lambda f: worst(f, IMAGE_OUTPUTS, "output_max", max)),
    ("image outputs, clock to output, earliest", lambda f: worst(f, IMAGE_OUTPUTS, "output_min", min)),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of the runs")
    parser.add_argument("runs", nargs="+", help="runs, such as model_slow flat_slow shift_slow")
    args = parser.parse_args()

    faults = []
    figures = {}
    for run in args.runs:
        log = args.folder / f"{run}.log"
        table = args.folder / f"{run}.tsv"
        try:
            for line in warnings(log):
                faults.append(f"{run}: {line}")
            figures[run] = read_figures(table)
        except (OSError, ValueError) as error:
            faults.append(f"{run}: {error}")

    lines = []
    rst = [".. list-table::", "   :header-rows: 1", "", "   * - Figure (ps)"]
    corners = [corner for corner in CORNERS if f"model_{corner}" in figures and f"flat_{corner}" in figures]
    if not corners:
        faults.append("no corner has both a model run and a flat run")
    for corner in corners:
        rst += [f"     - {CORNERS[corner]} model", f"     - {CORNERS[corner]} flat"]
    lines.append(f"{'figure (ps)':44s}" + "".join(f"{CORNERS[c] + ' model':>12s}{CORNERS[c] + ' flat':>11s}" for c in corners))

    def row(label, cells):
        lines.append(f"{label:44s}" + "".join(f"{model:12.1f}{flat:11.1f}" for model, flat in cells))
        rst.extend([f"   * - {label}"] + [f"     - {value:.1f}" for pair in cells for value in pair])

    try:
        for label, measure in ROWS:
            cells = [(measure(figures[f"model_{c}"]), measure(figures[f"flat_{c}"])) for c in corners]
            row(label, cells)
        for label, name, derate in (("clk insertion, earliest sink", "latency_min", EARLY_DERATE),
                                    ("clk insertion, latest sink", "latency_max", LATE_DERATE)):
            row(label, [(derate * figures[f"model_{c}"][("clk", name)], figures[f"flat_{c}"][("clk", name)])
                        for c in corners])
        lines.append(f"{'clk mean at the stream port registers':44s}" + "".join(
            f"{'':12s}{figures[f'flat_{c}'][('clk', 'latency_ports_mean')]:11.1f}" for c in corners))
        rst.extend(["   * - clk mean at the stream port registers"] + [
            cell for c in corners for cell in ("     -", f"     - {figures[f'flat_{c}'][('clk', 'latency_ports_mean')]:.1f}")])
    except (KeyError, ValueError) as error:
        faults.append(f"a figure is missing: {error}")

    largest = {}
    compared = {}
    pessimistic = []
    for corner in corners:
        model, flat = figures[f"model_{corner}"], figures[f"flat_{corner}"]
        for key, value in flat.items():
            if key[0] == "clk" and key[1].startswith("latency_ports"):
                continue
            if key not in model:
                faults.append(f"{CORNERS[corner]}: the model has no {key[1]} at {key[0]}")
                continue
            modelled = model[key]
            if key == ("clk", "latency_min"):
                modelled *= EARLY_DERATE
            elif key == ("clk", "latency_max"):
                modelled *= LATE_DERATE
            gap = abs(modelled - value)
            compared[corner] = compared.get(corner, 0) + 1
            if gap > largest.get(corner, (0.0, ""))[0]:
                largest[corner] = (gap, f"{key[1]} at {key[0]}")
            safe = SAFE_SIDE.get(key[1], 0) * (modelled - value) > 0
            if gap <= TOLERANCE:
                continue
            message = (f"{CORNERS[corner]}: {key[1]} at {key[0]} is {modelled:.1f} ps in the model "
                       f"and {value:.1f} ps flat")
            if safe and gap <= PESSIMISM:
                pessimistic.append(message)
            else:
                faults.append(message)

    print("\n".join(lines))
    for corner, (gap, where) in largest.items():
        print(f"{CORNERS[corner]}: largest difference {gap:.2f} ps ({where}) over {compared[corner]} figures")
    for run in args.runs:
        if run.startswith("shift_") and run in figures:
            shift = figures[run]
            print(f"shift mode at {CORNERS[run.split('_')[1]]}, flat: worst setup slack "
                  f"{shift[('shift', 'setup_slack')]:.1f} ps, worst hold slack {shift[('shift', 'hold_slack')]:.1f} ps")
    (args.folder / "port_timing.rst").write_text("\n".join(rst) + "\n")
    for message in pessimistic:
        print(f"views check: on the safe side by more than {TOLERANCE:.0f} ps: {message}")

    if faults:
        for fault in faults[:40]:
            print(f"views check: {fault}")
        print(f"views check: FAIL, {len(faults)} faults")
        return 1
    print(f"views check: PASS, no warning in {len(args.runs)} read-back runs and every model figure "
          f"within {TOLERANCE:.0f} ps of the flat block, or at most {PESSIMISM:.0f} ps on the safe side "
          f"({len(pessimistic)} such)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
