#!/usr/bin/env python3
"""Placed boxes of the central file and the top-row slots in a DEF, in um.

A unit is the set of cells whose names synthesis kept under the unit's instance
(its registers and clock gates). The full box can be stretched by a few strays,
so the box of the middle 80% in each direction and the centroid are given too.
"""

import argparse
import re
import sys

UNITS = [
    ("central file", r"u_crf\."),
    ("slot 0", r"g_top\\?\[0\\?\]\.u_fu\."),
    ("slot 1", r"g_top\\?\[1\\?\]\.u_fu\."),
    ("slot 2", r"g_top\\?\[2\\?\]\.u_fu\."),
    ("slot 3", r"g_top\\?\[3\\?\]\.u_fu\."),
]
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    units, die, cells = 1000.0, None, []
    in_components = False
    pending = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            pending = line if line.lstrip().startswith("-") else pending + line
            if pending.rstrip().endswith(";"):
                match = PLACED.match(pending.replace("\n", " "))
                if match:
                    cells.append((match[1], float(match[3]) / units, float(match[4]) / units))
                pending = ""
    if die is None or not cells:
        sys.exit(f"unit_box: no die area or no placed cells in {path}")
    return die, cells


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--level", default="", help="name printed in the first column")
    args = parser.parse_args()

    die, cells = read_def(args.def_file)
    print(f"# {args.def_file}: die {die[0]:.1f} x {die[1]:.1f} um, {len(cells)} placed cells")
    print("level\tunit\tcells\tbox x0 y0 x1 y1\tmiddle 80% x0 y0 x1 y1\tcentroid x y")
    for label, pattern in UNITS:
        expression = re.compile(pattern)
        members = [(x, y) for name, x, y in cells if expression.match(name)]
        if not members:
            sys.exit(f"unit_box: no placed cells of the {label} ({pattern})")
        xs = [x for x, _ in members]
        ys = [y for _, y in members]
        full = (min(xs), min(ys), max(xs), max(ys))
        middle = (quantile(xs, 0.1), quantile(ys, 0.1), quantile(xs, 0.9), quantile(ys, 0.9))
        centroid = (sum(xs) / len(xs), sum(ys) / len(ys))
        print(f"{args.level}\t{label}\t{len(members)}\t" + " ".join(f"{v:.1f}" for v in full) + "\t"
              + " ".join(f"{v:.1f}" for v in middle) + "\t" + " ".join(f"{v:.1f}" for v in centroid))


if __name__ == "__main__":
    main()
