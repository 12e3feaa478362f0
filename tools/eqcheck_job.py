#!/usr/bin/env python3
"""Lay out an equivalence job: copies of the netlist and hints below the working folder, and the job file."""

import argparse
import re
import shutil
import sys
from pathlib import Path


def without_ports(text, ports, top):
    """Turn output ports into plain wires, so that the netlist has the reference's ports."""
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not module:
        sys.exit(f"module {top} not found in the netlist")
    names = [name.strip() for name in module.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"port {port} not found in module {top}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port}")
    header = f"module {top}(" + ", ".join(names) + ");"
    return text[:module.start()] + header + text[module.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget, s")
    parser.add_argument("--reset", action="append", default=[], help="PORT=VALUE held from power-up")
    parser.add_argument("--reset-cycles", type=int, default=0, help="clock ticks the reset is held")
    args = parser.parse_args()

    folder = Path(args.folder).resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    reference = inputs / "reference.v"
    if not reference.is_file() or not Path(str(reference) + ".boxes").is_file():
        sys.exit(f"{reference} or its boxes file is missing")

    netlist = inputs / "netlist.v"
    netlist.write_text(without_ports(Path(args.netlist).read_text(), args.remove_port, args.top))
    stages = inputs / "stages"
    if stages.exists():
        shutil.rmtree(stages)
    shutil.copytree(args.stages, stages)

    # An x, undriven net or full_case in the RTL lets the netlist take either value there.
    findings = inputs / "findings.txt"
    if not findings.is_file():
        sys.exit(f"{findings} is missing")
    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
    if "stop" in kinds:
        sys.exit(f"{findings}: the reference was refused")
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    constants = ", ".join(f"{port}: {value}" for port, value in held.items())
    libraries = ", ".join(f"'{Path(lib).resolve()}'" for lib in args.lib)
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: [{', '.join(args.clock)}]",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    # Copies of a clock gate can power up unlike each other, which the reference cannot;
    # both designs are then compared from the end of a reset.
    if args.reset:
        if args.reset_cycles < 1:
            sys.exit("a reset needs --reset-cycles of 1 or more")
        resets = ", ".join(f"{port}: {int(value)}" for port, value in (item.split("=") for item in args.reset))
        lines.append(f"reset: {{{resets}}}")
        lines.append(f"reset_cycles: {args.reset_cycles}")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"{folder / 'job.yaml'}: {args.top}, {len(args.remove_port)} ports removed, {len(held)} inputs held")


if __name__ == "__main__":
    main()
