#!/usr/bin/env python3
"""Power of a signed-off tfm_engine by SRAM, unit and clock, as reStructuredText tables."""

import argparse
import gzip
import itertools
import math
import os
import re
import sys
import textwrap
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from units import UNITS, LayoutError, classify, read_def, read_lefs  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
BANKS = [("A-scan", re.compile(r"g_abank\[(\d+)\]\.")), ("delay", re.compile(r"g_dbank\[(\d+)\]\.")),
         ("image", re.compile(r"g_ibank\[(\d+)\]\."))]
LANE = re.compile(r"g_lane\[(\d+)\]\.")

# Cells inserted after synthesis, by the names that repair, scan stitching and the spare cell
# placement give them
INSERTED = [
    ("spare cells", re.compile(r"spare_")),
    ("hold repair", re.compile(r"hold\d+$")),
    ("timing repair", re.compile(r"(rebuffer|split|clone)\d+$")),
    ("slew, capacitance and fanout repair", re.compile(r"(load_slew|max_cap|max_length|fanout|wire)\d+$")),
    ("port buffers", re.compile(r"(input|output)\d+$")),
    ("scan enable tree", re.compile(r"scan_en_buffer_")),
]

# Clock pin tables are read at a 20 ps edge, near the tree's leaf slew. The kit's flop tables
# change by about 3% between 5 and 80 ps, and the SRAM tables not at all.
CLOCK_SLEW = 20e-12

# Accesses of each step per bank, from the chip-enable rules in doc/interface.rst
ASCAN_WRITES_PER_FIRING = 2048
ASCAN_READS_PER_FIRING = 16384
DELAY_WRITES_PER_FILL = 64
DELAY_READS_PER_FIRING_LANE = 4096 * 16
IMAGE_WORDS = 256
IMAGE_OUT_READS = 2048
EXTRACTION_READS = 4096
FIRINGS_PER_PASS = 16
# Cells with a pin that the activity file leaves out, which is taken at a static probability of 0.5
DEFAULTED = []

CHECKS = re.compile(r"power checks: (\d+) cycles, (\d+) fills, (\d+) captured and (\d+) imaged firings, "
                    r"(\d+) extractions, (\d+) image outs")


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def opened(path):
    try:
        return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Sign-off inputs

def read_instances(path, masters):
    rows = {}
    physical = {}
    with opened(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        position = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            name, cell = fields[position[0]], fields[position[1]]
            try:
                values = tuple(float(fields[at]) for at in position[2:])
            except ValueError:
                fail(f"{path}:{number}: a power is not a number: {line.strip()}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: a power is not finite")
            # The power run sums in single precision
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
                fail(f"{path}:{number}: internal, switching and leakage do not add up to the total of {name}")
            if cell in masters and masters[cell]["signals"] == 0:
                totals = physical.setdefault(cell, [0, 0.0, 0.0, 0.0, 0.0])
                totals[0] += 1
                for index, value in enumerate(values):
                    totals[index + 1] += value
                continue
            if name in rows:
                fail(f"{path}:{number}: {name} appears twice")
            rows[name] = (cell, values)
    if not rows:
        fail(f"{path} has no instances")
    return rows, physical


def read_power_script(path):
    # The sign-off's power script names the Liberty files and the activity it used
    if not path.is_file():
        return [], None
    text = path.read_text()
    found = re.search(r"set ::so::libs \[list ([^\]]*)\]", text)
    libraries = re.findall(r'"([^"]+)"', found.group(1)) if found else []
    found = re.search(r'set ::so::annotate "([^"]*)"', text)
    activity = found.group(1) if found and found.group(1) else None
    return libraries, activity


def read_activity(path):
    # The file ends in the loop that applies it, which is not read
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with opened(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("foreach {objects setter}"):
                break
            found = pattern.match(line)
            if not found:
                fail(f"{path}:{number}: unparsed line: {line[:100]}")
            try:
                activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                fail(f"{path}:{number}: unparsed figures: {line[:100]}")
    if "clk" not in activity:
        fail(f"{path} gives no activity for clk")
    return activity


def read_checks(path):
    with opened(path) as handle:
        found = [CHECKS.search(line) for line in handle]
    found = [match for match in found if match]
    if len(found) != 1:
        fail(f"{path} has {len(found)} lines of power check counts, where one is needed")
    return dict(zip(("cycles", "fills", "captured", "imaged", "extractions", "image_outs"),
                    (int(value) for value in found[0].groups())))


# Liberty clock pin energy

def group_body(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise ValueError("unbalanced braces")


def groups(text, kind):
    return [(found.group(1).strip().strip('"'), group_body(text, found.start()))
            for found in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % kind, text)]


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text.replace("\\", ""))]


