#!/usr/bin/env python3
"""Table of the bypass loop's paths from the JSON reports that loop_paths.tcl writes."""

import argparse
import json
import re
import sys
from pathlib import Path

SLOTS = range(4)


def read_checks(path):
    if not path.is_file():
        sys.exit(f"loop_paths.py: {path} is missing")
    checks = json.loads(path.read_text()).get("checks", [])
    if not checks:
        sys.exit(f"loop_paths.py: {path} holds no path")
    return checks


def describe(check):
    points = check["source_path"]
    launch = check["source_clock_path"][-1]["arrival"]
    cell = points[0]["arrival"] - launch
    wire = 0.0
    length = 0.0
    for before, after in zip(points, points[1:]):
        step = after["arrival"] - before["arrival"]
        if after["instance"] == before["instance"]:
            cell += step
        else:
            wire += step
            length += abs(after["x"] - before["x"]) + abs(after["y"] - before["y"])
    start, end = points[0], points[-1]
    return {
        "start": start["instance"],
        "end": end["instance"],
        "slack": check["slack"] * 1e12,
        "cell": cell * 1e12,
        "wire": wire * 1e12,
        "start_xy": (start["x"] * 1e6, start["y"] * 1e6),
        "end_xy": (end["x"] * 1e6, end["y"] * 1e6),
        "span": (abs(end["x"] - start["x"]) + abs(end["y"] - start["y"])) * 1e6,
        "length": length * 1e6,
        "stages": sum(1 for before, after in zip(points, points[1:]) if after["instance"] == before["instance"]),
    }


def short(name):
    return re.sub(r"\$_\w+$", "", name).replace(".u_fu.", ".")


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule])


def xy(point):
    return f"({point[0]:.1f}, {point[1]:.1f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    figures = {}
    for name in ("wns", "tns"):
        path = args.folder / f"{name}.rpt"
        if not path.is_file():
            sys.exit(f"loop_paths.py: {path} is missing")
        match = re.search(r"(-?[0-9.]+)\s*$", path.read_text())
        if not match:
            sys.exit(f"loop_paths.py: no figure in {path}")
        figures[name] = match[1]

    print(args.title)
    print("=" * len(args.title))
    print()
    print(f"Slow corner alone. Whole design: worst setup slack {figures['wns']} ps, TNS {figures['tns']} ps.")
    print("Delays in ps, places and lengths in um. Cell delay counts the launch register's clock to output.")
    print()

    worst = [describe(check) for check in read_checks(args.folder / "worst.json")]
    rows = [[short(p["start"]), short(p["end"]), f"{p['slack']:.1f}", f"{p['cell']:.1f}", f"{p['wire']:.1f}",
             p["stages"], xy(p["start_xy"]), xy(p["end_xy"]), f"{p['span']:.0f}", f"{p['length']:.0f}"]
            for p in worst]
    print("Worst endpoints")
    print("---------------")
    print()
    print(table(rows, ["start", "end", "slack", "cell", "wire", "cells", "start at", "end at", "span", "length"]))
    print()

    for kind, label in (("estage", "E-stage registers through the ALU and the next-write bypass"),
                        ("w", "W registers through the write bypass")):
        title = f"Slot to slot, {label}"
        print(title)
        print("-" * len(title))
        print()
        rows = []
        for source in SLOTS:
            for target in SLOTS:
                p = describe(read_checks(args.folder / f"{kind}_{source}_{target}.json")[0])
                rows.append([f"{source} to {target}", short(p["start"]), short(p["end"]), f"{p['slack']:.1f}",
                             f"{p['cell']:.1f}", f"{p['wire']:.1f}", xy(p["start_xy"]), xy(p["end_xy"]),
                             f"{p['span']:.0f}", f"{p['length']:.0f}"])
        print(table(rows, ["slots", "start", "end", "slack", "cell", "wire", "start at", "end at", "span", "length"]))
        print()


if __name__ == "__main__":
    main()
