#!/usr/bin/env python3
"""Setup and hold of a layout stage before and after itself, held to stated floors.

Reads before_slow.rpt, after_slow.rpt, before_fast.rpt and after_fast.rpt, each
holding one 'worst slack' line as scripts/corner_slack.tcl writes it.
"""

import argparse
import re
import sys
from pathlib import Path


def worst(path):
    if not path.is_file():
        sys.exit(f"stage_floor: {path} is missing")
    match = re.search(r"worst slack (?:max|min) (-?[0-9.]+)", path.read_text())
    if not match:
        sys.exit(f"stage_floor: no worst slack in {path}")
    return float(match[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--setup-floor", required=True, type=float)
    parser.add_argument("--hold-floor", required=True, type=float)
    args = parser.parse_args()

    rows = [("setup at SS", "slow", args.setup_floor), ("hold at FF", "fast", args.hold_floor)]
    misses = []
    print(f"{'check':<12}{'before (ps)':>13}{'after (ps)':>12}{'floor (ps)':>12}")
    for label, corner, floor in rows:
        before = worst(args.dir / f"before_{corner}.rpt")
        after = worst(args.dir / f"after_{corner}.rpt")
        print(f"{label:<12}{before:>13.1f}{after:>12.1f}{floor:>12.1f}")
        if after < floor:
            misses.append(f"{label} {after:.1f} ps is below the floor of {floor:.1f} ps")
    if misses:
        sys.exit("stage_floor: " + "; ".join(misses))


if __name__ == "__main__":
    main()
