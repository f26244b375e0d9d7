#!/usr/bin/env python3
"""Abstract LEF of the tile for the top: keep-out opened, supply straps as pins."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"lef_abstract.py: {message}")


def read_outline(path):
    die, core, keepout, supplies = None, None, {}, {}
    with open(path) as handle:
        for line in handle:
            kind, layer, *numbers = line.split("\t")
            box = tuple(float(value) for value in numbers)
            if kind == "die":
                die = box
            elif kind == "core":
                core = box
            elif kind == "obstruction":
                keepout[layer] = box
            elif kind in ("VDD", "VSS"):
                supplies.setdefault(kind, []).append((layer, box))
    if die is None or core is None:
        fail(f"{path} gives no die or core area")
    if not keepout:
        fail(f"{path} gives no keep-out obstruction")
    if len(set(keepout.values())) != 1:
        fail(f"the keep-out obstructions differ between layers: {keepout}")
    for net in ("VDD", "VSS"):
        if not supplies.get(net):
            fail(f"{path} gives no {net} pin shapes")
    return die, core, keepout, supplies


def layer_types(path):
    types, layer = {}, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["TYPE"] and layer:
                types[layer] = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    return types


def opening(box, core, die):
    """The keep-out reaches the die's edge wherever it meets the core's, so that the
    top can route into it from outside the tile."""
    return (die[0] if box[0] <= core[0] else box[0], die[1] if box[1] <= core[1] else box[1],
            die[2] if box[2] >= core[2] else box[2], die[3] if box[3] >= core[3] else box[3])


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def subtract(rect, hole):
    if not overlaps(rect, hole):
        return [rect]
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = max(hole[0], x0), max(hole[1], y0), min(hole[2], x1), min(hole[3], y1)
    parts = [(x0, y0, x1, hy0), (x0, hy1, x1, y1), (x0, hy0, hx0, hy1), (hx1, hy0, x1, hy1)]
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def rect_line(box, indent):
    return f"{indent}RECT {' '.join(number(value) for value in box)} ;"


def split_macro(lines):
    """Lines before the first pin, the pin blocks by name, the OBS block and the end."""
    head, pins, obs, tail = [], [], [], []
    index = 0
    while index < len(lines) and not lines[index].startswith("  PIN "):
        head.append(lines[index])
        index += 1
    while index < len(lines) and lines[index].startswith("  PIN "):
        name = lines[index].split()[1]
        block = []
        while not lines[index].startswith(f"  END {name}"):
            block.append(lines[index])
            index += 1
            if index == len(lines):
                fail(f"pin {name} has no end")
        block.append(lines[index])
        pins.append((name, block))
        index += 1
    if index < len(lines) and lines[index].strip() == "OBS":
        while lines[index].strip() != "END":
            obs.append(lines[index])
            index += 1
        obs.append(lines[index])
        index += 1
    tail = lines[index:]
    if not pins or not obs or not any(line.startswith("END ") for line in tail):
        fail("the abstract has no pins, no obstructions or no end of its macro")
    return head, pins, obs, tail


def shapes(block):
    """(layer, box) of each RECT in a pin's or the OBS block's lines."""
    found, layer = [], None
    for line in block:
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(float(value) for value in words[1:5])))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="abstract LEF as written by the layout tool")
    parser.add_argument("outline", help="die, keep-out obstructions and supply pin shapes (outline.tsv)")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layer types")
    parser.add_argument("--header", required=True, help="text of the first comment line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    die, core, keepout, supplies = read_outline(args.outline)
    types = layer_types(args.tech_lef)
    with open(args.abstract) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        fail(f"{args.abstract} does not start with its comment line")
    head, pins, obs, tail = split_macro(lines[1:])

    # The SoC places its monitor in the keep-out and routes to it on the keep-out's
    # layers, so those and the implants below them are opened there.
    hole = opening(next(iter(keepout.values())), core, die)
    opened = set(keepout) | {layer for layer, kind in types.items() if kind in ("IMPLANT", "MASTERSLICE")}

    # signal pins
    signal = [(name, block) for name, block in pins if name not in supplies]
    for name, block in signal:
        for layer, box in shapes(block):
            on_edge = box[0] <= die[0] or box[1] <= die[1] or box[2] >= die[2] or box[3] >= die[3]
            if not on_edge:
                fail(f"pin {name} on {layer} is not on an edge of the tile")
            if layer in opened and overlaps(box, hole):
                fail(f"pin {name} on {layer} lies in the keep-out")

    # supply pins from the straps
    # The pins are the straps that cross the whole core. The grid's short pieces
    # at the die's edge, on lower layers too, are dropped.
    supply_blocks = []
    for net in ("VDD", "VSS"):
        kept = []
        for layer, box in supplies[net]:
            across = (box[0] <= core[0] and box[2] >= core[2]) or (box[1] <= core[1] and box[3] >= core[3])
            clipped = (max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3]))
            if across and (layer, clipped) not in kept:
                kept.append((layer, clipped))
        if not kept:
            fail(f"no {net} strap crosses the core")
        block = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {'POWER' if net == 'VDD' else 'GROUND'} ;", "    PORT"]
        for layer in dict.fromkeys(layer for layer, _ in kept):
            block.append(f"      LAYER {layer} ;")
            block += [rect_line(box, "        ") for other, box in kept if other == layer]
        block += ["    END", f"  END {net}"]
        supply_blocks.append(block)

    # obstructions
    obstructions = ["  OBS"]
    for layer, box in shapes(obs):
        clipped = (max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3]))
        parts = subtract(clipped, hole) if layer in opened else [clipped]
        obstructions.append(f"    LAYER {layer} ;")
        obstructions += [rect_line(part, "     ") for part in parts]
    obstructions.append("  END")
    missing = set(keepout) - {layer for layer, _ in shapes(obs)}
    if missing:
        fail(f"the abstract has no obstruction on {', '.join(sorted(missing))}")

    text = [f"# {args.header}"] + head
    for _, block in signal:
        text += block
    for block in supply_blocks:
        text += block
    text += obstructions + tail
    result = "\n".join(text) + "\n"
    if re.search(r"(^|\s)/(opt|work|var|tmp|home)/", result):
        fail("an absolute path is left in the abstract")
    with open(args.output, "w") as handle:
        handle.write(result)


if __name__ == "__main__":
    main()
