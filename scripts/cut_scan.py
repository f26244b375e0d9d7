#!/usr/bin/env python3
"""Copy a netlist with the scan input of one named flop tied low, which cuts its chain."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("cut", help="file whose first line that is not a comment names the flop")
    parser.add_argument("output")
    args = parser.parse_args()

    flop = next(line.strip() for line in Path(args.cut).read_text().splitlines()
                if line.strip() and not line.startswith("#"))
    text = Path(args.netlist).read_text()
    name = re.escape("\\" + flop + " ") if not re.fullmatch(r"\w+", flop) else re.escape(flop) + r"\s"
    pattern = re.compile(r"(\s" + name + r"\s*\([^;]*?\.SI\()[^)]*(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<2>", text, count=1)
    if count != 1:
        sys.exit(f"cut_scan: no scan flop {flop} in {args.netlist}")
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
