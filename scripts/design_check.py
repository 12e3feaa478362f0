#!/usr/bin/env python3
"""Hold design.json to the files it names and to the runs listed beside the testbench."""

import json
import sys
from pathlib import Path


def main():
    design_path, runs_path = sys.argv[1:3]
    design = json.loads(Path(design_path).read_text())
    problems = []
    named = design["files"] + design["bench"]["files"] + [design["spec"], design["model"]]
    named += design["flow"]["sdc"] + [design["flow"]["config"]]
    problems += [f"{name} does not exist" for name in named if name and not Path(name).exists()]
    runs = [line.split("#", 1)[0].strip() for line in Path(runs_path).read_text().splitlines()]
    runs = [line for line in runs if line]
    if runs != design["bench"]["plusargs"]:
        problems.append(f"bench plusargs {design['bench']['plusargs']} differ from {runs_path}: {runs}")
    for problem in problems:
        print(f"{design_path}: {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
