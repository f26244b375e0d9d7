#!/usr/bin/env python3
"""Check a placed cgra_tile DEF and the flow settings against the floorplan targets."""

import argparse
import csv
import os
import re
import sys
from pathlib import Path

ALLOWED_MACRO_ORIENTS = {"N", "S", "FN", "FS"}
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SIGNAL_CUTS = [f"V{index}" for index in range(0, 7)]
SETTINGS = ["DIE_WIDTH", "DIE_HEIGHT", "CORE_MARGIN", "MACRO_HALO", "KEEPOUT_SIZE", "KEEPOUT_LAYERS",
            "TARGET_UTILIZATION", "UTILIZATION_CEILING", "SLVT_CEILING", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
            "PIN_ORDER", "PLATFORM_DIR", "TECH_LEF", "SC_LEFS", "MACRO_LEFS"]
PHYSICAL_CELLS = ("FILLER", "DECAP", "TAPCELL")
SLVT_SUFFIX = "_SL"


def read_settings(path):
    """Settings from the environment first, else the first plain assignment in the make file."""
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and match[1] not in values:
            values[match[1]] = match[2]
    settings = {}
    for name in SETTINGS:
        if name in os.environ:
            settings[name] = os.environ[name]
        elif name in values and "$(" not in values[name]:
            settings[name] = values[name]
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        sys.exit(f"check_floorplan: settings missing: {' '.join(missing)}")
    return settings


def read_lef(paths):
    """Size, class and first signal pin box of each cell."""
    cells, site_height, site_width = {}, None, None
    for path in paths:
        name, pin, in_site = None, None, False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                in_site = True
            elif words[0] == "MACRO":
                name = words[1]
                cells[name] = {"class": None, "size": None, "pin": None}
            elif name and words[0] == "CLASS":
                cells[name]["class"] = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if in_site:
                    site_width, site_height = size
                    in_site = False
                elif name:
                    cells[name]["size"] = size
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "RECT" and pin not in ("VDD", "VSS") and cells[name]["pin"] is None:
                cells[name]["pin"] = tuple(float(value) for value in words[1:5])
            elif name and words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
    return cells, site_width, site_height


def read_tech_vias(path):
    """Layers of each fixed via of the technology LEF."""
    vias, name = {}, None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            vias[name] = set()
        elif name and words[:1] == ["LAYER"]:
            vias[name].add(words[1])
        elif name and words == ["END", name]:
            name = None
    return vias


def segment_shapes(section, segment, vias, scale):
    """Boxes of one routed segment (a layer and its points, patches and vias) as (layer, box) in um."""
    tokens = re.findall(r"[()]|[^\s()]+", segment)
    layer, index, width = tokens[0], 1, 0.0
    if section == "SPECIALNETS" and len(tokens) > 1 and tokens[1].isdigit():
        width, index = int(tokens[1]) * scale, 2
    shapes, point, virtual = [], None, False
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            x, y = tokens[index + 1:index + 3]
            last = point
            point = (last[0] if x == "*" else int(x) * scale, last[1] if y == "*" else int(y) * scale)
            if last is not None and not virtual:
                half = width / 2
                shapes.append((layer, (min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                                       max(last[0], point[0]) + half, max(last[1], point[1]) + half)))
            virtual = False
            index = end
        elif token == "VIRTUAL":
            virtual = True
        elif token == "RECT" and point is not None:
            left, bottom, right, top = (int(value) * scale for value in tokens[index + 2:index + 6])
            shapes.append((layer, (point[0] + left, point[1] + bottom, point[0] + right, point[1] + top)))
            index += 6
        elif token in ("SHAPE", "STYLE", "MASK", "TAPERRULE"):
            index += 1
        elif token in vias and point is not None:
            shapes += [(via_layer, (*point, *point)) for via_layer in vias[token]]
        index += 1
    if point is not None and not shapes:
        shapes.append((layer, (*point, *point)))
    return shapes


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match[1].split(";") if part.strip().startswith("-")]


