#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

EARLY = re.compile(r"RESET early in_ready (\S+) out_valid (\S+) flag_idle (\S+) flag_error (\S+)")
SIGNAL = re.compile(r"RESET signal (\w+) unknown (\d+) first (\d+) ones (\d+) high_from (\d+)")
DONE = re.compile(r"RESET DONE samples (\d+)")
ASSERTION = re.compile(r"assertion failed", re.IGNORECASE)
CONTROL = ("in_ready", "out_valid", "out_status", "out_last", "flag_idle", "flag_error")
RISING = ("in_ready", "flag_idle")
QUIET = ("out_valid", "flag_error")


class CheckError(Exception):
    pass


def rtl_files(design, root):
    if not design.is_file():
        raise CheckError(f"no {design}")
    files = [root / name for name in json.loads(design.read_text())["files"]]
    for path in files:
        if not path.is_file():
            raise CheckError(f"no file {path}")
    return files


# FAULT
# Every assignment of zero to the signal is removed from its file, which
# for a flag leaves its register without reset.
def remove_reset(files, target, folder):
    name, _, signal = target.rpartition(":")
    if not name or not signal:
        raise CheckError(f"fault '{target}' is not FILE:SIGNAL")
    folder.mkdir(parents=True, exist_ok=True)
    pattern = re.compile(rf"^\s*{re.escape(signal)}\s*<=\s*('0|\d*'[bdh]0+|0)\s*;\s*\n", re.M)
    copies = []
    removed = 0
    for path in files:
        copy = folder / path.name
        text = path.read_text()
        if path.as_posix().endswith(name):
            text, removed = pattern.subn("", text)
        copy.write_text(text)
        copies.append(copy)
    if removed == 0:
        raise CheckError(f"no reset of {signal} found in {name}")
    return copies, f"{signal} without reset in {name} ({removed} assignments removed)"


# SIMULATION
def simulate(args, sources, folder, label):
    folder.mkdir(parents=True, exist_ok=True)
    models = Path(args.models)
    files = [models / "primitives.v", models / "sky130_fd_sc_hd.v", Path(args.sram_model), *sources,
             Path(args.bench)]
    for path in files:
        if not Path(path).is_file():
            raise CheckError(f"no file {path}")
    listing = folder / f"{label}.f"
    listing.write_text("-DFUNCTIONAL\n-DUNIT_DELAY=\n" + "".join(f"{path}\n" for path in files))

    command = shlex.split(args.simulator) + ["-f", str(listing), "--top", "reset_xcheck_tb",
                                             f"+reset_edges={args.reset_edges}",
                                             f"+ready_edges={args.ready_edges}", f"+after={args.after}"]
    log = folder / f"{label}.log"
    started = time.monotonic()
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - started
    text = log.read_text()
    early = EARLY.search(text)
    done = DONE.search(text)
    signals = {found[0]: tuple(int(value) for value in found[1:]) for found in SIGNAL.findall(text)}
    # An RTL assertion that fires ends the run with a failed status but lets it finish, so it is judged as a problem.
    assertions = len(ASSERTION.findall(text))
    if (status != 0 and not assertions) or not early or not done or sorted(signals) != sorted(CONTROL):
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckError(f"simulation of {label} did not finish (exit {status}), see {log}\n{tail}")
    early = dict(zip(("in_ready", "out_valid", "flag_idle", "flag_error"), early.groups()))
    return early, signals, assertions, seconds


def judge(args, early, signals):
    problems = []
    for name, value in early.items():
        if value != "0":
            problems.append(f"{name} is {value} just after rst_n falls")
    for name in CONTROL:
        unknown, first, ones, high_from = signals[name]
        if unknown:
            problems.append(f"{name} unknown from cycle {first} ({unknown} samples)")
        if name in RISING and high_from > args.ready_edges:
            problems.append(f"{name} not held high from edge {args.ready_edges} (from edge {high_from})")
        if name in QUIET and ones:
            problems.append(f"{name} is 1 in {ones} samples with idle inputs")
    return problems


def run(args, sources, out, label):
    early, signals, assertions, seconds = simulate(args, sources, out, label)
    problems = judge(args, early, signals)
    if assertions:
        problems.append(f"assertions failed ({assertions} reports printed)")
    rise = "/".join(str(signals[name][3]) for name in RISING)
    for problem in problems:
        print(f"  {label}: {problem}")
    return problems, rise, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--root", default=".")
    parser.add_argument("--netlist", default="")
    parser.add_argument("--models", required=True, help="folder of the cell library's Verilog models")
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--bench", default="scripts/reset_xcheck.sv")
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN", ""))
    parser.add_argument("--reset-edges", type=int, required=True)
    parser.add_argument("--ready-edges", type=int, required=True)
    parser.add_argument("--after", type=int, default=50)
    parser.add_argument("--out", default="build/checks/reset-xcheck")
    parser.add_argument("--fault", help="FILE:SIGNAL, simulate only the RTL with that reset removed")
    parser.add_argument("--self-test", default="", help="FILE:SIGNAL, a fault that must add a failure")
    args = parser.parse_args()

    try:
        if not args.simulator:
            raise CheckError("no simulator command (SIM_RUN)")
        out = Path(args.out)
        files = rtl_files(Path(args.design), Path(args.root))

        # FAULT ONLY
        if args.fault:
            copies, note = remove_reset(files, args.fault, out / "fault")
            problems, rise, seconds = run(args, copies, out, "fault")
            verdict = "FAIL" if problems else "PASS"
            print(f"reset-xcheck: {verdict} on RTL with {note}, {len(problems)} problems, "
                  f"in_ready/flag_idle high from edge {rise}, {seconds:.1f} s")
            return 1 if problems else 0

        # RTL AND NETLIST
        results = {"rtl": run(args, files, out, "rtl")}
        if args.netlist:
            if not Path(args.netlist).is_file():
                raise CheckError(f"no netlist {args.netlist}")
            results["netlist"] = run(args, [Path(args.netlist)], out, "netlist")

        # SELF TEST
        caught = "none run"
        if args.self_test:
            copies, note = remove_reset(files, args.self_test, out / "fault")
            fault_problems, _, _ = run(args, copies, out, "fault")
            added = {problem.split()[0] for problem in fault_problems} - \
                {problem.split()[0] for problem in results["rtl"][0]}
            caught = f"caught ({note})" if added else f"MISSED ({note})"

        failed = [label for label, (problems, _, _) in results.items() if problems]
        verdict = "FAIL" if failed or caught.startswith("MISSED") else "PASS"
        parts = [f"{label} {len(problems)} problems, high from edge {rise} (bound {args.ready_edges}), "
                 f"{seconds:.1f} s" for label, (problems, rise, seconds) in results.items()]
        print(f"reset-xcheck: {verdict} reset {args.reset_edges} edges, {args.after} cycles after release; "
              f"{'; '.join(parts)}; fault {caught}")
        return 0 if verdict == "PASS" else 1
    except CheckError as error:
        print(f"reset-xcheck: ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