def table_value(body, slew):
    values = numbers(re.search(r"values\s*\(([^)]*)\)", body).group(1))
    index = re.search(r"index_1\s*\(([^)]*)\)", body)
    if len(values) == 1 or index is None:
        return values[0]
    slews = numbers(index.group(1))
    if len(slews) != len(values):
        raise ValueError("clock pin power table is not one-dimensional")
    if slew <= slews[0]:
        return values[0]
    for (slew0, value0), (slew1, value1) in zip(zip(slews, values), zip(slews[1:], values[1:])):
        if slew <= slew1:
            return value0 + (value1 - value0) * (slew - slew0) / (slew1 - slew0)
    return values[-1]


def when_function(expression):
    text = re.sub(r"!", " not ", expression)
    text = re.sub(r"[*&]", " and ", text)
    text = re.sub(r"[+|]", " or ", text)
    pins = sorted(set(re.findall(r"\b(?!not\b|and\b|or\b)[A-Za-z_]\w*", text)))
    return pins, compile(text, "when", "eval")


def clock_energy(path, text, cell):
    # Energy per clock pin transition in J for each state of the pins that the when conditions
    # name, summed over the power and ground pins as the power run sums them
    found = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
    body = group_body(text, found.start())
    library = text[:found.start()]
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", library)
    voltage = re.search(r'voltage_unit\s*:\s*"?1(m?)V', library)
    time = re.search(r'time_unit\s*:\s*"?1(ps|ns)', library)
    if not (capacitance and voltage and time):
        fail(f"{path}: no capacitance, voltage or time unit ahead of {cell}")
    scale = {"ff": 1e-15, "pf": 1e-12}[capacitance.group(2).lower()] * float(capacitance.group(1))
    scale *= 1e-6 if voltage.group(1) == "m" else 1.0
    slew = CLOCK_SLEW / {"ps": 1e-12, "ns": 1e-9}[time.group(1)]

    for pin, pin_body in groups(body, "pin"):
        if not re.search(r"\bclock\s*:\s*true", pin_body):
            continue
        terms = []
        for _, power in groups(pin_body, "internal_power"):
            when = re.search(r'when\s*:\s*"([^"]*)"', power)
            energies = [table_value(table, slew) for kind in ("rise_power", "fall_power")
                        for _, table in groups(power, kind)]
            if not energies:
                continue
            energy = sum(energies) / len(energies) * scale
            terms.append((when_function(when.group(1)) if when else ([], None), energy))
        pins = sorted({name for (names, _), _ in terms for name in names})
        states = []
        for values in itertools.product((False, True), repeat=len(pins)):
            state = dict(zip(pins, values))
            states.append(sum(energy for (_, code), energy in terms if code is None or eval(code, {}, state)))
        return pin, pins, states
    return "", [], [0.0]


def read_clock_energies(libraries, cells):
    energies = {}
    wanted = set(cells)
    for path in libraries:
        if not wanted:
            break
        with opened(path) as handle:
            text = handle.read()
        names = "|".join(re.escape(cell) for cell in sorted(wanted))
        for found in re.finditer(r"\bcell\s*\(\s*\"?(%s)\"?\s*\)" % names, text):
            energies[found.group(1)] = clock_energy(path, text, found.group(1))
        wanted -= set(energies)
    if wanted:
        fail(f"no Liberty file of the power run has {', '.join(sorted(wanted))}")
    return energies


