"""Gate area behind each input pin of an SRAM macro, from the kit's SPICE netlist."""

import argparse
import collections
import re
import sys

FET_MODEL = re.compile(r"sky130_fd_pr__(special_)?[np]fet_\w+$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_subckts(path):
    subckts = {}
    current = None
    lines = []
    with open(path) as spice:
        for raw in spice:
            line = raw.rstrip("\n")
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:]
            else:
                lines.append(line)
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            current = {"pins": words[2:], "inputs": set(), "devices": []}
            subckts[words[1]] = current
        elif keyword == ".ends":
            current = None
        elif current is not None and words[0][0] in "Xx":
            nodes = [word for word in words[1:] if "=" not in word]
            params = dict(word.lower().split("=", 1) for word in words[1:] if "=" in word)
            current["devices"].append((words[0], nodes[:-1], nodes[-1], params))
    return subckts


def pin_directions(path, top):
    found = None
    with open(path) as spice:
        inside = False
        for line in spice:
            if line.lower().startswith(".subckt " + top.lower() + " "):
                inside = True
            elif inside and line.startswith("*.PININFO"):
                found = dict(item.rsplit(":", 1) for item in line.split()[1:])
                break
    if found is None:
        fail(f"{path}: no pin directions for {top}")
    return found


def gates_on(subckts, name, net, scale, depth=0):
    """Sum of W*L over transistor gates on a net of a subcircuit, through its instances."""
    if depth > 40:
        fail(f"hierarchy deeper than 40 levels at {name}")
    total = 0.0
    gates = 0
    for instance, nodes, model, params in subckts[name]["devices"]:
        if FET_MODEL.match(model):
            if len(nodes) != 4:
                fail(f"{name}/{instance}: a transistor with {len(nodes)} terminals")
            if nodes[1] == net:
                try:
                    width = float(params["w"]) * scale
                    length = float(params["l"]) * scale
                    count = float(params.get("m", "1"))
                except (KeyError, ValueError):
                    fail(f"{name}/{instance}: no W or L")
                total += width * length * count
                gates += 1
        elif model in subckts:
            pins = subckts[model]["pins"]
            if len(pins) != len(nodes):
                fail(f"{name}/{instance}: {len(nodes)} nodes for {len(pins)} pins of {model}")
            for pin, node in zip(pins, nodes):
                if node == net:
                    area, count = gates_on(subckts, model, pin, scale, depth + 1)
                    total += area
                    gates += count
        else:
            fail(f"{name}/{instance}: no subcircuit {model}")
    return total, gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spice")
    parser.add_argument("--top", default="sky130_sram_2kbyte_1rw1r_32x512_8")
    parser.add_argument("--scale", type=float, default=1.0, help="W and L unit, um")
    parser.add_argument("--lef", help="a LEF whose input pins' ANTENNAGATEAREA must not exceed the gate area found")
    args = parser.parse_args()

    subckts = read_subckts(args.spice)
    if args.top not in subckts:
        fail(f"{args.spice}: no subcircuit {args.top}")
    directions = pin_directions(args.spice, args.top)
    inputs = [pin for pin in subckts[args.top]["pins"] if directions.get(pin) == "I"]
    if not inputs:
        fail(f"{args.top}: no input pins")

    groups = collections.defaultdict(list)
    areas = {}
    for pin in inputs:
        area, gates = gates_on(subckts, args.top, pin, args.scale)
        if gates == 0:
            fail(f"{pin}: no transistor gate found")
        areas[pin] = area
        groups[(re.sub(r"\[\d+\]$", "", pin), round(area, 4), gates)].append(pin)

    print(f"{'Input':<10} {'Pins':>4} {'Gates':>5} {'Gate area um2':>13}")
    for (bus, area, gates), pins in sorted(groups.items()):
        print(f"{bus:<10} {len(pins):>4} {gates:>5} {area:>13.4f}")
    if args.lef:
        check_lef(args.lef, args.top, inputs, areas)


def lef_gate_areas(path, macro):
    areas = {}
    inside = False
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:2] == ["END", macro]:
                inside = False
            elif inside and words[:1] == ["PIN"]:
                pin = words[1]
            elif inside and pin and words[:1] == ["ANTENNAGATEAREA"]:
                areas[pin] = float(words[1])
    return areas


def check_lef(path, macro, inputs, areas):
    given = lef_gate_areas(path, macro)
    missing = [pin for pin in inputs if pin not in given]
    if missing:
        fail(f"{path}: no ANTENNAGATEAREA on {len(missing)} inputs, {missing[:4]}")
    over = [pin for pin in inputs if given[pin] > areas[pin] + 1e-9]
    if over:
        fail(f"{path}: gate area above the netlist's on {len(over)} inputs, {over[:4]}, so antenna ratios read low")
    ratios = sorted(areas[pin] / given[pin] for pin in inputs)
    print(f"{path}: every input's gate area is at or below the netlist's, "
          f"{ratios[0]:.1f} to {ratios[-1]:.1f} times, so antenna ratios read high")


if __name__ == "__main__":
    main()
