#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import pin_order  # noqa: E402
from floorplan import lef_sizes, number, pairs, read_settings  # noqa: E402

DEF_ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN"}
GRID_DBU = 5
ROW_HEIGHT_DBU = 2720
TAP_ROW_MIN = 14.0
UTILIZATION_SLACK = 3.0  # percentage points that placement may add
ASPECT_TOLERANCE = 0.05
NORTH_PORTS = ("in_", "out_")


class Checks:
    def __init__(self):
        self.failed = 0

    def expect(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


# DEF

def sections(text, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return []
    items = [item.strip() for item in re.split(r";\s*\n", match.group(2)) if item.strip().startswith("-")]
    if len(items) != int(match.group(1)):
        raise SystemExit(f"{name}: read {len(items)} of {match.group(1)} items")
    return items


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = [tuple(int(v) for v in row) for row in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    components = {}
    for item in sections(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?", item, re.S)
        if not match:
            raise SystemExit(f"unread component: {item[:80]}")
        name, master, status, x, y, orient = match.groups()
        components[name] = (master, status, int(x) if x else None, int(y) if y else None, orient)
    pins = {}
    for item in sections(text, "PINS"):
        name = item.split()[1]
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", item)
        box = None
        if layer and place:
            x, y = int(place.group(1)), int(place.group(2))
            x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
            box = (x + x0, y + y0, x + x1, y + y1)
        pins[name] = (use.group(1) if use else "SIGNAL", layer.group(1) if layer else None, box)
    nets = {}
    for item in sections(text, "NETS"):
        name = item.split()[1]
        # Connections come before the first property; wiring points follow it.
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\s\+\s", item, maxsplit=1)[0])
    special_layers = set()
    for item in sections(text, "SPECIALNETS"):
        # Straps and rails only: via stacks also leave patches on met2 and met3.
        special_layers.update(re.findall(
            r"(?:ROUTED|NEW)\s+(\w+)\s+\d+\s+\+\s+SHAPE\s+(?:STRIPE|FOLLOWPIN|RING)\s+\([^)]*\)\s+\(", item))
    routed_layers = set()
    for item in sections(text, "NETS"):
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item))
    blockages = [tuple(int(v) for v in box) for box in re.findall(
        r"PLACEMENT\s+\+\s+SOFT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers, "routed_layers": routed_layers, "blockages": blockages}


def lef_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", macro.group(2), re.S):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    outputs[macro.group(1)].add(pin.group(1))
    return outputs


# CHECKS

def check_outline(design, settings, sizes, checks):
    # Rows are cut around macros, so the core is the box round all rows.
    units = design["units"]
    rows = design["rows"]
    if not rows:
        raise SystemExit("no rows in the DEF")
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[4] for row in rows), max(row[1] for row in rows) + ROW_HEIGHT_DBU)
    width, height = (core[2] - core[0]) / units, (core[3] - core[1]) / units

    aspect = width / height
    target = number(settings, "CORE_ASPECT")
    checks.expect("aspect", abs(aspect - target) <= ASPECT_TOLERANCE * target and width > height,
                  f"core {width:.2f} x {height:.2f} um, width over height {aspect:.3f}, target {target}")

    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    count = 0
    for master, status, x, y, orient in design["components"].values():
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        cell_width, cell_height = sizes[master]
        if "tapvpwrvgnd" in master:
            area["taps"] += cell_width * cell_height
        elif cell_width * cell_height > 10000:
            area["macros"] += cell_width * cell_height
        else:
            area["cells"] += cell_width * cell_height
            count += 1
    utilization = 100 * sum(area.values()) / (width * height)
    target = number(settings, "CORE_UTILIZATION")
    checks.expect("utilization", target - 1.0 <= utilization <= target + UTILIZATION_SLACK,
                  f"{utilization:.1f} % for {count} cells ({area['cells']:.0f} um2), taps {area['taps']:.0f} um2, "
                  f"macros {area['macros']:.0f} um2; target {target} %")
    return core


def check_macros(design, settings, sizes, core, checks):
    units = design["units"]
    orient_plan = pairs(settings, "MACRO_ORIENT")
    boxes = {}
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in sizes or sizes[master][0] * sizes[master][1] < 10000:
            continue
        role = re.search(r"(gen_lane|gen_bank)\\?\[(\d+)", name)
        if not role:
            checks.expect("macro role", False, f"{name} is neither a lane nor a bank SRAM")
            continue
        role = ("L" if role.group(1) == "gen_lane" else "B") + role.group(2)
        width, height = (round(v * units) for v in sizes[master])
        boxes[role] = (x, y, x + width, y + height)
        planned = DEF_ORIENT[orient_plan[role]]
        checks.expect(f"{role} orientation", orient == planned, f"{name} is {orient}, planned {planned}")
        checks.expect(f"{role} fixed", status == "FIXED", f"{status}")
        checks.expect(f"{role} grid", x % GRID_DBU == 0 and y % GRID_DBU == 0, f"at ({x / units}, {y / units})")
        inside = core[0] <= x and core[1] <= y and x + width <= core[2] and y + height <= core[3]
        checks.expect(f"{role} inside core", inside, f"({x / units}, {y / units})")
        # A row piece under 14 um between a macro and the core edge gets no tap.
        edges = [x - core[0], core[2] - x - width, y - core[1], core[3] - y - height]
        slivers = [edge / units for edge in edges if 0 < edge < TAP_ROW_MIN * units]
        checks.expect(f"{role} edge", not slivers, "flush with the core or 14 um clear" if not slivers else f"gaps {slivers}")
    checks.expect("macro count", len(boxes) == len(orient_plan), f"{len(boxes)} of {len(orient_plan)} SRAMs")

    band = number(settings, "NORTH_BAND") * units
    top = max(box[3] for box in boxes.values())
    checks.expect("north band", core[3] - top >= band, f"{(core[3] - top) / units:.2f} um free of macros, "
                  f"least {band / units:.0f}")

    gap = number(settings, "MACRO_GAP") * units
    roles = sorted(boxes)
    narrow = []
    for index, first in enumerate(roles):
        for second in roles[index + 1:]:
            a, b = boxes[first], boxes[second]
            dx = max(b[0] - a[2], a[0] - b[2])
            dy = max(b[1] - a[3], a[1] - b[3])
            if max(dx, dy) < gap:
                narrow.append(f"{first}-{second} {max(dx, dy) / units:.2f}")
    checks.expect("macro channels", not narrow, f"least {gap / units:.0f} um" + (f", narrow: {narrow}" if narrow else ""))

    if int(settings["SOFT_BLOCK_EAST"]):
        die = design["die"]
        east = die[0] + (die[2] - die[0]) / 3 * 2
        covered = any(box[0] <= east + units and box[2] >= core[2] - units and box[1] <= core[3] - band + units
                      and box[3] >= core[3] - units for box in design["blockages"])
        checks.expect("east band blockage", covered, f"{len(design['blockages'])} soft blockages")


def check_pins(design, settings, pins_file, checks):
    units = design["units"]
    die = design["die"]
    north_layer, west_layer = settings["PIN_LAYER_NORTH"], settings["PIN_LAYER_WEST"]
    north, west, wrong = [], [], []
    for name, (use, layer, place) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        if place is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = (place[0] + place[2]) // 2, (place[1] + place[3]) // 2
        if name.startswith(NORTH_PORTS):
            if place[3] != die[3] or layer != north_layer:
                wrong.append(f"{name} at ({x / units}, {y / units}) on {layer}")
            north.append((x, name))
        else:
            if place[0] != die[0] or layer != west_layer:
                wrong.append(f"{name} at ({x / units}, {y / units}) on {layer}")
            west.append((y, name))
    checks.expect("pin sides", not wrong, f"{len(north)} north on {north_layer}, {len(west)} west on {west_layer}"
                  + (f"; wrong: {wrong[:5]}" if wrong else ""))

    planned = pin_order.read(pins_file)
    by_section = defaultdict(list)
    for name, section, slot in planned:
        by_section[section].append((slot, name))
    placed = {name: x for x, name in north}
    third = (die[2] - die[0]) / 3
    bounds = {"west": (die[0], die[0] + third), "middle": (die[0] + third, die[0] + 2 * third),
              "east": (die[0] + 2 * third, die[2])}
    for section, members in by_section.items():
        names = [name for _, name in sorted(members)]
        missing = [name for name in names if name not in placed]
        if missing:
            checks.expect(f"north order, {section}", False, f"missing {missing[:5]}")
            continue
        xs = [placed[name] for name in names]
        low, high = bounds[section]
        checks.expect(f"north order, {section}", xs == sorted(xs) and len(set(xs)) == len(xs),
                      f"{len(names)} pins west to east as {Path(pins_file).name}")
        checks.expect(f"north span, {section}", low <= min(xs) and max(xs) <= high,
                      f"{min(xs) / units:.2f} to {max(xs) / units:.2f} um, third {low / units:.2f} to {high / units:.2f}")
    extra = set(placed) - {name for name, _, _ in planned}
    checks.expect("north pins listed", not extra, f"{len(placed)} placed" + (f", unlisted {sorted(extra)[:5]}" if extra else ""))


def check_layers(design, settings, checks):
    checks.expect("signal layers", settings["SIGNAL_LAYERS"] == "met1-met4", f"routing {settings['SIGNAL_LAYERS']}")
    grid = design["special_layers"]
    checks.expect("grid layers", {"met1", "met4", "met5"} <= grid and grid <= {"met1", "met4", "met5"},
                  f"supply wires on {sorted(grid)}")
    extra = design["routed_layers"] - {"met1", "met2", "met3", "met4", "li1"}
    checks.expect("routed layers", not extra, f"signal wires on {sorted(design['routed_layers']) or 'none yet'}")


def check_scan(design, settings, lefs, checks):
    outputs = lef_outputs(lefs)
    components = design["components"]
    driver = {}
    pin_net = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                if not pin.startswith("scan_out") and pin in design["pins"]:
                    driver.setdefault(net, ("PIN", pin))
            elif instance in components and pin in outputs[components[instance][0]]:
                driver[net] = (instance, pin)
    scan_flops = {name for name, (master, *_) in components.items() if re.search(r"__(sdf|sedf)", master)}

    chains = int(settings["SCAN_CHAINS"])
    not_last = settings["SCAN_NOT_LAST"].strip()
    seen = set()
    lengths = []
    problems = []
    for chain in range(chains):
        net = pin_net.get(("PIN", f"scan_out[{chain}]"))
        length = 0
        last = None
        steps = 0
        while net is not None and steps < len(components) + 10:
            steps += 1
            source = driver.get(net)
            if source is None:
                problems.append(f"chain {chain}: net {net} has no driver")
                break
            instance, pin = source
            if instance == "PIN":
                if pin != f"scan_in[{chain}]":
                    problems.append(f"chain {chain} starts at {pin}")
                break
            if instance in scan_flops:
                if last is None:
                    last = instance
                if instance in seen:
                    problems.append(f"{instance} twice")
                    break
                seen.add(instance)
                length += 1
                net = pin_net.get((instance, "SCD"))
            else:
                net = pin_net.get((instance, "A"))
        if last is None:
            problems.append(f"chain {chain} has no flop")
        elif fnmatch.fnmatchcase(last.replace("\\", ""), not_last):
            problems.append(f"chain {chain} ends on {last}")
        lengths.append(length)
    unchained = len(scan_flops - seen)
    checks.expect("scan chains", not problems and unchained == 0 and len(lengths) == chains,
                  f"{chains} chains of {min(lengths)} to {max(lengths)} flops, {unchained} flops outside"
                  + (f"; {problems[:4]}" if problems else ""))
    checks.expect("scan balance", max(lengths) - min(lengths) <= 1, f"lengths {lengths}")

    enable = pin_net.get(("PIN", settings["SCAN_ENABLE"]))
    direct = [i for i, p in design["nets"].get(enable, []) if p == "SCE" and i in scan_flops]
    checks.expect("scan enable tree", enable is not None and not direct,
                  f"{len(design['nets'].get(enable, []))} loads on the port net, {len(direct)} of them flops")


def read_used(path):
    """Spares that a metal-only change took, and the tie loads it added, from the change's spare list."""
    used, tie_loads = set(), set()
    if path is None:
        return used, tie_loads
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "tie" and len(fields) == 3:
            tie_loads.add((fields[1], tuple(fields[2].rsplit("/", 1))))
        elif len(fields) == 4:
            used.add(fields[0])
        else:
            raise SystemExit(f"{path}: unread line '{line}'")
    if not used:
        raise SystemExit(f"{path}: no spare listed")
    return used, tie_loads


def check_spares(design, settings, sizes, lefs, checks, used_file=None):
    used, tie_loads = read_used(used_file)
    units = design["units"]
    components = design["components"]
    prefix = settings["SPARE_PREFIX"]
    pattern = re.compile(rf"^{re.escape(prefix)}_(\d+)_(.+)$")
    groups = defaultdict(list)
    function_cells = 0
    registers = []
    for name, (master, status, x, y, orient) in components.items():
        if x is None:
            raise SystemExit(f"{name} is not placed")
        width, height = sizes[master]
        if width * height > 10000 or "tapvpwrvgnd" in master or re.search(r"__(fill|decap|fakediode)", master):
            continue
        match = pattern.match(name)
        if match:
            groups[int(match.group(1))].append((name, master, x, y, width, height))
            continue
        function_cells += 1
        if re.search(r"__s?e?df", master):
            registers.append((name, x / units + width / 2, y / units + height / 2))

    spare_cells = sum(len(cells) for cells in groups.values())
    names = {name for cells in groups.values() for name, *_ in cells}
    if used:
        missing = sorted(used - names)
        checks.expect("spares used", not missing,
                      f"{len(used)} spares taken by the change" + (f"; not in the layout: {missing[:4]}" if missing else ""))
    share = 100.0 * spare_cells / max(function_cells, 1)
    limit = number(settings, "SPARE_SHARE")
    checks.expect("spare share", groups and share <= limit,
                  f"{spare_cells} spare cells in {len(groups)} groups, {share:.2f} % of {function_cells} "
                  f"function cells, at most {limit:g} %")
    if not groups or not registers:
        checks.expect("spare reach", False, f"{len(groups)} groups, {len(registers)} registers")
        return

    centres = []
    spans = []
    for cells in groups.values():
        x0 = min(x / units for _, _, x, _, _, _ in cells)
        y0 = min(y / units for _, _, _, y, _, _ in cells)
        x1 = max(x / units + width for _, _, x, _, width, _ in cells)
        y1 = max(y / units + height for _, _, _, y, _, height in cells)
        centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
        spans.append(max(x1 - x0, y1 - y0))
    goal = number(settings, "SPARE_GOAL")
    farthest = (0.0, "")
    beyond = 0
    for name, x, y in registers:
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        if distance > goal:
            beyond += 1
        if distance > farthest[0]:
            farthest = (distance, name)
    checks.expect("spare reach", beyond == 0,
                  f"{len(registers)} registers, farthest {farthest[0]:.1f} um from a group centre "
                  f"({farthest[1]}), {beyond} beyond {goal:g} um; widest group {max(spans):.1f} um")

    # Every spare gate input sits on its group's tie net, and no spare output drives anything.
    outputs = lef_outputs(lefs)
    pins_of = defaultdict(list)
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            if instance.startswith(prefix + "_"):
                pins_of[instance].append((pin, net))
    wrong = []
    for index, cells in groups.items():
        tie_net = f"{prefix}_{index}_tie_lo"
        members = {name for name, *_ in cells}
        for name, master, *_ in cells:
            if name in used:
                continue            # a taken spare is function logic now
            for pin, net in pins_of.get(name, []):
                if pin in outputs[master]:
                    if not (name.endswith("_tie") and net == tie_net):
                        wrong.append(f"{name}/{pin} drives {net}")
                elif net != tie_net:
                    wrong.append(f"{name}/{pin} on {net}")
        loads = [(instance, pin) for instance, pin in design["nets"].get(tie_net, [])]
        strangers = [instance for instance, pin in loads
                     if instance not in members and (tie_net, (instance, pin)) not in tie_loads]
        missing_ties = [load for net, load in tie_loads if net == tie_net and tuple(load) not in loads]
        if missing_ties:
            wrong.append(f"{tie_net} misses the change's load {missing_ties[0]}")
        if strangers:
            wrong.append(f"{tie_net} reaches {strangers[:3]}")
    checks.expect("spare ties", not wrong, "gate inputs on their group's tie net, outputs open"
                  + (f"; {wrong[:4]}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--no-scan", action="store_true", help="the chains are not stitched yet")
    parser.add_argument("--spares-only", action="store_true", help="only the spare cells, on any later layout")
    parser.add_argument("--used", help="spare list of a metal-only change: the spares it took and the tie loads it added")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = lef_sizes(args.lef)
    design = read_def(args.def_file)
    checks = Checks()
    if args.spares_only:
        check_spares(design, settings, sizes, args.lef, checks, args.used)
        print(f"spare check: {checks.failed} failed" if checks.failed else "spare check: all passed")
        sys.exit(1 if checks.failed else 0)
    core = check_outline(design, settings, sizes, checks)
    check_macros(design, settings, sizes, core, checks)
    check_pins(design, settings, args.pins, checks)
    check_layers(design, settings, checks)
    if not args.no_scan:
        check_scan(design, settings, args.lef, checks)
    check_spares(design, settings, sizes, args.lef, checks)
    if checks.failed:
        print(f"floorplan check: {checks.failed} failed")
        sys.exit(1)
    print("floorplan check: all passed")


if __name__ == "__main__":
    main()
