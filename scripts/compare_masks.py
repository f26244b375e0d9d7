#!/usr/bin/env python3
"""Per-layer XOR of two GDS layouts, and which of the changed layers may change.

Runs in KLayout's Python ($PYTHON_EXE).
"""

import argparse
import os
import re
import sys

import klayout.db as db

KIT_MAP = "/opt/pdk/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap"
FLOW_LYT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyt")


def layer_names(kit_map, lyt):
    names = {}
    for line in open(kit_map):
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#"):
            name, purpose, layer, datatype = fields
            names.setdefault((int(layer), int(datatype)), name if purpose == "drawing" else f"{name}.{purpose}")

    # die area and the other layers that only the stream writer knows
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(lyt).read()):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"compare_masks.py: cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"compare_masks.py: {path} has {len(tops)} top cells, needs exactly one")
    return layout


def shapes(layout, key):
    return layout.top_cell().begin_shapes_rec(layout.layer(*key))


# Texts become 2 dbu boxes, one region per string, so a renamed label differs
# as well as a moved one.
def text_marks(layout, key, dbu):
    layer = layout.layer(*key)
    strings = {shape.text_string for cell in layout.each_cell() for shape in cell.shapes(layer).each(db.Shapes.STexts)}
    if not strings:
        return {}
    iterator = shapes(layout, key)
    iterator.shape_flags = db.Shapes.STexts

    # The first filter copies the texts out of the hierarchy. Each filter by string
    # would walk every instance again otherwise.
    found = db.Texts(iterator, db.ICplxTrans(layout.dbu / dbu)).with_match("*", False)
    return {string: found.with_text(string, False).polygons(1) for string in strings}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--may-change", nargs="+", default=[],
                        help="layer names (M1 covers M1.pin and M1.label too), names with a purpose (M1.pin) or L/D")
    parser.add_argument("--table", help="TSV copy of the table")
    parser.add_argument("--layer-map", default=KIT_MAP, help="the kit's layer map, for names")
    parser.add_argument("--lyt", default=FLOW_LYT, help="the flow's KLayout technology, for names the kit lacks")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20, help="tile size, um")
    args = parser.parse_args()

    names = layer_names(args.layer_map, args.lyt)
    before = read(args.before)
    after = read(args.after)
    keys = sorted({(info.layer, info.datatype) for layout in (before, after)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})

    # XOR of every layer in one pass over the tiles
    # The inputs are scaled to the first layout's database unit.
    tiles = db.TilingProcessor()
    tiles.threads = args.threads
    tiles.dbu = before.dbu
    tiles.tile_size(args.tile, args.tile)
    xors = {}
    for index, key in enumerate(keys):
        xors[key] = db.Region()
        tiles.input(f"a{index}", shapes(before, key))
        tiles.input(f"b{index}", shapes(after, key))
        tiles.output(f"x{index}", xors[key])
        tiles.queue(f"_output(x{index}, a{index} ^ b{index})")
    tiles.execute("mask XOR")

    rows = []
    refused = []
    changed = []
    for key in keys:
        name = names.get(key, "-")
        number = f"{key[0]}/{key[1]}"
        xor = xors[key].merged()
        marks_before, marks_after = text_marks(before, key, before.dbu), text_marks(after, key, before.dbu)
        text_count = sum((marks_before.get(string, db.Region()) ^ marks_after.get(string, db.Region())).count()
                         for string in set(marks_before) | set(marks_after))
        area = xor.area() * before.dbu ** 2
        status = "same"
        if not xor.is_empty() or text_count:
            status = "changed"
            changed.append(name if name != "-" else number)
            if not {name, name.split(".")[0], number} & set(args.may_change):
                status = "changed, not allowed"
                refused.append(changed[-1])
        rows.append((name, number, f"{area:.4f}", str(xor.count()), str(text_count), status))

    header = ("layer", "gds", "xor_um2", "xor_polygons", "xor_texts", "status")
    for row in [header] + rows:
        print(f"{row[0]:<12} {row[1]:>7} {row[2]:>12} {row[3]:>12} {row[4]:>9}  {row[5]}")
    if args.table:
        with open(args.table, "w") as table:
            table.writelines("\t".join(row) + "\n" for row in [header] + rows)

    if refused:
        print(f"FAIL: {len(refused)} of {len(keys)} layers changed outside the allowed list: {' '.join(refused)}")
        sys.exit(1)
    print(f"PASS: {len(changed)} of {len(keys)} layers changed, all in the allowed list: {' '.join(changed) or 'none'}")


if __name__ == "__main__":
    main()
