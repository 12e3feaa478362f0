#!/usr/bin/env python3
"""Hold the wide-bus input and output delays of each mode's SDC to a budget, as the design reads them."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_suffix(".tcl")
DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+(.*)$")


def ports_of(text):
    names = re.findall(r"\[get_ports\s+\{([^}]*)\}\]", text) + re.findall(r"\[get_ports\s+([^\s\]{}]+)\]", text)
    result = []
    for group in names:
        result += group.split()
    return [name.strip("{}") for name in result]


def check_mode(mode, sdc, args):
    out = Path(args.out) / f"{mode}.sdc"
    log = Path(args.out) / f"{mode}.log"
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen", CHECK_LEFS=" ".join(args.lef),
                       CHECK_LIBS=" ".join(args.lib), CHECK_DEF=args.def_file, CHECK_SDC=sdc, CHECK_OUT=str(out))
    with open(log, "w") as output:
        status = subprocess.run([args.timer, "-exit", "-no_splash", "-threads", "1", str(SCRIPT)],
                                stdout=output, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout).returncode
    problems = []
    if status != 0 or not out.is_file():
        return [f"{mode}: the session ended with {status}, see {log}"], 0
    counts = re.findall(r"^PORTS (\d+)$", log.read_text(), re.M)
    if len(counts) != 1 or int(counts[0]) == 0:
        return [f"{mode}: no count of wide-bus ports in {log}"], 0

    worst = {}
    for line in out.read_text().splitlines():
        match = DELAY.match(line.strip())
        if not match:
            continue
        kind, value, rest = match.group(1), float(match.group(2)), match.group(3)
        bound = "min" if "-min" in rest.split() else "max" if "-max" in rest.split() else "both"
        for port in ports_of(rest):
            if not re.match(r"(in|out)_", port):
                continue
            for side in ("min", "max") if bound == "both" else (bound,):
                worst.setdefault((kind, side, port), []).append(value)

    ports = int(counts[0])
    for kind in ("input", "output"):
        named = {port for (k, side, port) in worst if k == kind}
        if not named:
            problems.append(f"{mode}: no {kind} delay on any wide-bus port")
        for port in sorted(named):
            highest = max(worst.get((kind, "max", port), [float("-inf")]))
            lowest = min(worst.get((kind, "min", port), [float("inf")]))
            if highest < args.budget:
                problems.append(f"{mode}: {kind} delay of {port} is {highest} ns, under {args.budget} ns")
            if lowest > args.minimum:
                problems.append(f"{mode}: {kind} minimum delay of {port} is {lowest} ns, over {args.minimum} ns")
    inputs = {port for (k, side, port) in worst if k == "input"}
    outputs = {port for (k, side, port) in worst if k == "output"}
    if len(inputs) + len(outputs) != ports:
        problems.append(f"{mode}: {len(inputs)} inputs and {len(outputs)} outputs carry delays, of {ports} wide-bus ports")
    print(f"{mode}: {len(inputs)} inputs and {len(outputs)} outputs, {len(problems)} problems")
    return problems, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--mode", nargs=2, action="append", metavar=("NAME", "SDC"), required=True)
    parser.add_argument("--budget", type=float, required=True, help="least -max delay, ns")
    parser.add_argument("--minimum", type=float, default=0.0, help="largest -min delay, ns")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    Path(args.out).mkdir(parents=True, exist_ok=True)
    problems = []
    for mode, sdc in args.mode:
        if not Path(sdc).is_file():
            problems.append(f"{mode}: {sdc} is missing")
            continue
        found, _ = check_mode(mode, sdc, args)
        problems += found
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if problems:
        print(f"port budget check: {len(problems)} problems")
        sys.exit(1)
    print(f"port budget check: passed, every wide-bus delay at least {args.budget} ns")


if __name__ == "__main__":
    main()