def read_def(path, tech_vias):
    text = Path(path).read_text()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])}
    scale = 1.0 / design["units"]
    die = [int(value) * scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(value) for value in match.groups())
        design["rows"].append((x * scale, y * scale, (x + count_x * step_x) * scale, count_y))

    design["components"] = []
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = (int(placed[2]) * scale, int(placed[3]) * scale, placed[4]) if placed else None
        design["components"].append((words[1], words[2], location))

    design["pins"] = []
    for statement in statements(text, "PINS"):
        words = statement.split()
        if "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        location = (int(placed[2]) * scale, int(placed[3]) * scale) if placed else None
        design["pins"].append((words[1], layer[1] if layer else None, location))

    vias = dict(tech_vias)
    for statement in statements(text, "VIAS"):
        words = statement.split()
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        rects = re.findall(r"\+ RECT (\S+)", statement)
        vias[words[1]] = {layers[1], layers[2]} if layers else {layer for layer in rects if layer.startswith("M")}

    design["shapes"] = []
    for section in ("SPECIALNETS", "NETS"):
        for statement in statements(text, section):
            for segment in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
                segment = segment.split(" + ")[0] if section == "NETS" else segment
                for layer, box in segment_shapes(section, segment.replace(" ;", ""), vias, scale):
                    design["shapes"].append((section, layer, box))
    return design


