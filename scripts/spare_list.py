#!/usr/bin/env python3
"""Hand-off list of the spare cells of a layout, with the checks that the list stands on."""

import argparse
import collections
import csv
import re
import sys

import numpy

SPARE = re.compile(r"^spare_(\d{3})_(\w+)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMPONENT_KEYWORDS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "HALO", "ROUTEHALO", "WEIGHT", "REGION",
                      "EEQMASTER", "GENERATE", "FOREIGN", "PROPERTY", "MASKSHIFT"}
COLUMNS = ["group", "instance", "master", "x_um", "y_um", "orient", "status", "inputs", "outputs"]
COMPARED = ["master", "x_um", "y_um", "orient", "status", "inputs", "outputs"]
EXAMPLES = 5


def read_lef(paths):
    """Class, size and signal pins (name: direction) of every cell, and the row site's size."""
    cells, site = {}, None
    for path in paths:
        master, pin, in_site, use, direction = None, None, False, None, None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2 and master is None:
                    in_site = True
                elif words[0] == "MACRO" and len(words) == 2:
                    master = words[1]
                    cells[master] = {"class": None, "size": None, "pins": {}}
                elif in_site and words[0] == "SIZE":
                    site = (float(words[1]), float(words[3]))
                elif in_site and words[0] == "END":
                    in_site = False
                elif master and pin is None and words[0] == "CLASS":
                    cells[master]["class"] = words[1]
                elif master and pin is None and words[0] == "SIZE":
                    cells[master]["size"] = (float(words[1]), float(words[3]))
                elif master and words[0] == "PIN" and len(words) == 2:
                    pin, use, direction = words[1], "SIGNAL", None
                elif pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words == ["END", pin]:
                    if use not in ("POWER", "GROUND"):
                        cells[master]["pins"][pin] = direction
                    pin = None
                elif master and words == ["END", master]:
                    master = None
    if site is None:
        sys.exit("spare_list.py: no row site in the LEF files")
    return cells, site


def section_statements(handle, section, problems):
    """Statements of one DEF section as token lists, given the handle just past its header line."""
    tokens = None
    for number, line in handle:
        words = line.split()
        if words[:2] == ["END", section]:
            if tokens is not None:
                problems.append(f"line {number}: statement without its ';' before END {section}")
            return
        if not words:
            continue
        if tokens is None:
            if words[0] != "-":
                problems.append(f"line {number}: {line.strip()[:100]}")
                continue
            tokens, start = [], number
        tokens.extend(words)
        if words[-1] == ";" or words[-1].endswith(";"):
            yield start, tokens
            tokens = None
    problems.append(f"no END {section}")


def parse_component(tokens):
    """Name, master, status and location of a component statement, or None where it does not parse."""
    text = " ".join(tokens).rstrip(";").strip()
    parts = text.split(" + ")
    head = parts[0].split()
    if len(head) != 3 or head[0] != "-":
        return None
    status, location = None, None
    for part in parts[1:]:
        words = part.split()
        if not words or words[0] not in COMPONENT_KEYWORDS:
            return None
        if words[0] in ("PLACED", "FIXED", "COVER"):
            match = re.fullmatch(r"(PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", part.strip())
            if not match or match[4] not in ORIENTS:
                return None
            status, location = match[1], (int(match[2]), int(match[3]), match[4])
        elif words[0] == "UNPLACED":
            status = "UNPLACED"
    return head[1].replace("\\", ""), head[2], status, location


def parse_net(tokens):
    """Name and (instance, pin) connections of a net statement, or None where its head does not parse."""
    if "+" in tokens:
        head = tokens[:tokens.index("+")]
    else:
        head = tokens[:-1] if tokens[-1] == ";" else tokens[:-1] + [tokens[-1].rstrip(";")]
    if len(head) < 2 or head[0] != "-" or (len(head) - 2) % 4:
        return None
    pins = []
    for index in range(2, len(head), 4):
        opening, inst, pin, closing = head[index:index + 4]
        if opening != "(" or closing != ")":
            return None
        pins.append((inst.replace("\\", ""), pin))
    return head[1].replace("\\", ""), pins


