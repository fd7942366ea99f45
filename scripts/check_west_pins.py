#!/usr/bin/env python3
"""West-edge pin order of the layout against the committed order for the capture block."""
import argparse
import sys


def read_order(path):
    names = []
    with open(path) as lines:
        for line in lines:
            line = line.strip()
            if line and not line.startswith("#"):
                names.append(line)
    return names


def read_view(path):
    pins = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            try:
                name, layer, y, width = fields
                pins.append((name, layer, float(y), float(width)))
            except ValueError:
                raise ValueError(f"{path}:{number}: expected pin, layer, y and width: {line.rstrip()}")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="pin order written from the final layout")
    parser.add_argument("order", help="committed pin order, one name a line, south to north")
    args = parser.parse_args()

    try:
        order = read_order(args.order)
        pins = read_view(args.view)
    except (OSError, ValueError) as error:
        print(f"west pins: {error}")
        return 1

    faults = []
    if not order:
        faults.append(f"{args.order} names no pin")
    if not pins:
        faults.append(f"{args.view} holds no pin")
    for name in sorted({name for name in order if order.count(name) > 1}):
        faults.append(f"{name} stands {order.count(name)} times in {args.order}")
    names = [pin[0] for pin in pins]
    for name in sorted(set(order) - set(names)):
        faults.append(f"{name} is not on the west edge of the layout")
    for name in sorted(set(names) - set(order)):
        faults.append(f"{name} is on the west edge but not in {args.order}")
    if not faults:
        for index, (placed, committed) in enumerate(zip(names, order)):
            if placed != committed:
                faults.append(f"position {index} from the south holds {placed}, where {args.order} has {committed}")
                break

    if faults:
        for fault in faults:
            print(f"west pins: {fault}")
        print(f"west pins: FAIL, {args.view} disagrees with {args.order}")
        return 1

    layers = sorted({pin[1] for pin in pins})
    steps = [round(upper[2] - lower[2], 3) for lower, upper in zip(pins, pins[1:])]
    widths = sorted({pin[3] for pin in pins})
    print(f"west pins: {len(pins)} pins on {', '.join(layers)}, {pins[0][2]:.3f} to {pins[-1][2]:.3f} um, "
          f"pitch {min(steps):.3f} to {max(steps):.3f} um, width {', '.join(f'{w:.3f}' for w in widths)} um")
    print(f"west pins: PASS, the layout's order is that of {args.order}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