def box_of(cell, location):
    width, height = cell["size"]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def expand(port):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
    if not match:
        return [port]
    high, low = int(match[2]), int(match[3])
    step = -1 if high > low else 1
    return [f"{match[1]}[{bit}]" for bit in range(high, low + step, step)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/config.mk")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = settings["SC_LEFS"].split() + settings["MACRO_LEFS"].split()
    cells, site_width, site_height = read_lef(lefs)
    design = read_def(args.def_file, read_tech_vias(settings["TECH_LEF"]))
    misses = []

    def miss(text):
        misses.append(text)
        print(f"MISS  {text}")

    # outline and keep-out
    width, height = float(settings["DIE_WIDTH"]), float(settings["DIE_HEIGHT"])
    margin, halo = float(settings["CORE_MARGIN"]), float(settings["MACRO_HALO"])
    keepout_size = float(settings["KEEPOUT_SIZE"])
    die = design["die"]
    if abs(die[2] - die[0] - width) > 1e-6 or abs(die[3] - die[1] - height) > 1e-6:
        miss(f"die is {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, settings say {width} x {height}")
    core = (margin, margin,
            margin + int((width - 2 * margin) / site_width + 1e-6) * site_width,
            margin + int((height - 2 * margin) / site_height + 1e-6) * site_height)
    keepout = (core[2] - keepout_size, core[3] - keepout_size, core[2], core[3])
    print(f"die   {width:.3f} x {height:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")

    # macros
    macro_boxes = []
    placed_boxes = []
    cell_area = 0.0
    for name, master, location in design["components"]:
        cell = cells.get(master)
        if cell is None or cell["size"] is None:
            miss(f"{name}: master {master} is in no LEF")
            continue
        if cell["class"] != "BLOCK":
            if not master.startswith(("FILLER", "DECAP")):
                cell_area += cell["size"][0] * cell["size"][1]
            if location is not None:
                placed_boxes.append((name, master, box_of(cell, location)))
            continue
        if location is None:
            miss(f"{name}: macro not placed")
            continue
        box = box_of(cell, location)
        placed_boxes.append((name, master, box))
        orient = location[2]
        if orient not in ALLOWED_MACRO_ORIENTS:
            miss(f"{name}: orientation {orient}, allowed are R0, MX, MY and R180")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            miss(f"{name}: outside the core")
        pin = cell["pin"]
        if pin is not None:
            pin_y = (pin[1] + pin[3]) / 2
            centre = box[1] + (cell["size"][1] - pin_y if orient in ("S", "FS") else pin_y)
            if abs((centre - 0.012) / 0.048 - round((centre - 0.012) / 0.048)) > 1e-3:
                miss(f"{name}: its M4 pins miss the routing tracks (pin centre at y = {centre:.3f})")
        for other_name, other_box in macro_boxes:
            if overlaps(box, other_box):
                miss(f"{name}: overlaps {other_name}")
        macro_boxes.append((name, box))
    print(f"macros {len(macro_boxes)}, in {', '.join(sorted(ALLOWED_MACRO_ORIENTS))} only: "
          f"{'yes' if not any('orientation' in text for text in misses) else 'no'}")

    # keep-out
    intruders = [name for name, _, box in placed_boxes if overlaps(box, keepout)]
    rows_in = [row for row in design["rows"]
               if overlaps((row[0], row[1], row[2], row[1] + row[3] * site_height), keepout)]
    keepout_layers = set(settings["KEEPOUT_LAYERS"].split())
    shapes_in = [layer for _, layer, box in design["shapes"] if layer in keepout_layers and
                 (overlaps(box, keepout) or (box[0] == box[2] and keepout[0] < box[0] < keepout[2]
                                             and keepout[1] < box[1] < keepout[3]))]
    print(f"keep-out {keepout_size:.0f} x {keepout_size:.0f} um: {len(intruders)} cells, {len(rows_in)} rows, "
          f"{len(shapes_in)} shapes on {' '.join(sorted(keepout_layers))}")
    if intruders:
        miss(f"cells in the keep-out, such as {' '.join(intruders[:5])}")
    if rows_in:
        miss(f"{len(rows_in)} rows reach into the keep-out")
    if shapes_in:
        miss(f"{len(shapes_in)} wires or vias on {' '.join(sorted(set(shapes_in)))} in the keep-out")

    # utilization
    # Cells and taps over the core less the macros with their halos and the keep-out.
    blocked = [clip((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), core) for _, box in macro_boxes]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked + [keepout])
    utilization = 100.0 * cell_area / free
    target, ceiling = float(settings["TARGET_UTILIZATION"]), float(settings["UTILIZATION_CEILING"])
    print(f"utilization {utilization:.1f}% ({cell_area:.0f} of {free:.0f} um2), "
          f"target {target:.0f}%, ceiling {ceiling:.0f}%")
    if utilization > ceiling:
        miss(f"utilization {utilization:.1f}% is over the ceiling of {ceiling:.0f}%")

    # threshold voltage
    # Every standard cell counts but fill, decap and taps.
    logic_cells = [master for _, master, _ in design["components"]
                   if master in cells and cells[master]["class"] != "BLOCK" and not master.startswith(PHYSICAL_CELLS)]
    slvt = sum(1 for master in logic_cells if master.endswith(SLVT_SUFFIX))
    share = 100.0 * slvt / len(logic_cells) if logic_cells else 0.0
    slvt_ceiling = float(settings["SLVT_CEILING"])
    print(f"SLVT  {share:.1f}% of {len(logic_cells)} cells ({slvt}), ceiling {slvt_ceiling:.0f}%")
    if share > slvt_ceiling:
        miss(f"SLVT share {share:.1f}% is over the ceiling of {slvt_ceiling:.0f}%")

    # pins
    pin_order = Path(settings["PIN_ORDER"])
    wanted = {}
    with open(pin_order) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            for pin in expand(row["port"]):
                wanted[pin] = row["edge"]
    sides, places = {}, {}
    for name, layer, location in design["pins"]:
        if location is None:
            miss(f"pin {name} is not placed")
            continue
        x, y = location
        places[name] = location
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        sides[name] = side
        if wanted.get(name) != side:
            miss(f"pin {name} is on the {side} edge, the pin order says {wanted.get(name, 'nothing')}")
        if layer not in SIGNAL_LAYERS:
            miss(f"pin {name} is on {layer}")
        if side == "north" and x > die[2] - keepout_size:
            miss(f"pin {name} lies under the keep-out")
    absent = sorted(wanted.keys() - sides.keys())
    if absent:
        miss(f"{len(absent)} pins of the pin order are not in the layout, such as {' '.join(absent[:4])}")
    counts = {side: sum(1 for value in sides.values() if value == side) for side in ("north", "west", "south", "east")}
    print("pins  " + ", ".join(f"{side} {count}" for side, count in counts.items()))

    # pin order
    # North and south pins run west to east, west and east pins north to south.
    along = {"north": lambda place: place[0], "south": lambda place: place[0],
             "west": lambda place: -place[1], "east": lambda place: -place[1]}
    for side, key in along.items():
        listed = [pin for pin, edge in wanted.items() if edge == side and sides.get(pin) == side]
        placed = sorted(listed, key=lambda pin: key(places[pin]))
        wrong = [(first, second) for first, second in zip(listed, placed) if first != second]
        if wrong:
            miss(f"{len(wrong)} pins on the {side} edge are out of order, first {wrong[0][1]} where the order has {wrong[0][0]}")

    # routing layers
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    print(f"signal layers {low} to {high}")
    if low not in SIGNAL_LAYERS or high != SIGNAL_LAYERS[-1]:
        miss(f"signal layers {low} to {high}, the floorplan allows M1 to M7 with M7 on top")
    stray = {layer for section, layer, _ in design["shapes"]
             if section == "NETS" and layer not in SIGNAL_LAYERS + SIGNAL_CUTS}
    if stray:
        miss(f"signal wires on {' '.join(sorted(stray))}")

    if misses:
        print(f"FAIL  {len(misses)} misses")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
