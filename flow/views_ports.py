#!/usr/bin/env python3
"""Port slack from a tile's Liberty model and constraints, set against sign-off's on the same layout."""

import argparse
import bisect
import gzip
import re
import sys

INTERFACES = [
    ("block-transfer write", re.compile(r"bt_wr_")),
    ("block-transfer read", re.compile(r"bt_rd_")),
    ("AXI4-Lite", re.compile(r"s_axi_")),
    ("done and irq", re.compile(r"(done|irq)$")),
]


def fail(message):
    sys.exit(f"views_ports.py: {message}")


# Liberty

def tokens(text):
    text = text.replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.\[\]!\'+*-]+|[(){}:;,]', text)


def parse(words, start=0):
    """Groups as [kind, arguments, attributes, children], from a token list."""
    items, index = [], start
    while index < len(words) and words[index] != "}":
        name = words[index]
        if words[index + 1] == ":":
            # A simple attribute has one value, and some files leave out its semicolon.
            items.append(("attr", name, words[index + 2].strip('"')))
            index += 3
            if index < len(words) and words[index] == ";":
                index += 1
            continue
        if words[index + 1] != "(":
            fail(f"unexpected Liberty token {name!r}")
        close = words.index(")", index)
        arguments = [word.strip('"') for word in words[index + 2:close] if word != ","]
        index = close + 1
        if index < len(words) and words[index] == "{":
            children, index = parse(words, index + 1)
            items.append(("group", name, arguments, children))
            index += 1
        else:
            items.append(("complex", name, arguments))
            if index < len(words) and words[index] == ";":
                index += 1
    return items, index


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    items, _ = parse(tokens(text))
    library = next((item for item in items if item[0] == "group" and item[1] == "library"), None)
    if library is None:
        fail(f"{path} holds no library")
    return text, library


def children(group, kind=None):
    return [item for item in group[3] if item[0] == "group" and (kind is None or item[1] == kind)]


def attribute(group, name):
    return next((item[2] for item in group[3] if item[0] == "attr" and item[1] == name), None)


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group[2][0] if group[2] else "scalar", {})
        fields = {item[1]: item[2] for item in group[3] if item[0] == "complex"}
        self.axes = [numbers(fields[key][0]) if key in fields else template.get(key, [0.0]) for key in ("index_1", "index_2")]
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        self.values = [numbers(row) for row in fields["values"]]

    def at(self, **given):
        """Bilinear, and linear past the last index."""
        points = [given[variable] if variable in given else 0.0 for variable in self.variables]

        def weights(axis, point):
            if len(axis) == 1:
                return 0, 0, 0.0
            low = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
            return low, low + 1, (point - axis[low]) / (axis[low + 1] - axis[low])

        rows, columns = self.values, self.axes[1]
        if len(rows) == 1 and len(rows[0]) == len(self.axes[0]) and len(columns) == 1:
            rows = [[value] for value in rows[0]]
        r0, r1, rt = weights(self.axes[0], points[0])
        c0, c1, ct = weights(columns, points[1])

        def row(index):
            return rows[index][c0] + (rows[index][c1] - rows[index][c0]) * ct

        return row(r0) + (row(r1) - row(r0)) * rt


def templates_of(library):
    found = {}
    for group in children(library, "lu_table_template"):
        entry = {item[1]: item[2] for item in group[3] if item[0] == "attr"}
        for item in group[3]:
            if item[0] == "complex":
                entry[item[1]] = numbers(item[2][0])
        found[group[2][0]] = entry
    return found


def pins_of(group):
    for child in children(group):
        if child[1] == "pin":
            yield child
        elif child[1] == "bus":
            yield from pins_of(child)


# constraints

