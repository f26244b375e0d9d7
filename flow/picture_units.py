#!/usr/bin/env python3
"""Placement picture of a DEF with every cell coloured by the unit it belongs to.

Runs in KLayout's Python (klayout.db and klayout.lay) with QT_QPA_PLATFORM=offscreen.
"""

import argparse
import collections
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by the names that synthesis keeps: registers and clock gates. The read
# channel's port registers are matched ahead of the rest of bt_port.
UNITS = [
    ("u_crf", r"u_crf\.", "#e41a1c"),
    ("T0", r"g_top\[0\]\.u_fu\.", "#377eb8"),
    ("T1", r"g_top\[1\]\.u_fu\.", "#4daf4a"),
    ("T2", r"g_top\[2\]\.u_fu\.", "#984ea3"),
    ("T3", r"g_top\[3\]\.u_fu\.", "#ff7f00"),
    ("A0", r"g_row\[1\]\.g_col\[0\]\.u_fu\.", "#66c2a5"),
    ("A1", r"g_row\[1\]\.g_col\[1\]\.u_fu\.", "#fc8d62"),
    ("A2", r"g_row\[1\]\.g_col\[2\]\.u_fu\.", "#8da0cb"),
    ("A3", r"g_row\[1\]\.g_col\[3\]\.u_fu\.", "#e78ac3"),
    ("B0", r"g_row\[2\]\.g_col\[0\]\.u_fu\.", "#a6d854"),
    ("B1", r"g_row\[2\]\.g_col\[1\]\.u_fu\.", "#c8a165"),
    ("B2", r"g_row\[2\]\.g_col\[2\]\.u_fu\.", "#1b9e77"),
    ("B3", r"g_row\[2\]\.g_col\[3\]\.u_fu\.", "#b15928"),
    ("u_xbar", r"u_xbar\.", "#e6c200"),
    ("u_seq", r"u_seq\.", "#00008b"),
    ("u_bt.rdp_*", r"u_bt\.rdp_", "#000000"),
    ("u_bt", r"u_bt\.", "#a0522d"),
    ("u_axi", r"u_axi\.", "#ff1493"),
]
OTHER = "#c8c8c8"
MACRO_FRAME = "#202020"
REGION_FRAME = "#808080"
SPARE_COLOUR = "#ff00ff"
USED_COLOUR = "#00c000"
NET_COLOUR = "#008000"
# A changed net is drawn as lines from its first cell to each other cell; nets
# with more pins (a clock leaf, the scan enable, a tie) are left out.
NET_PIN_LIMIT = 8
# Each spare group is framed this far outside its cells' bounding box, so that
# a group of two rows stays visible at the usual scale.
SPARE_MARGIN = 1.5
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Nets with more pins than this (clock, reset, stall, scan enable) say nothing
# about where a cell belongs.
FANOUT_LIMIT = 24
ROUNDS = 12

