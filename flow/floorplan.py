#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pin_order  # noqa: E402

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
MET2_PITCH, MET2_OFFSET = 0.46, 0.23
MET3_PITCH, MET3_OFFSET = 0.68, 0.34
GRID = 0.005
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
LIBRARY = "sky130_fd_sc_hd__"


# SETTINGS

def read_settings(path):
    """Read the `set NAME value` lines of the flow's settings as strings."""
    text = Path(path).read_text()
    settings = {}
    position = 0
    pattern = re.compile(r"^\s*set\s+(\w+)\s+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            return settings
        start = match.end()
        if text[start] == "{":
            depth, end = 0, start
            while True:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
                end += 1
            value = text[start + 1:end]
            position = end + 1
        else:
            end = start
            while end < len(text) and not text[end].isspace() and text[end] != ";":
                end += 1
            value = text[start:end]
            position = end
        settings[match.group(1)] = value


def number(settings, name):
    return float(settings[name])


def pairs(settings, name):
    words = settings[name].split()
    return dict(zip(words[0::2], words[1::2]))


# AREAS

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def netlist_masters(path):
    masters = Counter()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\(", re.M)
    for match in instance.finditer(Path(path).read_text()):
        if match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            masters[match.group(1)] += 1
    return masters


def scan_master(master, scan_map, sizes):
    match = re.fullmatch(LIBRARY + r"(\w+?)_(\d+)", master)
    if not match or match.group(1) not in scan_map:
        return master
    base = LIBRARY + scan_map[match.group(1)]
    for drive in (match.group(2), "1", "2"):
        if f"{base}_{drive}" in sizes:
            return f"{base}_{drive}"
    raise SystemExit(f"no scan cell for {master}")


def cell_areas(masters, sizes, scan_map):
    cells = macros = 0.0
    for master, count in masters.items():
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        width, height = sizes[scan_master(master, scan_map, sizes)]
        if master == SRAM:
            macros += count * width * height
        else:
            cells += count * width * height
    return cells, macros


def tap_area(row_area, settings, sizes):
    # Taps stand in a checkerboard, one per row every twice the tap distance.
    width, height = sizes[settings["TAP_CELL"]]
    pitch = 2 * number(settings, "TAP_DISTANCE")
    return row_area / (ROW_HEIGHT * pitch) * width * height


# OUTLINE

def snap(value, step, offset=0.0, how=round):
    return how((value - offset) / step) * step + offset


def outline(cells, macros, settings, sizes):
    if settings.get("CORE_SIZE"):
        width, height = (float(value) for value in settings["CORE_SIZE"].split())
        return width, height
    utilization = number(settings, "CORE_UTILIZATION") / 100
    aspect = number(settings, "CORE_ASPECT")
    core = (cells + macros) / utilization
    for _ in range(20):
        core = (cells + macros + tap_area(core - macros, settings, sizes)) / utilization
    width = snap(math.sqrt(core * aspect), SITE_WIDTH)
    height = snap(width / aspect, ROW_HEIGHT)
    return width, height


def place_macros(core, settings, size):
    core_x0, core_y0, core_x1, core_y1 = core
    width, height = size
    pitch = number(settings, "GCELL_PITCH")
    offset = number(settings, "MACRO_TOP_OFFSET")
    gap = number(settings, "MACRO_GAP")

    def top_at_or_below(limit):
        return snap(limit, pitch, offset, math.floor)

    upper_top = top_at_or_below(core_y1 - number(settings, "NORTH_BAND"))
    upper = upper_top - height
    bank_lower = top_at_or_below(upper - number(settings, "BANK_CHANNEL")) - height
    lane_lower = top_at_or_below(upper - number(settings, "LANE_CHANNEL")) - height

    middle = (core_x0 + core_x1) / 2
    bank_gap = number(settings, "BANK_GAP")
    bank_west = snap(middle - bank_gap / 2 - width, SITE_WIDTH, core_x0, math.floor)
    bank_east = snap(middle + bank_gap / 2, SITE_WIDTH, core_x0, math.ceil)
    lane_east = core_x1 - width

    places = {
        "L0": (core_x0, upper), "L1": (core_x0, lane_lower),
        "L2": (lane_east, upper), "L3": (lane_east, lane_lower),
        "B0": (bank_west, upper), "B1": (bank_east, upper),
        "B2": (bank_west, bank_lower), "B3": (bank_east, bank_lower),
    }
    places = {role: (round(x / GRID) * GRID, round(y / GRID) * GRID) for role, (x, y) in places.items()}
    if bank_lower < core_y0 or bank_west - (core_x0 + width) < gap or lane_east - (bank_east + width) < gap:
        raise SystemExit("macros do not fit the core")
    return places


def regions(places, size, settings):
    # Each lane stays in the strip between its SRAM and the bank cluster. The
    # strip runs from the lower banks' bottom to the upper SRAMs' top, and the
    # upper and lower lanes share it evenly.
    width, height = size
    halo = number(settings, "MACRO_HALO")
    middle = (places["B2"][1] + places["L0"][1] + height) / 2
    west = (places["L0"][0] + width + halo, places["B0"][0] - halo)
    east = (places["B1"][0] + width + halo, places["L2"][0] - halo)
    upper = (middle, places["L0"][1] + height)
    lower = (places["B2"][1], middle)
    boxes = {"tile_writer": writer_region(places, size, settings)}
    if int(settings["LANE_REGIONS"]):
        boxes.update({"lane_0": (west[0], upper[0], west[1], upper[1]), "lane_1": (west[0], lower[0], west[1], lower[1]),
                      "lane_2": (east[0], upper[0], east[1], upper[1]), "lane_3": (east[0], lower[0], east[1], lower[1])})
    return boxes


def writer_region(places, size, settings):
    # The tile writer stays under the lower banks, which leaves the bank
    # channel's two horizontal layers to the rotator's read buses.
    width, height = size
    halo = number(settings, "MACRO_HALO")
    depth = number(settings, "WRITER_DEPTH")
    return (places["B2"][0], places["B2"][1] - depth, places["B3"][0] + width, places["B2"][1] - halo)


def channel_blockages(places, size):
    # The gaps beside the macros carry wires only: the bank gaps and the lane
    # channels get soft blockages, so that placement leaves them to routing.
    width, height = size
    boxes = []
    for upper, lower in (("B0", "B1"), ("B2", "B3")):
        boxes.append((places[upper][0] + width, places[upper][1], places[lower][0], places[upper][1] + height))
    for upper, lower in (("L0", "L1"), ("L2", "L3")):
        boxes.append((places[upper][0], places[lower][1] + height, places[upper][0] + width, places[upper][1]))
    return boxes


def west_pins(die, places, size):
    height = size[1]
    lane_channel = (places["L1"][1] + height, places["L0"][1])
    band = (places["L0"][1] + height, die[3])
    south = (die[1], places["L1"][1])

    def track(y):
        return snap(y, MET3_PITCH, MET3_OFFSET)

    pins = {}
    middle = sum(lane_channel) / 2
    for index, name in enumerate(["clk", "scan_en", "rst_n", "test_mode"]):
        step = (index + 1) // 2 * (1 if index % 2 else -1)
        pins[name] = track(middle + 12 * step)
    south_pins = []
    for chain in range(6):
        south_pins += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    step = (south[1] - south[0]) / (len(south_pins) + 1)
    for index, name in enumerate(south_pins):
        pins[name] = track(south[0] + step * (index + 1))
    band_pins = ["scan_in[6]", "scan_out[6]", "scan_in[7]", "scan_out[7]", "flag_idle", "flag_error"]
    step = (band[1] - band[0]) / (len(band_pins) + 1)
    for index, name in enumerate(band_pins):
        pins[name] = track(band[0] + step * (index + 1))
    return pins


def north_pins(die, order):
    die_x0, die_x1 = die[0], die[2]
    third = (die_x1 - die_x0) / 3
    count = sum(1 for _, section, _ in pin_order.revision_a())
    pitch = math.floor(third / count / MET2_PITCH) * MET2_PITCH
    sections = {"west": die_x0, "middle": die_x0 + third, "east": die_x0 + 2 * third}
    per_section = Counter(section for _, section, _ in order)
    spans = {}
    for section, start in sections.items():
        # Revision B's east span has its own length; revision A's span fixes the middle
        pins = count if section == "middle" else per_section.get(section, 0)
        spans[section] = snap(start + (third - (pins - 1) * pitch) / 2, MET2_PITCH, MET2_OFFSET)
    return {name: spans[section] + slot * pitch for name, section, slot in order}, pitch


def compute(settings, netlist, lefs, pins_file):
    sizes = lef_sizes(lefs)
    scan_map = pairs(settings, "SCAN_MAP")
    masters = netlist_masters(netlist)
    cells, macros = cell_areas(masters, sizes, scan_map)
    width, height = outline(cells, macros, settings, sizes)
    margin_x, margin_y = number(settings, "DIE_MARGIN_X"), number(settings, "DIE_MARGIN_Y")
    core = (margin_x, margin_y, margin_x + width, margin_y + height)
    die = (0.0, 0.0, width + 2 * margin_x, height + 2 * margin_y)
    places = place_macros(core, settings, sizes[SRAM])
    north, pitch = north_pins(die, pin_order.read(pins_file))
    return {
        "cells": cells, "macros": macros, "taps": tap_area(width * height - macros, settings, sizes),
        "core": core, "die": die, "places": places, "macro_size": sizes[SRAM],
        "west": west_pins(die, places, sizes[SRAM]), "north": north, "pitch": pitch,
        "orient": pairs(settings, "MACRO_ORIENT"),
        "regions": regions(places, sizes[SRAM], settings),
        "channels": channel_blockages(places, sizes[SRAM]),
    }


def write_tcl(numbers, path):
    core, die = numbers["core"], numbers["die"]
    lines = [
        f"set DIE_AREA {{{' '.join(f'{v:.3f}' for v in die)}}}",
        f"set CORE_AREA {{{' '.join(f'{v:.3f}' for v in core)}}}",
    ]
    for role, (x, y) in sorted(numbers["places"].items()):
        lines.append(f"set MACRO_PLACE({role}) {{{x:.3f} {y:.3f} {numbers['orient'][role]}}}")
    for name, box in sorted(numbers["regions"].items()):
        lines.append(f"set REGION({name}) {{{' '.join(f'{v:.3f}' for v in box)}}}")
    boxes = " ".join("{" + " ".join(f"{v:.3f}" for v in box) + "}" for box in numbers["channels"])
    lines.append(f"set CHANNEL_BLOCKAGES {{{boxes}}}")
    for name, y in numbers["west"].items():
        lines.append(f"set WEST_PIN({name}) {y:.3f}")
    for name, x in numbers["north"].items():
        lines.append(f"set NORTH_PIN({name}) {x:.3f}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    numbers = compute(read_settings(args.settings), args.netlist, args.lef, args.pins)
    write_tcl(numbers, args.out)
    core, die = numbers["core"], numbers["die"]
    area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"cells with scan {numbers['cells']:.0f} um2, taps {numbers['taps']:.0f} um2, macros {numbers['macros']:.0f} um2")
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, die {die[2]:.2f} x {die[3]:.2f} um")
    print(f"utilization {100 * (numbers['cells'] + numbers['taps'] + numbers['macros']) / area:.1f} %, "
          f"north pin pitch {numbers['pitch']:.2f} um")


if __name__ == "__main__":
    main()
