#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import number, read_settings  # noqa: E402


def bus_name(name):
    return re.sub(r"\[\d+\](?=[^\[]*$)", "", name.split("$")[0])


def read_registers(path):
    registers = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 3:
            raise SystemExit(f"unread register line: {line!r}")
        registers.append((fields[0].replace("\\", ""), float(fields[1]), float(fields[2])))
    if not registers:
        raise SystemExit(f"no registers in {path}")
    return registers


def control_mask(registers, units, bits):
    widths = Counter(bus_name(name) for name, _, _ in registers)
    return np.array([any(fnmatch.fnmatchcase(name, unit) for unit in units) or widths[bus_name(name)] <= bits
                     for name, _, _ in registers])


def within(sites, points, radius):
    return (np.abs(sites[:, None, 0] - points[None, :, 0]) + np.abs(sites[:, None, 1] - points[None, :, 1])) <= radius


def read_rows(path):
    rows = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        x0, y0, x1, y1 = (float(value) for value in line.split())
        rows[round(y0, 3)].append((x0, x1))
    if not rows:
        raise SystemExit(f"no rows in {path}")
    return rows


# Candidate sites are register places whose group footprint lies in the rows.
def candidates(points, grid, rows, width, height):
    bottoms = np.array(sorted(rows))
    pitch = bottoms[1] - bottoms[0] if len(bottoms) > 1 else height

    def in_rows(x, y):
        index = int(np.searchsorted(bottoms, y, side="right")) - 1
        if index < 0 or y >= bottoms[index] + pitch:
            return False
        return any(x0 <= x <= x1 for x0, x1 in rows[bottoms[index]])

    seen = {}
    for x, y in points:
        for left, bottom in ((x, y), (x - width, y), (x, y - height), (x - width, y - height)):
            if all(in_rows(left + dx, bottom + dy) for dx in (0.0, width) for dy in (0.0, height)):
                seen.setdefault((round(left / grid), round(bottom / grid)), (left, bottom))
                break
    return np.array(list(seen.values()))


# Greedy cover: each new group takes the site that covers most registers still uncovered.
def cover(points, sites, radius, covered):
    reach = within(sites, points, radius)
    stranded = ~covered & ~reach.any(axis=0)
    covered = covered | stranded
    chosen = []
    while not covered.all():
        gain = (reach & ~covered[None, :]).sum(axis=1)
        best = int(gain.argmax())
        chosen.append(sites[best])
        covered |= reach[best]
    return chosen, int(stranded.sum())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--rows", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    registers = read_registers(args.registers)
    points = np.array([(x, y) for _, x, y in registers])
    control = control_mask(registers, settings["SPARE_CONTROL_UNITS"].split(), int(settings["SPARE_CONTROL_BITS"]))
    radius_control = number(settings, "SPARE_RADIUS_CONTROL")
    radius_data = number(settings, "SPARE_RADIUS_DATA")
    rows = read_rows(args.rows)
    width = number(settings, "SPARE_ROW_WIDTH")
    height = 3 * (sorted(rows)[1] - sorted(rows)[0])

    control_points = points[control]
    sites = candidates(points, 10.0, rows, width, height)
    control_sites, control_stranded = cover(control_points, sites, radius_control, np.zeros(len(control_points), bool))
    reached = within(np.array(control_sites), points, radius_data).any(axis=0) if control_sites else \
        np.zeros(len(points), bool)
    data_sites, data_stranded = cover(points, sites, radius_data, reached)

    with open(args.out, "w") as out:
        for kind, sites in (("control", control_sites), ("data", data_sites)):
            for x, y in sites:
                out.write(f"{kind} {x:.3f} {y:.3f}\n")
    print(f"spare plan: {len(registers)} registers, {int(control.sum())} of them control; "
          f"{len(control_sites)} control groups within {radius_control:g} um, "
          f"{len(data_sites)} data groups within {radius_data:g} um; out of reach of any site in the rows: "
          f"{control_stranded} control and {data_stranded} other registers")


if __name__ == "__main__":
    main()
