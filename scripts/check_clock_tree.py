#!/usr/bin/env python3
"""Clock skew and insertion delay of each clock against the tile's targets."""

import argparse
import csv
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("latencies", help="table of scripts/clock_tree.tcl: clock, corner, pin, latency_ps")
    parser.add_argument("--skew", type=float, required=True, help="largest skew of a clock, ps")
    parser.add_argument("--insertion", nargs="+", required=True, metavar="CLOCK=PS",
                        help="largest insertion delay of each clock, ps")
    args = parser.parse_args()
    insertion_targets = {name: float(value) for name, value in (item.split("=") for item in args.insertion)}

    latencies = defaultdict(list)
    with open(args.latencies) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            latencies[(row["clock"], row["corner"])].append((float(row["latency_ps"]), row["pin"]))
    if not latencies:
        sys.exit("check_clock_tree: the latency table is empty")

    misses = []
    print(f"{'clock':10} {'corner':6} {'pins':>6} {'min ps':>8} {'max ps':>8} {'skew ps':>8}  latest pin")
    for (clock, corner), values in sorted(latencies.items()):
        values.sort()
        low, high = values[0][0], values[-1][0]
        print(f"{clock:10} {corner:6} {len(values):6d} {low:8.1f} {high:8.1f} {high - low:8.1f}  {values[-1][1]}")
        if high - low > args.skew:
            misses.append(f"{clock} at {corner}: skew {high - low:.1f} ps over {args.skew:.0f} ps")
        if clock not in insertion_targets:
            misses.append(f"{clock} has no insertion target")
        elif high > insertion_targets[clock]:
            misses.append(f"{clock} at {corner}: insertion {high:.1f} ps over {insertion_targets[clock]:.0f} ps")
    absent = sorted(set(insertion_targets) - {clock for clock, _ in latencies})
    for clock in absent:
        misses.append(f"{clock} reaches no register")

    for text in misses:
        print(f"MISS  {text}")
    if misses:
        print(f"FAIL  {len(misses)} misses")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
