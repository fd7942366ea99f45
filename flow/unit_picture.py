#!/usr/bin/env python3
"""Picture of a placed tfm_engine with its cells coloured by unit and the SRAM macros named."""

import argparse
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

# Units by register name, first match wins
UNITS = [
    ("refraction solver", "#d62728", r"u_refill_sequencer\.solver\."),
    ("refill sequencer", "#ff9f1c", r"u_refill_sequencer\."),
    ("lanes", "#1f77b4", r"g_lane\["),
    ("corner fetch", "#17becf", r"u_corner_fetch\."),
    ("accumulation", "#2ca02c", r"u_image_accumulate\."),
    ("surface extraction and spline", "#9467bd", r"u_surface_extract\.|u_spline_fit\."),
    ("capture", "#8c564b", r"u_capture\."),
    ("image out", "#e377c2", r"u_image_out\."),
    ("control", "#b5b800",
     r"u_regs\.|u_apb_bridge\.|u_frame_control\.|u_reset_sync\.|u_gate_\w+\.u_icg$|g_lane_gate\["),
]
NEUTRAL = ("clock tree and unassigned", "#a8a8a8")
MACRO_LABELS = [(r"g_abank\[(\d+)\]", "A-scan"), (r"g_dbank\[(\d+)\]", "delay"), (r"g_ibank\[(\d+)\]", "image")]
ROTATED = {"E", "W", "FE", "FW"}


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        site = None
        pin = None
        pin_use = "SIGNAL"
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    master = {"size": (0.0, 0.0), "block": False, "outputs": set(), "clocks": set(), "signals": 0}
                    masters[words[1]] = master
                elif key == "SITE" and master is None:
                    site = words[1]
                elif site and key == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif master is None:
                    continue
                elif key == "PIN":
                    pin = words[1]
                    pin_use = "SIGNAL"
                elif pin is None and key == "CLASS":
                    master["block"] = words[1] == "BLOCK"
                elif pin is None and key == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif pin and key == "DIRECTION" and words[1] == "OUTPUT":
                    master["outputs"].add(pin)
                elif pin and key == "USE":
                    pin_use = words[1]
                elif key == "END" and pin and words[1:2] == [pin]:
                    if pin_use == "CLOCK":
                        master["clocks"].add(pin)
                    if pin_use not in ("POWER", "GROUND"):
                        master["signals"] += 1
                    pin = None
    return masters, sites


def read_def(path, masters):
    design = {"rows": [], "names": [], "masters": [], "places": [], "nets": []}
    index = {}
    section = None
    statement = ""
    collecting = False
    with open(path) as handle:
        for line in handle:
            if section == "NETS":
                if not collecting:
                    stripped = line.lstrip()
                    if stripped.startswith("- "):
                        statement = stripped
                        collecting = True
                    elif stripped.startswith("END NETS"):
                        section = None
                        continue
                    else:
                        continue
                else:
                    statement += line
                cut = min((position for position in (statement.find("+"), statement.find(";")) if position >= 0),
                          default=-1)
                if cut < 0:
                    continue
                design["nets"].append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement[:cut]))
                collecting = False
                continue

            if section == "COMPONENTS":
                if line.lstrip().startswith("END COMPONENTS"):
                    section = None
                    continue
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                statement = ""
                if words[0] != "-":
                    continue
                name, master = words[1], words[2]
                if master not in masters:
                    sys.exit(f"unit_picture: {name} is a {master}, which no LEF defines")
                if masters[master]["signals"] == 0:
                    continue
                place = None
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in words:
                        at = words.index(status)
                        place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
                index[name] = len(design["names"])
                design["names"].append(name)
                design["masters"].append(master)
                design["places"].append(place)
                continue

            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                design["die"] = tuple(int(word) for word in words[2:4] + words[6:8])
            elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "ROW":
                design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                       int(words[11]), int(words[12])))
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                statement = ""
    for key in ("die", "units"):
        if key not in design:
            sys.exit(f"unit_picture: {path} has no {key}")
    if not design["names"] or not design["nets"]:
        sys.exit(f"unit_picture: {path} has no components or no nets")
    design["index"] = index
    return design


