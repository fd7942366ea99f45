#!/usr/bin/env python3
"""Setup slack of tfm_engine sorted into the speed grade's timing classes.

Reads endpoint tables written by flow/endpoint_slack.tcl (slack_ps, startpoint, endpoint; every
endpoint within some margin of failing) and prints, for each table, the failing endpoints, the
worst slack and the total negative slack of each class, as an RST list table.

    scripts/slack_classes.py NAME=TABLE [NAME=TABLE ...]

A line that cannot be read, a table without its header, or an endpoint that no class takes is an
error, so the figures never leave a path out.
"""

import re
import sys

PORT = r"^[A-Za-z_][\w]*(\[\d+\])?$"

# First match wins; each rule looks at the startpoint and the endpoint
CLASSES = [
    ("stream ports", lambda s, e: re.match(r"^(ascan_|image_)", s) or re.match(r"^(ascan_|image_)", e)),
    ("APB, reset and scan ports", lambda s, e: re.match(PORT, s) or re.match(PORT, e)),
    ("SRAM read data", lambda s, e: "u_macro/" in s),
    ("SRAM address, enable and write data", lambda s, e: "u_macro/" in e),
    ("APB read multiplexer", lambda s, e: re.search(r"u_regs\.ack_rdata|u_apb_bridge\.prdata", e)),
    ("solver reciprocals and divider steps",
     lambda s, e: re.search(r"solver\.(\w*reciprocal|step_divider|divisor|step_shrink)", e)),
    ("solver square roots", lambda s, e: re.search(r"solver\.\w*_root", e)),
    ("solver products", lambda s, e: re.search(r"solver\.\w*_product", e)),
    ("solver, other stages", lambda s, e: "u_refill_sequencer.solver." in e),
    ("refill sequencer", lambda s, e: "u_refill_sequencer." in e),
    ("lanes: delay add and gate compare",
     lambda s, e: re.search(r"u_lane\.(receive_4|abank_|read_5|frac_5|bank_5)", e)),
    ("lanes, other stages", lambda s, e: re.search(r"g_lane\[\d+\]\.u_lane\.", e)),
    ("corner fetch bilinear", lambda s, e: "u_corner_fetch." in e),
    ("accumulation", lambda s, e: "u_image_accumulate." in e),
    ("surface extraction and spline", lambda s, e: re.search(r"u_surface_extract\.|u_spline_fit\.", e)),
    ("capture", lambda s, e: "u_capture." in e),
    ("image out", lambda s, e: "u_image_out." in e),
    ("control, registers and clock gates",
     lambda s, e: re.search(r"u_regs\.|u_apb_bridge\.|u_frame_control\.|u_reset_sync\.|u_gate_|"
                            r"g_lane_gate\[|u_clock_gate\.|spare_", e)),
]


class TableError(Exception):
    pass


def classify(start, end):
    for name, rule in CLASSES:
        if rule(start, end):
            return name
    raise TableError(f"no class takes the path {start} -> {end}")


def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "slack_ps\tstartpoint\tendpoint":
            raise TableError(f"{path}: no endpoint table header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise TableError(f"{path}:{number}: unparsed line")
            try:
                slack = float(fields[0])
            except ValueError:
                raise TableError(f"{path}:{number}: slack is not a number") from None
            rows.append((slack, fields[1], fields[2]))
    return rows


def summarize(rows):
    figures = {}
    for slack, start, end in rows:
        name = classify(start, end)
        failing, worst, total = figures.get(name, (0, None, 0.0))
        if slack < 0:
            failing += 1
            total += slack
        worst = slack if worst is None else min(worst, slack)
        figures[name] = (failing, worst, total)
    return figures


def main(argv):
    if len(argv) < 2:
        raise TableError("usage: slack_classes.py NAME=TABLE [NAME=TABLE ...]")
    runs = []
    for argument in argv[1:]:
        if "=" not in argument:
            raise TableError(f"{argument}: expected NAME=TABLE")
        title, path = argument.split("=", 1)
        rows = read_table(path)
        runs.append((title, rows, summarize(rows)))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Class")
    for title, _, _ in runs:
        print(f"     - {title}: failing, worst (ps), TNS (ps)")
    for name, _ in CLASSES:
        if not any(name in figures for _, _, figures in runs):
            continue
        print(f"   * - {name}")
        for _, _, figures in runs:
            if name in figures:
                failing, worst, total = figures[name]
                print(f"     - {failing}, {worst:+.1f}, {total:.1f}")
            else:
                print("     - 0, none listed")
    print("   * - all endpoints")
    for _, rows, _ in runs:
        failing = sum(1 for slack, _, _ in rows if slack < 0)
        worst = min((slack for slack, _, _ in rows), default=None)
        total = sum(slack for slack, _, _ in rows if slack < 0)
        worst_text = f"{worst:+.1f}" if worst is not None else "none listed"
        print(f"     - {failing}, {worst_text}, {total:.1f}")


if __name__ == "__main__":
    try:
        main(sys.argv)
    except (TableError, OSError) as error:
        print(f"slack_classes: {error}", file=sys.stderr)
        sys.exit(1)
