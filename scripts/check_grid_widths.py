#!/usr/bin/env python3
"""Supply wire widths of a layout against the technology LEF's width rules.

Every wire segment of VDD and VSS special wiring in the DEF is taken with its layer,
width, shape and direction (via placements have no width and are left out). A
segment along its layer's preferred direction must have a width that the layer's
LEF58_WIDTHTABLE lists, or, on a layer without one, lie between WIDTH and MAXWIDTH.
A wrong-way segment, such as the grid's short DRCFILL patches, is held to WIDTH
and MAXWIDTH only, since the tables name no wrong-direction widths. The table of
widths per layer is printed, and a width that its layer does not allow fails.
"""

import argparse
import collections
import re
import sys


def read_rules(path):
    rules = {}
    layer = None
    with open(path) as handle:
        text = handle.read()
    for block in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        name, body = block.group(1), block.group(2)
        if not re.search(r"TYPE ROUTING", body):
            continue
        direction = re.search(r"DIRECTION (HORIZONTAL|VERTICAL)", body)
        layer = {"min": None, "max": None, "table": None, "direction": direction.group(1) if direction else None}
        width = re.search(r"^\s*WIDTH ([\d.]+)\s*;", body, re.M)
        if width:
            layer["min"] = float(width.group(1))
        maximum = re.search(r"^\s*MAXWIDTH ([\d.]+)\s*;", body, re.M)
        if maximum:
            layer["max"] = float(maximum.group(1))
        table = re.search(r"LEF58_WIDTHTABLE\s*\"\s*WIDTHTABLE ([\d.\s]+);", body)
        if table:
            layer["table"] = sorted(float(value) for value in table.group(1).split())
        rules[name] = layer
    if not rules:
        sys.exit(f"check_grid_widths.py: no routing layers in {path}")
    return rules


def read_supply_widths(path, nets):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"check_grid_widths.py: {path} has no units or no SPECIALNETS section")
    dbu = int(units.group(1))
    widths = collections.defaultdict(collections.Counter)
    seen = set()
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or head.group(1) not in nets:
            continue
        seen.add(head.group(1))
        for layer, width, shape, points in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+(\S+)\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)",
                entry):
            coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            if len(coords) < 2:
                if int(width) != 0:
                    sys.exit(f"check_grid_widths.py: a {layer} segment of one point with width {width} in {path}")
                continue
            if coords[1][1] == "*" or coords[1][1] == coords[0][1]:
                direction = "HORIZONTAL"
            elif coords[1][0] == "*" or coords[1][0] == coords[0][0]:
                direction = "VERTICAL"
            else:
                sys.exit(f"check_grid_widths.py: a diagonal {layer} segment in {path}")
            widths[layer][(int(width) / dbu, shape or "-", direction)] += 1
    missing = set(nets) - seen
    if missing:
        sys.exit(f"check_grid_widths.py: no special wiring for {', '.join(sorted(missing))} in {path}")
    return widths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("tech_lef")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--table", help="TSV of layer, width, segments, allowed widths and verdict")
    args = parser.parse_args()

    rules = read_rules(args.tech_lef)
    widths = read_supply_widths(args.def_file, args.nets)

    rows = []
    failures = 0
    for layer in sorted(widths, key=lambda name: list(rules).index(name) if name in rules else -1):
        if layer not in rules:
            sys.exit(f"check_grid_widths.py: layer {layer} is not a routing layer of {args.tech_lef}")
        rule = rules[layer]
        if rule["table"]:
            allowed = "table " + " ".join(f"{value:g}" for value in rule["table"])
        else:
            allowed = f"{rule['min']:g} to {rule['max']:g}" if rule["max"] else f"{rule['min']:g} or more"
        for (width, shape, direction), count in sorted(widths[layer].items()):
            preferred = rule["direction"] in (None, direction)
            if rule["table"] and preferred:
                good = any(abs(width - value) < 1e-6 for value in rule["table"])
            else:
                good = width >= rule["min"] - 1e-6 and (rule["max"] is None or width <= rule["max"] + 1e-6)
            failures += not good
            rows.append((layer, f"{width:g}", shape, "preferred" if preferred else "wrong-way", str(count),
                         allowed if preferred or not rule["table"] else f"{rule['min']:g} or more",
                         "ok" if good else "NOT ALLOWED"))

    header = ("layer", "width_um", "shape", "direction", "segments", "allowed_um", "verdict")
    for row in [header] + rows:
        print(" ".join(f"{value:<{size}}" for value, size in zip(row, (6, 9, 10, 10, 9, 45, 11))))
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\t".join(header) + "\n")
            handle.writelines("\t".join(row) + "\n" for row in rows)
    if failures:
        sys.exit(f"check_grid_widths.py: {failures} supply wire widths that their layer does not allow")


if __name__ == "__main__":
    main()