def clock_pin_power(energy, instance, activity):
    pin, pins, states = energy
    if activity is None:
        return math.nan
    if not pin:
        return 0.0
    key = f"{instance}.{pin}"
    if key not in activity:
        fail(f"the activity file has no entry for {key}")
    absent = [name for name in pins if f"{instance}.{name}" not in activity]
    if absent:
        DEFAULTED.append(f"{instance}.{absent[0]}")
    probabilities = [activity.get(f"{instance}.{name}", (0.0, 0.5))[1] for name in pins]
    weighted = 0.0
    for state, values in zip(states, itertools.product((False, True), repeat=len(pins))):
        chance = 1.0
        for probability, value in zip(probabilities, values):
            chance *= probability if value else 1.0 - probability
        weighted += chance * state
    return weighted * activity[key][0]


# Tables

def milliwatts(value):
    return "n/a" if math.isnan(value) else f"{value * 1e3:.3f}"


def rst_table(title, header, rows, notes=()):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", "   " + rule]
    lines.append("   " + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        aligned = [row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]
        lines.append("   " + "  ".join(aligned).rstrip())
    lines.append("   " + rule)
    lines.extend([""] + [textwrap.fill(note, 100) for note in notes] + ([""] if notes else []))
    print("\n".join(lines))


def bank_label(name):
    for kind, pattern in BANKS:
        found = pattern.match(name)
        if found:
            return kind, int(found.group(1))
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", type=Path, help="power/instances.tsv of a sign-off run")
    parser.add_argument("def_file", type=Path, help="DEF of the layout that the run signed off")
    parser.add_argument("--activity", type=Path,
                        help="activity file of the run (default: the one its power.tcl names)")
    parser.add_argument("--checks", type=Path, help="workload log with the bench's power check counts")
    parser.add_argument("--liberty", type=Path, nargs="+",
                        help="Liberty files (default: those that the run's power.tcl reads)")
    parser.add_argument("--limits", type=Path, default=REPOSITORY / "signoff" / "tfm_engine.limits.toml")
    arguments = parser.parse_args()

    for path in [arguments.instances, arguments.def_file, arguments.limits] + \
            ([arguments.checks] if arguments.checks else []):
        if not path.is_file():
            fail(f"{path} does not exist")
    lef_files = os.environ.get("CELL_LEFS", "").split() + os.environ.get("MACRO_LEFS", "").split()
    if not lef_files:
        fail("CELL_LEFS and MACRO_LEFS are not set (eval $(make -s env))")
    with open(arguments.limits, "rb") as handle:
        fixed_macro = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not fixed_macro:
        fail(f"{arguments.limits} gives no macro_mw under [power]")

    # Layout and its units
    try:
        masters, _ = read_lefs(lef_files)
        design = read_def(arguments.def_file, masters)
        cells = classify(design, masters)
    except (LayoutError, OSError) as error:
        fail(str(error))
    if cells.looped:
        print(f"note: {cells.looped} cells lie on combinational loops", file=sys.stderr)

    # Power table against the layout
    rows, physical = read_instances(arguments.instances, masters)
    plain = [name.replace("\\", "") for name in cells.names]
    missing = [name for name in plain if name not in rows]
    if missing:
        fail(f"{len(missing)} cells of the DEF are not in the power table, such as {missing[0]}")
    if len(rows) != len(plain):
        extra = sorted(set(rows) - set(plain))
        fail(f"{len(extra)} instances of the power table are not in the DEF, such as {extra[0]}")
    mismatched = [name for cell, name in enumerate(plain) if rows[name][0] != design["masters"][cell]]
    if mismatched:
        fail(f"{len(mismatched)} instances have another cell in the DEF, such as {mismatched[0]}")
    for master, counts in physical.items():
        if counts[0] != design["physical"].get(master, 0):
            fail(f"the power table has {counts[0]} {master} and the DEF {design['physical'].get(master, 0)}")

    # Activity and Liberty of the power run
    libraries, annotated = read_power_script(arguments.instances.parent / "power.tcl")
    if arguments.liberty:
        libraries = [str(path) for path in arguments.liberty]
    if not libraries:
        fail(f"no Liberty files: give --liberty, or keep power.tcl beside {arguments.instances}")
    activity_path = arguments.activity or (Path(annotated) if annotated else None)
    if activity_path and not activity_path.is_file():
        fail(f"{activity_path} does not exist")
    activity = read_activity(activity_path) if activity_path else None
    clocked = [cell for cell in range(cells.count)
               if cells.is_macro[cell] or (cells.is_register[cell] and not cells.is_gate[cell])]
    energies = read_clock_energies(libraries, {design["masters"][cell] for cell in clocked})

    # Every instance goes to one group
    total = [math.fsum(values[index] for _, values in rows.values()) +
             math.fsum(counts[index + 1] for counts in physical.values()) for index in range(4)]
    groups_of = {}

    def add(group, cell, extra=0.0):
        values = rows[plain[cell]][1]
        entry = groups_of.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value
        entry[5] += extra

    lanes = {int(found.group(1)) for found in map(LANE.match, plain) if found}
    if not lanes:
        fail("no lane registers (g_lane[N]) in the DEF")
    for cell in range(cells.count):
        name = plain[cell]
        if cells.is_macro[cell]:
            add(("sram", name), cell, clock_pin_power(energies[design["masters"][cell]], name, activity))
        elif cells.is_gate[cell]:
            add(("gate", name), cell)
        elif cells.is_clock_buffer[cell]:
            add(("clock", cell), cell)
        elif cells.is_spare[cell]:
            add(("inserted", "spare cells"), cell)
        elif cells.is_register[cell]:
            add(("registers", cells.unit[cell]), cell,
                clock_pin_power(energies[design["masters"][cell]], name, activity))
        elif any(pattern.match(name) for _, pattern in INSERTED):
            add(("inserted", next(label for label, pattern in INSERTED if pattern.match(name))), cell)
        elif cells.unit[cell] >= 0:
            add(("logic", cells.unit[cell]), cell)
        elif cells.feeds_macro[cell]:
            add(("unassigned", "logic reaching only SRAM inputs"), cell)
        else:
            add(("unassigned", "logic reaching only ports or nothing"), cell)

    def summed(kind):
        entries = [entry for key, entry in groups_of.items() if key[0] == kind]
        return [sum(entry[index] for entry in entries) for index in range(6)]

    # Clock tree: the gate above each buffer, and each leaf's share by the registers it drives
    buffers = [cell for cell in range(cells.count) if cells.is_clock_buffer[cell] and not cells.is_gate[cell]]
    domain = {}
    for cell in buffers:
        path = []
        current = cell
        while current not in domain:
            drivers = [driver for net in cells.inputs[current] for driver in net]
            gates = [driver for driver in drivers if cells.is_gate[driver]]
            above = [driver for driver in drivers if cells.is_clock_buffer[driver] and not cells.is_gate[driver]]
            if gates:
                domain[current] = gates[0]
                break
            if not above:
                domain[current] = -1
                break
            path.append(current)
            current = above[0]
        for step in path:
            domain[step] = domain[current]

    def sinks(cell):
        return [load for load in cells.fanout[cell] if cells.is_register[load] or cells.is_macro[load]]

    # The SRAM clock drivers are known only by the DEF's clock nets: a buffer, or a clock gate of the
    # SRAM's own
    drivers = list(buffers) + [cell for cell in range(cells.count) if cells.is_gate[cell]]
    clocked_macros = {load for cell in drivers for load in sinks(cell) if cells.is_macro[load]}
    unclocked = [plain[cell] for cell in range(cells.count) if cells.is_macro[cell] and cell not in clocked_macros]
    if unclocked:
        fail(f"{len(unclocked)} SRAMs have no clock buffer or gate on a clock net of the DEF, such as {unclocked[0]}")

    gate_rows = []
    free = {}
    for gate in (cell for cell in range(cells.count) if cells.is_gate[cell]):
        below = [cell for cell in buffers if domain[cell] == gate]
        registers = sum(len(sinks(cell)) for cell in below + [gate])
        open_fraction = "n/a"
        if activity:
            name = plain[gate]
            rates = [activity.get(f"{name}.{pin}") for pin in ("CLK", "GCLK")]
            if None in rates or rates[0][0] == 0:
                fail(f"the activity file has no clock rates for the gate {name}")
            open_fraction = f"{rates[1][0] / rates[0][0]:.4f}"
        gate_rows.append([re.sub(r"\.u_icg$", "", plain[gate]), design["masters"][gate], open_fraction,
                          milliwatts(rows[plain[gate]][1][3]), len(below),
                          milliwatts(sum(rows[plain[cell]][1][3] for cell in below)), registers])
    for cell in buffers:
        if domain[cell] >= 0:
            continue
        power = rows[plain[cell]][1][3]
        driven = sinks(cell)
        if not driven:
            entry = free.setdefault("trunk buffers", [0, 0, 0.0])
            entry[0] += 1
            entry[2] += power
            continue
        shares = {}
        for load in driven:
            if cells.is_macro[load]:
                label = "leaves to SRAM clock pins"
            elif cells.is_gate[load]:
                label = "leaves to clock gates"
            elif cells.is_spare[load]:
                label = "leaves to spare flops"
            else:
                label = f"leaves to {UNITS[cells.unit[load]][0]}"
            shares[label] = shares.get(label, 0) + 1
        for label, count in shares.items():
            entry = free.setdefault(label, [0, 0, 0.0])
            entry[0] += 1
            entry[1] += count
            entry[2] += power * count / len(driven)

    # Totals must add up before anything is printed
    parts = [summed(kind) for kind in ("sram", "registers", "logic", "unassigned", "clock", "gate", "inserted")]
    physical_total = [sum(counts[index] for counts in physical.values()) for index in range(5)]
    for index in range(4):
        grouped = math.fsum([part[index + 1] for part in parts] + [physical_total[index + 1]])
        if abs(grouped - total[index]) > 1e-9 * abs(total[index]) + 1e-15:
            fail(f"the groups add up to {grouped * 1e3:.6f} mW of {COLUMNS[index + 2]} and the table to "
                 f"{total[index] * 1e3:.6f} mW")
    tree_total = sum(entry[2] for entry in free.values()) + sum(
        rows[plain[cell]][1][3] for cell in buffers if domain[cell] >= 0)
    if abs(tree_total - summed("clock")[4]) > 1e-9 * summed("clock")[4]:
        fail("the clock tree's parts do not add up to its buffers")
    fixed = 0.0
    for cell in range(cells.count):
        if cells.is_macro[cell]:
            if design["masters"][cell] not in fixed_macro:
                fail(f"{arguments.limits} gives no macro power for {design['masters'][cell]}")
            fixed += fixed_macro[design["masters"][cell]] * 1e-3

    print(f"Liberty power of {arguments.instances}, {len(rows) + physical_total[0]} instances.\n")
    if not activity:
        print("No activity file was given, so the clock pins' shares are not known.\n")

    # SRAMs
    sram_rows = []
    for (kind, name), entry in sorted(groups_of.items(), key=lambda item: str(item[0])):
        if kind != "sram":
            continue
        label, number = bank_label(name)
        master = rows[name][0]
        sram_rows.append([f"{label} {number}" if label else name, master, milliwatts(entry[5]),
                          milliwatts(entry[4] - entry[5]), milliwatts(entry[3]), milliwatts(entry[4]),
                          f"{fixed_macro[master]:.3f}"])
    order = {"A-scan": 0, "delay": 1, "image": 2}
    sram_rows.sort(key=lambda row: (order.get(row[0].split()[0], 3), row[0]))
    sram = summed("sram")
    sram_rows.append(["total", "", milliwatts(sram[5]), milliwatts(sram[4] - sram[5]), milliwatts(sram[3]),
                      milliwatts(sram[4]), f"{fixed * 1e3:.3f}"])
    rst_table("Power by SRAM, in mW",
              ["Bank", "Macro", "Clock pin", "Other", "Leakage", "Liberty total", "Fixed (added)"], sram_rows,
              ["The clock pin takes the Liberty's energy per clock edge at the pin's activity. Other is the rest of "
               "the Liberty total, leakage included. The fixed power is the specification's and is added by the "
               "sign-off on top of the Liberty total. The SRAM views are typical-only, so these are estimates."])

    # Units
    unit_rows = []
    for number, (label, _, _) in enumerate(UNITS):
        registers = groups_of.get(("registers", number), [0] * 6)
        logic = groups_of.get(("logic", number), [0] * 6)
        unit_rows.append([label, registers[0], milliwatts(registers[5]), milliwatts(registers[4]), logic[0],
                          milliwatts(logic[4]), milliwatts(registers[4] + logic[4])])
    for (kind, label), entry in sorted(groups_of.items(), key=lambda item: str(item[0])):
        if kind == "unassigned":
            unit_rows.append([label, "", "", "", entry[0], milliwatts(entry[4]), milliwatts(entry[4])])
    registers, logic, unassigned = summed("registers"), summed("logic"), summed("unassigned")
    unit_rows.append(["total", registers[0], milliwatts(registers[5]), milliwatts(registers[4]),
                      logic[0] + unassigned[0], milliwatts(logic[4] + unassigned[4]),
                      milliwatts(registers[4] + logic[4] + unassigned[4])])
    rst_table("Power by unit, in mW",
              ["Unit", "Registers", "Clock pins", "Registers total", "Logic cells", "Logic", "Total"], unit_rows,
              ["Registers go by name, logic by the registers that its output reaches. The clock pins take "
               "the Liberty's clock pin energy at each register's activity. Clock gates, clock buffers and the "
               "cells inserted after synthesis are in the tables below."]
              + ([f"The activity file leaves out a pin of {len(DEFAULTED)} clocked cells (such as {DEFAULTED[0]}), "
                  "which is taken as 1 half of the time."] if DEFAULTED else []))

    # Clock tree and gates
    gate_rows.sort()
    rst_table("Clock gates and the buffers below them, in mW",
              ["Gate", "Cell", "Open", "Gate power", "Buffers", "Buffers power", "Sinks"], gate_rows)
    tree_rows = [[label, entry[0], entry[1], milliwatts(entry[2])] for label, entry in sorted(free.items())]
    clock, gates = summed("clock"), summed("gate")
    tree_rows.append(["total", sum(1 for cell in buffers if domain[cell] < 0),
                      sum(entry[1] for entry in free.values()), milliwatts(sum(entry[2] for entry in free.values()))])
    rst_table("Free-running clock tree, in mW", ["Part", "Buffers", "Sinks", "Power"], tree_rows,
              ["A leaf buffer's power is shared among its sinks' units by their count, so a buffer that "
               "drives two units counts in both rows. The trunk drives only other buffers.",
               "",
               f"All clock buffers: {clock[0]} cells, {milliwatts(clock[4])} mW. "
               f"Clock gates: {gates[0]} cells, {milliwatts(gates[4])} mW."])

    # Inserted buffers
    inserted_rows = []
    for label, _ in INSERTED:
        entry = groups_of.get(("inserted", label), [0] * 6)
        inserted_rows.append([label, entry[0], milliwatts(entry[1]), milliwatts(entry[2]), milliwatts(entry[3]),
                              milliwatts(entry[4])])
    inserted = summed("inserted")
    inserted_rows.append(["total", inserted[0], milliwatts(inserted[1]), milliwatts(inserted[2]),
                          milliwatts(inserted[3]), milliwatts(inserted[4])])
    rst_table("Cells inserted after synthesis, by name, in mW",
              ["Cells", "Count", "Internal", "Switching", "Leakage", "Total"], inserted_rows)

    # Totals
    total_rows = []
    for label, part in zip(("SRAM macros", "unit registers", "unit logic", "logic outside the units",
                            "clock buffers", "clock gates", "inserted cells"), parts):
        total_rows.append([label, part[0], milliwatts(part[1]), milliwatts(part[2]), milliwatts(part[3]),
                           milliwatts(part[4])])
    total_rows.append(["filler and tap cells", physical_total[0], milliwatts(physical_total[1]),
                       milliwatts(physical_total[2]), milliwatts(physical_total[3]), milliwatts(physical_total[4])])
    total_rows.append(["total", len(rows) + physical_total[0], milliwatts(total[0]), milliwatts(total[1]),
                       milliwatts(total[2]), milliwatts(total[3])])
    rst_table("Totals, in mW", ["Group", "Cells", "Internal", "Switching", "Leakage", "Total"], total_rows,
              [f"The fixed macro power of {fixed * 1e3:.2f} mW comes on top of the table's "
               f"{total[3] * 1e3:.2f} mW, for {(total[3] + fixed) * 1e3:.2f} mW in all."])

    # Access duty of each bank
    if not activity:
        return
    if not arguments.checks:
        print("The banks' access duties are not compared, because no power check counts were given (--checks).")
        return
    counts = read_checks(arguments.checks)
    cycles = counts["cycles"]
    run_log = activity_path.parent / "run.log"
    if run_log.is_file():
        found = re.search(r"SIGNOFF clock clk \S+ (\d+)", run_log.read_text())
        if found and int(found.group(1)) != cycles:
            fail(f"the activity run has {found.group(1)} clk cycles and the power checks {cycles}")
    # Writes, then the least and most accesses
    ascan_writes = ASCAN_WRITES_PER_FIRING * counts["captured"]
    delay_writes = DELAY_WRITES_PER_FILL * counts["fills"]
    delay_accesses = delay_writes + DELAY_READS_PER_FIRING_LANE // len(lanes) * counts["imaged"]
    first_firings = math.ceil(counts["imaged"] / FIRINGS_PER_PASS)
    image_writes = IMAGE_WORDS * counts["imaged"]
    image_accesses = (image_writes + IMAGE_WORDS * (counts["imaged"] - first_firings)
                      + IMAGE_OUT_READS * counts["image_outs"])
    expected = {
        "A-scan": (ascan_writes, ascan_writes, ascan_writes + ASCAN_READS_PER_FIRING * counts["imaged"]),
        "delay": (delay_writes, delay_accesses, delay_accesses),
        "image": (image_writes, image_accesses, image_accesses + EXTRACTION_READS * counts["extractions"]),
    }
    # The static probabilities carry six digits, so a count may be off by a few accesses
    slack = 5e-6 * cycles + 1
    duty_rows = []
    for (kind, name), _ in sorted(groups_of.items(), key=lambda item: str(item[0])):
        if kind != "sram":
            continue
        label, number = bank_label(name)
        if label is None:
            fail(f"{name} is no bank of a known kind, so its expected accesses are unknown")
        ce = activity.get(f"{name}.ce_in")
        we = activity.get(f"{name}.we_in")
        if ce is None or we is None:
            fail(f"the activity file has no ce_in or we_in of {name}")
        writes, low, high = expected[label]
        accesses = ce[1] * cycles
        agrees = abs(we[1] * cycles - writes) <= slack and low - slack <= accesses <= high + slack
        span = f"{low:,}" if low == high else f"{low:,} to {high:,}"
        duty_span = f"{low / cycles:.4f}" if low == high else f"{low / cycles:.4f} to {high / cycles:.4f}"
        duty_rows.append([f"{label} {number}", f"{ce[1]:.4f}", f"{accesses:,.0f}", duty_span, span,
                          f"{we[1] * cycles:,.0f}", f"{writes:,}", "yes" if agrees else "no"])
    duty_rows.sort(key=lambda row: (order[row[0].split()[0]], row[0]))
    rst_table("Access duty of each bank",
              ["Bank", "Duty", "Accesses", "Expected duty", "Expected accesses", "Writes", "Expected writes",
               "Agrees"], duty_rows,
              [f"The duty is the chip enable's static probability over {cycles:,} cycles, and the writes come "
               f"from the write enable's. The expected figures follow from the power checks' counts "
               f"({counts['fills']} fills, {counts['captured']} captured and {counts['imaged']} imaged firings, "
               f"{counts['extractions']} extractions, {counts['image_outs']} image outs, {len(lanes)} lanes) and "
               "the accesses of each step in doc/interface.rst, in which the A-scan reads and the surface "
               "extraction reads are upper bounds."])


if __name__ == "__main__":
    main()
