"""Cells of a placed tfm_engine sorted into units, read from its LEFs and DEF."""

import re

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
     r"u_regs\.|u_apb_bridge\.|u_frame_control\.|u_reset_sync\.|u_gate_\w+\.u_icg$|g_lane_gate\["
     r"|g_[adi]bank\[\d+\]\.u_[adi]bank\.u_clock_gate\.u_icg$"),
]
NEUTRAL = ("clock tree and unassigned", "#a8a8a8")
CLOCK_GATE = re.compile(r"ICG")
SPARE = re.compile(r"spare_")


class LayoutError(Exception):
    pass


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
    design = {"rows": [], "names": [], "masters": [], "places": [], "nets": [], "clock_nets": [], "physical": {}}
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
                design["clock_nets"].append(re.match(r"\+\s*USE\s+CLOCK\b", statement[cut:]) is not None)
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
                    raise LayoutError(f"{name} is a {master}, which no LEF defines")
                if masters[master]["signals"] == 0:
                    design["physical"][master] = design["physical"].get(master, 0) + 1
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
            raise LayoutError(f"{path} has no {key}")
    if not design["names"] or not design["nets"]:
        raise LayoutError(f"{path} has no components or no nets")
    design["index"] = index
    return design


def core_box(design, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            raise LayoutError(f"row site {site} is in no LEF")
        width, height = sites[site]
        units = design["units"]
        x1 = x + max(count_x - 1, 0) * step_x + round(width * units)
        y1 = y + max(count_y - 1, 0) * step_y + round(height * units)
        boxes.append((x, y, x1, y1))
    if not boxes:
        raise LayoutError("the DEF has no rows")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


class Units:
    """Cell kinds and units of a design from read_def, indexed like its names."""

    def __init__(self, design, masters):
        self.names = design["names"]
        self.cell_masters = [masters[master] for master in design["masters"]]
        self.count = len(self.names)
        count = self.count
        cell_masters = self.cell_masters

        # Cell kinds: registers have a clock pin, macros are blocks
        self.is_macro = [master["block"] for master in cell_masters]
        self.is_register = [bool(master["clocks"]) and not master["block"] for master in cell_masters]
        self.is_gate = [register and CLOCK_GATE.match(master) is not None
                        for register, master in zip(self.is_register, design["masters"])]
        self.is_spare = [SPARE.match(name.replace("\\", "")) is not None for name in self.names]

        # Net drivers and loads
        index = design["index"]
        self.fanout = [[] for _ in range(count)]
        self.inputs = [[] for _ in range(count)]
        self.drives_clock_net = [False] * count
        clock_nets = []
        for connections, marked in zip(design["nets"], design["clock_nets"]):
            drivers = []
            loads = []
            clocked = False
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                cell = index.get(instance)
                if cell is None:
                    raise LayoutError(f"a net reaches {instance}, which is not among the components")
                pin = pin.replace("\\", "")
                if pin in cell_masters[cell]["outputs"]:
                    drivers.append(cell)
                else:
                    loads.append(cell)
                    clocked = clocked or pin in cell_masters[cell]["clocks"]
            for driver in drivers:
                self.fanout[driver].extend(loads)
                self.drives_clock_net[driver] = self.drives_clock_net[driver] or marked
            for load in loads:
                self.inputs[load].append(drivers)
            if clocked:
                clock_nets.append(drivers)
        design["nets"] = None
        self.clock_nets = clock_nets

    def assign_registers(self):
        patterns = [re.compile(pattern) for _, _, pattern in UNITS]
        self.unit = [-1] * self.count
        unnamed = []
        # Spare flops serve no unit and stay unassigned
        for cell in range(self.count):
            if not self.is_register[cell] or self.is_spare[cell]:
                continue
            plain = self.names[cell].replace("\\", "")
            self.unit[cell] = next((number for number, pattern in enumerate(patterns) if pattern.match(plain)), -1)
            if self.unit[cell] < 0:
                unnamed.append(plain)
        if unnamed:
            raise LayoutError(f"{len(unnamed)} registers match no unit, such as {', '.join(unnamed[:3])}")

    def trace_clock_tree(self):
        # Every cell upstream of a clock pin as far as the next register or port
        self.is_clock = [False] * self.count
        pending = list(self.clock_nets)
        while pending:
            for driver in pending.pop():
                if not self.is_clock[driver] and not self.is_register[driver] and not self.is_macro[driver]:
                    self.is_clock[driver] = True
                    pending.extend(self.inputs[driver])

        # The DEF's clock nets also reach the SRAM clock pins, which the LEF does not mark as clocks
        self.is_clock_buffer = [clock or (marked and not register and not macro) for clock, marked, register, macro
                                in zip(self.is_clock, self.drives_clock_net, self.is_register, self.is_macro)]

    def assign_logic(self):
        # A cell takes the unit of the registers that its output reaches first, forward through
        # logic and stopping at registers and macros, and of the unit with most such registers when
        # it reaches several, ties going to the unit listed first. Each register is one bit of a cone.
        count = self.count
        unit = self.unit
        fanout = self.fanout
        registers = sorted((cell for cell in range(count) if self.is_register[cell] and unit[cell] >= 0),
                           key=lambda cell: unit[cell])
        bit = {cell: position for position, cell in enumerate(registers)}
        ranges = []
        for number in range(len(UNITS)):
            members = [bit[cell] for cell in registers if unit[cell] == number]
            ranges.append((min(members), max(members) + 1) if members else (0, 0))

        logic = [cell for cell in range(count)
                 if not self.is_register[cell] and not self.is_macro[cell] and not self.is_clock[cell]]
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
        self.logic = logic
        self.order = order
        self.looped = len(logic) - len(order)

        cone = {}
        self.feeds_macro = [False] * count
        for cell in reversed(order):
            reach = 0
            macro = False
            for load in fanout[cell]:
                if load in bit:
                    reach |= 1 << bit[load]
                macro = macro or self.is_macro[load]
            for load in successors[cell]:
                reach |= cone[load]
                macro = macro or self.feeds_macro[load]
            cone[cell] = reach
            self.feeds_macro[cell] = macro
            votes = [((reach >> low) & ((1 << (high - low)) - 1)).bit_count() if high > low else 0
                     for low, high in ranges]
            best = max(range(len(UNITS)), key=lambda number: (votes[number], -number))
            if votes[best]:
                unit[cell] = best


def classify(design, masters):
    units = Units(design, masters)
    units.assign_registers()
    units.trace_clock_tree()
    units.assign_logic()
    return units
