#!/usr/bin/env python3
"""Count the cells of a flat netlist by unit, with their area from Liberty."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def areas(libraries):
    found = {}
    for library in libraries:
        name = None
        for line in Path(library).read_text().splitlines():
            cell = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if cell:
                name = cell.group(1)
                continue
            area = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if area and name and name not in found:
                found[name] = float(area.group(1))
    if not found:
        sys.exit("no cell areas found in the Liberty files")
    return found


def unit_of(instance):
    parts = instance.lstrip("\\").split(".")[:-1]
    if not parts:
        return "top"
    if parts[0].endswith("]") and len(parts) > 1:
        return ".".join(parts[:2])
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], help="cells counted as macros")
    parser.add_argument("--flop", default=r"__(s?e?df|dl[xr])", help="pattern of register cells")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    module = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"{args.netlist}: module {args.top} not found")
    if re.search(r"\bmodule\b", module.group(1)):
        sys.exit(f"{args.netlist}: {args.top} is not flat")
    library = areas(args.lib)

    count = defaultdict(int)
    flops = defaultdict(int)
    area = defaultdict(float)
    macros = defaultdict(int)
    unknown = set()
    for cell, instance in INSTANCE.findall(module.group(1)):
        if cell in KEYWORDS:
            continue
        if cell not in library:
            unknown.add(cell)
            continue
        if cell in args.macro:
            macros[unit_of(instance)] += 1
            continue
        unit = unit_of(instance)
        count[unit] += 1
        area[unit] += library[cell]
        flops[unit] += bool(re.search(args.flop, cell))
    if unknown:
        sys.exit(f"{args.netlist}: cells without Liberty: {' '.join(sorted(unknown))}")
    if not count:
        sys.exit(f"{args.netlist}: no cells found")

    width = max(len(unit) for unit in count) + 2
    print(f"{'unit':<{width}}{'cells':>8}{'flops':>8}{'area um2':>12}{'macros':>8}")
    for unit in sorted(count):
        print(f"{unit:<{width}}{count[unit]:>8}{flops[unit]:>8}{area[unit]:>12.1f}{macros.get(unit, 0):>8}")
    print(f"{'total':<{width}}{sum(count.values()):>8}{sum(flops.values()):>8}"
          f"{sum(area.values()):>12.1f}{sum(macros.values()):>8}")


if __name__ == "__main__":
    main()
