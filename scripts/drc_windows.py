#!/usr/bin/env python3
"""Windows that a sign-off DRC run checked, read from the window layouts in its drc folder.

The deck cuts the die into a lattice of windows of about 10 um and writes each
drawn window as a layout of every shape that touches it, with a margin. A window
is known by the lattice square whose shapes in the whole layout have the same
extent, layer by layer, as the window layout's. An extent of the cut alone is
not enough: over a macro the shapes lie on one side, and the window reads as its
neighbour. With --box, only the windows that overlap the box are listed. Runs in
KLayout's Python ($PYTHON_EXE).
"""

import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db

# Cut and metal layers of the kit's map that are compared. M1 is left out, since
# the cut adds the nearest tap cell, and M4, since it adds the macros' pins there.
COMPARED = (21, 25, 35, 45, 55, 65, 75, 20, 30, 50, 60, 70)


def extents(layout, cell, zone=None):
    """Extent of the drawn shapes on each compared layer, touching zone if given."""
    found = {}
    for layer in COMPARED:
        box = db.DBox()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer != layer or info.datatype != 0:
                continue
            if zone is None:
                box += cell.dbbox_per_layer(index)
                continue
            shapes = cell.begin_shapes_rec_touching(index, zone)
            while not shapes.at_end():
                box += shapes.shape().dbbox().transformed(shapes.dtrans())
                shapes.next()
        found[str(layer)] = None if box.empty() else [box.left, box.bottom, box.right, box.top]
    return found


def same(first, second, tolerance):
    if first is None or second is None:
        return first is None and second is None
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


def lattice_extents(path, size, margin, cache):
    """Squares of the lattice over the layout, with the extents of the shapes near each."""
    digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
    if cache and os.path.isfile(cache):
        stored = json.load(open(cache))
        if stored["layout"] == digest and stored["size"] == size and stored["margin"] == margin:
            return [(tuple(square), extent) for square, extent in stored["squares"]]
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    outline = top.dbbox()
    columns, lines = math.ceil(outline.width() / size), math.ceil(outline.height() / size)
    squares = []
    for column in range(columns):
        for line in range(lines):
            box = (outline.left + outline.width() * column / columns, outline.bottom + outline.height() * line / lines,
                   outline.left + outline.width() * (column + 1) / columns, outline.bottom + outline.height() * (line + 1) / lines)
            squares.append((box, extents(layout, top, db.DBox(*box).enlarged(margin))))
    if cache:
        json.dump({"layout": digest, "size": size, "margin": margin, "squares": squares}, open(cache, "w"))
    return squares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="the GDS that the run checked")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--box", nargs=4, type=float, help="x0 y0 x1 y1, um")
    parser.add_argument("--window", type=float, default=10.0, help="the deck's window size, um")
    parser.add_argument("--margin", type=float, default=0.6, help="the margin of each cut, um")
    parser.add_argument("--tolerance", type=float, default=0.002, help="um")
    parser.add_argument("--cache", help="file for the lattice's extents, kept for one layout")
    args = parser.parse_args()

    squares = lattice_extents(args.layout, args.window, args.margin, args.cache)
    for folder in args.folders:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")), key=lambda p: int(re.findall(r"(\d+)\.gds$", p)[0]))
        if not paths:
            sys.exit(f"drc_windows.py: no window layouts in {folder}")
        listed = []
        for path in paths:
            layout = db.Layout()
            layout.read(path)
            window = extents(layout, layout.top_cell())
            found = [box for box, extent in squares if all(same(window[layer], extent[layer], args.tolerance) for layer in extent)]
            if len(found) != 1:
                sys.exit(f"drc_windows.py: {path} matches {len(found)} squares of the lattice, not one")
            box = found[0]
            if not args.box or (box[0] < args.box[2] and args.box[0] < box[2] and box[1] < args.box[3] and args.box[1] < box[3]):
                listed.append(box)
        print(f"{folder}: {len(paths)} windows" + (f", {len(listed)} over the box:" if args.box else ":"))
        for box in listed:
            print(f"  x {box[0]:.2f} to {box[2]:.2f}, y {box[1]:.2f} to {box[3]:.2f}")


if __name__ == "__main__":
    main()
