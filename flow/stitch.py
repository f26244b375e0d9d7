#!/usr/bin/env python3
"""Scan chains for cgra_tile by location, from the flop list that the flow writes.

The flops are cut into vertical stripes of equal count, one chain each. A chain
runs up the western half of its stripe and down the eastern half, so that both of
its ends lie at the south edge, next to the scan pins.
"""

import argparse
import csv


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flop_list")
    parser.add_argument("--chains", type=int, required=True)
    args = parser.parse_args()

    with open(args.flop_list) as handle:
        flops = [(name, float(x), float(y)) for name, x, y in csv.reader(handle, delimiter="\t")]
    if len(flops) < args.chains:
        raise SystemExit(f"stitch.py: {len(flops)} flops for {args.chains} chains")

    flops.sort(key=lambda flop: (flop[1], flop[2], flop[0]))
    for index in range(args.chains):
        stripe = flops[index * len(flops) // args.chains:(index + 1) * len(flops) // args.chains]
        half = len(stripe) // 2
        up = sorted(stripe[:half], key=lambda flop: (flop[2], flop[1], flop[0]))
        down = sorted(stripe[half:], key=lambda flop: (-flop[2], flop[1], flop[0]))
        print(" ".join(name for name, _, _ in up + down))


if __name__ == "__main__":
    main()
