#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import lef_sizes  # noqa: E402

# Unit name, fill colour
GROUPS = [
    (r"^spare_", "spare cells", 0xff00ff),
    (r"gen_lane\\?\[0", "lane 0", 0x1f77b4),
    (r"gen_lane\\?\[1", "lane 1", 0x2ca02c),
    (r"gen_lane\\?\[2", "lane 2", 0x9467bd),
    (r"gen_lane\\?\[3", "lane 3", 0x17becf),
    (r"u_ingress", "ingress", 0xff7f0e),
    (r"u_tile_writer", "tile writer", 0x8c564b),
    (r"u_rotator", "rotator", 0xd62728),
    (r"u_band_placer", "band placer", 0xe377c2),
    (r"scan_", "scan", 0xbcbd22),
    (r"^eco_|^output\d|^input\d", "ports and ECO", 0x000000),
    (r"", "top level", 0x7f7f7f),
]
TEXT_SIZE = 32              # um
TEXT_WIDTH = 26000          # dbu a character takes at that size
LEGEND_DROP = 110000        # dbu from the die's south edge to the legend row
ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def read_def(path):
    text = Path(path).read_text()
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = re.findall(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section)
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for block in section.group(1).split(";\n"):
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            if place and "USE POWER" not in block and "USE GROUND" not in block:
                pins.append((int(place.group(1)), int(place.group(2))))
    blockages = [[int(v) for v in box] for box in
                 re.findall(r"PLACEMENT\s+\+\s+SOFT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
    return die, components, pins, blockages


def read_routes(path, names):
    """Centre lines of the routed wires of the named nets, as (x0, y0, x1, y1) in dbu."""
    text = Path(path).read_text()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    lines = []
    for block in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", block)
        if not match or match.group(1) not in names:
            continue
        for segment in re.split(r"\+\s+ROUTED|\bNEW\b", block)[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            lines += [(*a, *b) for a, b in zip(points, points[1:])]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--congestion", help="global route congestion report to overlay")
    parser.add_argument("--change", nargs=2, metavar=("SPARES", "NETS"),
                        help="a metal-only change's list of taken spares and of touched nets, to mark")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, components, pins, blockages = read_def(args.def_file)
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tile_engine")
    layers = {}
    for index, (_, name, _) in enumerate(GROUPS):
        layers[name] = layout.layer(index + 1, 0, name)
    outline = layout.layer(100, 0, "outline")
    macro_layer = layout.layer(101, 0, "macro")
    pin_layer = layout.layer(102, 0, "pin")
    block_layer = layout.layer(103, 0, "soft blockage")
    label_layer = layout.layer(104, 0, "label")
    congestion_layer = layout.layer(105, 0, "congestion")
    change_layer = layout.layer(106, 0, "spares taken by the change")
    wire_layer = layout.layer(107, 0, "nets the change rerouted")

    top.shapes(outline).insert(kdb.Box(*die))
    for box in blockages:
        top.shapes(block_layer).insert(kdb.Box(*box))
    for name, master, x, y, orient in components:
        if master not in sizes or "tapvpwrvgnd" in master or "fill" in master or "decap" in master:
            continue
        width, height = (round(v * 1000) for v in sizes[master])
        if "90" in ORIENTS[orient]:
            width, height = height, width
        box = kdb.Box(int(x), int(y), int(x) + width, int(y) + height)
        if width > 100000:
            top.shapes(macro_layer).insert(box)
            role = re.search(r"(gen_lane|gen_bank)\\?\[(\d)", name)
            label = ("L" if role.group(1) == "gen_lane" else "B") + role.group(2) + " " + ORIENTS[orient]
            top.shapes(label_layer).insert(kdb.Text(label, kdb.Trans(box.center())))
            continue
        group = next(group for pattern, group, _ in GROUPS if re.search(pattern, name))
        top.shapes(layers[group]).insert(box)
    if args.congestion:
        box = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)")
        for line in Path(args.congestion).read_text().splitlines():
            match = box.match(line)
            if match:
                x0, y0, x1, y1 = (round(float(v) * 1000) for v in match.groups())
                top.shapes(congestion_layer).insert(kdb.Box(x0, y0, x1, y1))
    if args.change:
        taken = {line.split()[0] for line in Path(args.change[0]).read_text().splitlines()
                 if line.split() and line.split()[0] != "tie"}
        for name, master, x, y, orient in components:
            if name in taken:
                top.shapes(change_layer).insert(kdb.Box(int(x) - 12000, int(y) - 12000, int(x) + 12000, int(y) + 12000))
        nets = {line.split()[0] for line in Path(args.change[1]).read_text().splitlines() if line.strip()}
        for x0, y0, x1, y1 in read_routes(args.def_file, nets):
            top.shapes(wire_layer).insert(kdb.Box(min(x0, x1) - 2500, min(y0, y1) - 2500, max(x0, x1) + 2500, max(y0, y1) + 2500))
    # LEGEND
    # Rows under the die, each entry as wide as its label at the picture's text size
    legend_x, legend_y = die[0], die[1] - LEGEND_DROP
    legend = [(layers[group], group) for _, group, _ in GROUPS] + \
        [(change_layer, "spares taken by the change"), (wire_layer, "nets the change rerouted")]
    for layer, group in legend:
        if top.shapes(layer).is_empty():
            continue
        if legend_x + 60000 + len(group) * TEXT_WIDTH > die[2]:
            legend_x, legend_y = die[0], legend_y - LEGEND_DROP + 40000
        top.shapes(layer).insert(kdb.Box(legend_x, legend_y, legend_x + 40000, legend_y + 40000))
        top.shapes(label_layer).insert(kdb.Text(group, kdb.Trans(legend_x + 60000, legend_y)))
        legend_x += 60000 + len(group) * TEXT_WIDTH + 60000
    for x, y in pins:
        top.shapes(pin_layer).insert(kdb.Box(x - 6000, y - 6000, x + 6000, y + 6000))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "3")
    view.set_config("default-text-size", str(TEXT_SIZE))
    index = view.show_layout(layout, False)
    view.max_hier()
    colours = {name: colour for _, name, colour in GROUPS}
    colours.update({"outline": 0x000000, "macro": 0xbbbbbb, "pin": 0x000000, "soft blockage": 0xff0000,
                    "label": 0x000000, "congestion": 0xff0000, "spares taken by the change": 0x00b000,
                    "nets the change rerouted": 0xff8000})
    view.clear_layers()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        props = klay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.name = info.name
        props.fill_color = colours[info.name]
        props.frame_color = colours[info.name]
        props.dither_pattern = {"outline": 1, "soft blockage": 5, "macro": 0}.get(info.name, 0)
        props.width = {"outline": 2, "macro": 2, "spare cells": 3, "spares taken by the change": 3}.get(info.name, 0)
        view.insert_layer(view.end_layers(), props)
    bottom = legend_y - 40000
    view.zoom_box(kdb.DBox(die[0] / 1000 - 40, bottom / 1000, die[2] / 1000 + 40, die[3] / 1000 + 40))
    height = int(args.width * (die[3] - bottom + 40000) / (die[2] - die[0] + 80000))
    view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()
