#!/usr/bin/env python3
"""Puts a corner's leakage into the tile's Liberty model as cell_leakage_power, or reads it back in mW."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

PREFIXES = {"pW": Decimal("1e-12"), "nW": Decimal("1e-9"), "uW": Decimal("1e-6"), "mW": Decimal("1e-3"), "W": Decimal(1)}
CELL = re.compile(r'^(\s*)cell\s*\(\s*"?[^"\s)]+"?\s*\)\s*\{')
LEAKAGE = re.compile(r"^\s*cell_leakage_power\s*:\s*([^;\s]+)\s*;", re.M)


def fail(message):
    sys.exit(f"liberty_leakage.py: {message}")


def plain(number):
    return format(number.normalize(), "f")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def library_corner(path, text):
    match = re.search(r'^library\s*\(\s*"?\w+_([A-Z]+)"?\s*\)', text, re.M)
    if not match:
        fail(f"{path} has no library named for its corner")
    return match[1]


def unit_watts(path, text):
    match = re.search(r'^\s*leakage_power_unit\s*:\s*"?(1|10|100)(pW|nW|uW|mW|W)"?\s*;', text, re.M)
    if not match:
        fail(f"{path} has no leakage_power_unit")
    return int(match[1]) * PREFIXES[match[2]]


def read_leakage(path):
    rows = [line.split("\t") for line in read_text(path).splitlines() if line.strip()]
    if len(rows) != 2 or rows[0] != ["corner", "leakage_w", "macros_w"] or len(rows[1]) != 3:
        fail(f"{path} does not hold the leakage of one corner")
    corner, total, macros = rows[1]
    try:
        total, macros = Decimal(total), Decimal(macros)
    except InvalidOperation:
        fail(f"{path}: leakage {' '.join(rows[1][1:])} is not a number")
    if not (total.is_finite() and macros.is_finite()) or total <= 0 or not 0 <= macros <= total:
        fail(f"{path}: leakage of {total} W with {macros} W in macros cannot be right")
    return corner, total, macros


def add(args):
    corner, total, macros = read_leakage(args.leakage)
    text = read_text(args.model)
    if library_corner(args.model, text) != corner:
        fail(f"{args.leakage} holds {corner}, not the corner of {args.model}")
    unit = unit_watts(args.model, text)
    if LEAKAGE.search(text):
        fail(f"{args.model} already has a cell_leakage_power")
    lines = text.splitlines()
    cells = [(index, match[1]) for index, line in enumerate(lines) if (match := CELL.match(line))]
    if len(cells) != 1:
        fail(f"{args.model} has {len(cells)} cell groups, not one")

    index, indent = cells[0]
    share = f"The macros take {plain(macros * 1000)} mW of it." if macros else "The macros' Liberty has none."
    lines[index + 1:index + 1] = [
        f"{indent}  /* Leakage at {corner} from the cells' Liberty, in the session that wrote this model. {share} */",
        f"{indent}  cell_leakage_power : {plain(total / unit)};",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def show(args):
    print("corner\tleakage_mw")
    missing = []
    for path in args.liberty:
        text = read_text(path)
        match = LEAKAGE.search(text)
        try:
            value = Decimal(match[1]) * unit_watts(path, text) * 1000 if match else None
        except InvalidOperation:
            value = None
        if value is None or not value.is_finite():
            missing.append(path)
            continue
        print(f"{library_corner(path, text)}\t{plain(value)}")
    if missing:
        fail(f"no cell_leakage_power in {' '.join(missing)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    adding = commands.add_parser("add", help="write the model with the leakage of its corner")
    adding.add_argument("model", help="Liberty model as written")
    adding.add_argument("leakage", help="table of corner, leakage_w and macros_w from the same session")
    adding.add_argument("-o", "--output", required=True)
    adding.set_defaults(run=add)
    showing = commands.add_parser("show", help="print each model's corner and leakage in mW")
    showing.add_argument("liberty", nargs="+")
    showing.set_defaults(run=show)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
