#!/usr/bin/env python3
"""Write the design description of a patched copy of the project.

The copy (RTL, bench, cases and model, patched) lies in a folder under the
build folder, and sign-off runs from the project's root, so every path of the
copy's own description gets the folder in front. The bench reads its cases
from the folder that +cases= names, so every run gets that plusarg too. The
specification, the platform and the flow stay the project's.
"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    copy = Path(args.copy)
    design = json.loads((copy / "design.json").read_text())
    bench = design["bench"]
    cases = copy / "tests" / "cases"
    if "tests/cases" not in bench["data"]:
        sys.exit("the copy's bench reads no tests/cases")
    for paths in (design["files"], design["inc"], bench["files"], bench["inc"], bench["data"]):
        for index, path in enumerate(paths):
            if path.startswith("tb/sky130_sram"):
                continue            # the SRAM model is the kit's, unchanged
            if not (copy / path).exists():
                sys.exit(f"{copy / path} is missing")
            paths[index] = str(copy / path)
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
    design["model"] = str(copy / design["model"])
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
