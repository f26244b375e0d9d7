#!/usr/bin/env python3
"""DRC markers by rule and layer, for one or more runs side by side."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

LAYER = re.compile(r"^(?:M\d|V\d|GATE|ACTIVE|FIN|WELL|NSELECT|PSELECT|GCUT|LIG|LISD|SDT|VT|SRAMDRC)$")
MARKER_LINE = re.compile(r"^(\S+)(?: (-?\d+(?:\.\d+)?)){4}$")


class ParseError(Exception):
    pass


def rule_layer(rule):
    """Layers named at the head of a rule, e.g. V7.M8.AUX.2 gives V7/M8."""
    layers = []
    for word in rule.split("."):
        if not LAYER.match(word):
            break
        layers.append(word)
    if not layers:
        raise ParseError(f"rule {rule} names no layer")
    return "/".join(layers)


def read_violations(path):
    counts = Counter()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = MARKER_LINE.match(line.strip())
        if not match:
            raise ParseError(f"{path}:{number}: unparsed line: {line!r}")
        counts[match[1]] += 1
    return counts


def read_lyrdb(path):
    counts = Counter()
    root = ElementTree.parse(path).getroot()
    categories, items = root.find("categories"), root.find("items")
    if categories is None or items is None:
        raise ParseError(f"{path}: no categories or no items section")

    # The deck writes some rules under a blank name, so those take the name that opens their description.
    names = {}
    for category in categories:
        name, description = category.findtext("name") or "", category.findtext("description") or ""
        names[name] = name.strip() or description.split(" : ")[0].strip()
        if not names[name]:
            raise ParseError(f"{path}: a category has neither name nor description")

    for number, item in enumerate(items, 1):
        category = item.findtext("category")
        values = item.find("values")
        if item.tag != "item" or category is None or values is None or len(values) == 0:
            raise ParseError(f"{path}: item {number} has no category or no value")
        name = category.strip("'")
        if name not in names:
            raise ParseError(f"{path}: item {number} has the unknown category {category!r}")
        counts[names[name]] += 1
    return counts


def read_run(name):
    """A violations.txt, a .lyrdb, or a folder holding either."""
    path = Path(name)
    if path.is_dir():
        if (path / "violations.txt").is_file():
            return read_violations(path / "violations.txt")
        reports = sorted(path.glob("*.lyrdb"))
        if not reports:
            raise ParseError(f"{path}: neither violations.txt nor a .lyrdb")
        counts = Counter()
        for report in reports:
            counts += read_lyrdb(report)
        return counts
    if not path.is_file():
        raise ParseError(f"{path}: missing")
    return read_lyrdb(path) if path.suffix == ".lyrdb" else read_violations(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="LABEL=PATH",
                        help="a run's violations.txt, .lyrdb or DRC folder, with its column label")
    parser.add_argument("--rst", action="store_true", help="print a reStructuredText table")
    args = parser.parse_args()

    labels, columns = [], []
    try:
        for run in args.runs:
            label, separator, path = run.partition("=")
            if not separator:
                label, path = Path(run).parent.name or run, run
            labels.append(label)
            columns.append(read_run(path))
        rules = sorted(set().union(*columns), key=lambda rule: (rule_layer(rule), rule))
        rows = [[rule, rule_layer(rule)] + [str(column[rule]) for column in columns] for rule in rules]
    except (ParseError, ElementTree.ParseError, UnicodeDecodeError) as error:
        sys.exit(f"drc_table.py: {error}")
    rows.append(["total", ""] + [str(sum(column.values())) for column in columns])

    header = ["rule", "layer"] + labels
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    if args.rst:
        rule_line = "  ".join("=" * width for width in widths)
        print(rule_line)
        print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        print(rule_line)
    else:
        print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    for row in rows:
        cells = [text.ljust(width) if index < 2 else text.rjust(width) for index, (text, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip())
    if args.rst:
        print(rule_line)


if __name__ == "__main__":
    main()
