"""Array-mode sources, local files, capture, NOPs, sequencing and the top row's
loads, stores and reads of the bottom row."""

from asm import Image, Program, alu_r, alu_i, lw, sw, lwa, swa, seta, sets, movi, movhi, arr, halt
from isa import (
    F_ADD, F_SUB, F_AND, F_OR, F_XOR, F_SLL, F_MAX, F_ABSD, F_CLIP, F_PASS, F_HADD, F_MULLL,
    S_SELF, S_LEFT, S_RIGHT, S_LOCAL, S_ABOVE0, S_IMM, S_ZERO,
    C_LEFT, C_RIGHT, C_IMM, C_ABOVE0, C_ABOVE3, OP_HALT, OP_BR,
    ctx, slot, arr_desc,
)

TRACE = 0x300
DATA = 0x3A2
RESULTS = 0x3C0
M = 0xFFFFFFFF

START, END, LSTART, LEND, COUNT = 0, 6, 2, 4, 3
SEQUENCE = [0, 1] + [2, 3, 4] * COUNT + [5, 6]

V = [0x00010002, 0x7FFF8000, 0x12345678, 0xFFFF0003]      # last VLIW write of each slot
X = [0x11112222, 0x33334444]                            # slot 0 loads (LWA, stride 8)
Y0 = 0x80017FFF                                         # slot 2 load (LWA)
MEMORY = {DATA: 0x00200010, DATA + 1: 0xFFE0FFF0, DATA + 4: 0x0003FFFD}
MULTIPLICANDS = (300, -7)


def unit(**fields):
    return dict(dict(en=1, simd=0, func=F_ADD, srca=S_ZERO, srcb=S_ZERO, la=0, lb=0,
                     lwe=0, lwa=0, lws=0, csel=0, imm=0), **fields)


OFF = dict(en=0)

# Row contexts by entry: [A0, A1, A2, A3], [B0, B1, B2, B3]; one row takes the first alone
ROWS = {
    0: ([unit(srca=S_IMM, imm=imm, lwe=1, lwa=0) for imm in (5, -6, 7, -8)],
        [unit(func=F_OR, simd=1, srca=S_IMM, imm=imm, lwe=1, lwa=0, lws=1, csel=C_IMM)
         for imm in (1, 2, -3, 31)]),
    1: ([unit(srca=S_SELF, srcb=S_LEFT, lwe=1, lwa=1, lws=1, csel=C_ABOVE0 + c) for c in range(4)],
        [unit(func=F_SUB, srca=S_ABOVE0 + c, srcb=S_SELF, lwe=1, lwa=1, lws=1, csel=C_RIGHT)
         for c in range(4)]),
    2: ([unit(srca=S_SELF, srcb=S_RIGHT, lwe=1, lwa=3, lws=1, csel=C_ABOVE0),
         OFF,
         unit(srca=S_SELF, srcb=S_RIGHT, lwe=1, lwa=1, lws=1, csel=C_ABOVE0 + 2),
         unit(srca=S_SELF, srcb=S_RIGHT)],
        [unit(srca=S_SELF, srcb=S_ABOVE0 + 3 - c, simd=int(c == 3)) for c in range(4)]),
    3: ([unit(srca=S_LOCAL, la=0, srcb=S_ABOVE0, lwe=1, lwa=0),
         unit(func=F_XOR, srca=S_LOCAL, la=1, srcb=S_ABOVE0 + 1, lwe=1, lwa=2),
         unit(func=F_SUB, srca=S_ABOVE0 + 2, srcb=S_LOCAL, lb=0, lwe=1, lwa=3, lws=1, csel=C_ABOVE3),
         unit(func=F_MAX, simd=1, srca=S_ABOVE0 + 3, srcb=S_IMM, imm=-1)],
        [unit(srca=S_SELF, srcb=S_IMM, imm=1),
         unit(func=F_ABSD, simd=1, srca=S_ABOVE0 + 1, srcb=S_ABOVE0 + 2),
         OFF,
         unit(func=F_SLL, srca=S_LOCAL, la=0, srcb=S_IMM, imm=3, lwe=1, lwa=0)]),
    4: ([unit(srca=S_LOCAL, la=0, srcb=S_LOCAL, lb=3, lwe=1, lwa=1, lws=1, csel=C_LEFT),
         unit(func=F_SUB, srca=S_LOCAL, la=2, srcb=S_ABOVE0 + 1),
         unit(srca=S_LOCAL, la=3, srcb=S_LOCAL, lb=1),
         unit(func=F_AND, srca=S_SELF, srcb=S_LEFT, lwe=1, lwa=2, lws=1, csel=C_RIGHT)],
        [unit(func=F_PASS, srca=S_ABOVE0),
         unit(srca=S_LEFT, srcb=S_RIGHT),
         unit(func=F_HADD, srca=S_ABOVE0 + 2),
         unit(func=F_CLIP, simd=1, srca=S_ABOVE0 + 3, srcb=S_IMM, imm=31)]),
    5: ([OFF] * 4, [OFF] * 4),
    6: ([OFF] * 4, [OFF] * 4),
}