def read_sdc(path):
    clocks, ports = {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            objects = re.findall(r"\{([^}]*)\}", line)
            if words[0] == "create_clock":
                clocks[words[words.index("-name") + 1]] = {"period": float(words[words.index("-period") + 1])}
            elif words[0] == "create_generated_clock":
                edges = numbers(objects[1 if "-source" in words else 0].replace(" ", ","))
                clocks[words[words.index("-name") + 1]] = {"source": objects[0], "edges": edges}
            elif words[0] == "set_clock_uncertainty":
                clocks[words[-1]][words[1].lstrip("-")] = float(words[2])
            elif words[0] in ("set_input_delay", "set_output_delay"):
                side = "max" if "-max" in words else "min"
                entry = ports.setdefault(objects[-1], {})
                entry["clock"] = objects[0]
                entry[side] = float(words[1])
            elif words[0] == "set_load":
                ports.setdefault(objects[-1], {})["load"] = float(words[words.index("-pin_load") + 1]
                                                               if "-pin_load" in words else words[1])
            elif words[0] == "set_timing_derate" and "[" not in line:
                clocks.setdefault("derate", {})[words[1].lstrip("-")] = float(words[-1])
            elif words[0] == "set_driving_cell":
                ports.setdefault(objects[-1], {})["driver"] = words[words.index("-lib_cell") + 1]
    derate = clocks.pop("derate", {})
    for name, clock in clocks.items():
        if "edges" in clock:
            # -edges counts edges of the source clock, two to its period.
            source = next(other for other in clocks.values() if "period" in other)
            clock["period"] = (clock["edges"][2] - clock["edges"][0]) / 2 * source["period"]
    return clocks, ports, derate


# sign-off

def signoff_slack(path):
    """Worst setup and hold slack in ps of each port, from sign-off's endpoint table."""
    found = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            side, slack, end, start = fields[1], float(fields[4]) * 1000, fields[5], fields[6]
            for port in (end, start):
                if "/" not in port:
                    key = (port, side)
                    found[key] = min(found.get(key, slack), slack)
    if not found:
        fail(f"{path} has no slack rows")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="the tile's model at the corner")
    parser.add_argument("--sdc", required=True, help="the functional constraints as read on the layout")
    parser.add_argument("--arrival", required=True, help="register clock arrival of the same session (clock_arrival_*.tsv)")
    parser.add_argument("--kit-libs", required=True, nargs="+", help="kit Liberty files at the corner, for the SDC's driving cell")
    parser.add_argument("--flat", required=True, help="flat port slack of the same layout and session kind (port_slack_*.tsv)")
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the functional mode at the corner")
    parser.add_argument("--optimism-pct", type=float, default=2.0,
                        help="how far the model may read above sign-off, in percent of the port's clock period")
    args = parser.parse_args()

    text, model = read_liberty(args.liberty)
    if "Early times stand in the groups with an sdf_cond" not in text:
        fail(f"{args.liberty} does not say which arcs are early, so its clock-to-output can't be split")
    templates = templates_of(model)
    cell = children(model, "cell")[0]
    pins = {attribute(pin, "direction") + ":" + pin[2][0]: pin for pin in pins_of(cell)}

    clocks, ports, derate = read_sdc(args.sdc)
    if set(derate) != {"early", "late"}:
        fail(f"{args.sdc} sets no early and late derate for the whole tile")
    arrival = {}
    with open(args.arrival) as handle:
        for line in handle:
            fields = line.split("\t")
            if fields[0] != "clock":
                arrival[fields[0]] = float(fields[4])
    signoff = signoff_slack(args.signoff)

    # The SDC's driving cell, with no transition at its own input.
    drivers = {}
    for name in {port.get("driver") for port in ports.values()} - {None}:
        pattern = re.compile(rf"cell\s*\(\s*\"?{re.escape(name)}\"?\s*\)")
        for path in args.kit_libs:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                if not pattern.search(handle.read()):
                    continue
            _, kit = read_liberty(path)
            kit_templates = templates_of(kit)
            group = next(cell for cell in children(kit, "cell") if cell[2][0] == name)
            output = next(pin for pin in pins_of(group) if attribute(pin, "direction") == "output")
            drivers[name] = {table[1]: Table(table, kit_templates)
                             for timing in children(output, "timing") for table in children(timing)}
            break
        else:
            fail(f"no kit Liberty file holds the driving cell {name}")

    def drive(port, capacitance):
        """Late and early delay, and the late transition, of a port's driving cell. As
        in the timer, the delay is the part that the port's load adds."""
        tables = drivers.get(ports[port].get("driver"))
        if tables is None:
            return 0.0, 0.0, 0.0
        delays = [tables[kind].at(total_output_net_capacitance=capacitance) - tables[kind].at(total_output_net_capacitance=0.0)
                  for kind in ("cell_rise", "cell_fall")]
        slew = max(tables[kind].at(total_output_net_capacitance=capacitance) for kind in ("rise_transition", "fall_transition"))
        return max(delays), min(delays), slew

    clock_pin = pins["input:clk"]
    _, _, clock_slew = drive("clk", float(attribute(clock_pin, "capacitance")))

    results = []
    for key, pin in pins.items():
        direction, port = key.split(":", 1)
        if port not in ports or "max" not in ports[port]:
            continue
        budget = ports[port]
        clock = clocks[budget["clock"]]
        # The budgets count from a register's clock pin, whose late and early
        # arrival carry the derates.
        late_reference = arrival[budget["clock"]] * derate["late"]
        early_reference = arrival[budget["clock"]] * derate["early"]
        setup = hold = None
        timings = children(pin, "timing")
        if direction == "input":
            late_delay, early_delay, slew = drive(port, float(attribute(pin, "capacitance")))
            checks = {}
            for timing in timings:
                kind = attribute(timing, "timing_type")
                for table in children(timing):
                    value = Table(table, templates).at(related_pin_transition=clock_slew, constrained_pin_transition=slew)
                    checks[kind] = max(checks.get(kind, value), value)
            if "setup_rising" in checks:
                setup = clock["period"] - clock["setup"] - checks["setup_rising"] - (late_reference + budget["max"] + late_delay)
            if "hold_rising" in checks:
                hold = early_reference + budget["min"] + early_delay - checks["hold_rising"] - clock["hold"]
        else:
            late, early = [], []
            for timing in timings:
                if attribute(timing, "timing_type") != "rising_edge":
                    continue
                values = [Table(table, templates).at(input_net_transition=clock_slew, total_output_net_capacitance=budget.get("load", 0.0))
                          for table in children(timing) if table[1] in ("cell_rise", "cell_fall")]
                (early if attribute(timing, "sdf_cond") else late).extend(values)
            if late:
                setup = clock["period"] + early_reference - budget["max"] - clock["setup"] - max(late)
            if early:
                hold = min(early) - late_reference + budget["min"] - clock["hold"]
        results.append((port, direction, setup, hold))

    flat = {}
    with open(args.flat) as handle:
        for line in handle:
            port, *values = line.rstrip("\n").split("\t")
            if port != "port":
                flat[port] = [None if value == "-" else float(value) for value in values]

    # For each interface and direction, sign-off's worst port, and the model's
    # own worst port where it differs. Pessimism is safe at the top, so only
    # optimism beyond the limit fails.
    optimistic = []
    for check, column, side in (("setup", 2, "max"), ("hold", 3, "min")):
        table = [("interface", "dir", "port (sign-off's worst)", "sign-off", "flat", "model", "model - sign-off",
                  "model's worst")]
        for name, pattern in INTERFACES:
            for direction in ("input", "output"):
                mine = [result for result in results if pattern.match(result[0]) and result[1] == direction]
                if not mine:
                    continue
                theirs = [(signoff[(port, side)], port) for port, *_ in mine if (port, side) in signoff]
                if not theirs:
                    fail(f"sign-off lists no {check} slack for the {name} {direction}s")
                worst_signoff, port = min(theirs)
                derived = {result[0]: result for result in mine}[port][column]
                if derived is None:
                    fail(f"the model has no {check} arc for {port}")
                if port not in flat or flat[port][column - 2] is None:
                    fail(f"{args.flat} has no {check} slack for {port}")
                worst_model = min((result for result in mine if result[column] is not None), key=lambda result: result[column])
                limit = args.optimism_pct / 100 * clocks[ports[port]["clock"]]["period"]
                if derived - worst_signoff > limit:
                    optimistic.append(f"{check} at {port} {derived - worst_signoff:+.1f} ps (at most {limit:.1f})")
                table.append((name, direction[:3], port, f"{worst_signoff:+.1f}", f"{flat[port][column - 2]:+.1f}",
                              f"{derived:+.1f}", f"{derived - worst_signoff:+.1f}",
                              "same" if worst_model[0] == port else f"{worst_model[0]} {worst_model[column]:+.1f}"))
        widths = [max(len(row[index]) for row in table) for index in range(len(table[0]))]
        rule = "  ".join("=" * width for width in widths)
        print(f"{check} slack, ps")
        print(rule)
        for index, row in enumerate(table):
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
            if index == 0:
                print(rule)
        print(rule)
        print()
    if optimistic:
        fail("the model reads above sign-off: " + ", ".join(optimistic))
    print(f"clock transition at the pin {clock_slew:.1f} ps from the SDC's driving cell; budgets from the mean register "
          f"arrival, derated ({derate['early']:.2f}, {derate['late']:.2f}) ({', '.join(f'{name} {value:.1f} ps' for name, value in sorted(arrival.items()))})")


if __name__ == "__main__":
    main()
