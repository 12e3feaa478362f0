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
    parser.add_argument("--golden", help="a netlist to compare with in place of the RTL, register by register")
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

    # A netlist of the same registers is compared strictly. Copies of a clock gate
    # that the layout makes are allowed in place of the one gate they copy.
    if args.golden:
        golden = without_ports(Path(args.golden).read_text(), args.remove_port, args.top)
        (inputs / "golden.v").write_text(golden)
        lines = [
            "input_paths:",
            "  - ['in/golden.v', 'in/reference.v.boxes']",
            "  - ['in/netlist.v', 'in/reference.v.boxes']",
        ]
        mode = ["registers: paired", "cloned_gates: allow"]
        cells = []
    else:
        lines = [
            "input_paths:",
            "  - ['in/reference.v', 'in/reference.v.boxes']",
            "  - ['in/netlist.v', 'in/reference.v.boxes']",
        ]
        mode = ["mode: replace", f"golden_x: {golden_x}", "hints: ['in/stages']"]
        cells = ["coarse_cells: true"]

    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    constants = ", ".join(f"{port}: {value}" for port, value in held.items())
    libraries = ", ".join(f"'{Path(lib).resolve()}'" for lib in args.lib)
    lines += [
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libraries}]",
        *mode,
        *cells,
        f"clock: [{', '.join(args.clock)}]",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"{folder / 'job.yaml'}: {args.top}, {len(args.remove_port)} ports removed, {len(held)} inputs held")


if __name__ == "__main__":
    main()
