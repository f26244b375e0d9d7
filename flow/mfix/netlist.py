"""Gate netlists with Liberty functions, and their simulation on random words.

Every flop, macro output, clock gate output and input port is a source with a
random word of its own, drawn from its name, so two netlists that share register
names see the same values. Each other net is then computed in one pass, so a net's
word is its signature: equal words mean equal functions of the sources, with high
probability, and only an equivalence proof makes it certain.
"""

import gzip
import hashlib
import re
import sys

WIDTH = 32768
MASK = (1 << WIDTH) - 1


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


class Library:
    """Pins and output functions of Liberty cells; cells with ff, latch or clock gating are sequential."""

    def __init__(self, paths):
        self.inputs = {}
        self.functions = {}
        self.sequential = set()
        for path in paths:
            self.read(path)

    def read(self, path):
        cell = pin = None
        direction = None
        depth = 0
        cell_depth = pin_depth = None
        with open_text(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match:
                    cell = match.group(1)
                    cell_depth = depth
                    self.inputs.setdefault(cell, [])
                    self.functions.setdefault(cell, {})
                elif cell and re.match(r"(ff|latch|ff_bank|latch_bank|clock_gating_integrated_cell|statetable)\b", text):
                    self.sequential.add(cell)
                elif cell and re.match(r"(pin|bus)\s*\(", text) and pin is None:
                    pin = re.match(r"(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text).group(1)
                    pin_depth = depth
                    direction = None
                elif pin and text.startswith("direction"):
                    direction = text.split(":")[1].strip(" ;\"")
                    if direction == "input" and pin not in self.inputs[cell]:
                        self.inputs[cell].append(pin)
                elif pin and text.startswith("function") and direction == "output":
                    self.functions[cell][pin] = text.split(":", 1)[1].strip(" ;\"")
                if pin and direction == "output":
                    self.functions[cell].setdefault(pin, None)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None

    def expression(self, cell, pin):
        """The output's function as a Python expression over its input pins' words."""
        tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!()*+^&|']|[01]", self.functions[cell][pin])
        position = 0

        def peek():
            return tokens[position] if position < len(tokens) else None

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def either():
            parts = [exclusive()]
            while peek() in ("+", "|"):
                take()
                parts.append(exclusive())
            return "(" + " | ".join(parts) + ")"

        def exclusive():
            parts = [both()]
            while peek() == "^":
                take()
                parts.append(both())
            return "(" + " ^ ".join(parts) + ")"

        def both():
            parts = [factor()]
            while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
                if peek() in ("*", "&"):
                    take()
                parts.append(factor())
            return "(" + " & ".join(parts) + ")"

        def factor():
            token = take()
            if token == "!":
                text = "(MASK ^ " + factor() + ")"
            elif token == "(":
                text = either()
                take()
            elif token == "1":
                text = "MASK"
            elif token == "0":
                text = "0"
            else:
                text = f"v[{token!r}]"
            while peek() == "'":
                take()
                text = "(MASK ^ " + text + ")"
            return text

        return either()


class Netlist:
    """One flat module: ports, cells with their pin nets, and assigns."""

    def __init__(self, path):
        text = open_text(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index("module"):text.rindex("endmodule")]
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.masters = {}
        self.assigns = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                self.ports(head, statement)
            elif head in ("wire", "module", "reg", "inout"):
                continue
            elif head == "assign":
                left, right = statement[6:].split("=", 1)
                self.assigns.append((left.strip(), right.strip()))
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    sys.exit(f"netlist.py: unread statement: {statement[:80]}")
                master, name, pins = match.groups()
                name = name.lstrip("\\")
                self.masters[name] = master
                cell = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
                    net = net.strip()
                    if net.startswith("{"):
                        bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{}").split(",")]
                        for index, bit in enumerate(bits):
                            cell[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    elif net:
                        cell[pin] = net.lstrip("\\").strip()
                self.cells[name] = cell

    def ports(self, kind, statement):
        match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
        names = [name.strip().lstrip("\\") for name in match.group(4).split(",")]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if kind == "input" else self.outputs).extend(bits)


BLOCK = 256
DEPTHS = (-5, -3, 0, 0, 3, 5)
SMALL_BITS = 4


def word(key):
    """A random word whose blocks lean to 0 or 1 by turns, so that wide decodes also match.

    Bits of a vector lean alike within a block, and in every fourth block the bits
    from SMALL_BITS up are 0, so that small addresses and counts come often.
    """
    blocks = WIDTH // BLOCK
    stream = hashlib.shake_256(key.encode()).digest(blocks * (1 + 5 * BLOCK // 8))
    group = hashlib.shake_256(re.sub(r"\[\d+\]$", "", key).encode()).digest(blocks)
    index = re.search(r"\[(\d+)\]$", key)
    high = index is not None and int(index.group(1)) >= SMALL_BITS
    value = 0
    offset = 0
    for block in range(blocks):
        depth = DEPTHS[group[block] % len(DEPTHS)]
        offset += 1
        bits = (1 << BLOCK) - 1 if depth < 0 else 0
        for count in range(max(abs(depth), 1)):
            part = int.from_bytes(stream[offset:offset + BLOCK // 8], "little")
            offset += BLOCK // 8
            if depth < 0:
                bits &= part
            elif depth > 0:
                bits |= part
            else:
                bits = part
        offset += (5 - max(abs(depth), 1)) * BLOCK // 8
        if high and block % 4 == 3:
            bits = 0
        value |= bits << (block * BLOCK)
    return value


def flop_key(name):
    """Register name without the synthesis suffix, so a flop's state keeps its key across netlists."""
    return re.sub(r"\$_[A-Z_]+_$", "", name)


class Simulation:
    """Words of every net of a netlist; forced maps a net to a word that replaces its driver.

    A salt draws another set of words, the same for every netlist given the same salt.
    """

    def __init__(self, netlist, library, forced=None, states=None, salt=""):
        self.netlist = netlist
        self.library = library
        self.value = {"1'b0": 0, "1'b1": MASK, "1'h0": 0, "1'h1": MASK}
        self.driver = {}
        self.loads = {}
        self.states = states or {}
        self._pending = {}
        forced = forced or {}
        for port in netlist.inputs:
            self.value[port] = word(salt + "port:" + port)
        pending = []
        for name, pins in netlist.cells.items():
            master = netlist.masters[name]
            functions = library.functions.get(master)
            if not pins:
                continue
            if functions is None:
                sys.exit(f"netlist.py: no Liberty cell {master} for {name}")
            outputs = [pin for pin in pins if re.sub(r"\[\d+\]$", "", pin) in functions]
            if master in library.sequential or not any(functions.values()):
                kind = "seq"
            else:
                kind = "comb"
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if kind == "comb":
                pending.append(name)
                continue
            for pin in outputs:
                net = pins[pin]
                if kind == "seq" and pin in ("Q", "QN"):
                    state = self.states.get(flop_key(name), word(salt + "flop:" + flop_key(name)))
                    self.value[net] = state if pin == "Q" else MASK ^ state
                else:
                    self.value[net] = word(f"{salt}pin:{name}/{pin}")
        for net, value in forced.items():
            self.value[net] = value
        self.forced = set(forced)
        aliases = dict(netlist.assigns)
        compiled = {}
        waiting = {}
        ready = []
        for name in pending:
            pins = netlist.cells[name]
            master = netlist.masters[name]
            inputs = [pins[pin] for pin in library.inputs[master] if pin in pins]
            missing = [net for net in inputs if net not in self.value]
            if missing:
                waiting[name] = len(set(missing))
                for net in set(missing):
                    self.loads_pending(net).append(name)
            else:
                ready.append(name)
        self.order = []
        while ready:
            name = ready.pop()
            self.order.append(name)
            pins = netlist.cells[name]
            master = netlist.masters[name]
            v = {pin: self.value.get(pins[pin], 0) for pin in library.inputs[master] if pin in pins}
            for pin, function in library.functions[master].items():
                if pin not in pins or function is None:
                    continue
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = eval("lambda v, MASK: " + library.expression(master, pin))
                net = pins[pin]
                if net in self.forced:
                    continue
                self.value[net] = compiled[key](v, MASK) & MASK
                for load in self._pending.pop(net, []):
                    waiting[load] -= 1
                    if waiting[load] == 0:
                        ready.append(load)
        self.unreached = [name for name, count in waiting.items() if count > 0]
        for left, right in netlist.assigns:
            if right in self.value:
                self.value[left] = self.value[right]
        self.aliases = aliases

    def loads_pending(self, net):
        return self._pending.setdefault(net, [])

    def __getitem__(self, net):
        return self.value[net]


def read_libraries(paths):
    return Library(paths)
