#!/usr/bin/env python3
"""Pin and cell plan of the second revision's I/O ECO, written as edit commands for flow/eco/edit.tcl."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from pins import read_order  # noqa: E402

# Cells a path is left with, by its length in um. RVT, as most of the tile.
SIZES = [(20.0, "x2"), (50.0, "x3"), (math.inf, "x4")]
CELL = {"buffer": "BUF{size}_ASAP7_75t_R", "inverter": "INV{size}_ASAP7_75t_R"}

# A repeater this close to the register strip is counted as the register's own
# (hold buffers beside the flops), not as part of the north route.
REGION_MARGIN = 1.0

# Hold buffers, and the delay that each is taken to add at the fast corner (ps).
# The figure is a little under what one adds beside a register, so that a round
# rather ends above its target than below it.
HOLD_CELL = "BUFx2_ASAP7_75t_R"
HOLD_STEP = 12.0

# A new input cell starts this far inside the east edge, and the legaliser takes
# it to the nearest free sites.
PIN_SETBACK = 2.0


def edges(path):
    return {pin: edge for edge, pins in read_order(path).items() for pin in pins}


def moved_ports(base_order, revision_order):
    base, revision = edges(base_order), edges(revision_order)
    if base.keys() != revision.keys():
        sys.exit(f"plan.py: the pin orders list different ports: {sorted(base.keys() ^ revision.keys())[:4]}")
    return [pin for pin in revision if base[pin] != revision[pin]]


def read_paths(path):
    paths = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            for key in ("x", "y", "width"):
                row[key] = float(row[key])
            row["sinks"] = int(row["sinks"])
            paths.setdefault(row["port"], []).append(row)
    return paths


def read_pins(path):
    """New pin places from the place_pin commands of flow/pins.py."""
    pins = {}
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"place_pin -pin_name \{(.+?)\} (-layer .*)", line)
        if not match:
            sys.exit(f"plan.py: cannot read the pin line: {line}")
        location = re.search(r"-location \{(\S+) (\S+)\}", match[2])
        pins[match[1]] = (match[2], float(location[1]), float(location[2]))
    return pins


def braced(name):
    if any(char in name for char in "{}"):
        sys.exit(f"plan.py: the name {name} holds a brace")
    return "{" + name + "}"


def cell_for(function, length):
    size = next(size for limit, size in SIZES if length <= limit)
    return CELL[function].format(size=size)


def inverts(rows):
    return sum(1 for row in rows if row["kind"] == "inverter") % 2 == 1


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def plan_input(port, rows, pin, region, width):
    """Repeaters of the north route go; the port drives the rest through one new cell beside its pin."""
    repeaters = [row for row in rows if row["role"] == "repeater"]
    loads = [row for row in rows if row["role"] == "load"]
    if not loads:
        sys.exit(f"plan.py: input {port} reaches no load")
    kept = len(repeaters)
    while kept > 0 and inside(repeaters[kept - 1], region):
        kept -= 1
    removed, remaining = repeaters[:kept], repeaters[kept:]
    if not removed:
        sys.exit(f"plan.py: input {port} has no repeater outside the register strip, so no cell can drive its new pin")
    target = remaining[0] if remaining else loads[0]
    reach = (target["x"], target["y"])
    length = distance(reach, pin[1:])
    function = "inverter" if inverts(removed) else "buffer"
    return {
        "removed": removed,
        "master": cell_for(function, length),
        "input_net": removed[0]["input_net"],
        "output_net": removed[-1]["output_net"],
        "place": (width - PIN_SETBACK, pin[2]),
        "length": length,
    }


def plan_output(port, rows, pin):
    """The port's own repeaters go; one new cell beside the driving register drives the new pin."""
    repeaters = [row for row in rows if row["role"] == "repeater"]
    drivers = [row for row in rows if row["role"] == "driver"]
    if len(drivers) != 1:
        sys.exit(f"plan.py: output {port} has no single driver")
    driver = drivers[0]
    dedicated = []
    for row in repeaters:
        if row["sinks"] != 1:
            break
        dedicated.append(row)
    if not dedicated:
        sys.exit(f"plan.py: output {port} has no repeater of its own")
    length = distance((driver["x"], driver["y"]), pin[1:])
    function = "inverter" if inverts(repeaters) else "buffer"
    return {
        "removed": dedicated,
        "master": cell_for(function, length),
        "input_net": driver["output_net"],
        "output_net": dedicated[0]["output_net"],
        "place": (driver["x"] - driver["width"] / 2, driver["y"]),
        "length": length,
    }


def inside(row, region):
    x0, y0, x1, y1 = region
    return x0 - REGION_MARGIN <= row["x"] <= x1 + REGION_MARGIN and y0 - REGION_MARGIN <= row["y"] <= y1 + REGION_MARGIN


def cell_name(port):
    return "eco_" + re.sub(r"\W", "_", port).strip("_")


