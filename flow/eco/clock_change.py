#!/usr/bin/env python3
"""Skew and insertion delay of each clock after the ECO against the base's, from two tables of scripts/clock_tree.tcl."""

import argparse
import csv
import sys
from collections import defaultdict


def read_table(path):
    latencies = defaultdict(dict)
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            latencies[(row["clock"], row["corner"])][row["pin"]] = float(row["latency_ps"])
    if not latencies:
        sys.exit(f"clock_change: {path} is empty")
    return latencies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--within", type=float, required=True, help="largest change of skew or insertion, ps")
    parser.add_argument("--added", nargs="*", default=[], help="instances that the revision adds as sinks")
    args = parser.parse_args()
    base, revision = read_table(args.base), read_table(args.revision)

    misses = []
    print(f"{'clock':10} {'corner':6} {'skew ps':>16} {'insertion ps':>16}")
    for key in sorted(base.keys() | revision.keys()):
        clock, corner = key
        if key not in base or key not in revision:
            misses.append(f"{clock} at {corner} is in one table only")
            continue
        before, after = base[key], revision[key]
        # Sinks that the revision adds by name are expected; any other difference is not.
        added = {pin for pin in after.keys() - before.keys() if pin.split("/")[0] in args.added}
        if before.keys() != after.keys() - added:
            misses.append(f"{clock} at {corner}: the sinks differ ({len(before)} before, {len(after)} after, "
                          f"{len(added)} of them added by name)")
        elif added:
            print(f"{clock} at {corner}: {len(added)} sinks added: {' '.join(sorted(added))}")
        figures = {}
        for name, values in (("before", before.values()), ("after", after.values())):
            figures[name] = (max(values) - min(values), max(values))
        print(f"{clock:10} {corner:6} {figures['before'][0]:7.1f} {figures['after'][0]:7.1f}  "
              f"{figures['before'][1]:7.1f} {figures['after'][1]:7.1f}")
        for index, label in enumerate(("skew", "insertion")):
            change = figures["after"][index] - figures["before"][index]
            if abs(change) > args.within:
                misses.append(f"{clock} at {corner}: {label} moved by {change:.1f} ps, more than {args.within:g}")

    for text in misses:
        print(f"MISS  {text}")
    if misses:
        print(f"FAIL  {len(misses)} misses")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
