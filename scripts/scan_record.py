#!/usr/bin/env python3
"""Scan chains with their clock domains, from the chain view and the clock-tree report."""

import argparse
import csv
import sys


def read_chains(path):
    chains = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain" and len(words) == 6:
                chains.append({"name": words[1], "in": words[2], "out": words[3],
                               "length": int(words[4]), "inverting": words[5], "flops": []})
            elif line.startswith("  ") and len(words) == 1 and chains:
                chains[-1]["flops"].append(words[0])
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
    return chains


def read_domains(path):
    domains = {}
    with open(path) as text:
        header = text.readline().split("\t")
        if header[:3] != ["clock", "corner", "pin"]:
            sys.exit(f"{path}: not a clock latency table")
        for number, line in enumerate(text, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 4:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            instance = words[2].rsplit("/", 1)[0]
            domains[instance] = words[0]
    return domains


def read_spare_flops(path):
    """Spare flops of a spare list (those with a clock pin): what the clock pin is on, and the use of a used one."""
    with open(path) as text:
        rows = list(csv.DictReader(line for line in text if not line.startswith("#")))
    if not rows or "instance" not in rows[0] or "inputs" not in rows[0]:
        sys.exit(f"{path}: not a spare list")
    flops, uses = {}, {}
    for row in rows:
        pins = dict(item.split(":", 1) for item in row["inputs"].split(";") if item)
        if "CLK" in pins:
            flops[row["instance"]] = pins["CLK"]
            if row.get("use", "spare") != "spare":
                uses[row["instance"]] = row["use"]
    return flops, uses


def check_spares(path, chains, domains):
    flops, uses = read_spare_flops(path)
    if not flops:
        sys.exit(f"{path}: no spare flops listed")
    failed = False
    placed = {}
    for chain in chains:
        for flop in chain["flops"]:
            if flop in uses:
                placed[flop] = chain["name"]
            elif flop in flops or flop.startswith("spare_"):
                print(f"chain {chain['name']}: spare flop {flop}", file=sys.stderr)
                failed = True
    for flop in sorted(instance for instance in domains if instance in flops or instance.startswith("spare_")):
        if flop not in uses:
            print(f"spare flop {flop} is a clock-tree sink of {domains[flop]}", file=sys.stderr)
            failed = True
    # A clock pin tied low shows as the group's tie net, driven by its TIELO cell.
    for flop, tie in sorted(flops.items()):
        if flop not in uses and not (tie.startswith(f"{flop.rsplit('_', 2)[0]}_low(") and "TIELO" in tie):
            print(f"spare flop {flop}: clock pin on {tie}, not tied low", file=sys.stderr)
            failed = True
    # A used spare flop serves the logic: it must be in a chain and a sink of the tree.
    for flop, use in sorted(uses.items()):
        if flop not in placed or flop not in domains:
            print(f"used spare flop {flop} ({use}) is in no chain or no clock domain", file=sys.stderr)
            failed = True
        else:
            print(f"# used spare flop {flop} serves {use}: chain {placed[flop]}, clock {domains[flop]}")
    if not failed:
        print(f"# spare flops: {len(flops) - len(uses)} unused, in no chain, clock pins tied low (no clock-tree sink)")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("latency")
    parser.add_argument("--spares", help="spare list of scripts/spare_list.py")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    domains = read_domains(args.latency)
    if not chains:
        sys.exit("no chain found")

    failed = False
    print("chain\tscan_in\tscan_out\tlength\tinverting\tclk\tclk_axi\tdomain_changes")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            print(f"chain {chain['name']}: {len(chain['flops'])} flops listed, {chain['length']} stated", file=sys.stderr)
            failed = True
        counts = {"clk": 0, "clk_axi": 0}
        changes = 0
        previous = None
        for flop in chain["flops"]:
            domain = domains.get(flop)
            if domain not in counts:
                print(f"chain {chain['name']}: no clock domain for {flop}", file=sys.stderr)
                failed = True
                continue
            counts[domain] += 1
            if previous is not None and domain != previous:
                changes += 1
            previous = domain
        print("\t".join(str(item) for item in (chain["name"], chain["in"], chain["out"], chain["length"],
                                                chain["inverting"], counts["clk"], counts["clk_axi"], changes)))
    if args.spares and check_spares(args.spares, chains, domains):
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
