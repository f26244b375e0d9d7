#!/usr/bin/env python3
"""Pin placement for cgra_tile from the pin-order file, written as place_pin commands."""

import argparse
import csv
import re
import sys

# layer, track offset and pitch (um) across each edge, and the pin size along it
EDGE_LAYERS = {
    "north": ("M5", 0.012, 0.048),
    "south": ("M5", 0.012, 0.048),
    "west": ("M4", 0.012, 0.048),
    "east": ("M4", 0.012, 0.048),
}
PIN_WIDTH = 0.024
PIN_DEPTH = 0.096
CORNER_SPACE = 4.0
STRAP_CLEARANCE = 0.072


def expand(port):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
    if not match:
        return [port]
    name, high, low = match[1], int(match[2]), int(match[3])
    step = -1 if high > low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_order(path):
    sides = {}
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            if row["edge"] not in EDGE_LAYERS:
                sys.exit(f"pins.py: unknown edge {row['edge']}")
            sides.setdefault(row["edge"], []).extend(expand(row["port"]))
    return sides


def on_track(value, offset, pitch):
    return offset + round((value - offset) / pitch) * pitch


def read_straps(path):
    straps = {}
    with open(path) as handle:
        for layer, *box in csv.reader(handle, delimiter="\t"):
            straps.setdefault(layer, []).append(tuple(float(value) for value in box))
    return straps


def clear_track(along, edge, layer, pitch, straps, die):
    """The nearest track to along whose pin keeps its distance from every strap of its layer."""
    width, height = die
    for step in sorted(range(-8, 9), key=abs):
        position = along + step * pitch
        low, high = position - PIN_WIDTH / 2 - STRAP_CLEARANCE, position + PIN_WIDTH / 2 + STRAP_CLEARANCE
        if edge in ("north", "south"):
            depth = (height - PIN_DEPTH, height) if edge == "north" else (0.0, PIN_DEPTH)
            hits = [box for box in straps.get(layer, [])
                    if box[0] < high and box[2] > low and box[1] < depth[1] and box[3] > depth[0]]
        else:
            depth = (0.0, PIN_DEPTH) if edge == "west" else (width - PIN_DEPTH, width)
            hits = [box for box in straps.get(layer, [])
                    if box[1] < high and box[3] > low and box[0] < depth[1] and box[2] > depth[0]]
        if not hits:
            return position
    sys.exit(f"pins.py: no free {layer} track near {along:.3f} on the {edge} edge")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pin_order")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--keepout", type=float, required=True)
    parser.add_argument("--straps", required=True, help="supply wires: layer and box in um, one a line")
    args = parser.parse_args()
    width, height = args.die
    straps = read_straps(args.straps)

    # span of each edge, in the listed direction
    # North pins stop short of the keep-out, whose M1 to M5 obstruction they would cross.
    spans = {
        "north": (CORNER_SPACE, width - args.keepout - CORNER_SPACE),
        "south": (CORNER_SPACE, width - CORNER_SPACE),
        "west": (height - CORNER_SPACE, CORNER_SPACE),
        "east": (height / 2 - CORNER_SPACE, CORNER_SPACE),
    }

    for edge, pins in read_order(args.pin_order).items():
        layer, offset, pitch = EDGE_LAYERS[edge]
        start, end = spans[edge]
        step = (end - start) / len(pins)
        if abs(step) < 2 * pitch:
            sys.exit(f"pins.py: {len(pins)} pins do not fit the {edge} edge")
        for index, pin in enumerate(pins):
            along = clear_track(on_track(start + (index + 0.5) * step, offset, pitch), edge, layer, pitch, straps,
                                args.die)
            if edge == "north":
                location, size = (along, height - PIN_DEPTH / 2), (PIN_WIDTH, PIN_DEPTH)
            elif edge == "south":
                location, size = (along, PIN_DEPTH / 2), (PIN_WIDTH, PIN_DEPTH)
            elif edge == "west":
                location, size = (PIN_DEPTH / 2, along), (PIN_DEPTH, PIN_WIDTH)
            else:
                location, size = (width - PIN_DEPTH / 2, along), (PIN_DEPTH, PIN_WIDTH)
            print(f"place_pin -pin_name {{{pin}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}} "
                  f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}} -placed_status")


if __name__ == "__main__":
    main()
