#!/usr/bin/env python3
"""Picture of a placed tfm_engine with its cells coloured by unit and the SRAM macros named."""

import argparse
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

from units import NEUTRAL, UNITS, LayoutError, classify, core_box, read_def, read_lefs

MACRO_LABELS = [(r"g_abank\[(\d+)\]", "A-scan"), (r"g_dbank\[(\d+)\]", "delay"), (r"g_ibank\[(\d+)\]", "image")]
ROTATED = {"E", "W", "FE", "FW"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--size", type=int, default=1400, help="long side of the picture in pixels")
    parser.add_argument("--east-of", choices=["ascan", "banks"], default="banks",
                        help="the solver's column starts east of the A-scan banks or of all of them")
    arguments = parser.parse_args()
    start = time.time()

    lef_files = os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    try:
        masters, sites = read_lefs(lef_files)
        design = read_def(arguments.def_file, masters)
        print(f"read {len(design['names'])} cells and {len(design['nets'])} nets in {time.time() - start:.1f} s")
        cells = classify(design, masters)
        core = core_box(design, sites)
    except LayoutError as error:
        sys.exit(f"unit_picture: {error}")
    names = cells.names
    cell_masters = cells.cell_masters
    count = cells.count
    is_macro = cells.is_macro
    is_register = cells.is_register
    is_clock = cells.is_clock
    unit = cells.unit
    if cells.looped:
        print(f"warning: {cells.looped} cells lie on combinational loops and stay unassigned")
    unassigned = [cell for cell in cells.order if unit[cell] < 0]
    before_macros = sum(1 for cell in unassigned if cells.feeds_macro[cell])
    print(f"assigned {len(cells.order) - len(unassigned)} of {len(cells.logic)} logic cells in "
          f"{time.time() - start:.1f} s; "
          f"{before_macros} reach only macros and {len(unassigned) - before_macros} only ports or nothing")

    # Counts, areas and extents per unit
    units = design["units"]
    die = design["die"]
    macros = [cell for cell in range(count) if is_macro[cell]]

    # East column: east of the delay and A-scan banks, or of the A-scan banks where the delay row
    # runs over the east column
    east_column = None
    column_banks = r"g_abank" if arguments.east_of == "ascan" else r"g_[ad]bank"
    for cell in macros:
        if re.match(column_banks, names[cell].replace("\\", "")) and design["places"][cell]:
            width, height = cell_masters[cell]["size"]
            if design["places"][cell][2] in ROTATED:
                width = height
            edge = design["places"][cell][0] / units + width
            east_column = edge if east_column is None else max(east_column, edge)

    rows = [[0, 0, 0.0, [], []] for _ in range(len(UNITS) + 1)]
    unplaced = 0
    for cell in range(count):
        if is_macro[cell]:
            continue
        if design["places"][cell] is None:
            unplaced += 1
            continue
        width, height = cell_masters[cell]["size"]
        x, y, orient = design["places"][cell]
        if orient in ROTATED:
            width, height = height, width
        row = rows[unit[cell]]
        row[0] += 1
        row[1] += is_register[cell]
        row[2] += width * height
        row[3].append(x / units + width / 2)
        row[4].append(y / units + height / 2)
    if unplaced:
        print(f"warning: {unplaced} cells are not placed and are not drawn")

    print(f"{'unit':30s} {'cells':>7s} {'registers':>9s} {'area um2':>9s}  extent of cell centres in um")
    for number, (label, _, _) in enumerate(UNITS + [NEUTRAL + (None,)]):
        cells, flops, area, xs, ys = rows[number]
        extent = f"x {min(xs):5.1f} to {max(xs):5.1f}, y {min(ys):5.1f} to {max(ys):5.1f}" if xs else "none"
        print(f"{label:30s} {cells:7d} {flops:9d} {area:9.1f}  {extent}")
    clock_count = sum(is_clock)
    print(f"{'total':30s} {sum(row[0] for row in rows):7d} {sum(row[1] for row in rows):9d} "
          f"{sum(row[2] for row in rows):9.1f}  and {len(macros)} macros")
    print(f"clock tree {clock_count} cells, unassigned {rows[-1][0] - clock_count}")

    solver_x, solver_y = sorted(rows[0][3]), sorted(rows[0][4])
    if east_column is not None and solver_x:
        west = sum(1 for x in solver_x if x <= east_column)
        tenth = len(solver_x) // 10
        print(f"solver: {west} of {len(solver_x)} cells ({100.0 * west / len(solver_x):.1f}%) lie outside the east "
              f"column (x > {east_column:.1f} um); the middle 80% span x {solver_x[tenth]:.1f} to "
              f"{solver_x[-tenth - 1]:.1f} um and y {solver_y[tenth]:.1f} to {solver_y[-tenth - 1]:.1f} um")

    # Shapes: one layer per unit, then the neutral cells, macros, outlines and labels
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("units")
    unit_layers = [layout.layer(number, 0) for number in range(len(UNITS) + 1)]
    macro_layer = layout.layer(20, 0)
    die_layer = layout.layer(21, 0)
    core_layer = layout.layer(22, 0)
    text_layer = layout.layer(23, 0)
    for cell in range(count):
        if is_macro[cell] or design["places"][cell] is None:
            continue
        width, height = cell_masters[cell]["size"]
        x, y, orient = design["places"][cell]
        if orient in ROTATED:
            width, height = height, width
        top.shapes(unit_layers[unit[cell]]).insert(
            db.Box(x, y, x + round(width * units), y + round(height * units)))
    top.shapes(die_layer).insert(db.Box(*die))
    top.shapes(core_layer).insert(db.Box(*core))

    def label(text, x, y, size, rotate=False, centre=True):
        shape = db.Text(text, db.Trans(db.Trans.R90 if rotate else db.Trans.R0, round(x * units), round(y * units)))
        shape.size = round(size * units)
        shape.font = 2
        shape.halign = db.HAlign.HAlignCenter if centre else db.HAlign.HAlignLeft
        shape.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(shape)

    # Labels turn to run along a macro that is too narrow for them
    character_width = 0.95
    for cell in macros:
        if design["places"][cell] is None:
            continue
        width, height = cell_masters[cell]["size"]
        x, y, orient = design["places"][cell]
        if orient in ROTATED:
            width, height = height, width
        top.shapes(macro_layer).insert(db.Box(x, y, x + round(width * units), y + round(height * units)))
        plain = names[cell].replace("\\", "")
        text = plain
        for pattern, kind in MACRO_LABELS:
            found = re.match(pattern, plain)
            if found:
                text = f"{kind} {found.group(1)}"
                break
        size = min(4.5, 0.85 * width / (len(text) * character_width))
        rotate = height > width and size < 3.0
        if rotate:
            size = min(4.5, 0.85 * height / (len(text) * character_width))
        label(text, x / units + width / 2, y / units + height / 2, size, rotate)

    # Legend east of the die
    die_x1 = die[2] / units
    die_y1 = die[3] / units
    swatch = 5.0
    pitch = 8.0
    text_size = 4.0
    legend_x = die_x1 + 8.0
    entries = [(name, colour) for name, colour, _ in UNITS] + [NEUTRAL]
    for number, (name, _) in enumerate(entries):
        y = die_y1 - 4.0 - number * pitch
        top.shapes(unit_layers[number]).insert(
            db.Box(round(legend_x * units), round((y - swatch) * units),
                   round((legend_x + swatch) * units), round(y * units)))
        label(name, legend_x + swatch + 2.0, y - swatch / 2, text_size, centre=False)
    legend_width = swatch + 2.0 + max(len(name) for name, _ in entries) * character_width * text_size

    # Rendering
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.set_config("cell-box-visible", "false")
    view.set_config("drawing-workers", "1")
    view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.max_hier()
    view.clear_layers()

    def show(layer, fill, frame, width=0, hollow=False):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = 1 if hollow else 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    # Text takes the view's text colour, and the layer's own colour marks only its origin
    show(text_layer, "#ffffff", "#ffffff")
    show(macro_layer, "#000000", "#202020", width=2, hollow=True)
    for layer, (_, colour) in zip(unit_layers, entries):
        show(layer, colour, colour)
    show(core_layer, "#606060", "#606060", width=1, hollow=True)
    show(die_layer, "#000000", "#000000", width=2, hollow=True)

    margin = 4.0
    frame = db.DBox(die[0] / units - margin, die[1] / units - margin,
                    die_x1 + 8.0 + legend_width + margin, die_y1 + margin)
    if frame.width() >= frame.height():
        width, height = arguments.size, round(arguments.size * frame.height() / frame.width())
    else:
        width, height = round(arguments.size * frame.width() / frame.height()), arguments.size
    view.save_image_with_options(arguments.png_file, width, height, 0, 1, 0, frame, False)
    print(f"wrote {arguments.png_file}, {width} x {height} px, in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
