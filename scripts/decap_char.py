#!/usr/bin/env python3
"""Capacitance and leakage of the kit's decap cells, simulated with ngspice on their extracted netlists."""

import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

FREQUENCIES = (1e6, 1e8)
FREQUENCY_SPREAD = 0.01
RAIL_SPREAD = 0.02
LEAK_SPREAD = 0.01
LEAK_FLOOR = 1e-14
RESULT = re.compile(r"^(leak|leak_check|cap_low|cap_high)\s*=\s*(\S+)\s*$")
NODE = re.compile(r"^(xd\.\S+)\s*=\s*(\S+)\s*$")


def fail(message):
    sys.exit(f"decap_char: {message}")


def read_subcircuits(path):
    """Each subcircuit of a netlist file as its list of joined statements, by lower-case name."""
    statements = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("*"):
            continue
        if line.startswith("+") and statements:
            statements[-1] += " " + line[1:].strip()
        else:
            statements.append(line.strip())

    subcircuits, name = {}, None
    for statement in statements:
        keyword = statement.split()[0].lower()
        if keyword == ".subckt":
            name = statement.split()[1].lower()
            subcircuits[name] = [statement]
        elif keyword == ".ends":
            name = None
        elif name:
            subcircuits[name].append(statement)
    return subcircuits


def translate(statement):
    """A statement of the extracted netlist in the form ngspice takes with the OSDI BSIM-CMG model."""
    words = [word for word in statement.split() if not word.startswith("$")]
    if words[0][0] in "mM":
        # The OSDI model takes its instances by the N prefix, and NFIN sets the width.
        words[0] = "N" + words[0]
        words = [word for word in words if not word.lower().startswith("w=")]
    return " ".join(words)


def cell_deck(subcircuits, master):
    """The master's subcircuit and the parasitic subcircuits it calls, in dependency order."""
    order, pending = [], [master.lower()]
    while pending:
        name = pending.pop()
        if name in order:
            continue
        if name not in subcircuits:
            fail(f"no subcircuit {name} in the netlist (called for {master})")
        order.append(name)
        for statement in subcircuits[name][1:]:
            words = statement.split()
            if words[0][0] in "xX":
                callee = next((word for word in reversed(words) if "=" not in word and not word.startswith("$")), None)
                pending.append(callee.lower())
    lines = []
    for name in reversed(order):
        header, *statements = subcircuits[name]
        lines.append(translate(header))
        lines.extend(translate(statement) for statement in statements)
        lines.append(".ends")
    return "\n".join(lines) + "\n"


def tie_state(subcircuits, master, volts):
    """Voltage of every node in the tie pair's on state, by ngspice's flattened name.

    The gates of the n devices sit at VDD and their channels at VSS, the p devices
    the other way round, and each parasitic node takes the voltage of the device
    terminal or rail it is tied to by resistors.
    """
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    known = {"vss": 0.0, "vdd": volts}

    def walk(name, prefix, ports):
        header, *statements = subcircuits[name]
        local = dict(zip((port.lower() for port in header.split()[2:]), ports))

        def flat(node):
            return local.get(node.lower(), prefix + node.lower())

        for statement in statements:
            words = [word for word in statement.split() if not word.startswith("$")]
            kind = words[0][0].lower()
            if kind == "r":
                parent[find(flat(words[1]))] = find(flat(words[2]))
            elif kind == "x":
                callee = next(word for word in reversed(words) if "=" not in word).lower()
                walk(callee, f"{prefix}{words[0].lower()}.", [flat(word) for word in words[1:-1]])
            elif kind == "m" and len(words) >= 6:
                on_gate, channel = (volts, 0.0) if words[5].lower().startswith("n") else (0.0, volts)
                known.setdefault(flat(words[2]), on_gate)
                for node in (words[1], words[3]):
                    known.setdefault(flat(node), channel)
            if kind in "rcm":
                for node in words[1:3]:
                    find(flat(node))

    walk(master.lower(), "xd.", ["vss", "vdd"])
    group_voltage = {}
    for node, voltage in known.items():
        group_voltage.setdefault(find(node), voltage)
    return {node: group_voltage[find(node)] for node in parent
            if find(node) in group_voltage and node not in ("vss", "vdd")}


