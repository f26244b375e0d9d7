#!/usr/bin/env python3
"""DRC windows that hold a changed wire of a metal fix, and seeds whose draws check them.

The changed wires are those of the nets that the fix routed again, in the layout
before and after it. The deck cuts the die into a lattice of windows of about
10 um. A map gives, for each seed, the windows that its draw checks (lines "seed
N: x a to b, y c to d; ...", written from the window layouts of stopped sign-off
runs by scripts/drc_windows.py), and a window there is known by its centre.
"""

import math

import argparse
import re
import sys


def wire_boxes(path, nets, scale=1000.0):
    """Boxes of the wire segments, vias and patches of the named nets, in um."""
    boxes = []
    inside, current = False, None
    for line in open(path):
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if text.startswith("END NETS"):
            break
        if not inside:
            continue
        if text.startswith("- "):
            current = text.split()[1].replace("\\", "")
        if current not in nets:
            continue
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", text):
            last = points[-1] if points else (None, None)
            points.append((float(x) if x != "*" else last[0], float(y) if y != "*" else last[1]))
        for x, y in points:
            if x is None or y is None:
                sys.exit(f"changed_windows.py: {path}: unread point in {text[:60]}")
        if points:
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            boxes.append((min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale))
    return boxes


def lattice(left, bottom, right, top, size):
    width, height = right - left, top - bottom
    columns, lines = math.ceil(width / size), math.ceil(height / size)
    return [(left + width * column / columns, left + width * (column + 1) / columns,
             bottom + height * line / lines, bottom + height * (line + 1) / lines)
            for column in range(columns) for line in range(lines)]


def square_of(window, squares):
    x, y = (window[0] + window[1]) / 2, (window[2] + window[3]) / 2
    found = [square for square in squares if square[0] <= x < square[1] and square[2] <= y < square[3]]
    if len(found) != 1:
        sys.exit(f"changed_windows.py: a mapped window centred at {x:.1f}, {y:.1f} is in no lattice window")
    return found[0]


def read_map(path, squares):
    seeds = {}
    for number, line in enumerate(open(path), 1):
        match = re.match(r"seed (\d+):(.*)$", line.strip())
        if not match:
            continue
        windows = re.findall(r"x (-?[\d.]+) to (-?[\d.]+), y (-?[\d.]+) to (-?[\d.]+)", match.group(2))
        if not windows:
            sys.exit(f"changed_windows.py: {path}:{number}: a seed with no windows")
        seeds[int(match.group(1))] = {square_of(tuple(float(value) for value in window), squares) for window in windows}
    if not seeds:
        sys.exit(f"changed_windows.py: {path} maps no seed")
    return seeds


def overlaps(window, box):
    x0, x1, y0, y1 = window
    return box[0] <= x1 and x0 <= box[2] and box[1] <= y1 and y0 <= box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="DEF before the fix")
    parser.add_argument("after", help="DEF after the fix")
    parser.add_argument("nets", help="nets that the fix routed again, one a line")
    parser.add_argument("map", help="seeds and their windows")
    parser.add_argument("--drawn", nargs="*", type=int, default=[], help="seeds already run in full")
    parser.add_argument("--die", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the GDS's extent, from which the deck draws its lattice, um")
    parser.add_argument("--window", type=float, default=10.0, help="the deck's window size, um")
    args = parser.parse_args()

    nets = set(open(args.nets).read().split())
    boxes = wire_boxes(args.before, nets) + wire_boxes(args.after, nets)
    if not boxes:
        sys.exit("changed_windows.py: no wires of the changed nets")
    squares = lattice(*args.die, args.window)
    seeds = read_map(args.map, squares)
    changed = sorted(square for square in squares if any(overlaps(square, box) for box in boxes))
    print(f"{len(boxes)} wire statements of {len(nets)} nets; {len(changed)} of the {len(squares)} windows hold them; "
          f"{len(seeds)} seeds mapped")

    # greedy cover, after the seeds already run
    left = set(changed)
    chosen = []
    for seed in args.drawn:
        if seed not in seeds:
            sys.exit(f"changed_windows.py: seed {seed} is not in the map")
        left -= seeds[seed]
        chosen.append(seed)
    while left:
        best = max(sorted(seeds), key=lambda seed: len(seeds[seed] & left))
        if not seeds[best] & left:
            break
        chosen.append(best)
        left -= seeds[best]
    for window in changed:
        by = [seed for seed in chosen if window in seeds[seed]]
        print(f"  x {window[0]:.1f} to {window[1]:.1f}, y {window[2]:.1f} to {window[3]:.1f}: "
              f"{'seeds ' + ' '.join(map(str, by)) if by else 'in no chosen draw'}")
    print(f"seeds: {' '.join(map(str, chosen))}")
    if left:
        print(f"FAIL  {len(left)} windows with changed wires are in no mapped draw")
        sys.exit(1)


if __name__ == "__main__":
    main()
