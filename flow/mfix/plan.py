#!/usr/bin/env python3
"""Plan of the metal-fix revision on the second revision's routed layout.

We read the committed patch, find each anchor's net by simulation against the
register model, give every patch gate and flop the nearest free spare of its kind,
and write the edits as Tcl for the layout stage, with the scan chains, the list of
used spares and the nets that the change touches. The patched netlist is then
simulated against the resynthesised one, register by register.
"""

import argparse
import math
import re
import sys
from pathlib import Path

import model
import netlist

PINS = {
    "NAND2": ["A", "B"],
    "NOR2": ["A", "B"],
    "INV": ["A"],
    "AO22": ["A1", "A2", "B1", "B2"],
    "AOI22": ["A1", "A2", "B1", "B2"],
    "AOI21": ["A1", "A2", "B"],
    "OAI21": ["A1", "A2", "B"],
}
MASTERS = {kind: f"{kind}x1" for kind in PINS} | {"flop": "SDFHx1"}
FROZEN_LAYERS = ("V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9")
LEAST_ONES = 4
KEYWORDS = {"RECT", "MASK", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE"}


def fail(message):
    sys.exit(f"plan.py: {message}")


def read_patch(path):
    anchors, gates, flops, connects = {}, [], [], []
    for number, line in enumerate(open(path), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "anchor" and len(fields) in (4, 5) and fields[3] in "+-":
            anchors[fields[1]] = (fields[2], fields[3], fields[4] if len(fields) == 5 else None)
        elif kind == "gate" and len(fields) >= 4 and fields[2] in PINS and len(fields) - 3 == len(PINS[fields[2]]):
            gates.append((fields[1], fields[2], fields[3:]))
        elif kind == "flop" and len(fields) == 6:
            flops.append((fields[1], fields[2], fields[3], fields[4], fields[5]))
        elif kind == "connect" and len(fields) == 4:
            connects.append((fields[1], fields[2], fields[3]))
        else:
            fail(f"{path}:{number}: unread line")
    return anchors, gates, flops, connects


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Places of the components, and the layers of each regular net's wires."""
    places, nets = {}, {}
    section = None
    current = None
    for line in open(path):
        text = line.strip()
        if text.startswith(("COMPONENTS ", "NETS ", "SPECIALNETS ")):
            section = text.split()[0]
            continue
        if text.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", text)
            if match:
                places[unescape(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
        elif section == "NETS":
            if text.startswith("- "):
                current = unescape(text.split()[1])
                nets[current] = set()
            for layer, rest in re.findall(r"(?:ROUTED|NEW)\s+M(\d)\s+([^;+]*?)(?=\s+NEW\b|\s*;|\s*\+|$)", text):
                nets[current].add(f"M{layer}")
                tokens = [token for token in rest.split() if re.match(r"[A-Za-z]\w*$", token) and token not in KEYWORDS]
                if tokens:
                    nets[current].update([f"V{layer}", f"M{int(layer) + 1}"])
    return places, nets


def distance(one, other):
    return math.hypot(one[0] - other[0], one[1] - other[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("--netlist", required=True, help="routed netlist of the second revision")
    parser.add_argument("--def", dest="def_file", required=True, help="its DEF")
    parser.add_argument("--resynthesised", required=True, help="netlist synthesised from the changed RTL")
    parser.add_argument("--chains", required=True, help="scan chains of the second revision")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--changed", help="registers that differ by equivalence, a name and how on each line")
    parser.add_argument("--word-sets", type=int, default=4, help="sets of random words for the check of that list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.word_sets < 1:
        fail("--word-sets must be 1 or more")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    anchors, gates, flops, connects = read_patch(args.patch)
    library = netlist.Library(args.lib)
    routed = netlist.Netlist(args.netlist)
    places, wires = read_def(args.def_file)
    simulation = netlist.Simulation(routed, library)
    functions = model.functions()
    report = open(out / "plan.txt", "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    def place(instance):
        if instance not in places:
            fail(f"no component {instance} in the DEF")
        return places[instance][1:]

    def register(name):
        found = [cell for cell in routed.cells if netlist.flop_key(cell) == name]
        if len(found) != 1:
            fail(f"register {name}: {len(found)} cells")
        return found[0]

    # registers whose cones change
    resynthesised = netlist.Netlist(args.resynthesised)
    changed = compare_registers(routed, simulation, resynthesised, library)

    # The list comes from equivalence with the changed RTL. Random words seldom
    # reach some decodes (ID bit 8 changes only on a read of word 9), so the
    # simulation only checks the list, and draws further sets of words for the
    # registers that the plan's own words do not tell apart.
    if args.changed:
        listed = read_changed(args.changed)
        say(f"registers that differ from the second revision, by equivalence with the changed RTL: {len(listed)}")
        for name, how in listed.items():
            say(f"  {name}: {how}")
        alone, unlisted, sets = cross_check(listed, changed, routed, resynthesised, library, args.word_sets)
        if alone or unlisted:
            fail(f"the simulation on {sets * netlist.WIDTH} random words disagrees with equivalence; by equivalence "
                 f"alone: {' '.join(alone) or 'none'}; by the simulation alone: {' '.join(unlisted) or 'none'}")
        say(f"  the simulation on {sets * netlist.WIDTH} random words names the same {len(listed)}")
    else:
        say(f"registers of the resynthesised netlist that differ from the second revision: {len(changed)}")
        for name, how in changed:
            say(f"  {name}: {how}")

    # anchors
    centre_cells = [register(like) for _, _, _, like, _ in flops] + [register(name) for name, _, _ in connects]
    centre = tuple(sum(place(cell)[axis] for cell in centre_cells) / len(centre_cells) for axis in (0, 1))
    by_value = {}
    for net, value in simulation.value.items():
        by_value.setdefault(value, []).append(net)
    chosen = {}
    say("anchors (name, function, net, driver, layers)")
    for name, (function, polarity, given) in anchors.items():
        if function not in functions:
            fail(f"anchor {name}: no model function {function}")
        target = functions[function] if polarity == "+" else netlist.MASK ^ functions[function]
        ones = bin(target).count("1")
        if given is None and min(ones, netlist.WIDTH - ones) < LEAST_ONES:
            fail(f"anchor {name}: {function} takes one value in all but {min(ones, netlist.WIDTH - ones)} words, "
                 "so the patch must name its net")
        candidates = []
        for net in by_value.get(target, []):
            if given is not None and net != given:
                continue
            driver = simulation.driver.get(net)
            if driver is None or net not in wires or wires[net] & set(FROZEN_LAYERS):
                continue
            candidates.append((distance(place(driver[0]), centre), net, driver[0]))
        if not candidates:
            fail(f"anchor {name}: no net routed on M5 or below carries {polarity}{function}")
        candidates.sort()
        chosen[name] = candidates[0][1]
        say(f"  {name:16s} {polarity}{function:16s} {candidates[0][1]:12s} {routed.masters[candidates[0][2]]:24s} "
            f"{' '.join(sorted(wires[candidates[0][1]]))} ({len(candidates)} candidates)")

    # spares
    free = {}
    for instance, (master, x, y) in places.items():
        match = re.match(r"spare_\d+_", instance)
        if match and not instance.endswith("_tie"):
            free.setdefault(master.split("_ASAP7")[0], []).append((instance, (x, y)))
    used = {}

    def take(kind, point, name):
        options = free.get(MASTERS[kind], [])
        if not options:
            fail(f"{name}: no free spare {MASTERS[kind]}")
        best = min(options, key=lambda option: (distance(option[1], point), option[0]))
        options.remove(best)
        used[name] = (best[0], kind, best[1])
        return best

    for name, _, _, like, _ in flops:
        take("flop", place(register(like)), name)

    def source_point(signal):
        if signal in chosen:
            driver = simulation.driver[chosen[signal]][0]
            return place(driver)
        if signal.endswith(".QN") and signal[:-3] in used:
            return used[signal[:-3]][2]
        if "/" in signal:
            return place(register(signal.split("/")[0]))
        if signal in used:
            return used[signal][2]
        return None

    for name, kind, inputs in gates:
        points = [point for point in map(source_point, inputs) if point is not None]
        loads = [place(register(register_name)) for register_name, _, signal in connects if signal == name]
        points += loads
        if not points:
            fail(f"gate {name}: no input or load placed yet")
        take(kind, tuple(sum(point[axis] for point in points) / len(points) for axis in (0, 1)), name)

    # nets of the signals
    def net_of(signal):
        if signal in chosen:
            return chosen[signal]
        if signal.endswith(".QN") and signal[:-3] in [flop[0] for flop in flops]:
            return f"mfix_{signal[:-3]}_q_n"
        if "/" in signal:
            cell, pin = signal.split("/")
            return routed.cells[register(cell)][pin]
        if signal in [gate[0] for gate in gates]:
            return f"mfix_{signal}"
        fail(f"unknown signal {signal}")

    # scan chains
    chains = [line.split() for line in open(args.chains)]
    edits = []
    touched = set()
    new_flops = {flop[0]: flop for flop in flops}
    for name, _, next_signal, like, after in flops:
        instance = used[name][0]
        clock_pins = routed.cells[register(like)]
        if after in new_flops:
            previous = used[after][0]
            previous_net = net_of(after + ".QN")
            scan_enable = routed.cells[register(new_flops[after][3])]["SE"]
        else:
            previous = register(after)
            previous_net = routed.cells[previous]["QN"]
            scan_enable = routed.cells[previous]["SE"]
        escaped = next(word for chain in chains for word in chain if unescape(word) == previous)
        row = next(index for index, chain in enumerate(chains) if escaped in chain)
        position = chains[row].index(escaped)
        if position + 1 == len(chains[row]):
            fail(f"{after} ends chain {row}: a new flop there would change a scan output")
        follower = unescape(chains[row][position + 1])
        chains[row].insert(position + 1, instance)
        follower_pin = routed.cells[follower]["SI"] if follower in routed.cells else None
        edits.append(f"mfix_connect {instance} CLK {clock_pins['CLK']}")
        edits.append(f"mfix_connect {instance} SE {scan_enable}")
        edits.append(f"mfix_connect {instance} SI {previous_net}")
        edits.append(f"mfix_connect {instance} D {net_of(next_signal)}")
        edits.append(f"mfix_connect {instance} QN {net_of(name + '.QN')}")
        edits.append(f"mfix_connect {{{follower}}} SI {net_of(name + '.QN')}")
        touched.update([clock_pins["CLK"], scan_enable, previous_net, net_of(next_signal), net_of(name + ".QN")])
        if follower_pin is not None:
            touched.add(follower_pin)
        say(f"flop {name}: {instance} on {clock_pins['CLK']}, chain {row} after {previous}, before {follower}")

    for name, kind, inputs in gates:
        instance = used[name][0]
        for pin, signal in zip(PINS[kind], inputs):
            edits.append(f"mfix_connect {instance} {pin} {net_of(signal)}")
            touched.add(net_of(signal))
        edits.append(f"mfix_connect {instance} Y {net_of(name)}")
        touched.add(net_of(name))
    for register_name, pin, signal in connects:
        cell = register(register_name)
        edits.append(f"mfix_connect {{{cell}}} {pin} {net_of(signal)}")
        touched.update([routed.cells[cell][pin], net_of(signal)])

    for name, (instance, kind, point) in used.items():
        for pin, net in routed.cells[instance].items():
            if pin not in ("Y", "QN") and net.startswith("spare_"):
                touched.add(net)

    high = sorted(net for net in touched if wires.get(net, set()) & set(FROZEN_LAYERS))
    if high:
        fail(f"{len(high)} touched nets have wires on V5 or above, which a metal-only change keeps: {' '.join(high[:5])}")

    with open(out / "edits.tcl", "w") as handle:
        handle.write("# generated by flow/mfix/plan.py from flow/mfix/patch.txt; do not edit\n")
        handle.write("\n".join(edits) + "\n")
    with open(out / "touched.txt", "w") as handle:
        handle.write("\n".join(sorted(touched)) + "\n")
    with open(out / "chains.txt", "w") as handle:
        handle.write("\n".join(" ".join(chain) for chain in chains) + "\n")
    with open(out / "except.toml", "w") as handle:
        handle.write("# generated by flow/mfix/plan.py: the spare flops that join the clock tree\n")
        handle.write("except = [" + ", ".join(f'"{used[flop[0]][0]}"' for flop in flops) + "]\n")
    with open(out / "registers.txt", "w") as handle:
        handle.write("".join(f"{used[name][0]}={role}\n" for name, role, _, _, _ in flops))
    with open(out / "used_spares.tsv", "w") as handle:
        handle.write("spare\tmaster\tfunction\tx_um\ty_um\n")
        registers = {name: role for name, role, _, _, _ in flops}
        for name, (instance, kind, point) in sorted(used.items(), key=lambda item: item[1][0]):
            use = registers.get(name, name)
            handle.write(f"{instance}\t{MASTERS[kind]}\t{use}\t{point[0] / 1000:.3f}\t{point[1] / 1000:.3f}\n")
    say(f"spares used: {len(used)} ({len(flops)} flops); nets touched: {len(touched)}")
    for name, (instance, kind, point) in used.items():
        say(f"  {name:16s} {instance:20s} {point[0] / 1000:7.2f} {point[1] / 1000:7.2f}")

    # the patched netlist against the resynthesised one
    patched = apply(routed, edits)
    roles = {used[name][0]: role for name, role, _, _, _ in flops}
    states = {instance: netlist.word("flop:" + role) for instance, role in roles.items()}
    after = compare_registers(patched, netlist.Simulation(patched, library, states=states), resynthesised, library, roles)
    say(f"registers that differ after the patch: {len(after)}")
    for name, how in after:
        say(f"  {name}: {how}")
    if after:
        sys.exit(1)


def read_changed(path):
    listed = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2 or not fields[0]:
            fail(f"{path}:{number}: unread line")
        listed[fields[0]] = fields[1]
    return listed


def cross_check(listed, found, old, new, library, word_sets):
    """Registers that only equivalence names, those that only the simulation names, and the sets of words drawn."""
    seen = {name for name, _ in found}
    sets = 1
    while sets < word_sets and set(listed) - seen:
        salt = f"set {sets}:"
        more = compare_registers(old, netlist.Simulation(old, library, salt=salt), new, library, salt=salt)
        seen.update(name for name, _ in more)
        sets += 1
    return sorted(set(listed) - seen), sorted(seen - set(listed)), sets


def compare_registers(old, old_simulation, new, library, roles=None, salt=""):
    """Registers whose next state differs on the random words, or that only the new netlist has."""
    new_simulation = netlist.Simulation(new, library, salt=salt)
    old_flops = {netlist.flop_key(cell): cell for cell in old.cells
                 if old.masters[cell] in library.sequential and "D" in old.cells[cell]}
    for instance, role in (roles or {}).items():
        old_flops[role] = instance
    result = []
    for cell, pins in new.cells.items():
        if new.masters[cell] not in library.sequential or "D" not in pins:
            continue
        key = netlist.flop_key(cell)
        if key not in old_flops:
            result.append((key, "new register"))
            continue
        old_cell = old_flops[key]
        if old_simulation[old.cells[old_cell]["D"]] != new_simulation[pins["D"]]:
            result.append((key, "next state differs"))
    return result


def apply(routed, edits):
    """A copy of the netlist with the edits made."""
    patched = netlist.Netlist.__new__(netlist.Netlist)
    patched.inputs = list(routed.inputs)
    patched.outputs = list(routed.outputs)
    patched.masters = dict(routed.masters)
    patched.assigns = list(routed.assigns)
    patched.cells = {name: dict(pins) for name, pins in routed.cells.items()}
    for edit in edits:
        _, instance, pin, net = edit.split()
        patched.cells[instance.strip("{}")][pin] = net
    return patched


if __name__ == "__main__":
    main()
