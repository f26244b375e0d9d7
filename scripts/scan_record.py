#!/usr/bin/env python3
"""Scan chains with their clock domains, from the chain view and the clock-tree report."""

import argparse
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("latency")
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
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
