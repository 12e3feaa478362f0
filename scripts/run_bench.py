#!/usr/bin/env python3
"""Run the testbench once for each line of tb/runs.txt and judge each run by its last line."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path


def runs(path):
    entries = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            entries.append(line)
    if not entries:
        sys.exit(f"{path}: no runs listed")
    return entries


# The simulator's own closing report follows $finish and is not the bench's.
SIMULATOR_REPORT = re.compile(r"^- (Verilator: |S i m u l a t i o n|\S+: Verilog \$finish)")


def verdict(lines, status):
    if status != 0:
        return f"exit status {status}"
    text = "\n".join(lines)
    for word in ("BENCH FAIL", "%Error", "Assertion failed", "$error"):
        if word in text:
            return f"'{word}' printed"
    last = lines[-1].strip() if lines else ""
    if last != "BENCH PASS":
        return f"last line is '{last}'"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--period-ns", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one run")
    parser.add_argument("--plusargs", default="", help="added to every run, such as +cases=DIR for a copy's case files")
    args = parser.parse_args()

    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    failed = 0
    entries = runs(args.runs)
    for index, plusargs in enumerate(entries):
        command = [args.binary, *plusargs.split(), *args.plusargs.split(), f"+period_ns={args.period_ns}"]
        start = time.monotonic()
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
            output, status = result.stdout + result.stderr, result.returncode
        except subprocess.TimeoutExpired as timeout:
            output, status = (timeout.stdout or b"").decode(errors="replace"), "time-out"
        seconds = time.monotonic() - start
        name = plusargs.lstrip("+").replace(" +", ",").replace("/", "_")
        (logs / f"{index:02d}_{name}.log").write_text(output)
        lines = [line for line in output.splitlines() if line.strip() and not SIMULATOR_REPORT.match(line)]
        problem = verdict(lines, status) if status != "time-out" else "time-out"
        figures = [line for line in lines if line.startswith("FIGURE ")]
        print(f"{'FAIL' if problem else 'PASS'} {plusargs} ({seconds:.1f} s){': ' + problem if problem else ''}")
        for figure in figures:
            print(f"     {figure}")
        failed += bool(problem)
    print(f"{len(entries) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
