#!/usr/bin/env python3
"""Macro placement for cgra_tile in tiers, written as place_macro commands.

Reads the macro list that the floorplan stage writes (instance, master, width,
height in um) and prints Tcl. Macros are found by their instance names.
"""

import argparse
import csv
import re
import sys

IMEM = re.compile(r"u_imem\.u_ram(\d+)$")
BANK = re.compile(r"g_bank\\?\[(\d+)\\?\]\.u_spm\.u_ram$")
TOP_CTX = re.compile(r"g_top\\?\[(\d+)\\?\]\.u_ctx\.u_ram$")
ROW_CTX = re.compile(r"g_row\\?\[(\d+)\\?\]\.g_col\\?\[(\d+)\\?\]\.u_ctx\.u_ram$")

COLUMNS = 4


def read_macros(path):
    macros = {}
    with open(path) as handle:
        for name, master, width, height in csv.reader(handle, delimiter="\t"):
            macros[name] = (master, float(width), float(height))
    return macros


def classify(macros):
    imem, banks, top, rows = {}, {}, {}, {}
    for name in macros:
        if match := IMEM.search(name):
            imem[int(match[1])] = name
        elif match := BANK.search(name):
            banks[int(match[1])] = name
        elif match := TOP_CTX.search(name):
            top[int(match[1])] = name
        elif match := ROW_CTX.search(name):
            rows[(int(match[1]), int(match[2]))] = name
        else:
            sys.exit(f"macros.py: {name} belongs to no tier")
    if sorted(imem) != [0, 1] or sorted(banks) != [0, 1, 2, 3] or sorted(top) != list(range(COLUMNS)):
        sys.exit("macros.py: expected two instruction macros, four banks and four top-row context macros")
    return imem, banks, top, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("macro_list")
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--keepout", type=float, required=True)
    parser.add_argument("--west-channel", type=float, required=True)
    parser.add_argument("--top-row", choices=["columns", "pairs"], default="columns")
    parser.add_argument("--top-row-align", choices=["bottom", "middle", "top"], default="bottom")
    args = parser.parse_args()

    macros = read_macros(args.macro_list)
    imem, banks, top, rows = classify(macros)
    x0, y0, x1, y1 = args.core
    halo = args.halo
    placed = []

    def place(name, x, y, orient):
        _, width, height = macros[name]
        placed.append((name, x, y, width, height, orient))

    def width(name):
        return macros[name][1]

    def height(name):
        return macros[name][2]

    # north tier
    # The instruction pair and the first two banks stand back to back, so that
    # their pin edges face the channels beside them. The last two banks both
    # face west, because the keep-out beside the last one takes no wires on M4.
    north_y = y1 - halo
    west = x0 + args.west_channel
    north = [(imem[0], "R0"), (imem[1], "MY"), (banks[0], "R0"), (banks[1], "MY"), (banks[2], "R0"), (banks[3], "R0")]
    gaps = ["pair", "channel", "pair", "channel", "channel", None]
    total = sum(width(name) for name, _ in north) + gaps.count("pair") * 2 * halo
    east = x1 - args.keepout
    channel = (east - west - total) / gaps.count("channel")
    if channel < 2 * halo + 2:
        sys.exit(f"macros.py: the north tier leaves channels of {channel:.2f} um in {x1 - x0:.1f} um")
    x = west
    for (name, orient), gap in zip(north, gaps):
        place(name, x, north_y - height(name), orient)
        x += width(name) + (2 * halo if gap == "pair" else channel)
    bank_floor = north_y - height(banks[0]) - halo

    # array tiers
    # Each context macro stands at its unit's west side, mirrored so that its pins
    # face the unit, and the lowest array row comes first.
    array_rows = max((row for row, _ in rows), default=0)
    column = (x1 - west) / COLUMNS
    y = y0 + halo
    for row in range(array_rows, 0, -1):
        for col in range(COLUMNS):
            name = rows[(row, col)]
            place(name, west + col * column, y, "MY")
        y += height(rows[(row, 0)]) + 2 * halo

    # top row
    # The instruction pair covers the west end of this tier, so the top-row units
    # share the width east of it. A tier taller than its macros can stand them at
    # its foot, its middle or its head, which moves the free band between the tiers.
    if y + height(top[0]) + halo > bank_floor:
        sys.exit(f"macros.py: the top-row tier is {bank_floor - y:.2f} um high, too low for its context macros")
    spare = bank_floor - halo - height(top[0]) - y
    y += {"bottom": 0.0, "middle": spare / 2, "top": spare}[args.top_row_align]
    imem_floor = north_y - height(imem[0]) - halo
    top_west = west + width(imem[0]) + width(imem[1]) + 4 * halo if y + height(top[0]) > imem_floor else west
    top_column = (x1 - top_west) / COLUMNS
    if args.top_row == "columns":
        for col in range(COLUMNS):
            place(top[col], top_west + col * top_column, y, "MY")
    else:
        # In pairs, slots 0 and 1 have their macros at the west end of the tier and
        # slots 2 and 3 at the east end, each facing the middle, so that the four
        # slots and the central file share one channel between them.
        step = width(top[0]) + 2 * halo
        place(top[0], top_west, y, "MY")
        place(top[1], top_west + step, y, "MY")
        place(top[2], x1 - halo - 2 * step + 2 * halo, y, "R0")
        place(top[3], x1 - halo - step + 2 * halo, y, "R0")
    if y + height(top[0]) + halo > bank_floor:
        sys.exit(f"macros.py: the top-row tier is {bank_floor - y:.2f} um high, too low for its context macros")

    for name, x, y, w, h, orient in placed:
        print(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}")
    print(f"# north channels {channel:.2f} um, top tier {bank_floor - y:.2f} um high", file=sys.stderr)


if __name__ == "__main__":
    main()
