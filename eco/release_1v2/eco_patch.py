#!/usr/bin/env python3
"""Maps a gate-level patch onto the free spare cells of the base layout.

Reads the base netlist and DEF, finds and checks the nets that the patch taps, places each patch
gate on the nearest free spare of its kind, joins each patch flop to the nearest scan chain link,
and writes the connections as Tcl for the ECO stage, with a table of the spares used.
"""
import argparse
import gzip
import re
import sys

import numpy

SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|fakeram|TIE)")
KINDS = {"INVx1_ASAP7_75t_R": ["INVx1_ASAP7_75t_R", "INVx4_ASAP7_75t_R"]}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}


def fail(message):
    sys.exit(f"eco_patch: {message}")


# Netlists
def read_verilog(path, top=None):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
        modules[match.group(1)] = (match.group(2), match.group(3))
    if top is None:
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules")
        top = next(iter(modules))
    if top not in modules:
        fail(f"no module {top} in {path}")
    header, body = modules[top]
    cells = {}
    aliases = {}
    attribute = None
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        found = re.match(r"\(\*\s*(\w+)\s*=\s*\"([^\"]*)\"\s*\*\)\s*(.*)$", statement, flags=re.S)
        if found:
            attribute = (found.group(1), found.group(2))
            statement = found.group(3).strip()
        word = statement.split(None, 1)[0]
        if word == "assign":
            found = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", statement)
            if not found:
                fail(f"unparsed assign in {path}: {statement[:100]}")
            aliases[found.group(1).strip().lstrip("\\")] = found.group(2).strip().lstrip("\\")
            attribute = None
            continue
        if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1") or word.startswith("("):
            attribute = None
            continue
        found = re.match(r"(\S+)\s+(\\\S+\s|[^\s(]+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not found:
            fail(f"unparsed statement in {path}: {statement[:100]}")
        master, name, connections = found.group(1), found.group(2).strip().lstrip("\\"), found.group(3)
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections)
                if net.strip()}
        cells[name] = (master, pins, attribute)
        attribute = None
    return header, cells, aliases


def read_patch_ports(path):
    text = open(path).read()
    ports = []
    for match in re.finditer(r"\(\*\s*(tap|drive)\s*=\s*\"([^\"]*)\"\s*\*\)\s*(input|output)\s+(\w+)", text):
        ports.append((match.group(4), match.group(3), match.group(1), match.group(2)))
    return ports


def read_positions(path):
    positions = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    name = found.group(1).replace("\\", "")
                    positions[name] = (found.group(2), int(found.group(3)) / 1000.0, int(found.group(4)) / 1000.0)
    if not positions:
        fail(f"no placed components in {path}")
    return positions


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            depth = 1
            index = cell.end()
            while depth:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[cell.end():index]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body):
                pins[pin.group(1)] = pin.group(2)
            functions[cell.group(1)] = pins
    return functions


def python_expression(function):
    return function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")


