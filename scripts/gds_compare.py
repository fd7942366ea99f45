#!/usr/bin/env python3
"""Compares two GDS files layer by layer, timestamps aside.

Every cell's own shapes are compared per layer and datatype as exact sets (with their counts),
and every cell's instances by cell name and transformation. An instance in one file and not the
other (a via, in a routed block) counts on each layer of its cell. A layer with any difference is
a mask that changes. Usage:

    gds_compare.py OLD.gds NEW.gds [--expect-equal] [--table OUT.rst] [--layer-names LAYERS.lyp]
"""
import argparse
import collections
import re
import sys

import klayout.db as db


def shapes_by_layer(layout, cell):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counts = collections.Counter()
        for shape in cell.shapes(index).each():
            counts[str(shape)] += 1
        if counts:
            layers[(info.layer, info.datatype)] = counts
    return layers


LAYER_CACHE = {}


def cell_layers(layout, cell_name):
    key = (id(layout), cell_name)
    if key not in LAYER_CACHE:
        cell = layout.cell(cell_name)
        LAYER_CACHE[key] = [(layout.get_info(index).layer, layout.get_info(index).datatype)
                            for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty()]
    return LAYER_CACHE[key]


def instances(cell, layout):
    counts = collections.Counter()
    for instance in cell.each_inst():
        counts[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), str(instance.cell_inst))] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--expect-equal", action="store_true")
    parser.add_argument("--table", help="write the layer table as reStructuredText here")
    parser.add_argument("--layer-names", help="layer properties file that names the layers")
    args = parser.parse_args()

    names = {}
    if args.layer_names:
        text = open(args.layer_names).read()
        for match in re.finditer(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)\s*</name>\s*<source>\s*(\d+)/(\d+)@\d+\s*</source>", text):
            names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
        if not names:
            sys.exit(f"gds_compare: no layer names in {args.layer_names}")

    layouts = []
    for path in (args.old, args.new):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    old, new = layouts
    if old.dbu != new.dbu:
        sys.exit(f"gds_compare: database units differ, {old.dbu} and {new.dbu}")

    old_cells = {cell.name: cell for cell in old.each_cell()}
    new_cells = {cell.name: cell for cell in new.each_cell()}
    only_old = sorted(set(old_cells) - set(new_cells))
    only_new = sorted(set(new_cells) - set(old_cells))

    layer_rows = collections.defaultdict(lambda: [0, 0, 0, 0, 0, 0])
    instance_changes = 0
    changed_cells = []
    for name in sorted(set(old_cells) & set(new_cells)):
        old_layers = shapes_by_layer(old, old_cells[name])
        new_layers = shapes_by_layer(new, new_cells[name])
        cell_changed = False
        for layer in set(old_layers) | set(new_layers):
            before = old_layers.get(layer, collections.Counter())
            after = new_layers.get(layer, collections.Counter())
            removed = sum((before - after).values())
            added = sum((after - before).values())
            row = layer_rows[layer]
            row[0] += sum(before.values())
            row[1] += sum(after.values())
            row[2] += removed
            row[3] += added
            cell_changed |= bool(removed or added)
        before = instances(old_cells[name], old)
        after = instances(new_cells[name], new)
        moved = sum((before - after).values()) + sum((after - before).values())
        instance_changes += moved
        if cell_changed or moved:
            changed_cells.append(name)
        # An instance that comes or goes (a via, in a routed block) changes the masks of its cell's layers
        for side, difference, layout in ((4, before - after, old), (5, after - before, new)):
            for (cell_name, _, _), count in difference.items():
                for layer in cell_layers(layout, cell_name):
                    layer_rows[layer][side] += count

    rule = "=========  ================  ==========  ==========  =========  =========  =========  =========  ======="
    lines = [rule,
             "layer      name              shapes old  shapes new  removed    added      cells out  cells in   differs",
             rule]
    differing = []
    for layer in sorted(layer_rows):
        total_old, total_new, removed, added, cells_out, cells_in = layer_rows[layer]
        differs = removed > 0 or added > 0 or cells_out > 0 or cells_in > 0
        if differs:
            differing.append(layer)
        lines.append(f"{layer[0]:>3}/{layer[1]:<5}  {names.get(layer, ''):<16}  {total_old:>10}  {total_new:>10}  "
                     f"{removed:>9}  {added:>9}  {cells_out:>9}  {cells_in:>9}  {'yes' if differs else 'no':<7}")
    lines.append(lines[0])
    print("\n".join(lines))
    print(f"gds_compare: {len(only_old)} cells only in {args.old}, {len(only_new)} only in {args.new}, "
          f"{instance_changes} instances differ, {len(changed_cells)} cells differ ({', '.join(changed_cells[:5])})")
    print(f"gds_compare: {len(differing)} layers differ: {' '.join(f'{l}/{d}' for l, d in differing) or 'none'}")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(f".. Generated by scripts/gds_compare.py from {args.old} and {args.new}\n\n")
            handle.write("\n".join(lines) + "\n")
    if args.expect_equal and (only_old or only_new or instance_changes or differing):
        sys.exit("gds_compare: the files differ")


if __name__ == "__main__":
    main()
