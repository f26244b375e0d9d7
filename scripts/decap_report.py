#!/usr/bin/env python3
"""Decap and filler cells of a routed cgra_tile DEF, with their capacitance and leakage by area."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

DECAP = re.compile(r"DECAPx(10|6|4|2b|2|1)_ASAP7_75t_(L|R|SL)")
FILLER = re.compile(r"FILLER(xp5)?_ASAP7_75t_(L|R|SL)")
FILL_LIKE = re.compile(r"^(DECAP|FILL)", re.IGNORECASE)
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
REQUIRED_CORNERS = ("SS", "TT")
UNIT = re.compile(r"^(g_top\[\d+\])\.")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b")
PIN_PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    sys.exit(f"decap_report: {message}")


def read_lef(paths):
    """Class and size of each cell, in um."""
    cells, name = {}, None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"class": None, "size": None}
            elif name and words[0] == "CLASS" and cells[name]["class"] is None:
                cells[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return cells


def read_char(path):
    """Capacitance in fF and leakage in nA and nW of each decap master, by corner."""
    char = defaultdict(dict)
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no rows")
    for number, row in enumerate(rows, start=2):
        try:
            char[row["master"]][row["corner"]] = {key: float(row[key]) for key in ("volts", "cap_fF", "leak_nA", "leak_nW")}
        except (KeyError, TypeError, ValueError):
            fail(f"{path} line {number} is unreadable")
    return char


def statements(lines):
    """DEF statements up to their semicolon, as single strings."""
    pending = ""
    for line in lines:
        pending = f"{pending} {line.strip()}" if pending else line.strip()
        if pending.endswith(";"):
            yield pending
            pending = ""
    if pending:
        yield pending


def read_def(path):
    """Database units, components and the nets' pin lists of a DEF."""
    units, declared = None, None
    components, nets, errors = {}, [], []
    section, net_pins, in_routes = None, None, False
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = float(stripped.split()[3])
        elif re.match(r"COMPONENTS\s+\d+\s*;", stripped):
            section, declared, pending = "components", int(stripped.split()[1]), []
        elif stripped.startswith("END COMPONENTS"):
            for statement in statements(pending):
                parse_component(statement, components, errors)
            section = None
        elif re.match(r"NETS\s+\d+\s*;", stripped):
            section, nets = "nets", []
        elif stripped.startswith("END NETS"):
            section = None
        elif section == "components":
            pending.append(stripped)
        elif section == "nets":
            # Routing follows the pin list after the first plus, and only the pins are kept.
            if stripped.startswith("- "):
                net_pins, in_routes = [], False
                nets.append(net_pins)
                stripped = stripped[2:].split(None, 1)[1] if len(stripped.split()) > 2 else ""
            if net_pins is not None and not in_routes:
                head = stripped.split("+", 1)
                net_pins.extend(PIN_PAIR.findall(head[0]))
                in_routes = len(head) > 1
            if stripped.endswith(";"):
                net_pins = None
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    if not errors and len(components) != declared:
        errors.append(f"COMPONENTS states {declared} components, {len(components)} read")
    return units, components, nets, errors


def parse_component(statement, components, errors):
    words = statement.split()
    if len(words) < 3 or words[0] != "-" or words[2] in ("+", ";"):
        errors.append(f"unreadable component: {statement[:120]}")
        return
    placement = PLACEMENT.search(statement)
    if not placement:
        errors.append(f"component {words[1]} has no readable placement: {statement[:120]}")
        return
    components[words[1]] = {"master": words[2], "x": int(placement[2]), "y": int(placement[3]), "orient": placement[4]}


def box(component, cells, units):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"] / units, component["y"] / units
    return (x, y, x + width, y + height)


def merge(boxes):
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def inside(point, area):
    return area[0] <= point[0] <= area[2] and area[1] <= point[1] <= area[3]