class Design:
    def __init__(self, cells, aliases, positions, functions):
        self.cells = cells
        self.positions = positions
        self.functions = functions
        self.aliases = aliases
        self.driver = {}
        self.readers = {}
        for name, (master, pins, _) in cells.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.readers.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def register(self, prefix):
        found = [name for name in self.cells if name == prefix or name.startswith(prefix + "$")]
        if len(found) != 1:
            fail(f"register {prefix}: {len(found)} cells match")
        return found[0]

    def place(self, name):
        if name not in self.positions:
            fail(f"{name} is not placed")
        return self.positions[name][1:]

    def net_place(self, net):
        driver = self.driver.get(net)
        if driver:
            return self.place(driver[0])
        readers = self.readers.get(net, [])
        if not readers:
            fail(f"net {net} has neither driver nor reader")
        return self.place(readers[0][0])

    def is_leaf(self, net):
        driver = self.driver.get(net)
        return driver is None or SEQUENTIAL.match(self.cells[driver[0]][0])

    def support(self, net, limit=600):
        seen = {net}
        stack = [net]
        leaves = set()
        while stack:
            current = stack.pop()
            if self.is_leaf(current):
                leaves.add(current)
                continue
            name, out_pin = self.driver[current]
            for pin, other in self.cells[name][1].items():
                other = self.resolve(other)
                if pin != out_pin and other not in seen:
                    seen.add(other)
                    stack.append(other)
                    if len(seen) > limit:
                        return None
        return leaves

    def evaluate(self, net, values, memo):
        if net in values:
            return values[net]
        if net in memo:
            return memo[net]
        if self.is_leaf(net):
            raise KeyError(net)
        name, out_pin = self.driver[net]
        master, pins, _ = self.cells[name]
        if master not in self.functions or out_pin not in self.functions[master]:
            fail(f"no function of {master} pin {out_pin}")
        function = self.functions[master][out_pin]
        inputs = {pin: self.evaluate(self.resolve(other), values, memo) for pin, other in pins.items()
                  if pin != out_pin and re.search(r"\b%s\b" % pin, function)}
        value = eval(python_expression(function), {}, inputs)
        memo[net] = value
        return value

    def forward(self, nets, depth):
        found = set(nets)
        front = set(nets)
        for _ in range(depth):
            following = set()
            for net in front:
                for name, pin in self.readers.get(net, []):
                    master, pins, _ = self.cells[name]
                    if SEQUENTIAL.match(master):
                        continue
                    for out_pin, out_net in pins.items():
                        if out_pin in OUTPUT_PINS:
                            following.add(self.resolve(out_net))
            front = following - found
            found |= following
        return found


# Taps
def find_function_tap(design, spec, port):
    variables, _, expression = spec.partition(" : ")
    bits = []
    names = []
    for item in variables.split():
        name, _, source = item.partition("=")
        names.append(name)
        if source.startswith("port:"):
            bits.append((name, 0, [design.resolve(source[5:])], False))
            continue
        found = re.match(r"(.+)\[(\d+):(\d+)\]$", source)
        if found:
            stem, high, low = found.group(1), int(found.group(2)), int(found.group(3))
            nets = [design.cells[design.register(f"{stem}[{index}]")][1]["QN"] for index in range(low, high + 1)]
        else:
            nets = [design.cells[design.register(source)][1]["QN"]]
        bits.append((name, 0, [design.resolve(net) for net in nets], True))
    leaves = []
    for name, _, nets, inverted in bits:
        leaves += [(name, index, net, inverted) for index, net in enumerate(nets)]
    count = len(leaves)
    if count > 14:
        fail(f"tap {port}: {count} variables")
    vector = numpy.arange(1 << count, dtype=numpy.int64)
    values = {name: numpy.zeros(1 << count, dtype=numpy.int64) for name in names}
    leaf_values = {}
    for position, (name, index, net, inverted) in enumerate(leaves):
        bit = (vector >> position) & 1
        values[name] |= bit << index
        leaf_values[net] = (bit == 0) if inverted else (bit == 1)
    expected = numpy.asarray(eval(expression, {}, values)).astype(bool)
    if expected.shape != vector.shape:
        fail(f"tap {port}: expression '{expression}' does not depend on its variables")
    leaf_nets = set(leaf_values)
    found = []
    for net in design.forward(leaf_nets, 6):
        support = design.support(net)
        if support is None or not support <= leaf_nets:
            continue
        value = numpy.broadcast_to(numpy.asarray(design.evaluate(net, leaf_values, {})), vector.shape)
        if numpy.array_equal(value.astype(bool), expected):
            found.append(net)
    if not found:
        fail(f"tap {port}: no net of the base computes {spec}")
    return sorted(found)


def find_pin_tap(design, spec, port):
    _, register, pin = spec.split()
    name = design.register(register)
    net = design.cells[name][1].get(pin)
    if not net:
        fail(f"tap {port}: {name} has no net on {pin}")
    return name, pin, design.resolve(net)