def deck(master, corner, volts, temperature, models, cell_file, state, shift):
    """A deck with the rails at -shift and volts - shift, measuring at the rail that sits at 0 V."""
    # At the default abstol of 1 pA some masters never converge and ngspice hangs,
    # so the decks run at 10 pA, which moved no converged leakage by over 0.1 %.
    nodeset = "\n".join(f".nodeset v({node})={voltage - shift:g}" for node, voltage in sorted(state.items()))
    text = f"""* {master} at {corner}, {volts} V, {temperature} C
.include {models}
.include {cell_file}
.temp {temperature}
.options noacct abstol=1e-11
XD vss vdd {master}
VDD vdd 0 DC {volts - shift:g} AC 1
VSS vss 0 DC {-shift:g}
{nodeset}
.control
op
print all
"""
    if shift:
        return text + "let leak_check = -i(vdd)\nprint leak_check\n.endc\n.end\n"
    low, high = FREQUENCIES
    return text + f"""let leak = i(vss)
print leak
ac lin 1 {low:g} {low:g}
let cap_low = -imag(i(vdd)) / (2 * pi * {low:g})
print cap_low
ac lin 1 {high:g} {high:g}
let cap_high = -imag(i(vdd)) / (2 * pi * {high:g})
print cap_high
.endc
.end
"""