def read_def(path):
    layout = {"units": None, "rows": [], "components": {}, "nets": {}, "problems": []}
    problems = layout["problems"]
    declared = {}
    with open(path) as text:
        handle = enumerate(text, 1)
        for number, line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = int(words[3])
            elif words[0] == "ROW":
                match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line.strip())
                if not match:
                    problems.append(f"line {number}: {line.strip()[:100]}")
                    continue
                layout["rows"].append(tuple(int(value) for value in match.groups()))
            elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
                declared[section] = int(words[1])
                for start, tokens in section_statements(handle, section, problems):
                    if section == "COMPONENTS":
                        parsed = parse_component(tokens)
                        if parsed is None or parsed[0] in layout["components"]:
                            problems.append(f"line {start}: {' '.join(tokens)[:100]}")
                            continue
                        layout["components"][parsed[0]] = parsed[1:]
                    else:
                        parsed = parse_net(tokens)
                        if parsed is None:
                            problems.append(f"line {start}: {' '.join(tokens)[:100]}")
                            continue
                        layout["nets"][parsed[0]] = parsed[1]
    if layout["units"] is None:
        problems.append("no UNITS DISTANCE MICRONS")
    for section, key in (("COMPONENTS", "components"), ("NETS", "nets")):
        if section not in declared:
            problems.append(f"no {section} section")
        elif declared[section] != len(layout[key]):
            problems.append(f"{section} declares {declared[section]}, {len(layout[key])} read")
    return layout


def cell_box(location, size, scale):
    x, y, orient = location
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x * scale, y * scale, x * scale + width, y * scale + height)


def overlaps(box, other):
    return box[0] < other[2] - 1e-6 and other[0] < box[2] - 1e-6 and box[1] < other[3] - 1e-6 and other[1] < box[3] - 1e-6


def read_boxes(path):
    boxes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            try:
                values = [float(word) for word in words]
            except ValueError:
                values = []
            if len(values) != 4:
                sys.exit(f"spare_list.py: {path}:{number}: unparsed line: {line.rstrip()}")
            boxes.append(tuple(values))
    return boxes


def some(items):
    items = sorted(items)
    return ", ".join(items[:EXAMPLES]) + (", ..." if len(items) > EXAMPLES else "")


def read_used(path):
    """Spares that a metal fix put to use, by instance, with the function they serve."""
    if path is None:
        return {}
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "spare" not in rows[0] or "function" not in rows[0]:
        sys.exit(f"spare_list.py: {path} is not a list of used spares")
    return {row["spare"]: row["function"] for row in rows}


