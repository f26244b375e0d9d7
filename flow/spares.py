#!/usr/bin/env python3
"""Spare-cell groups on a regular array over the standard-cell area.

We put one group at each point of a square array, moved to the nearest place where
both of its rows are free of macros and their halos, the keep-out, taps, the
read-channel strip and the gcells that the global router found over capacity. A
point with no such place within SEARCH um is dropped. Groups are then added where
a logic cell is still farther than REACH um from every group's centre, so the
reach holds for every cell. The output is a Tcl list of cells for flow/spares.tcl.
"""

import argparse
import math
import sys

import numpy

# The group: gates that a late control or datapath fix needs, and flops of the
# design's scan kind, as (name, master stem).
GROUP = [
    ("tie", "TIELOx1"),
    ("inv1_0", "INVx1"),
    ("inv1_1", "INVx1"),
    ("inv4", "INVx4"),
    ("buf2", "BUFx2"),
    ("buf4", "BUFx4"),
    ("nand2_0", "NAND2x1"),
    ("nand2_1", "NAND2x1"),
    ("nor2_0", "NOR2x1"),
    ("nor2_1", "NOR2x1"),
    ("aoi21", "AOI21x1"),
    ("oai21", "OAI21x1"),
    ("aoi22", "AOI22x1"),
    ("ao22", "AO22x1"),
    ("xor2", "XOR2x1"),
    ("xnor2", "XNOR2x1"),
    ("flop_0", "SDFHx1"),
    ("flop_1", "SDFHx1"),
]
GAP = 1.0


def read_table(path, columns):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != len(columns):
                sys.exit(f"spares.py: {path}:{number}: {len(fields)} fields, {len(columns)} expected")
            try:
                rows.append([kind(field) for kind, field in zip(columns, fields)])
            except ValueError:
                sys.exit(f"spares.py: {path}:{number}: unreadable line")
    return rows


def layouts(masters, widths, levels):
    """The group's cells over a stack of rows: each cell's level and offset, and each level's width."""
    shapes = []
    for count in levels:
        filled = [0.0] * count
        places = [None] * len(masters)
        order = sorted(range(len(masters)), key=lambda index: (-widths[masters[index][1]], index))
        for index in order:
            level = min(range(count), key=lambda level: (filled[level], level))
            places[index] = (level, filled[level])
            filled[level] += widths[masters[index][1]]
        shapes.append((count, places, filled))
    return shapes