# Chains
def trace_chains(design, count):
    chains = {}
    starts = [(str(index), f"scan_in[{index}]") for index in range(count)] + [("apb", "scan_apb_in")]
    for key, port in starts:
        net = design.resolve(port)
        flops = []
        while True:
            steps = []
            frontier = [net]
            visited = set()
            while frontier:
                current = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                for name, pin in design.readers.get(current, []):
                    master, pins, _ = design.cells[name]
                    if master.startswith("SDF") and pin == "SI":
                        steps.append(name)
                    elif re.match(r"^(BUF|HB|INV|CKINV)", master) and pin == "A":
                        frontier.append(design.resolve(pins["Y"]))
            if len(steps) > 1:
                fail(f"chain {key} forks after {len(flops)} flops")
            if not steps:
                break
            flops.append(steps[0])
            net = design.resolve(design.cells[steps[0]][1]["QN"])
        chains[key] = flops
    return chains


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="base netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="base DEF")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--libs", required=True, nargs="+")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--max-fanout", type=int, default=24)
    parser.add_argument("--clock", default="clk", help="the clock port that the spare flops hang on")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--registers", help="write each used spare flop with the synthesized register it stands for")
    args = parser.parse_args()

    _, cells, aliases = read_verilog(args.netlist, "tfm_engine")
    net_of_port_clock = args.clock
    design = Design(cells, aliases, read_positions(args.def_file), read_functions(args.libs))
    _, patch_cells, _ = read_verilog(args.patch)
    ports = read_patch_ports(args.patch)

    # The changed RTL's registers against the base's: only the patch's may be new
    _, synth_cells, _ = read_verilog(args.synth, "tfm_engine")
    register_name = lambda name: name.split("$")[0]
    base_registers = {register_name(n) for n, (m, _, _) in cells.items() if re.match(r"^(SDF|DFF)", m) and not n.startswith("spare_")}
    new_registers = {register_name(n) for n, (m, _, _) in synth_cells.items() if re.match(r"^(SDF|DFF)", m)}
    patch_registers = {attribute[1] for _, _, attribute in patch_cells.values() if attribute and attribute[0] == "register"}
    if new_registers - base_registers != patch_registers:
        fail(f"registers new in the changed synthesis {sorted(new_registers - base_registers)}, "
             f"patch registers {sorted(patch_registers)}")
    if base_registers - new_registers:
        fail(f"registers of the base gone from the changed synthesis: {sorted(base_registers - new_registers)[:5]}")
    print(f"eco_patch: registers added by the change: {', '.join(sorted(patch_registers))}")

    # Taps and driven pins
    taps = {}
    clock_port = None
    candidates = {}
    moves = []
    chain_inputs = []
    chain_outputs = []
    for port, direction, kind, spec in ports:
        if kind == "tap" and spec.startswith("pin "):
            name, pin, net = find_pin_tap(design, spec, port)
            taps[port] = net
            print(f"eco_patch: tap {port} = {net}, {pin} of {name}")
        elif kind == "tap" and spec.startswith("function "):
            found = find_function_tap(design, spec[len("function "):], port)
            candidates[port] = found
            print(f"eco_patch: tap {port}: {len(found)} nets compute {spec[len('function '):]}")
        elif kind == "tap" and spec == "chain":
            chain_inputs.append(port)
        elif kind == "tap" and spec == "clock":
            clock_port = port
        elif kind == "drive" and spec.startswith("pin "):
            name, pin, net = find_pin_tap(design, spec, port)
            moves.append((port, name, pin, net))
        elif kind == "drive" and spec == "chain":
            chain_outputs.append(port)
        else:
            fail(f"port {port}: unknown {kind} '{spec}'")
    declared = {port for port, _, _, _ in ports}

    # Spares
    spares = {}
    for name, (master, pins, _) in cells.items():
        if not name.startswith("spare_") or master.startswith("TIE"):
            continue
        tie = [design.resolve(net) for pin, net in pins.items() if pin not in OUTPUT_PINS and pin != "CLK"]
        if any(not net.startswith("spare_") for net in tie) or any(pin in OUTPUT_PINS for pin in pins):
            continue
        spares[name] = master

    # Gate placement: each gate goes where its connections pull it, then to the nearest free spare
    gates = {name: (master, pins) for name, (master, pins, _) in patch_cells.items()}
    fixed = {}
    for port, net in taps.items():
        fixed[port] = design.net_place(net)
    for port, nets in candidates.items():
        if len(nets) <= 3:
            places = [design.net_place(net) for net in nets]
            fixed[port] = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
    for port, name, pin, net in moves:
        fixed[port] = design.place(name)
    neighbours = {}
    for name, (master, pins) in gates.items():
        for pin, net in pins.items():
            if net == clock_port:
                continue
            neighbours.setdefault(net, []).append(name)
    centre = (sum(p[0] for p in fixed.values()) / len(fixed), sum(p[1] for p in fixed.values()) / len(fixed))
    where = {name: centre for name in gates}
    assigned = {}

    def relax():
        for _ in range(60):
            for name, (master, pins) in gates.items():
                if name in assigned:
                    continue
                points = []
                for pin, net in pins.items():
                    if net in fixed:
                        points.append(fixed[net])
                    for other in neighbours.get(net, []):
                        if other != name:
                            points.append(where[other])
                if points:
                    where[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def assign(name):
        master = gates[name][0]
        allowed = KINDS.get(master, [master])
        free = [spare for spare, kind in spares.items() if kind in allowed and spare not in assigned.values()]
        if not free:
            fail(f"no free spare of kind {master} for {name}")
        best = min(free, key=lambda spare: (distance(design.place(spare), where[name]), allowed.index(spares[spare])))
        assigned[name] = best
        where[name] = design.place(best)

    order = sorted(gates, key=lambda name: (not gates[name][0].startswith("DFF"), not gates[name][0].startswith("AO22")))
    for name in order:
        relax()
        assign(name)

    # Taps computed by several nets: each reader takes the nearest, so that a buffer tree such as
    # the reset's or the scan enable's is tapped at its leaves. A net keeps within the fanout limit.
    local_taps = {}
    added = {}
    for port, nets in candidates.items():
        taps[port] = nets[0]
        for name in neighbours.get(port, []):
            room = [net for net in nets if len(design.readers.get(net, [])) + added.get(net, 0) < args.max_fanout]
            if not room:
                fail(f"tap {port}: every net that computes it is at the fanout limit")
            local_taps[(name, port)] = min(room, key=lambda net: distance(design.net_place(net), where[name]))
            added[local_taps[(name, port)]] = added.get(local_taps[(name, port)], 0) + 1
            print(f"eco_patch: tap {port} for {name} = {local_taps[(name, port)]}, "
                  f"{distance(design.net_place(local_taps[(name, port)]), where[name]):.1f} um away")

    # Scan: each patch flop joins the chain link that its place lengthens least
    chains = trace_chains(design, args.chains)
    flops = sorted(name for name in gates if gates[name][0].startswith("DFF"))
    if len(flops) != len(chain_inputs) or len(flops) != len(chain_outputs):
        fail("each patch flop needs one chain input and one chain output")
    used_links = set()
    chain_lengths = {key: len(flops_on) for key, flops_on in chains.items()}
    breaks = []
    for flop in flops:
        scan_mux = [name for name, (master, pins) in gates.items() if master.startswith("AO22") and
                    pins.get("Y") == gates[flop][1]["D"]]
        if len(scan_mux) != 1:
            fail(f"{flop}: no scan multiplexer drives its D")
        scan_input = gates[scan_mux[0]][1]["A2"]
        scan_output = gates[flop][1]["QN"]
        if scan_input not in chain_inputs or scan_output not in chain_outputs:
            fail(f"{flop}: scan input {scan_input} or output {scan_output} is not a chain port")
        best = None
        for key, members in chains.items():
            if key == "apb":
                continue
            for first, second in zip(members, members[1:]):
                link = design.resolve(design.cells[first][1]["QN"])
                if design.resolve(design.cells[second][1]["SI"]) != link or (first, second) in used_links:
                    continue
                cost = (distance(design.place(first), where[flop]) + distance(where[flop], design.place(second))
                        - distance(design.place(first), design.place(second)))
                if best is None or cost < best[0]:
                    best = (cost, key, first, second, link)
        if best is None:
            fail(f"{flop}: no chain link found")
        cost, key, first, second, link = best
        used_links.add((first, second))
        taps[scan_input] = link
        chain_lengths[key] += 1
        breaks.append((scan_output, second, key, first, cost))
        print(f"eco_patch: {flop} joins chain {key} between {first} and {second}, {cost:.1f} um more wire")

    # Connections
    def net_of(net, reader=None):
        if (reader, net) in local_taps:
            return local_taps[(reader, net)]
        if net in taps:
            return taps[net]
        if net == clock_port:
            return None
        return f"eco_{net}"

    lines = ["# Generated by flow/eco_patch.py from " + args.patch + "; the ECO stage sources it", "set eco_connections {"]
    table = ["spare\tcell\tx_um\ty_um\tpatch_cell\toutput\tfunction"]
    for name in sorted(gates, key=lambda n: assigned[n]):
        master, pins = gates[name]
        spare = assigned[name]
        spare_master = spares[spare]
        for pin, net in sorted(pins.items()):
            target = net_of(net, name)
            if target is None:
                clock = design.resolve(cells[spare][1].get("CLK", ""))
                while clock in design.driver and re.match(r"^BUF", cells[design.driver[clock][0]][0]):
                    clock = design.resolve(cells[design.driver[clock][0]][1]["A"])
                if clock != design.resolve(net_of_port_clock):
                    fail(f"{spare}'s clock does not come from {net_of_port_clock} through buffers")
                continue
            if net in declared and net not in taps and net not in {p for p, _, _, _ in moves} and net not in chain_outputs:
                fail(f"port {net} of the patch has no tap")
            if net in {p for p, _, _, _ in moves} or net in chain_outputs:
                target = f"eco_{net}"
            lines.append(f"  {{{{{spare}}} {pin} {{{target}}}}}")
        x, y = design.place(spare)
        output = pins.get("Y", pins.get("QN"))
        table.append(f"{spare}\t{spare_master}\t{x:.3f}\t{y:.3f}\t{name}\t{output}\t"
                     f"{master.split('_')[0]}({', '.join(net_of(pins[p], name) or 'clk' for p in sorted(pins) if p not in OUTPUT_PINS)})")
    lines.append("}")
    lines.append("set eco_moves {")
    for port, name, pin, net in moves:
        lines.append(f"  {{{{{name}}} {pin} {{eco_{port}}} {{{net}}}}}")
    for scan_output, second, key, first, cost in breaks:
        lines.append(f"  {{{{{second}}} SI {{eco_{scan_output}}} {{{design.resolve(cells[second][1]['SI'])}}}}}")
    lines.append("}")
    lines.append("set eco_scan_chains {")
    for key, length in chain_lengths.items():
        lines.append(f"  {{{key} {length}}}")
    lines.append("}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.table, "w") as handle:
        handle.write("\n".join(table) + "\n")
    if args.registers:
        synth_names = {register_name(n): n for n, (m, _, _) in synth_cells.items() if re.match(r"^(SDF|DFF)", m)}
        with open(args.registers, "w") as handle:
            for name in flops:
                register = patch_cells[name][2][1]
                handle.write(f"{assigned[name]}\t{synth_names[register]}\n")
    print(f"eco_patch: {len(gates)} patch cells on spares, {len(moves) + len(breaks)} pins moved")


if __name__ == "__main__":
    main()
