#!/usr/bin/env python3
"""Windows that a sign-off DRC run checked, read from the window layouts in its drc folder.

Each window's place is the extent of its cut and metal shapes. With --box, the
windows that overlap the box are marked, and the share of the box that the
windows cover is given. Runs in KLayout's Python ($PYTHON_EXE).
"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db

# Layers of the kit's map whose shapes the window clips, in order of use: the
# long straps and wires of other layers run past its edges. A window over a macro
# has no V1 or M2 and falls back to the higher ones.
CLIPPED = (21, 25, 35, 45, 55, 65, 75)


def window_box(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    for layer in CLIPPED:
        box = db.DBox()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == layer:
                box += top.dbbox_per_layer(index)
        if not box.empty():
            return box
    sys.exit(f"drc_windows.py: {path} has no shapes on the clipped layers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--box", nargs=4, type=float, help="x0 y0 x1 y1, um")
    args = parser.parse_args()

    covered = []
    for folder in args.folders:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")), key=lambda p: int(re.findall(r"(\d+)\.gds$", p)[0]))
        if not paths:
            sys.exit(f"drc_windows.py: no window layouts in {folder}")
        inside = []
        for path in paths:
            box = window_box(path)
            hit = args.box and box.overlaps(db.DBox(*args.box))
            if hit:
                inside.append(box)
                covered.append(box)
        print(f"{folder}: {len(paths)} windows" + (f", {len(inside)} over the box:" if args.box else ""))
        for box in inside:
            print(f"  x {box.left:.1f} to {box.right:.1f}, y {box.bottom:.1f} to {box.top:.1f}")
    if args.box:
        area = db.Region(db.Box(*[round(value * 1000) for value in args.box]))
        seen = db.Region()
        for box in covered:
            seen.insert(db.Box(round(box.left * 1000), round(box.bottom * 1000), round(box.right * 1000), round(box.top * 1000)))
        share = (area & seen).area() / area.area()
        print(f"box covered: {100 * share:.1f}% by {len(covered)} windows of {len(args.folders)} runs")


if __name__ == "__main__":
    main()