MACRO_LABELS = [
    (r"g_top\[(\d)\]\.u_ctx", "T{}"),
    (r"g_row\[1\]\.g_col\[(\d)\]\.u_ctx", "A{}"),
    (r"g_row\[2\]\.g_col\[(\d)\]\.u_ctx", "B{}"),
    (r"g_bank\[(\d)\]", "bank {}"),
    (r"u_imem\.u_ram(\d)", "imem {}"),
]


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    region = re.compile(r"^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    pin = re.compile(r"\( (\S+) (\S+) \)")
    cells, regions, nets = {}, [], {}
    die = None
    units = 1000
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith(("COMPONENTS", "REGIONS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
            elif section == "REGIONS":
                match = region.match(line)
                if match:
                    regions.append([int(value) / units for value in match.groups()[1:]])
            elif section == "NETS":
                text = line.strip()
                if text.startswith("- "):
                    net = nets.setdefault(text.split()[1].replace("\\", ""), [])
                    text = text[2:]
                elif not text.startswith("("):
                    continue
                for inst, _ in pin.findall(text.split(" + ")[0]):
                    if inst != "PIN" and not inst.lstrip("-").isdigit() and inst != "*":
                        net.append(inst.replace("\\", ""))
    if not cells or not die:
        sys.exit(f"picture_units.py: no die area or placed components in {path}")
    return die, cells, regions, nets


def assign_units(cells, nets, sizes):
    patterns = [(label, re.compile(pattern)) for label, pattern, _ in UNITS]
    unit = {}
    for name, (master, *_rest) in cells.items():
        if master in sizes and sizes[master][1] > 2:
            continue
        for label, pattern in patterns:
            if pattern.match(name):
                unit[name] = label
                break
    named = set(unit)

    # Unnamed logic takes the unit that most of its wired neighbours belong to,
    # spreading outwards from the named registers one round at a time.
    neighbours = collections.defaultdict(list)
    for members in nets.values():
        if 2 <= len(members) <= FANOUT_LIMIT:
            for name in members:
                neighbours[name].extend(members)
    for _ in range(ROUNDS):
        found = {}
        for name, (master, *_rest) in cells.items():
            if name in unit or PHYSICAL.match(master) or name not in neighbours:
                continue
            votes = collections.Counter(unit[other] for other in neighbours[name] if other in unit)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
    return unit, named


def tint(colour, share):
    rgb = [int(colour[i:i + 2], 16) for i in (1, 3, 5)]
    return "#" + "".join(f"{round(value + (255 - value) * share):02x}" for value in rgb)



class Canvas:
    """Shapes by style, rendered through a KLayout view."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = {}

    def layer(self, key, fill=None, frame=None, width=1):
        if key not in self.styles:
            self.styles[key] = (self.layout.layer(len(self.styles) + 1, 0), fill, frame, width)
        return self.styles[key][0]

    def box(self, key, box, fill):
        self.top.shapes(self.layer(key, fill=fill)).insert(db.DBox(*box))

    def outline(self, key, box, colour, width=1):
        x0, y0, x1, y1 = box
        corners = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)]
        self.top.shapes(self.layer(key, frame=colour, width=width)).insert(db.DPath(corners, 0))

    def text(self, text, x, y):
        self.top.shapes(self.layer("text", frame="#000000")).insert(db.DText(text, x, y))

    def save(self, png, window, scale):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "0")
        view.set_config("text-color", "#000000")
        view.show_layout(self.layout, False)
        view.max_hier()
        for index, fill, frame, width in self.styles.values():
            props = lay.LayerPropertiesNode()
            props.source = f"{self.layout.get_info(index).layer}/0@1"
            props.frame_color = int((frame or fill)[1:], 16)
            props.fill_color = int((fill or frame)[1:], 16)
            props.dither_pattern = 0
            props.width = width
            view.insert_layer(view.end_layers(), props)
        x0, y0, x1, y1 = window
        view.zoom_box(db.DBox(x0, y0, x1, y1))
        view.save_image(png, round((x1 - x0) * scale), round((y1 - y0) * scale))


def draw_placement(canvas, die, cells, regions, sizes, unit, named, share=0.0):
    """Cells in their unit's colour (logic paler than registers), macros and regions outlined."""
    colours = {label: colour for label, _, colour in UNITS}
    missing = set()
    macros = []
    for name, (master, x, y, orient) in cells.items():
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if height > 2:
            macros.append((name, box))
            continue
        label = unit.get(name, "other")
        kind = "register" if name in named else "logic"
        colour = colours.get(label, OTHER)
        if label != "other":
            colour = tint(colour, share if kind == "register" else 1 - (1 - share) * 0.45)
        canvas.box((label, kind), box, colour)
    if missing:
        sys.exit(f"picture: no LEF size for {', '.join(sorted(missing))}")

    canvas.outline("die", die, MACRO_FRAME)
    for box in regions:
        canvas.outline("region", box, REGION_FRAME)
    for name, box in macros:
        canvas.outline("macro", box, MACRO_FRAME)
        for pattern, text in MACRO_LABELS:
            match = re.match(pattern, name)
            if match:
                canvas.text(text.format(*match.groups()), (box[0] + box[2]) / 2 - 3, (box[1] + box[3]) / 2)


def read_spares(path, sizes):
    """Cell boxes of each spare group of a spare list (scripts/spare_list.py)."""
    groups = collections.defaultdict(list)
    with open(path) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            if row.get("master") not in sizes:
                sys.exit(f"picture: {path}: no LEF size for the spare {row.get('instance')}")
            width, height = sizes[row["master"]]
            if row["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = float(row["x_um"]), float(row["y_um"])
            groups[row["group"]].append((x, y, x + width, y + height))
    if not groups:
        sys.exit(f"picture: {path} lists no spares")
    return groups


def draw_spares(canvas, groups):
    """Spare cells filled and each group framed."""
    for boxes in groups.values():
        for box in boxes:
            canvas.box("spare", box, SPARE_COLOUR)
        frame = (min(box[0] for box in boxes) - SPARE_MARGIN, min(box[1] for box in boxes) - SPARE_MARGIN,
                 max(box[2] for box in boxes) + SPARE_MARGIN, max(box[3] for box in boxes) + SPARE_MARGIN)
        canvas.outline("spare group", frame, SPARE_COLOUR, width=2)


def draw_used(canvas, path, cells, sizes, nets, changed_path):
    """Used spares filled and framed, and the changed nets as lines between their cells."""
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "spare" not in rows[0]:
        sys.exit(f"picture: {path} is not a list of used spares")
    centres = {}
    for name, (master, x, y, orient) in cells.items():
        if master in sizes:
            width, height = sizes[master]
            centres[name] = (x + width / 2, y + height / 2)
    for row in rows:
        if row["spare"] not in cells:
            sys.exit(f"picture: used spare {row['spare']} is not in the layout")
        master, x, y, _ = cells[row["spare"]]
        width, height = sizes[master]
        canvas.box("used spare", (x, y, x + width, y + height), USED_COLOUR)
        canvas.outline("used frame", (x - 0.6, y - 0.6, x + width + 0.6, y + height + 0.6), USED_COLOUR, width=2)
    drawn = 0
    for name in open(changed_path).read().split():
        members = [member for member in nets.get(name, []) if member in centres]
        if len(members) < 2 or len(members) > NET_PIN_LIMIT:
            continue
        start = centres[members[0]]
        for member in members[1:]:
            end = centres[member]
            canvas.top.shapes(canvas.layer("changed net", frame=NET_COLOUR, width=1)).insert(
                db.DPath([db.DPoint(*start), db.DPoint(*end)], 0))
        drawn += 1
    return len(rows), drawn


def draw_legend(canvas, x, y, entries):
    for label, colours in entries:
        for step, colour in enumerate(colours):
            canvas.box(("legend", label, step), (x + 4.5 * step, y, x + 4.5 * step + 4, y + 4), colour)
        canvas.text(label, x + 4.5 * len(colours) + 1.5, y + 0.5)
        y -= 7
    return y


def unit_legend():
    return [(label, [colour, tint(colour, 0.55)]) for label, _, colour in UNITS] + [("other", [OTHER])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--title", default="")
    parser.add_argument("--spares", help="spare list to draw the spare groups from")
    parser.add_argument("--used", help="spares that a metal fix uses (tab-separated, column spare)")
    parser.add_argument("--changed", help="nets that a metal fix changed, one a line")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells, regions, nets = read_def(args.def_file)
    unit, named = assign_units(cells, nets, sizes)

    canvas = Canvas()
    draw_placement(canvas, die, cells, regions, sizes, unit, named)
    legend = unit_legend()
    if args.spares:
        spares = read_spares(args.spares, sizes)
        draw_spares(canvas, spares)
        legend.append(("spare group", [SPARE_COLOUR]))
    if args.used:
        used_count, net_count = draw_used(canvas, args.used, cells, sizes, nets, args.changed)
        legend += [("used spare", [USED_COLOUR]), ("changed net", [NET_COLOUR])]
    y = draw_legend(canvas, die[2] + 6, die[3] - 6, legend)
    canvas.text("registers, logic", die[2] + 6, y + 1)
    if args.title:
        canvas.text(args.title, die[0], die[3] + 3)
    canvas.save(args.png, (die[0] - 2, die[1] - 2, die[2] + 42, die[3] + 8), args.scale)

    counts = collections.Counter(unit.values())
    registers = collections.Counter(unit[name] for name in named)
    for label, _, _ in UNITS:
        print(f"{label}: {registers[label]} named cells, {counts[label] - registers[label]} cells of logic")
    logic = sum(1 for name, (master, *_rest) in cells.items()
                if not PHYSICAL.match(master) and sizes.get(master, (0, 0))[1] <= 2)
    print(f"unassigned: {logic - len(unit)} of {logic} cells")
    if args.spares:
        print(f"spare groups: {len(spares)}, {sum(len(boxes) for boxes in spares.values())} cells")
    if args.used:
        print(f"used spares: {used_count}; changed nets drawn: {net_count} (nets of over {NET_PIN_LIMIT} pins left out)")


if __name__ == "__main__":
    main()