class Floor:
    def __init__(self, rows, obstacles, site):
        self.site = site
        self.height = rows[0][4] - rows[0][2]
        self.groups = []
        self.by_y = {}
        for row in sorted(rows, key=lambda row: (row[2], row[1])):
            self.by_y.setdefault(round(row[2], 4), []).append(row)
        # blocked x-intervals of each row, and the spare boxes already in it
        self.blocked = {}
        self.taken = {}
        for row in rows:
            self.blocked[row[0]] = [(obstacle[0], obstacle[2]) for obstacle in obstacles
                                    if obstacle[1] < row[4] - 1e-6 and obstacle[3] > row[2] + 1e-6]
            self.taken[row[0]] = []

    def row_at(self, y, x0, x1):
        for row in self.by_y.get(round(y, 4), []):
            if x0 >= row[1] - 1e-6 and x1 <= row[3] + 1e-6:
                return row
        return None

    def free(self, row, x0, x1):
        if any(start < x1 and x0 < stop for start, stop in self.blocked[row[0]]):
            return False
        return not any(start - GAP < x1 and x0 < stop + GAP for start, stop in self.taken[row[0]])

    def nearest_slot(self, target_x, target_y, shape, search):
        count, _, filled = shape
        span = max(filled)
        candidates = []
        for y, rows in self.by_y.items():
            centre_y = y + count * self.height / 2
            if abs(centre_y - target_y) > search:
                continue
            for row in rows:
                first = max(math.ceil((target_x - span / 2 - search - row[1]) / self.site), 0)
                last = min(math.floor((target_x - span / 2 + search - row[1]) / self.site),
                           math.floor((row[3] - row[1] - filled[0]) / self.site))
                for step in range(first, last + 1):
                    x = round(row[1] + step * self.site, 4)
                    distance = math.hypot(x + span / 2 - target_x, centre_y - target_y)
                    if distance <= search:
                        candidates.append((distance, y, x))
        for distance, y, x in sorted(candidates):
            stack = []
            for level in range(count):
                row = self.row_at(y + level * self.height, x, x + filled[level])
                if row is None or not self.free(row, x, x + filled[level]):
                    break
                stack.append(row)
            else:
                return distance, x, stack, shape
        return None

    def add(self, slot):
        _, x, stack, shape = slot
        count, places, filled = shape
        for row, width in zip(stack, filled):
            self.taken[row[0]].append((x, x + width))
        group = {"x": x, "stack": stack, "places": places,
                 "centre": (x + max(filled) / 2, stack[0][2] + count * self.height / 2)}
        self.groups.append(group)
        return group


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", required=True, help="name x0 y0 x1 y1 orient, um")
    parser.add_argument("--obstacles", required=True, help="kind x0 y0 x1 y1, um")
    parser.add_argument("--avoid", required=True, help="x0 y0 x1 y1 of congested gcells, um")
    parser.add_argument("--cells", required=True, help="x y of each logic cell's centre, um")
    parser.add_argument("--widths", required=True, help="master width, um")
    parser.add_argument("--core", nargs=4, type=float, required=True)
    parser.add_argument("--site", type=float, required=True)
    parser.add_argument("--vt", default="L")
    parser.add_argument("--pitch", type=float, default=24.0)
    parser.add_argument("--search", type=float, default=6.0)
    parser.add_argument("--reach", type=float, default=20.0)
    parser.add_argument("--margin", type=float, default=0.5, help="kept clear around congested gcells, um")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rows = read_table(args.rows, (str, float, float, float, float, str))
    obstacle_rows = read_table(args.obstacles, (str, float, float, float, float))
    obstacles = [tuple(row[1:]) for row in obstacle_rows]
    hard = [tuple(row[1:]) for row in obstacle_rows if row[0] in ("macro", "blockage")]
    obstacles += [(x0 - args.margin, y0 - args.margin, x1 + args.margin, y1 + args.margin)
                  for x0, y0, x1, y1 in read_table(args.avoid, (float, float, float, float))]
    # A cell that global placement left over a macro or the keep-out is moved out
    # by legalisation, so only the others set the reach.
    placed = read_table(args.cells, (float, float))
    cells = [cell for cell in placed if not any(box[0] <= cell[0] <= box[2] and box[1] <= cell[1] <= box[3]
                                                 for box in hard)]
    widths = dict(read_table(args.widths, (str, float)))
    if not rows or not cells:
        sys.exit("spares.py: no rows or no logic cells")

    masters = [(name, f"{stem}_ASAP7_75t_{args.vt}") for name, stem in GROUP]
    missing = [master for _, master in masters if master not in widths]
    if missing:
        sys.exit(f"spares.py: no width for {', '.join(missing)}")
    # Two rows are the usual shape. Four or six narrower rows fit the channels
    # between the SRAM banks, which two rows do not.
    shapes = layouts(masters, widths, (2, 4, 6))

    floor = Floor(rows, obstacles, args.site)

    # regular array
    x0, y0, x1, y1 = args.core
    dropped = []
    columns = int((x1 - x0) // args.pitch) + 1
    lines = int((y1 - y0) // args.pitch) + 1
    offset_x = x0 + ((x1 - x0) - (columns - 1) * args.pitch) / 2
    offset_y = y0 + ((y1 - y0) - (lines - 1) * args.pitch) / 2
    for line in range(lines):
        for column in range(columns):
            point = (offset_x + column * args.pitch, offset_y + line * args.pitch)
            slot = floor.nearest_slot(*point, shapes[0], args.search)
            if slot:
                floor.add(slot)["origin"] = f"array {column},{line}"
            else:
                dropped.append(point)
    array_groups = len(floor.groups)

    # groups for cells out of reach
    cell_x = numpy.array([cell[0] for cell in cells])
    cell_y = numpy.array([cell[1] for cell in cells])
    nearest = numpy.full(len(cells), numpy.inf)

    def cover(group):
        numpy.minimum(nearest, numpy.hypot(cell_x - group["centre"][0], cell_y - group["centre"][1]), out=nearest)

    for group in floor.groups:
        cover(group)
    unreachable = numpy.zeros(len(cells), dtype=bool)
    while True:
        gaps = numpy.where(unreachable, 0.0, nearest)
        index = int(numpy.argmax(gaps))
        if gaps[index] <= args.reach:
            break
        slot = None
        for shape in shapes:
            slot = floor.nearest_slot(cell_x[index], cell_y[index], shape, args.reach * 0.75)
            if slot:
                break
        if slot:
            group = floor.add(slot)
            group["origin"] = f"reach {cell_x[index]:.1f},{cell_y[index]:.1f} in {slot[3][0]} rows"
            cover(group)
        else:
            unreachable |= numpy.hypot(cell_x - cell_x[index], cell_y - cell_y[index]) < 1.0

    # cells
    out = sys.stdout
    for index, group in enumerate(sorted(floor.groups, key=lambda group: (group["centre"][1], group["centre"][0]))):
        group["name"] = f"spare_{index:03d}"
        for (name, master), (level, offset) in zip(masters, group["places"]):
            row = group["stack"][level]
            out.write(f"{group['name']} {name} {master} {group['x'] + offset:.3f} {row[2]:.3f} {row[5]}\n")

    worst = float(nearest.max())
    area = sum(widths[master] for _, master in masters) * floor.height * len(floor.groups)
    with open(args.report, "w") as handle:
        handle.write(f"groups\t{len(floor.groups)}\narray groups\t{array_groups}\n"
                     f"reach groups\t{len(floor.groups) - array_groups}\n"
                     f"array points dropped\t{len(dropped)}\ncells per group\t{len(masters)}\n"
                     f"spare cells\t{len(floor.groups) * len(masters)}\nspare area um2\t{area:.2f}\n"
                     f"logic cells\t{len(cells)}\ncells over macros, left out\t{len(placed) - len(cells)}\nworst distance um\t{worst:.2f}\nunreachable cells\t{int(unreachable.sum())}\n")
        for group in floor.groups:
            handle.write(f"{group['name']}\t{group['centre'][0]:.2f}\t{group['centre'][1]:.2f}\t{group['origin']}\n")
    if unreachable.any():
        index = int(numpy.argmax(unreachable))
        sys.exit(f"spares.py: {int(unreachable.sum())} logic cells have no spare group within {args.reach} um, "
                 f"such as the one at {cell_x[index]:.1f}, {cell_y[index]:.1f}")


if __name__ == "__main__":
    main()