# Expected values, worked step by step apart from the model

def s16(value):
    value &= 0xFFFF
    return value - 0x10000 if value >= 0x8000 else value


def s32(value):
    value &= M
    return value - 0x100000000 if value >= 0x80000000 else value


def immediate(fields):
    imm = fields["imm"] - 64 if fields["imm"] >= 32 else fields["imm"]
    if fields["simd"]:
        return (imm & 0xFFFF) * 0x10001
    return imm & M


def operate(func, simd, a, b):
    if func == F_HADD:
        return (s16(a) + s16(a >> 16)) & M
    if func == F_PASS:
        return a
    if simd:
        low = operate16(func, a & 0xFFFF, b & 0xFFFF, b & 15)
        high = operate16(func, a >> 16, b >> 16, b & 15)
        return high << 16 | low
    results = {
        F_ADD: a + b, F_SUB: a - b, F_AND: a & b, F_OR: a | b, F_XOR: a ^ b,
        F_SLL: a << (b & 31),
    }
    return results[func] & M


def operate16(func, a, b, amount):
    results = {
        F_ADD: a + b, F_OR: a | b,
        F_MAX: max(s16(a), s16(b)),
        F_ABSD: abs(s16(a) - s16(b)),
        F_CLIP: min(max(s16(a), -s16(b) - 1), s16(b)),
    }
    return results[func] & 0xFFFF


def above_top(column, step):
    """The top-row slot's last write as row 1 sees it in step."""
    loaded = {0: (X[0], X[1]), 1: (MEMORY[DATA], MEMORY[DATA + 1]), 2: (Y0, Y0),
              3: (None, MEMORY[DATA + 4])}[column]
    if column == 2 and step >= 2:
        return Y0 if step >= 4 else 0x77
    if column == 3 and step >= 2:
        return loaded[1] if step >= 5 else (MULTIPLICANDS[0] * MULTIPLICANDS[1]) & M
    if step < 4:
        return V[column]
    return loaded[0] if step == 4 else loaded[1]


def expected_rows(array_rows):
    """Outputs of the bottom row after every step."""
    outputs = {row: [None] * 4 for row in range(1, array_rows + 1)}
    local = {(row, column): [None] * 4 for row in outputs for column in range(4)}
    history = []
    for step, entry in enumerate(SEQUENCE):
        new = {row: list(outputs[row]) for row in outputs}
        for row in outputs:
            for column in range(4):
                fields = ROWS[entry][row - 1][column]
                if not fields.get("en", 1):
                    continue
                fields = unit(**fields)
                above = [above_top(c, step) for c in range(4)] if row == 1 else outputs[1]
                own = outputs[row][column]
                left = outputs[row][(column + 3) % 4]
                right = outputs[row][(column + 1) % 4]
                imm = immediate(fields)
                entries = local[(row, column)]

                def pick(select, index):
                    return {S_SELF: own, S_LEFT: left, S_RIGHT: right, S_LOCAL: entries[index],
                            S_IMM: imm, S_ZERO: 0}.get(select, above[select - S_ABOVE0]
                                                        if 4 <= select <= 7 else 0)

                a = pick(fields["srca"], fields["la"])
                b = pick(fields["srcb"], fields["lb"])
                assert a is not None and b is not None, (step, row, column)
                result = operate(fields["func"], fields["simd"], a, b)
                new[row][column] = result
                if fields["lwe"]:
                    if fields["lws"]:
                        csel = fields["csel"]
                        value = [own, left, right, imm][csel] if csel < 4 else above[csel - 4]
                    else:
                        value = result
                    entries[fields["lwa"]] = value
        outputs = new
        history.append(list(outputs[array_rows]))
    return history


