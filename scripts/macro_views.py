#!/usr/bin/env python3
"""Write run-time copies of the SRAM's LEF and Liberty views for the flow and for sign-off."""

import argparse
import os
import re
import sys
from pathlib import Path

ANTENNA = "      ANTENNAGATEAREA 0.06 ;\n"


def lef_with_antenna(text):
    """Add a gate area to every input pin, which the kit's LEF leaves out."""
    lines = text.splitlines(keepends=True)
    result = []
    pin = None
    added = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
            pin = None
        result.append(line)
        if pin is not None and words[:2] == ["DIRECTION", "INPUT"]:
            result.append(ANTENNA)
            added += 1
    if "ANTENNAGATEAREA" in text:
        raise SystemExit("the LEF already has antenna gate areas; the kit's view is not the one expected")
    return "".join(result), added


def liberty_without_slew_limit(text, limit):
    """Drop the pin max_transition lines that equal the given limit."""
    pattern = re.compile(r"^\s*max_transition\s*:\s*([0-9.]+)\s*;\s*\n", re.MULTILINE)
    removed = 0

    def drop(match):
        nonlocal removed
        if abs(float(match.group(1)) - limit) < 1e-9:
            removed += 1
            return ""
        return match.group(0)

    return pattern.sub(drop, text), removed


def liberty_with_input_slew_limit(text, limit):
    """Give every data input pin or bus of the cell the given slew limit, clock pins aside."""
    lines = text.splitlines(keepends=True)
    result = []
    limited = []
    depth = 0
    group = None
    for line in lines:
        stripped = line.strip()
        match = re.match(r"(bus|pin)\s*\(\s*([^)]+?)\s*\)\s*\{", stripped)
        if match and depth == 2:
            group = {"name": match.group(2), "start": len(result), "input": False, "clock": False}
        if group is not None and re.match(r"direction\s*:\s*input\s*;", stripped):
            group["input"] = True
        if group is not None and re.match(r"clock\s*:\s*true\s*;", stripped):
            group["clock"] = True
        if group is not None and re.match(r"max_transition\s*:", stripped):
            continue
        result.append(line)
        depth += line.count("{") - line.count("}")
        if group is not None and depth == 2:
            if group["input"] and not group["clock"]:
                indent = re.match(r"\s*", result[group["start"]]).group(0) + "    "
                result.insert(group["start"] + 1, f"{indent}max_transition : {limit} ;\n")
                limited.append(group["name"])
            group = None
    return "".join(result), limited


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", default="sky130_sram_2kbyte_1rw1r_32x512_8")
    parser.add_argument("--corner", default="TT_1p8V_25C")
    parser.add_argument("--limit", type=float, default=0.04, help="pin slew limit to drop, ns")
    parser.add_argument("--inputs", type=int, default=0, help="input pins expected in the LEF (0: any)")
    parser.add_argument("--out", default="build/kit")
    parser.add_argument("--layout-limit", type=float, help="slew limit on every data input, ns, for the layout's copy")
    parser.add_argument("--layout-out", help="the layout's copy of the Liberty view")
    args = parser.parse_args()

    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("PDK_ROOT is not set")
    macros = Path(root) / "sky130A" / "libs.ref" / "sky130_sram_macros"
    lef_in = macros / "lef" / f"{args.macro}.lef"
    lib_in = macros / "lib" / f"{args.macro}_{args.corner}.lib"

    lef_text, added = lef_with_antenna(lef_in.read_text())
    if added == 0 or (args.inputs and added != args.inputs):
        sys.exit(f"{lef_in}: {added} input pins found")
    lib_text, removed = liberty_without_slew_limit(lib_in.read_text(), args.limit)
    if removed == 0:
        sys.exit(f"{lib_in}: no max_transition of {args.limit} ns found")
    if re.search(r"max_transition\s*:\s*0\.04\b", lib_text):
        sys.exit(f"{lib_in}: a 0.04 ns limit is left")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / lef_in.name).write_text(lef_text)
    (out / lib_in.name).write_text(lib_text)
    print(f"{out / lef_in.name}: antenna gate area on {added} input pins")
    print(f"{out / lib_in.name}: {removed} pin slew limits of {args.limit} ns removed")

    if args.layout_out:
        layout_text, limited = liberty_with_input_slew_limit(lib_text, args.layout_limit)
        expected = {"din0", "addr0", "wmask0", "csb0", "web0", "addr1", "csb1"}
        names = {re.sub(r"\[.*", "", name) for name in limited}
        if names != expected:
            sys.exit(f"{lib_in}: limited {sorted(names)}, expected {sorted(expected)}")
        Path(args.layout_out).write_text(layout_text)
        print(f"{args.layout_out}: slew limit {args.layout_limit} ns on {', '.join(limited)}")


if __name__ == "__main__":
    main()
