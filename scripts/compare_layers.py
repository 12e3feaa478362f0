#!/usr/bin/env python3
"""Compare two GDS files of one block, layer by layer, to show what a metal-only change touched.

The top cell's own shapes are compared per layer, and its instances by cell,
place and orientation. A via cell's instances count on the via cell's layers.
The checks fail when a base layer (any layer the list of metal and via layers
leaves out) or a cell other than a via differs.
"""

import argparse
import sys
from collections import Counter

import klayout.db as kdb

# sky130 GDS numbers of the metal, local interconnect and their contact and via layers, drawing and pins
METAL_LAYERS = {
    (67, 20): "li1", (67, 16): "li1.pin", (67, 44): "mcon",
    (68, 20): "met1", (68, 16): "met1.pin", (68, 44): "via",
    (69, 20): "met2", (69, 16): "met2.pin", (69, 44): "via2",
    (70, 20): "met3", (70, 16): "met3.pin", (70, 44): "via3",
    (71, 20): "met4", (71, 16): "met4.pin", (71, 44): "via4",
    (72, 20): "met5", (72, 16): "met5.pin",
}


def load(path, top_name):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        sys.exit(f"{path}: no cell {top_name}")
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        shapes[key] = Counter(str(shape.polygon if not shape.is_text() else shape.text) for shape in top.shapes(index).each())
    instances = Counter()
    cell_layers = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        name = cell.name
        instances[(name, str(instance.trans), instance.is_regular_array())] += 1
        if name not in cell_layers:
            cell_layers[name] = sorted({(layout.get_info(i).layer, layout.get_info(i).datatype)
                                        for i in layout.layer_indexes() if not cell.bbox_per_layer(i).empty()})
    return shapes, instances, cell_layers


def layer_name(key):
    return METAL_LAYERS.get(key, f"{key[0]}/{key[1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", default="")
    args = parser.parse_args()

    shapes_before, instances_before, cells_before = load(args.before, args.top)
    shapes_after, instances_after, cells_after = load(args.after, args.top)
    cell_layers = {**cells_before, **cells_after}

    changed = Counter()
    for key in sorted(set(shapes_before) | set(shapes_after)):
        before = shapes_before.get(key, Counter())
        after = shapes_after.get(key, Counter())
        removed = sum((before - after).values())
        added = sum((after - before).values())
        if removed or added:
            changed[key] += removed + added
            print(f"{layer_name(key):10} top cell shapes: {removed} removed, {added} added")

    removed = instances_before - instances_after
    added = instances_after - instances_before
    by_cell = Counter()
    for (name, _, _), count in list(removed.items()) + list(added.items()):
        by_cell[name] += count
    failed = []
    for name, count in sorted(by_cell.items()):
        layers = cell_layers.get(name, [])
        print(f"instances of {name}: {count} removed or added, on {', '.join(layer_name(key) for key in layers)}")
        for key in layers:
            changed[key] += count
        if any(key not in METAL_LAYERS for key in layers):
            failed.append(f"instances of {name} differ, with base layers")

    for key in changed:
        if key not in METAL_LAYERS:
            failed.append(f"layer {layer_name(key)} differs")
    print("layers that differ: " + (", ".join(sorted({layer_name(key) for key in changed})) or "none"))
    if failed:
        print("layer compare: FAIL " + "; ".join(failed))
        return 1
    print("layer compare: only metal, contact and via layers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