def build(array_rows=2):
    if array_rows not in (1, 2):
        raise ValueError("the case is laid out for one or two array rows")
    image = Image(array_rows)
    image.words(TRACE, [0] * 0x60)
    image.words(TRACE, [X[0]])
    image.words(TRACE + 8, [X[1]])
    image.words(TRACE + 4, [Y0])
    image.words(DATA - 2, [0] * 8)
    for word, value in MEMORY.items():
        image.words(word, [value])
    image.words(RESULTS, [0] * 16)

    # Row contexts
    for entry, rows in ROWS.items():
        for row, units in enumerate(rows[:array_rows], start=1):
            for column, fields in enumerate(units):
                image.context(4 * row + column, entry, ctx(**unit(**fields)))

    # Top-row contexts
    top = {
        0: [lwa(20), lw(21, 1, 0), lwa(22), alu_r(F_MULLL, 23, 24, 25)],
        1: [lwa(20), lw(21, 1, 1), movi(22, 0x77), lw(23, 1, 4)],
        6: [alu_r(F_ADD, 10, 28, 29), alu_r(F_SUB, 11, 30, 31), swa(30), swa(31)],
    }
    for entry in range(2, 6):
        top[entry] = [swa(28), swa(29), swa(30), swa(31)]

    # A short run before, whose count of 0 is one pass; its control words are NOPs
    top[8] = [0, 0, 0, 0]
    top[9] = [alu_i(F_ADD, 12, 12, 1), slot(OP_BR, imm=0), 0, 0]
    top[10] = [slot(OP_HALT), 0, 0, 0]
    for entry, words in top.items():
        for column, word in enumerate(words):
            image.context(column, entry, word)

    main = arr_desc(START, END, LSTART, LEND)
    before = arr_desc(8, 10, 9, 9)
    program = Program()
    program(movi(0, 0), movi(12, 100), movi(1, DATA), movi(13, before & 0xFFFF))
    program(movhi(13, 13, before >> 16), movi(14, main & 0xFFFF), movi(15, COUNT),
            movi(24, MULTIPLICANDS[0]))
    program(movhi(14, 14, main >> 16), movi(25, MULTIPLICANDS[1]))
    program(arr(13, 0))
    program(seta(0, TRACE), sets(0, 8), sets(0, 8), sets(0, 8))
    program(sets(0, 8))
    program(*[movi(16 + c, V[c] & 0xFFFF) for c in range(4)])
    program(*[movhi(16 + c, 16 + c, V[c] >> 16) for c in range(4)])
    program(arr(14, 15), seta(0, TRACE + 2), seta(0, TRACE + 4), seta(0, TRACE + 6))
    program(sw(10, 0, RESULTS), sw(11, 0, RESULTS + 2), sw(12, 0, RESULTS + 4), sw(20, 0, RESULTS + 6))
    program(sw(21, 0, RESULTS + 8), sw(22, 0, RESULTS + 10), sw(23, 0, RESULTS + 12))
    program(halt())
    program()
    program()
    image.program(0, program.bundles())

    # Trace: the top row's stores in step k hold the bottom row after step k - 2
    history = expected_rows(array_rows)
    expect = {}
    for step in range(2, len(SEQUENCE)):
        after = history[step - 2]
        j = step - 2
        if step < len(SEQUENCE) - 1:
            expect[TRACE + 16 + 8 * j] = after[0]
            expect[TRACE + 2 + 8 * j] = after[1]
        expect[TRACE + 4 + 8 + 8 * j] = after[2]
        expect[TRACE + 6 + 8 * j] = after[3]
    last = history[len(SEQUENCE) - 3]
    expect[RESULTS + 0] = (last[0] + last[1]) & M
    expect[RESULTS + 2] = (last[2] - last[3]) & M
    expect[RESULTS + 4] = 101
    expect[RESULTS + 6] = X[1]
    expect[RESULTS + 8] = MEMORY[DATA + 1]
    expect[RESULTS + 10] = Y0
    expect[RESULTS + 12] = MEMORY[DATA + 4]

    # Counters of the main run: four steps of stores follow stores in every
    # step from 3 on, but the last step's X stage lies after the window
    steps = len(SEQUENCE)
    stalls = sum(1 for step in range(3, steps - 1))
    row_ops = sum(1 for entry in SEQUENCE for units in ROWS[entry][:array_rows] for fields in units
                  if fields.get("en", 1))
    top_ops = 4 * steps
    counters = dict(cycles=3 + steps + stalls, ops=3 + top_ops + row_ops, stalls=stalls)
    return dict(image=image.beats(), entry=0, expect=expect, counters=counters, max_cycles=2000)