def edits(args):
    paths = read_paths(args.paths)
    pins = read_pins(args.pins)
    region = tuple(args.region)
    plans = {}
    for port, rows in paths.items():
        if port not in pins:
            sys.exit(f"plan.py: no new place for {port}")
        direction = rows[0]["direction"]
        if direction == "input":
            plan = plan_input(port, rows, pins[port], region, args.die[0])
        else:
            plan = plan_output(port, rows, pins[port])
        plan["direction"] = direction
        plans[port] = plan

    removed = [row["instance"] for plan in plans.values() for row in plan["removed"]]
    if len(removed) != len(set(removed)):
        sys.exit("plan.py: a repeater serves two moved ports")

    out = Path(args.out)
    with open(out / "edits.tcl", "w") as handle:
        handle.write("# generated by flow/eco/plan.py from the base's paths; do not edit\n")
        for port, plan in plans.items():
            handle.write(f"\n# {port}\n")
            for row in plan["removed"]:
                handle.write(f"eco_remove_cell {braced(row['instance'])}\n")
            x, y = plan["place"]
            handle.write(f"eco_add_cell {braced(cell_name(port))} {plan['master']} {x:.3f} {y:.3f} "
                         f"{braced(plan['input_net'])} {braced(plan['output_net'])}\n")
            handle.write(f"eco_move_pin {braced(port)} {pins[port][0]}\n")

    with open(out / "plan.tsv", "w") as handle:
        handle.write("port\tdirection\tpin_x\tpin_y\tremoved\tnew_cell\tmaster\tlength_um\n")
        for port, plan in plans.items():
            handle.write("\t".join([port, plan["direction"], f"{pins[port][1]:.3f}", f"{pins[port][2]:.3f}",
                                    " ".join(row["instance"] for row in plan["removed"]), cell_name(port),
                                    plan["master"], f"{plan['length']:.1f}"]) + "\n")

    with open(out / "except.toml", "w") as handle:
        handle.write("# generated by flow/eco/plan.py: the base's repeaters that the ECO removes\n")
        handle.write("except = [" + ", ".join(f'"{name}"' for name in sorted(removed, key=natural)) + "]\n")

    print(f"plan.py: {len(plans)} ports move, {len(removed)} repeaters go, {len(plans)} cells come")


def read_timing(path):
    """Paths of flow/eco/edit.tcl's timing table, by check and endpoint, each with its cells in order."""
    paths = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = (row["check"], row["endpoint"])
            path_rows = paths.setdefault(key, {"slack": float(row["slack"]), "points": []})
            path_rows["points"].append(row)
    return paths


def faster(master):
    match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|R)", master)
    return f"{match[1]}_ASAP7_75t_SL" if match else None


def repairs(args):
    paths = read_timing(args.timing)
    late_ends = {endpoint for check, endpoint in paths if check == "setup"}
    swaps, holds = {}, []
    for (check, endpoint), path in paths.items():
        if check == "setup" and path["slack"] < args.setup_target:
            found = {row["instance"]: faster(row["master"]) for row in path["points"]
                     if row["sequential"] == "0" and faster(row["master"])}
            if not found:
                print(f"plan.py: {endpoint} misses setup by {args.setup_target - path['slack']:.1f} ps "
                      "and every cell of its path is SLVT already", file=sys.stderr)
            swaps.update(found)
        elif check == "hold" and path["slack"] < args.hold_target:
            end = path["points"][-1]
            if end["sequential"] != "1" or endpoint in late_ends:
                print(f"plan.py: {endpoint} misses hold by {args.hold_target - path['slack']:.1f} ps and takes "
                      "no hold buffer, being a port or near its setup limit", file=sys.stderr)
                continue
            count = math.ceil((args.hold_target - path["slack"]) / HOLD_STEP)
            holds += [(end, index) for index in range(count)]

    header = f"# generated by flow/eco/plan.py from {Path(args.timing).name}; do not edit\n"
    with open(Path(args.out) / f"swaps_{args.round}.tcl", "w") as handle:
        handle.write(header)
        for instance, master in sorted(swaps.items()):
            handle.write(f"eco_swap_cell {braced(instance)} {master}\n")
    with open(Path(args.out) / f"holds_{args.round}.tcl", "w") as handle:
        handle.write(header)
        for number, (end, _) in enumerate(holds):
            handle.write(f"eco_add_hold eco_hold_{args.round}_{number} {HOLD_CELL} {float(end['x']) - 1.0:.3f} "
                         f"{float(end['y']):.3f} {braced(end['instance'])} {end['pin']}\n")
    print(len(swaps) + len(holds))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    moves = commands.add_parser("moves", help="ports whose edge differs between two pin orders")
    moves.add_argument("base_order")
    moves.add_argument("revision_order")
    plan = commands.add_parser("edits", help="edit commands for the moved ports")
    plan.add_argument("paths", help="table of the paths between moved pins and registers")
    plan.add_argument("pins", help="place_pin commands of flow/pins.py on the revision's order")
    plan.add_argument("--region", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    plan.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    plan.add_argument("--out", required=True)
    repair = commands.add_parser("repairs", help="threshold swaps and hold buffers for the paths that miss")
    repair.add_argument("timing", help="table of the paths from and to the moved ports that come near a limit")
    repair.add_argument("--round", type=int, required=True)
    repair.add_argument("--setup-target", type=float, required=True, help="least setup slack, ps")
    repair.add_argument("--hold-target", type=float, required=True, help="least hold slack, ps")
    repair.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "moves":
        print("\n".join(moved_ports(args.base_order, args.revision_order)))
    elif args.command == "edits":
        edits(args)
    else:
        repairs(args)


if __name__ == "__main__":
    main()
