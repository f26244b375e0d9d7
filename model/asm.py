"""Mnemonics and a block-transfer image builder for hand-written programs."""

from isa import (
    MASK32, OP_ALU, OP_LW, OP_SW, OP_LWA, OP_SWA, OP_SETA, OP_SETS, OP_MOVHI, OP_MOVI,
    OP_HALT, OP_BR, OP_BNZ, OP_BZ, OP_ARR, slot, alui, bundle,
)

NOP = 0


def alu_r(func, rd, ra, rb, simd=0):
    return slot(OP_ALU, rd=rd, ra=ra, rb=rb, func=func, simd=simd)


def alu_i(func, rd, ra, imm):
    return alui(func, rd, ra, imm)


def lw(rd, ra, imm=0):
    return slot(OP_LW, rd=rd, ra=ra, imm=imm)


def sw(rd, ra, imm=0):
    return slot(OP_SW, rd=rd, ra=ra, imm=imm)


def lwa(rd):
    return slot(OP_LWA, rd=rd)


def swa(rd):
    return slot(OP_SWA, rd=rd)


def seta(ra, imm=0):
    return slot(OP_SETA, ra=ra, imm=imm)


def sets(ra, imm=0):
    return slot(OP_SETS, ra=ra, imm=imm)


def movi(rd, imm):
    return slot(OP_MOVI, rd=rd, imm=imm)


def movhi(rd, ra, imm):
    return slot(OP_MOVHI, rd=rd, ra=ra, imm=imm)


def halt():
    return slot(OP_HALT)


def br(target):
    return slot(OP_BR, imm=target)


def bnz(ra, target):
    return slot(OP_BNZ, ra=ra, imm=target)


def bz(ra, target):
    return slot(OP_BZ, ra=ra, imm=target)


def arr(ra, rb):
    return slot(OP_ARR, ra=ra, rb=rb)


def load_constant(rd, value):
    """Two bundles' worth of slot words that set rd to a 32-bit value.

    MOVHI reads rd, so the second word must issue at least one bundle after
    the first.
    """
    value &= MASK32
    return movi(rd, value & 0xFFFF), movhi(rd, rd, value >> 16)


class Image:
    def __init__(self, array_rows=2):
        self.array_rows = array_rows
        self.data = {}
        self.bundles = {}
        self.contexts = {}

    def words(self, start, values):
        for offset, value in enumerate(values):
            self.data[(start + offset) & 0x7FF] = value & MASK32

    def program(self, start, bundles):
        for offset, words in enumerate(bundles):
            words = list(words) + [NOP] * (4 - len(words))
            self.bundles[start + offset] = bundle(*words)

    def context(self, unit, entry, word):
        if unit >= 4 * (self.array_rows + 1):
            raise ValueError(f"unit {unit} is not built with {self.array_rows} array rows")
        self.contexts.setdefault(unit, {})[entry] = word & MASK32

    def beats(self):
        beats = []

        # Scratchpad, both halves of every touched bank word
        for row in sorted({word >> 1 for word in self.data}):
            low = self.data.get(2 * row, 0)
            high = self.data.get(2 * row + 1, 0)
            beats.append((row, low | high << 32))

        # Bundles, low half first
        for index in sorted(self.bundles):
            value = self.bundles[index]
            beats.append((0x1000 + 2 * index, value & ((1 << 64) - 1)))
            beats.append((0x1000 + 2 * index + 1, value >> 64))

        # Context entries of every built unit over the used range
        entries = [entry for table in self.contexts.values() for entry in table]
        if entries:
            units = 4 * (self.array_rows + 1)
            for pair in range(units // 2):
                for entry in range(min(entries), max(entries) + 1):
                    low = self.contexts.get(2 * pair, {}).get(entry, 0)
                    high = self.contexts.get(2 * pair + 1, {}).get(entry, 0)
                    beats.append((0x2000 + (pair << 8) + entry, low | high << 32))
        return beats


class Program:
    """Bundles with labels. A slot word may be a function of the label table,
    which is called once every label is placed."""

    def __init__(self, start=0):
        self.start = start
        self.items = []
        self.labels = {}

    @property
    def here(self):
        return self.start + len(self.items)

    def label(self, name):
        if name in self.labels:
            raise ValueError(f"label {name} placed twice")
        self.labels[name] = self.here
        return self.here

    def __call__(self, *words):
        if len(words) > 4:
            raise ValueError("a bundle has four slots")
        self.items.append(list(words) + [NOP] * (4 - len(words)))
        return self.here - 1

    def bundles(self):
        return [[word(self.labels) if callable(word) else word for word in words]
                for words in self.items]


def to(name, make):
    """A branch word whose target is resolved from the label table."""
    return lambda labels: make(labels[name])