def run_deck(run_dir, name, text, rails, expected, timeout):
    """Results of one ngspice deck, after the check of its operating point."""
    deck_file = run_dir / f"{name}.sp"
    deck_file.write_text(text)
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    try:
        run = subprocess.run(["ngspice", "-b", deck_file.name], cwd=run_dir, env=environment,
                             capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{name}: ngspice did not finish in {timeout} s")
    log = run.stdout + run.stderr
    (run_dir / f"{name}.log").write_text(log)

    results, nodes = {}, []
    for line in log.splitlines():
        match = RESULT.match(line.strip())
        if match:
            try:
                results[match[1]] = float(match[2])
            except ValueError:
                fail(f"{name}: unreadable {match[1]} '{match[2]}' in {name}.log")
        node = NODE.match(line.strip())
        if node and "#branch" not in node[1]:
            try:
                nodes.append((node[1], float(node[2])))
            except ValueError:
                fail(f"{name}: unreadable node voltage '{line.strip()}' in {name}.log")
    missing = [key for key in expected if key not in results]
    if run.returncode != 0 or missing:
        fail(f"{name}: ngspice gave no {' '.join(missing) or 'clean exit'} (exit {run.returncode}), see {run_dir / name}.log")
    if any(math.isnan(value) for value in results.values()):
        fail(f"{name}: ngspice gave NaN, see {run_dir / name}.log")

    # A tie pair that settles between the rails leaves its gates half on, so the
    # operating point is refused unless every internal node sits at a rail.
    if not nodes:
        fail(f"{name}: no node voltages in {name}.log")
    span = rails[1] - rails[0]
    for node, voltage in nodes:
        if min(abs(voltage - rails[0]), abs(voltage - rails[1])) > RAIL_SPREAD * span:
            fail(f"{name}: node {node} at {voltage:.4f} V, not at a rail")
    return results


def simulate(run_dir, master, corner, volts, temperature, models, cell_file, state, timeout):
    """Leakage current in A and capacitance in F of one master at one corner."""
    name = f"{master}_{corner}"
    results = run_deck(run_dir, name, deck(master, corner, volts, temperature, models, cell_file, state, 0.0),
                       (0.0, volts), ("leak", "cap_low", "cap_high"), timeout)

    # The model's internal nodes put about 1 kS on each supply node, so the current
    # of a source at 0.7 V is resolved to only about 0.5 pA. The leakage is read at
    # the rail held at 0 V and checked against a run with VDD at 0 V.
    check = run_deck(run_dir, f"{name}_shifted", deck(master, corner, volts, temperature, models, cell_file, state, volts),
                     (-volts, 0.0), ("leak_check",), timeout)

    leak, cap_low, cap_high = results["leak"], results["cap_low"], results["cap_high"]
    if not (leak > 0 and cap_low > 0 and cap_high > 0):
        fail(f"{name}: leakage {leak} A or capacitance {cap_low} F is not positive")
    if abs(check["leak_check"] - leak) > LEAK_SPREAD * leak + LEAK_FLOOR:
        fail(f"{name}: leakage {leak:.4e} A into VSS but {check['leak_check']:.4e} A out of VDD")
    if abs(cap_high - cap_low) > FREQUENCY_SPREAD * cap_low:
        fail(f"{name}: capacitance {cap_low:.4e} F at {FREQUENCIES[0]:g} Hz but {cap_high:.4e} F at {FREQUENCIES[1]:g} Hz")
    return leak, cap_low


def parse_corner(text):
    try:
        name, volts, temperature = text.split(":")
        return name, float(volts), float(temperature)
    except ValueError:
        raise argparse.ArgumentTypeError(f"corner '{text}' is not NAME:VOLTS:TEMP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--kit", type=Path, default=Path("/opt/pdk/asap7"))
    parser.add_argument("--netlist-dir", type=Path, help="default: the kit's netlist folder")
    parser.add_argument("--masters", nargs="+", required=True)
    parser.add_argument("--corner", type=parse_corner, action="append", required=True, help="NAME:VOLTS:TEMP")
    parser.add_argument("--run-dir", type=Path, help="default: OUT_DIR/run")
    parser.add_argument("--timeout", type=float, default=30)
    args = parser.parse_args()

    netlist_dir = args.netlist_dir or args.kit / "netlist"
    osdi = args.kit / "models/osdi/bsimcmg.osdi"
    if not osdi.is_file():
        fail(f"no BSIM-CMG model at {osdi}")
    run_dir = (args.run_dir or args.out_dir / "run").resolve()
    run_dir.mkdir(parents=True, exist_ok=True)
    args.out_dir.mkdir(parents=True, exist_ok=True)
    (run_dir / ".spiceinit").write_text(f"osdi {osdi.resolve()}\n")

    # cell netlists
    netlists = {}
    for master in args.masters:
        match = re.fullmatch(r"DECAPx\w+_ASAP7_75t_(L|R|SL)", master)
        if not match:
            fail(f"{master} is not a decap master of the L, R or SL flavour")
        flavour = match[1]
        if flavour not in netlists:
            path = netlist_dir / f"asap7sc7p5t_28_{flavour}.sp"
            if not path.is_file():
                fail(f"no netlist {path}")
            netlists[flavour] = read_subcircuits(path)
        cell_file = run_dir / f"{master}.sp"
        cell_file.write_text(cell_deck(netlists[flavour], master))

    # simulation
    rows = []
    for corner, volts, temperature in args.corner:
        models = (args.kit / f"models/ngspice/7nm_{corner}.pm").resolve()
        if not models.is_file():
            fail(f"no model card {models}")
        for master in args.masters:
            # Some masters (DECAPx2 at SS) never converge from 0 V, so every node
            # starts at the rail of its on state.
            state = tie_state(netlists[master.split("_")[-1]], master, volts)
            leak, cap = simulate(run_dir, master, corner, volts, temperature, models,
                                 (run_dir / f"{master}.sp").resolve(), state, args.timeout)
            rows.append((master, corner, volts, temperature, cap * 1e15, leak * 1e9, leak * volts * 1e9))

    table = args.out_dir / "decap_char.tsv"
    with open(table, "w") as out:
        out.write("master\tcorner\tvolts\ttemp_c\tcap_fF\tleak_nA\tleak_nW\n")
        for master, corner, volts, temperature, cap, leak_current, leak_power in rows:
            out.write(f"{master}\t{corner}\t{volts:g}\t{temperature:g}\t{cap:.6g}\t{leak_current:.6g}\t{leak_power:.6g}\n")
    print(f"{'master':<24} {'corner':<6} {'V':>5} {'C':>5} {'cap fF':>9} {'leak nA':>10} {'leak nW':>10}")
    for master, corner, volts, temperature, cap, leak_current, leak_power in rows:
        print(f"{master:<24} {corner:<6} {volts:>5g} {temperature:>5g} {cap:>9.4f} {leak_current:>10.5f} {leak_power:>10.5f}")
    print(f"wrote {table}")


if __name__ == "__main__":
    main()
