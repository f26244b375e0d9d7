#!/usr/bin/env python3
"""Global-route congestion map: the router's over-capacity gcells over a pale placement by unit.

Runs in KLayout's Python with QT_QPA_PLATFORM=offscreen, next to picture_units.py.
The router's congestion report lists every gcell edge whose usage exceeds its
adjusted capacity, with the nets through it, so the summary names the units that
those nets connect.
"""

import argparse
import collections
import re
import sys

from picture_units import Canvas, assign_units, draw_legend, draw_placement, read_def, read_sizes, unit_legend

BINS = [(1.20, "over 120%", "#67000d"), (1.10, "110 to 120%", "#e31a1c"), (1.00, "100 to 110%", "#fd8d3c")]
AREA = 10.0


def read_report(path):
    entry = re.compile(r"violation type: (\w+) congestion\s+srcs: (.*?)\s+comment: capacity:(\d+) usage:(\d+)"
                       r" congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", re.S)
    with open(path) as handle:
        text = handle.read()
    edges = []
    for direction, sources, capacity, usage, _, *box in entry.findall(text):
        nets = [word[4:] for word in sources.split() if word.startswith("net:")]
        edges.append((direction, int(capacity), int(usage), tuple(float(value) for value in box), nets))
    if text.count("violation type:") != len(edges):
        sys.exit(f"picture_congestion.py: {text.count('violation type:') - len(edges)} entries of {path} unread")
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--title", default="")
    parser.add_argument("--summary", help="text file for the congested areas and their units")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells, regions, nets = read_def(args.def_file)
    unit, named = assign_units(cells, nets, sizes)
    edges = read_report(args.report)

    # A gcell takes the worst of its edges.
    gcells = {}
    for direction, capacity, usage, box, _ in edges:
        ratio = usage / capacity if capacity else float("inf")
        gcells[box] = max(gcells.get(box, 0.0), ratio)

    canvas = Canvas()
    draw_placement(canvas, die, cells, regions, sizes, unit, named, share=0.8)
    for box, ratio in gcells.items():
        label, colour = next((label, colour) for floor, label, colour in BINS if ratio > floor or floor == 1.00)
        canvas.box(("gcell", label), box, colour)
    y = draw_legend(canvas, die[2] + 6, die[3] - 6, [(label, [colour]) for _, label, colour in BINS])
    canvas.text("of the tracks", die[2] + 6, y + 1)
    y = draw_legend(canvas, die[2] + 6, y - 10, unit_legend())
    canvas.text("placement, pale", die[2] + 6, y + 1)
    if args.title:
        canvas.text(args.title, die[0], die[3] + 3)
    canvas.save(args.png, (die[0] - 2, die[1] - 2, die[2] + 42, die[3] + 8), args.scale)

    # summary by area
    # Each net through a congested edge counts once for every unit among its pins.
    lines = []
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    covered = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in gcells)
    horizontal = sum(1 for edge in edges if edge[0] == "Horizontal")
    lines.append(f"{len(edges)} gcell edges over capacity ({horizontal} horizontal), {len(gcells)} gcells,"
                 f" {100 * covered / die_area:.2f}% of the die")
    areas = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
    for direction, capacity, usage, box, through in edges:
        key = (int(box[0] // AREA), int(box[1] // AREA))
        areas[key][0] += 1
        areas[key][1] = max(areas[key][1], usage / capacity if capacity else float("inf"))
        for net in through:
            for label in {unit.get(pin, "other") for pin in nets.get(net, [])}:
                areas[key][2][label] += 1
    lines.append(f"areas of {AREA:.0f} x {AREA:.0f} um by edges over capacity:")
    for (column, row), (found, worst, labels) in sorted(areas.items(), key=lambda item: -item[1][0])[:15]:
        total = sum(labels.values()) or 1
        units = ", ".join(f"{label} {100 * count / total:.0f}%" for label, count in labels.most_common(4))
        lines.append(f"  x {column * AREA:.0f}-{(column + 1) * AREA:.0f}, y {row * AREA:.0f}-{(row + 1) * AREA:.0f}:"
                     f" {found} edges, worst {100 * worst:.0f}%, nets of {units}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