def gap(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0.0)
    dy = max(first[1] - second[3], second[1] - first[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


class Grid:
    """Boxes binned on a square grid, to find those near a point quickly."""

    def __init__(self, boxes, step):
        self.step, self.bins = step, defaultdict(list)
        for item in boxes:
            for column in range(int(item[0] // step), int(item[2] // step) + 1):
                for row in range(int(item[1] // step), int(item[3] // step) + 1):
                    self.bins[column, row].append(item)

    def near(self, item, radius):
        reach = int(radius // self.step) + 1
        column, row = int(item[0] // self.step), int(item[1] // self.step)
        for dc in range(-reach, reach + 2):
            for dr in range(-reach, reach + 2):
                for other in self.bins.get((column + dc, row + dr), ()):
                    if gap(item, other) <= radius:
                        return True
        return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("char", type=Path, help="decap table of decap_char.py")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--radius", type=float, default=5.0, help="um around the last clock buffers")
    args = parser.parse_args()

    cells = read_lef(args.lef)
    char = read_char(args.char)
    corners = sorted({corner for table in char.values() for corner in table}, key=lambda c: (c not in REQUIRED_CORNERS, c))
    units, components, nets, errors = read_def(args.def_file)

    # masters
    for name, component in components.items():
        master = component["master"]
        if FILL_LIKE.match(master) and not (DECAP.fullmatch(master) or FILLER.fullmatch(master)):
            errors.append(f"{name}: master {master} is no known decap or filler")
        elif master not in cells or cells[master]["size"] is None:
            errors.append(f"{name}: master {master} is in none of the LEF files")
        elif DECAP.fullmatch(master) and any(corner not in char.get(master, {}) for corner in REQUIRED_CORNERS):
            errors.append(f"{name}: decap {master} has no SS and TT figures in {args.char}")
    if errors:
        for error in errors[:20]:
            print(f"decap_report: {error}", file=sys.stderr)
        fail(f"{len(errors)} errors in {args.def_file}")
    if not nets:
        fail(f"{args.def_file} has no NETS section, so its clock buffers are unknown")

    # areas
    # The boxes hold standard cells alone, because a unit's macro would stretch
    # its box over rows that the unit never uses.
    logic = {name: component for name, component in components.items()
             if cells[component["master"]]["class"] == "CORE"
             and not DECAP.fullmatch(component["master"]) and not FILLER.fullmatch(component["master"])}
    plain = {name: name.replace("\\", "") for name in logic}
    areas = [("u_crf", merge([box(logic[name], cells, units) for name in logic if plain[name].startswith("u_crf.")]))]
    unit_boxes = defaultdict(list)
    for name in logic:
        unit = UNIT.match(plain[name])
        if unit:
            unit_boxes[unit[1]].append(box(logic[name], cells, units))
    areas += [(unit, merge(unit_boxes[unit])) for unit in sorted(unit_boxes, key=lambda u: int(re.search(r"\d+", u)[0]))]

    # last clock buffers
    masters = {name: component["master"] for name, component in components.items()}
    last_buffers = set()
    for pins in nets:
        drivers = [inst for inst, pin in pins if pin == "Y" and masters.get(inst, "").startswith("BUF")]
        if drivers and any(pin == "CLK" and REGISTER.match(masters.get(inst, "")) for inst, pin in pins):
            last_buffers.update(drivers)
    if not last_buffers:
        fail(f"no buffer in {args.def_file} drives a register clock pin, so the clock leaves are unknown")
    clock_grid = Grid([box(components[name], cells, units) for name in last_buffers], 10.0)

    # fill cells by area
    # The areas are taken in the order of the table, so a fill cell in the register
    # file's box that is also near a clock buffer counts for the register file alone.
    area_names = [name for name, _ in areas] + ["clock_leaf", "other"]
    counts = {name: Counter() for name in area_names + ["clock_leaf_any"]}
    for name, component in components.items():
        master = component["master"]
        if not (DECAP.fullmatch(master) or FILLER.fullmatch(master)):
            continue
        cell_box = box(component, cells, units)
        centre = ((cell_box[0] + cell_box[2]) / 2, (cell_box[1] + cell_box[3]) / 2)
        near_clock = clock_grid.near(cell_box, args.radius)
        if near_clock:
            counts["clock_leaf_any"][master] += 1
        area = next((area_name for area_name, area_box in areas if area_box and inside(centre, area_box)), None)
        area = area or ("clock_leaf" if near_clock else "other")
        counts[area][master] += 1
    counts["total"] = sum((counts[name] for name in area_names), Counter())

    # totals
    args.out.mkdir(parents=True, exist_ok=True)
    rows = []
    for name in area_names + ["total", "clock_leaf_any"]:
        row = {"area": name, "decaps": 0, "fillers": 0}
        for corner in corners:
            row.update({f"cap_{corner}_pF": 0.0, f"leak_{corner}_nA": 0.0, f"leak_{corner}_nW": 0.0})
        for master, count in counts[name].items():
            if FILLER.fullmatch(master):
                row["fillers"] += count
                continue
            row["decaps"] += count
            for corner in corners:
                figures = char[master].get(corner)
                if figures is None:
                    continue
                row[f"cap_{corner}_pF"] += count * figures["cap_fF"] / 1000
                row[f"leak_{corner}_nA"] += count * figures["leak_nA"]
                row[f"leak_{corner}_nW"] += count * figures["leak_nW"]
        area_box = dict(areas).get(name)
        row["box_um"] = " ".join(f"{value:.2f}" for value in area_box) if area_box else "-"
        rows.append(row)

    columns = ["area", "box_um", "decaps", "fillers"] + [f"{kind}_{corner}_{unit}" for corner in corners
                                                         for kind, unit in (("cap", "pF"), ("leak", "nA"), ("leak", "nW"))]
    with open(args.out / "decap_areas.tsv", "w") as table:
        table.write("\t".join(columns) + "\n")
        for row in rows:
            table.write("\t".join(str(row[c]) if isinstance(row[c], (int, str)) else f"{row[c]:.4f}" for c in columns) + "\n")
    with open(args.out / "decap_masters.tsv", "w") as table:
        table.write("area\tmaster\tcount\n")
        for name in area_names + ["total"]:
            for master, count in sorted(counts[name].items()):
                table.write(f"{name}\t{master}\t{count}\n")

    # printed table
    print(f"{args.def_file}: {len(components)} components, {len(last_buffers)} last clock buffers, "
          f"{counts['total'].total()} fill cells")
    for master, count in sorted(counts["total"].items()):
        print(f"  {master:<26} {count:>7}")
    shown = [corner for corner in REQUIRED_CORNERS if corner in corners]
    header = f"{'area':<16} {'decaps':>7} {'fillers':>7}"
    header += "".join(f" {'C ' + corner + ' pF':>10} {'I ' + corner + ' nA':>10} {'P ' + corner + ' nW':>10}" for corner in shown)
    print(header)
    for row in rows:
        line = f"{row['area']:<16} {row['decaps']:>7} {row['fillers']:>7}"
        line += "".join(f" {row[f'cap_{c}_pF']:>10.3f} {row[f'leak_{c}_nA']:>10.3f} {row[f'leak_{c}_nW']:>10.3f}" for c in shown)
        print(line)
    print("clock_leaf_any counts every fill cell near a last clock buffer, whatever its area.")
    if not counts["total"]:
        print("The DEF holds no decap or filler cells.")
    print(f"wrote {args.out / 'decap_areas.tsv'} and {args.out / 'decap_masters.tsv'}")


if __name__ == "__main__":
    main()