def build_list(args):
    cells, site = read_lef(args.lef)
    layout = read_def(args.layout)
    used = read_used(args.used)
    misses = []

    def miss(text):
        misses.append(text)
        print(f"MISS  {text}")

    if layout["problems"]:
        for problem in layout["problems"][:EXAMPLES]:
            print(f"unparsed: {problem}")
        sys.exit(f"spare_list.py: {len(layout['problems'])} lines of {args.layout} unparsed")
    scale = 1.0 / layout["units"]
    components = layout["components"]
    unknown = {master for master, _, _ in components.values() if master not in cells}
    if unknown:
        sys.exit(f"spare_list.py: no LEF cell for {some(unknown)}")

    # connections of every instance pin
    pin_net = {}
    net_drivers = collections.defaultdict(list)
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            pin_net[(inst, pin)] = net
            if inst in components and cells[components[inst][0]]["pins"].get(pin) == "OUTPUT":
                net_drivers[net].append(inst)

    # spares and the other cells
    groups = collections.defaultdict(list)
    standard, logic = [], []
    for name, (master, status, location) in components.items():
        lef = cells[master]
        match = SPARE.match(name)
        if name.startswith("spare_") and not match:
            miss(f"{name}: a spare name outside the spare_NNN_cell pattern")
            continue
        if lef["class"] == "BLOCK" or PHYSICAL.match(master):
            continue
        standard.append(name)
        if match:
            groups[f"spare_{match[1]}"].append(name)
        else:
            logic.append(name)
    if not groups:
        sys.exit(f"spare_list.py: no spare cells in {args.layout}")

    # rows, checks and the list
    unplaced = [name for members in groups.values() for name in members if components[name][2] is None]
    if unplaced:
        miss(f"{len(unplaced)} spares without a place, such as {some(unplaced)}")
    not_fixed = [name for members in groups.values() for name in members if components[name][1] != "FIXED"]
    if not_fixed:
        miss(f"{len(not_fixed)} spares not FIXED (FIRM or LOCKED in the database), such as "
             f"{some(f'{name} {components[name][1]}' for name in not_fixed)}")

    missing = sorted(set(used) - set(components))
    if missing:
        miss(f"{len(missing)} used spares not in the layout, such as {some(missing)}")
    untied, connected, foreign, rows, names = [], [], [], [], {}
    for group, members in sorted(groups.items()):
        names[group] = {SPARE.match(name)[2] for name in members}
        for name in sorted(members):
            master = components[name][0]
            inputs, outputs = [], []
            if name in used:
                # A used spare serves the logic: its pins are listed, not held to a tie.
                for pin, direction in cells[master]["pins"].items():
                    net = pin_net.get((name, pin))
                    (outputs if direction == "OUTPUT" else inputs).append(f"{pin}:{net or 'open'}")
                    if net is None or net.startswith(f"{group}_low"):
                        miss(f"used spare {name}/{pin} on {net or 'no net'}")
                x, y, orient = components[name][2] or (0, 0, "-")
                rows.append({"group": group, "instance": name, "master": master, "x_um": f"{x * scale:.3f}",
                             "y_um": f"{y * scale:.3f}", "orient": orient, "status": components[name][1],
                             "inputs": ";".join(inputs), "outputs": ";".join(outputs), "use": used[name]})
                continue
            for pin, direction in cells[master]["pins"].items():
                net = pin_net.get((name, pin))
                if direction == "OUTPUT":
                    others = [item for item in layout["nets"].get(net, []) if item != (name, pin)]
                    if net is None or not others:
                        outputs.append(f"{pin}:open")
                        continue
                    outputs.append(f"{pin}:{net}")
                    if not (master.startswith("TIELO") and net == f"{group}_low"):
                        connected.append(f"{name}/{pin} ({net})")
                    continue
                if net is None:
                    inputs.append(f"{pin}:open")
                    untied.append(f"{name}/{pin} (open)")
                    continue
                drivers = net_drivers.get(net, [])
                driver = drivers[0] if len(drivers) == 1 else None
                if driver is None or not components[driver][0].startswith("TIELO") or \
                        not driver.startswith(f"{group}_"):
                    untied.append(f"{name}/{pin} ({net}, driven by {' '.join(drivers) or 'nothing'})")
                tie_pins = [pin for pin, kind in cells[components[driver][0]]["pins"].items()
                            if kind == "OUTPUT"] if driver else ["?"]
                inputs.append(f"{pin}:{net}({components[driver][0] if driver else 'no driver'} "
                              f"{driver or '-'}/{tie_pins[0]})")
            x, y, orient = components[name][2] or (0, 0, "-")
            rows.append({"group": group, "instance": name, "master": master, "x_um": f"{x * scale:.3f}",
                         "y_um": f"{y * scale:.3f}", "orient": orient, "status": components[name][1],
                         "inputs": ";".join(inputs), "outputs": ";".join(outputs), "use": "spare"})
        # The tie net may carry its own group alone.
        for inst, pin in layout["nets"].get(f"{group}_low", []):
            if not inst.startswith(f"{group}_"):
                foreign.append(f"{group}_low: {inst}/{pin}")
    if untied:
        miss(f"{len(untied)} spare inputs not on a tie net driven by a TIELO of their own group, such as {some(untied)}")
    if connected:
        miss(f"{len(connected)} spare outputs connected, such as {some(connected)}")
    if foreign:
        miss(f"{len(foreign)} pins of other cells on spare tie nets, such as {some(foreign)}")
    shapes = collections.Counter(frozenset(value) for value in names.values())
    if len(shapes) > 1:
        usual = shapes.most_common(1)[0][0]
        odd = [f"{group} ({' '.join(sorted(usual ^ value))})" for group, value in names.items() if value != usual]
        miss(f"{len(odd)} groups differ from the usual set of {len(usual)} cells, such as {some(odd)}")

    # places
    boxes = {name: cell_box(components[name][2], cells[components[name][0]]["size"], scale)
             for name in standard if components[name][2] is not None}
    row_boxes = []
    for x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        row_boxes.append((x * scale, y * scale, (x + max(count_x - 1, 0) * step_x) * scale + site[0],
                          (y + max(count_y - 1, 0) * step_y) * scale + site[1]))
    if not row_boxes:
        sys.exit(f"spare_list.py: no rows in {args.layout}")
    core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))
    keepout = (core[2] - args.keepout, core[3] - args.keepout, core[2], core[3])
    macros = [(name, cell_box(location, cells[master]["size"], scale))
              for name, (master, _, location) in components.items()
              if cells[master]["class"] == "BLOCK" and location is not None]
    grown = [(name, (box[0] - args.halo, box[1] - args.halo, box[2] + args.halo, box[3] + args.halo))
             for name, box in macros]
    avoid = read_boxes(args.avoid)
    spares = [name for members in groups.values() for name in members if name in boxes]
    in_keepout = [name for name in spares if overlaps(boxes[name], keepout)]
    in_halo = [f"{name} ({macro})" for name in spares for macro, box in grown if overlaps(boxes[name], box)]
    if avoid:
        avoid_array = numpy.array(avoid)
        congested = []
        for name in spares:
            box = boxes[name]
            hit = ((avoid_array[:, 0] < box[2] - 1e-6) & (box[0] < avoid_array[:, 2] - 1e-6) &
                   (avoid_array[:, 1] < box[3] - 1e-6) & (box[1] < avoid_array[:, 3] - 1e-6))
            if hit.any():
                index = int(numpy.argmax(hit))
                congested.append(f"{name} ({' '.join(f'{value:.3f}' for value in avoid[index])})")
    else:
        congested = []
    if in_keepout:
        miss(f"{len(in_keepout)} spares in the keep-out, such as {some(in_keepout)}")
    if in_halo:
        miss(f"{len(in_halo)} spares within {args.halo:g} um of a macro, such as {some(in_halo)}")
    if congested:
        miss(f"{len(congested)} spares over a congested gcell, such as {some(congested)}")

    # reach
    centres = {}
    for group, members in groups.items():
        placed = [boxes[name] for name in members if name in boxes]
        if placed:
            centres[group] = ((min(box[0] for box in placed) + max(box[2] for box in placed)) / 2,
                              (min(box[1] for box in placed) + max(box[3] for box in placed)) / 2)
    logic_placed = [name for name in logic if name in boxes]
    if len(logic_placed) < len(logic):
        miss(f"{len(logic) - len(logic_placed)} logic cells without a place")
    group_xy = numpy.array(list(centres.values()))
    logic_xy = numpy.array([((boxes[name][0] + boxes[name][2]) / 2, (boxes[name][1] + boxes[name][3]) / 2)
                            for name in logic_placed])
    nearest = numpy.full(len(logic_xy), numpy.inf)
    for x, y in group_xy:
        numpy.minimum(nearest, numpy.hypot(logic_xy[:, 0] - x, logic_xy[:, 1] - y), out=nearest)
    worst_index = int(numpy.argmax(nearest))
    worst = float(nearest[worst_index])
    percentile = float(numpy.percentile(nearest, 99))
    if worst > args.reach:
        far = int((nearest > args.reach).sum())
        miss(f"{far} logic cells farther than {args.reach:g} um from every spare group, such as "
             f"{logic_placed[worst_index]} at {worst:.1f} um")

    # summary
    def area(names):
        return sum(cells[components[name][0]]["size"][0] * cells[components[name][0]]["size"][1] for name in names)

    spare_names = [name for members in groups.values() for name in members]
    masters = collections.Counter(components[name][0] for name in spare_names)
    spare_area, standard_area = area(spare_names), area(standard)
    print(f"layout            {args.layout}")
    print(f"spare groups      {len(groups)}, {len(spare_names)} cells")
    for master, count in sorted(masters.items()):
        print(f"  {master:24} {count:5d}  {area([name for name in spare_names if components[name][0] == master]):8.2f} um2")
    print(f"spare area        {spare_area:.2f} um2")
    if used:
        print(f"used              {len(used)} spares serve the logic")
    print(f"share             {len(spare_names)} of {len(standard)} standard cells ({100 * len(spare_names) / len(standard):.2f} %), "
          f"{spare_area:.1f} of {standard_area:.1f} um2 ({100 * spare_area / standard_area:.2f} %)")
    print(f"reach             {len(logic_placed)} logic cells, worst {worst:.2f} um ({logic_placed[worst_index]}), "
          f"99th percentile {percentile:.2f} um, limit {args.reach:g} um")
    print(f"places            {len(in_keepout)} in the keep-out ({args.keepout:g} x {args.keepout:g} um), "
          f"{len(in_halo)} within {args.halo:g} um of {len(macros)} macros, {len(congested)} over {len(avoid)} boxes of congested gcells")

    if misses:
        print(f"FAIL  {len(misses)} misses")
        sys.exit(1)
    if args.output:
        header = args.header or f"generated by scripts/spare_list.py from {args.layout}; do not edit"
        with open(args.output, "w", newline="") as handle:
            handle.write(f"# {header}\n")
            columns = COLUMNS + ["use"] * bool(used)
            writer = csv.DictWriter(handle, fieldnames=columns, lineterminator="\n", extrasaction="ignore")
            writer.writeheader()
            writer.writerows(rows)
    print("PASS")


