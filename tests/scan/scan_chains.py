#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist and writes their lengths for the shift bench."""
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
SCAN_MUX = re.compile(r"^AO22")
PLAIN_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
STATEMENT_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        sys.exit(f"scan_chains: no module {top} in {path}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]

    aliases = {}
    cells = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "assign":
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", statement)
            if not match:
                sys.exit(f"scan_chains: unparsed assign: {statement[:120]}")
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        if word in STATEMENT_WORDS or word.startswith("("):
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|[^\s(]+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            sys.exit(f"scan_chains: unparsed statement: {statement[:120]}")
        master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {pin: net_name(net) for pin, net in PIN.findall(connections)}
        cells.append((master, name, pins))
    return aliases, cells


def resolve(aliases, net):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def buffered_nets(net, aliases, readers):
    """A net and every net that buffers drive from it, such as a port's buffer tree."""
    found = {net}
    front = [net]
    while front:
        for master, name, pin, pins in readers.get(front.pop(), []):
            if BUFFER.match(master) and pin == "A":
                following = resolve(aliases, pins["Y"])
                if following not in found:
                    found.add(following)
                    front.append(following)
    return found


def next_steps(net, end_net, aliases, readers, scan_enable, inversions=0, depth=0):
    """Scan inputs and the chain's end reached from a net, through buffers and inverters."""
    found = []
    if net == end_net:
        found.append(("end", None, inversions))
    for master, name, pin, pins in readers.get(net, []):
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append((name, pins, inversions))
        elif SCAN_MUX.match(master) and pin == "A2" and resolve(aliases, pins.get("A1", "")) in scan_enable:
            # A spare flop that a metal-only change put on a chain: its scan multiplexer takes the
            # chain on A2, selected by the scan enable on A1.
            for flop_master, flop_name, flop_pin, flop_pins in readers.get(resolve(aliases, pins["Y"]), []):
                if PLAIN_FLOP.match(flop_master) and flop_pin == "D":
                    found.append((flop_name, flop_pins, inversions))
        elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and depth < 32:
            step = 1 if INVERTER.match(master) else 0
            found += next_steps(resolve(aliases, pins["Y"]), end_net, aliases, readers, scan_enable,
                                inversions + step, depth + 1)
    return found


def trace(start_port, end_port, aliases, readers, scan_enable):
    net = resolve(aliases, start_port)
    end_net = resolve(aliases, end_port)
    flops = []
    inversions = 0
    while True:
        steps = next_steps(net, end_net, aliases, readers, scan_enable)
        if len(steps) != 1:
            found = ", ".join(name for name, _, _ in steps) or "nothing"
            sys.exit(f"scan_chains: {start_port} after {len(flops)} flops: net {net} leads to {found}")
        name, pins, step_inversions = steps[0]
        inversions += step_inversions
        if name == "end":
            break
        flops.append(name)
        inversions += 1
        net = resolve(aliases, pins["QN"])
        if len(flops) > 1_000_000:
            sys.exit(f"scan_chains: {start_port} does not end")
    return flops, inversions % 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="tfm_engine")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--log", help="placement log with the stitcher's 'scan chain' lines")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    aliases, cells = read_netlist(args.netlist, args.top)
    readers = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin in ("QN", "Q", "Y", "GCLK"):
                continue
            readers.setdefault(resolve(aliases, net), []).append((master, name, pin, pins))

    chains = [(f"scan_in[{index}]", f"scan_out[{index}]") for index in range(args.chains)]
    chains.append(("scan_apb_in", "scan_apb_out"))
    scan_enable = buffered_nets(resolve(aliases, "scan_en"), aliases, readers)
    results = [trace(start, end, aliases, readers, scan_enable) for start, end in chains]

    scan_flops = {name for master, name, pins in cells if SCAN_FLOP.match(master)}
    # A spare flop stays off the chains until a change connects its output
    on_chains = [flop for flops, _ in results for flop in flops]
    other_flops = sorted(set(name for master, name, pins in cells
                             if re.match(r"^DFF", master) and not (name.startswith("spare_") and not pins.get("QN")))
                         - set(on_chains))
    missing = scan_flops - set(on_chains)
    problems = []
    if other_flops:
        problems.append(f"{len(other_flops)} flops without scan, first {other_flops[0]}")
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
    if len(on_chains) != len(set(on_chains)):
        problems.append("a flop stands on two chains")

    if args.log:
        stated = {}
        with open(args.log) as handle:
            for line in handle:
                match = re.match(r"scan chain (\w+): (\d+) flops", line)
                if match:
                    stated[match.group(1)] = int(match.group(2))
        if not stated:
            problems.append(f"no 'scan chain' lines in {args.log}")
        for index, (flops, _) in enumerate(results):
            key = str(index) if index < args.chains else "apb"
            if stated.get(key) != len(flops):
                problems.append(f"chain {key}: {len(flops)} flops traced, {stated.get(key)} in the log")

    for (start, end), (flops, invert) in zip(chains, results):
        print(f"{start} -> {end}: {len(flops)} flops, {'inverting' if invert else 'not inverting'}")
    print(f"{len(set(on_chains) & scan_flops)} of {len(scan_flops)} scan flops on chains, "
          f"{len(set(on_chains) - scan_flops)} spare flops with scan multiplexers")
    for problem in problems:
        print(f"scan_chains: {problem}")
    if problems:
        sys.exit(1)

    core = results[:args.chains]
    with open(args.output, "w") as handle:
        handle.write(f"// Generated by tests/scan/scan_chains.py from {args.netlist}\n")
        handle.write(f"localparam int CHAINS = {args.chains};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(len(f)) for f, _ in core))
        handle.write("localparam bit CHAIN_INVERTS [CHAINS] = '{%s};\n" % ", ".join(str(i) for _, i in core))
        handle.write(f"localparam int APB_LENGTH = {len(results[-1][0])};\n")
        handle.write(f"localparam bit APB_INVERTS = {results[-1][1]};\n")


if __name__ == "__main__":
    main()