def core_box(design, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            sys.exit(f"unit_picture: row site {site} is in no LEF")
        width, height = sites[site]
        units = design["units"]
        x1 = x + max(count_x - 1, 0) * step_x + round(width * units)
        y1 = y + max(count_y - 1, 0) * step_y + round(height * units)
        boxes.append((x, y, x1, y1))
    if not boxes:
        sys.exit("unit_picture: the DEF has no rows")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--size", type=int, default=1400, help="long side of the picture in pixels")
    arguments = parser.parse_args()
    start = time.time()

    lef_files = os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    masters, sites = read_lefs(lef_files)
    design = read_def(arguments.def_file, masters)
    names = design["names"]
    cell_masters = [masters[master] for master in design["masters"]]
    count = len(names)
    print(f"read {count} cells and {len(design['nets'])} nets in {time.time() - start:.1f} s")

    # Cell kinds: registers have a clock pin, macros are blocks
    is_macro = [master["block"] for master in cell_masters]
    is_register = [bool(master["clocks"]) and not master["block"] for master in cell_masters]

    # Net drivers and loads
    index = design["index"]
    fanout = [[] for _ in range(count)]
    inputs = [[] for _ in range(count)]
    clock_nets = []
    for connections in design["nets"]:
        drivers = []
        loads = []
        clocked = False
        for instance, pin in connections:
            if instance == "PIN":
                continue
            cell = index.get(instance)
            if cell is None:
                sys.exit(f"unit_picture: a net reaches {instance}, which is not among the components")
            pin = pin.replace("\\", "")
            if pin in cell_masters[cell]["outputs"]:
                drivers.append(cell)
            else:
                loads.append(cell)
                clocked = clocked or pin in cell_masters[cell]["clocks"]
        for driver in drivers:
            fanout[driver].extend(loads)
        for load in loads:
            inputs[load].append(drivers)
        if clocked:
            clock_nets.append(drivers)
    design["nets"] = None

    # Register units
    patterns = [re.compile(pattern) for _, _, pattern in UNITS]
    unit = [-1] * count
    unnamed = []
    for cell in range(count):
        if not is_register[cell]:
            continue
        plain = names[cell].replace("\\", "")
        unit[cell] = next((number for number, pattern in enumerate(patterns) if pattern.match(plain)), -1)
        if unit[cell] < 0:
            unnamed.append(plain)
    if unnamed:
        sys.exit(f"unit_picture: {len(unnamed)} registers match no unit, such as {', '.join(unnamed[:3])}")

    # Clock tree: every cell upstream of a clock pin as far as the next register or port
    is_clock = [False] * count
    pending = list(clock_nets)
    while pending:
        for driver in pending.pop():
            if not is_clock[driver] and not is_register[driver] and not is_macro[driver]:
                is_clock[driver] = True
                pending.extend(inputs[driver])

    # A cell takes the unit of the registers that its output reaches first, forward through
    # logic and stopping at registers and macros, and of the unit with most such registers when
    # it reaches several, ties going to the unit listed first. Each register is one bit of a cone.
    registers = sorted((cell for cell in range(count) if is_register[cell] and unit[cell] >= 0),
                       key=lambda cell: unit[cell])
    bit = {cell: position for position, cell in enumerate(registers)}
    ranges = []
    for number in range(len(UNITS)):
        members = [bit[cell] for cell in registers if unit[cell] == number]
        ranges.append((min(members), max(members) + 1) if members else (0, 0))

    logic = [cell for cell in range(count)
             if not is_register[cell] and not is_macro[cell] and not is_clock[cell]]
    is_logic = [False] * count
    for cell in logic:
        is_logic[cell] = True
    successors = {}
    waiting = [0] * count
    for cell in logic:
        following = {load for load in fanout[cell] if is_logic[load]}
        successors[cell] = following
        for load in following:
            waiting[load] += 1
    order = [cell for cell in logic if waiting[cell] == 0]
    for cell in order:
        for load in successors[cell]:
            waiting[load] -= 1
            if waiting[load] == 0:
                order.append(load)
    looped = len(logic) - len(order)
    if looped:
        print(f"warning: {looped} cells lie on combinational loops and stay unassigned")

    cone = {}
    feeds_macro = {}
    for cell in reversed(order):
        reach = 0
        macro = False
        for load in fanout[cell]:
            if load in bit:
                reach |= 1 << bit[load]
            macro = macro or is_macro[load]
        for load in successors[cell]:
            reach |= cone[load]
            macro = macro or feeds_macro[load]
        cone[cell] = reach
        feeds_macro[cell] = macro
        votes = [((reach >> low) & ((1 << (high - low)) - 1)).bit_count() if high > low else 0
                 for low, high in ranges]
        best = max(range(len(UNITS)), key=lambda number: (votes[number], -number))
        if votes[best]:
            unit[cell] = best
    cone = None
    unassigned = [cell for cell in order if unit[cell] < 0]
    before_macros = sum(1 for cell in unassigned if feeds_macro[cell])
    print(f"assigned {len(order) - len(unassigned)} of {len(logic)} logic cells in {time.time() - start:.1f} s; "
          f"{before_macros} reach only macros and {len(unassigned) - before_macros} only ports or nothing")

    # Counts, areas and extents per unit
    units = design["units"]
    core = core_box(design, sites)
    die = design["die"]
    macros = [cell for cell in range(count) if is_macro[cell]]

    # East column: east of the delay and A-scan banks
    east_column = None
    for cell in macros:
        if re.match(r"g_[ad]bank", names[cell].replace("\\", "")) and design["places"][cell]:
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
