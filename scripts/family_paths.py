#!/usr/bin/env python3
"""Table of each path family's worst path from the reports that family_paths.tcl writes."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

FAMILIES = ["loop", "multiply_e", "multiply_e2", "context_top", "context_array", "closure", "port_in", "port_out", "worst"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(message):
    sys.exit(f"family_paths.py: {message}")


def read_checks(path):
    if not path.is_file():
        fail(f"{path} is missing")
    checks = json.loads(path.read_text()).get("checks", [])
    if not checks:
        fail(f"{path} holds no path")
    return checks


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return FLAVOURS[match[1]] if match else "macro"


def describe(check, masters):
    points = check["source_path"]
    launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
    cell = points[0]["arrival"] - launch
    wire = 0.0
    flavours = {}
    for before, after in zip(points, points[1:]):
        step = after["arrival"] - before["arrival"]
        if after["instance"] == before["instance"]:
            cell += step
            if after["instance"] not in masters:
                fail(f"no master for {after['instance']}")
            kind = flavour(masters[after["instance"]])
            flavours[kind] = flavours.get(kind, 0) + 1
        else:
            wire += step
    start, end = points[0], points[-1]
    return {
        "start": start["instance"] or start["pin"],
        "end": end["instance"] or end["pin"],
        "slack": check["slack"] * 1e12,
        "cell": cell * 1e12,
        "wire": wire * 1e12,
        "span": (abs(end["x"] - start["x"]) + abs(end["y"] - start["y"])) * 1e6,
        "flavours": flavours,
    }


def short(name):
    return re.sub(r"\$_\w+$", "", name).replace(".u_fu.", ".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    masters_path = args.folder / "masters.tsv"
    if not masters_path.is_file():
        fail(f"{masters_path} is missing")
    masters = {row[0]: row[1] for row in csv.reader(open(masters_path), delimiter="\t")}

    figures = {}
    for name in ("wns", "tns"):
        path = args.folder / f"{name}.rpt"
        if not path.is_file():
            fail(f"{path} is missing")
        match = re.search(r"(-?[0-9.]+)\s*$", path.read_text())
        if not match:
            fail(f"no figure in {path}")
        figures[name] = match[1]

    rows = []
    for family in FAMILIES:
        path = describe(read_checks(args.folder / f"{family}.json")[0], masters)
        mix = " ".join(f"{kind} {count}" for kind, count in sorted(path["flavours"].items()))
        rows.append((family, f"{path['slack']:+.1f}", f"{path['cell']:.0f} / {path['wire']:.0f}", f"{path['span']:.0f}",
                     mix, short(path["start"]), short(path["end"])))

    header = ("family", "slack (ps)", "cell / wire (ps)", "span (um)", "stages by flavour", "from", "to")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(args.title)
    print(f"WNS {figures['wns']} ps, TNS {figures['tns']} ps")
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