def read_list(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames not in (COLUMNS, COLUMNS + ["use"]):
        sys.exit(f"spare_list.py: {path} is not a spare list (columns {reader.fieldnames})")
    spares = {}
    for row in reader:
        if None in row or None in row.values() or row["instance"] in spares:
            sys.exit(f"spare_list.py: {path}: unparsed row {row}")
        spares[row["instance"]] = row
    if not spares:
        sys.exit(f"spare_list.py: {path} lists no spares")
    return spares


def compare(base_path, revision_path):
    base, revision = read_list(base_path), read_list(revision_path)
    differences = []
    for name in sorted(set(base) - set(revision)):
        differences.append(f"{name}: missing from the revision")
    for name in sorted(set(revision) - set(base)):
        differences.append(f"{name}: not in the base")
    for name in sorted(set(base) & set(revision)):
        # A spare that the revision uses keeps its place; its connections are new.
        serves = revision[name].get("use", "spare") != "spare"
        for column in COMPARED[:5] if serves else COMPARED:
            if base[name][column] != revision[name][column]:
                differences.append(f"{name}: {column} {base[name][column]} in the base, {revision[name][column]} in the revision")
    for text in differences[:20]:
        print(f"MISS  {text}")
    if differences:
        print(f"FAIL  {len(differences)} differences between {base_path} and {revision_path}")
        sys.exit(1)
    served = sum(row.get("use", "spare") != "spare" for row in revision.values())
    print(f"PASS  {len(base)} spares of {revision_path} as in {base_path}" + f", {served} of them used" * bool(served))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", nargs="?", help="layout DEF")
    parser.add_argument("--lef", nargs="+", help="standard-cell and macro LEF files")
    parser.add_argument("--avoid", help="gcells to keep spares off: x0 y0 x1 y1 per line, um")
    parser.add_argument("--reach", type=float, default=20.0, help="largest distance of a logic cell to a group, um")
    parser.add_argument("--keepout", type=float, default=24.0, help="side of the keep-out at the core's north-east corner, um")
    parser.add_argument("--halo", type=float, default=2.0, help="clearance around macros, um")
    parser.add_argument("--header", help="comment line at the top of the list")
    parser.add_argument("-o", "--output", help="spare list, CSV")
    parser.add_argument("--compare", nargs=2, metavar=("BASE", "REVISION"), help="compare two spare lists")
    parser.add_argument("--used", help="spares that a metal fix uses (spare, master, function; tab-separated)")
    args = parser.parse_args()

    if args.compare:
        compare(*args.compare)
    elif args.layout and args.lef and args.avoid:
        build_list(args)
    else:
        parser.error("a layout with --lef and --avoid, or --compare BASE REVISION")


if __name__ == "__main__":
    main()
