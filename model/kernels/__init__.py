"""Workload kernels of the loop set, written as array-mode programs."""

from isa import MASK32, OP_NOP, F_PASS, bundle, ctx, decode_ctx

IMEM_BASE = 0x1000
CTX_BASE = 0x2000
CTX_ENTRIES = 256
MASK64 = (1 << 64) - 1

# Unit numbers: the top row, then array rows 1 and 2
T0, T1, T2, T3 = range(4)
A0, A1, A2, A3 = range(4, 8)
B0, B1, B2, B3 = range(8, 12)
UNITS = 12
UNITS_ONE_ROW = 8

# A capture source read as an operand, for a step that only captures
CAPTURE_AS_SOURCE = {0: 0, 1: 1, 2: 2, 3: 8, 4: 4, 5: 5, 6: 6, 7: 7}


def check_rows(tile_array_rows, rows=2):
    if tile_array_rows != rows:
        raise ValueError(f"the loop schedules are laid out for {rows} array rows")


def data_beats(first_word, words):
    """Scratchpad beats that hold 32-bit words from word address first_word on."""
    if first_word & 1:
        words = [0] + list(words)
        first_word -= 1
    words = list(words) + [0] * (len(words) & 1)
    return [(first_word // 2 + i, (words[2 * i] & MASK32) | (words[2 * i + 1] & MASK32) << 32)
            for i in range(len(words) // 2)]


def zero_beats(first_word, count):
    return data_beats(first_word, [0] * count)


def program_beats(bundles, first=0):
    beats = []
    for i, words in enumerate(bundles):
        value = bundle(*words)
        addr = IMEM_BASE + 2 * (first + i)
        beats += [(addr, value & MASK64), (addr + 1, value >> 64)]
    return beats


def context_beats(contexts):
    """contexts[unit] is the list of that unit's context words from entry 0 on."""
    beats = []
    for pair in range(len(contexts) // 2):
        low, high = contexts[2 * pair], contexts[2 * pair + 1]
        for entry in range(max(len(low), len(high))):
            word_low = low[entry] if entry < len(low) else 0
            word_high = high[entry] if entry < len(high) else 0
            beats.append((CTX_BASE + (pair << 8) + entry, word_low | word_high << 32))
    return beats


def words64(image_words):
    """64-bit check words from a {word address: 32-bit value} map."""
    rows = {}
    for word, value in image_words.items():
        rows.setdefault(word >> 1, [0, 0])[word & 1] = value & MASK32
    return [(row, low | high << 32) for row, (low, high) in sorted(rows.items())]


class Schedule:
    """A flat list of array steps, each holding one word per unit.

    Operations are placed per iteration from a modulo table, and local-file
    captures are merged into whatever the unit executes in that step. A capture
    in a step where the unit has nothing to do gets a PASS of the captured value.
    """

    def __init__(self, units=UNITS):
        self.units = units
        self.words = {}
        self.captures = {}

    def place(self, step, unit, word):
        key = (step, unit)
        if key in self.words:
            raise ValueError(f"unit {unit} has two operations in step {step}")
        self.words[key] = word

    def capture(self, step, unit, entry, csel):
        key = (step, unit)
        if key in self.captures:
            raise ValueError(f"unit {unit} captures twice in step {step}")
        self.captures[key] = (entry, csel)

    def fill(self, table, iterations, interval):
        """table rows: (unit, offset, iterations that run it, word of iteration i)."""
        for unit, offset, valid, make in table:
            for i in iterations:
                if i in valid:
                    self.place(interval * i + offset, unit, make(i))

    def fill_captures(self, table, iterations, interval):
        """table rows: (unit, offset, iterations that need it, entry of iteration i, csel)."""
        for unit, offset, valid, entry, csel in table:
            for i in iterations:
                if i in valid:
                    self.capture(interval * i + offset, unit, entry(i), csel)

    def steps(self):
        """The steps as tuples of one word per unit, idle units as NOP."""
        words = dict(self.words)
        for (step, unit), (entry, csel) in self.captures.items():
            if unit < 4:
                raise ValueError("the top row has no local file")
            word = words.get((step, unit))
            if word is None:
                word = ctx(func=F_PASS, srca=CAPTURE_AS_SOURCE[csel])
            elif decode_ctx(word)["lwe"]:
                raise ValueError(f"unit {unit} writes its local file twice in step {step}")
            words[(step, unit)] = word | ctx(en=0, lwe=1, lwa=entry, lws=1, csel=csel)
        length = 1 + max(step for step, _ in words)
        return [tuple(words.get((step, unit), OP_NOP if unit < 4 else 0) for unit in range(self.units))
                for step in range(length)]


def fold(steps, period):
    """Folds a flat step list into prologue, kernel and epilogue contexts.

    Returns the per-unit context lists, the ARR descriptor fields and the count.
    The longest run of steps that repeats with the given period becomes the
    kernel; the expansion is checked against the flat list.
    """
    best_start, best_count = 0, 0
    for start in range(len(steps) - period + 1):
        count = 1
        while (start + (count + 1) * period <= len(steps)
               and steps[start + count * period:start + (count + 1) * period]
               == steps[start:start + period]):
            count += 1
        if count > best_count:
            best_start, best_count = start, count

    tail = best_start + best_count * period
    entries = steps[:best_start + period] + steps[tail:]
    if len(entries) > CTX_ENTRIES:
        raise ValueError(f"{len(entries)} contexts do not fit the context memory")
    lstart = best_start
    lend = best_start + period - 1
    end = len(entries) - 1

    expanded = entries[:lend + 1] + entries[lstart:lend + 1] * (best_count - 1) + entries[lend + 1:]
    if expanded != steps:
        raise AssertionError("folded contexts do not replay the schedule")

    contexts = [[entry[unit] for entry in entries] for unit in range(len(steps[0]))]
    return contexts, dict(start=0, end=end, lstart=lstart, lend=lend), best_count
