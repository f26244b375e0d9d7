"""Every array-row unit on its own: the local file's entries through both
operands, capture sources and same-step writes, and every operand source."""

from asm import Image, Program, swa, seta, sets, movi, movhi, arr, halt
from cases.vliw_alu import expected
from isa import (
    F_ADD, F_OR, F_XOR, F_PASS, MULTIPLY_FUNCS,
    S_SELF, S_LOCAL, S_ABOVE0, S_IMM, S_ZERO,
    C_IMM, C_ABOVE0,
    ctx, ctx_imm, arr_desc,
)

TRACE = 0x000
M = 0xFFFFFFFF

# W registers of the top row in the first run; the second run takes their complements
V = [0x8001FFF0, 0x7FFF0005, 0x5A3C96E1, 0xA5C3691E]
RUNS = [V, [~value & M for value in V]]


def unit(**fields):
    return dict(dict(en=1, simd=0, func=F_ADD, srca=S_ZERO, srcb=S_ZERO, la=0, lb=0,
                     lwe=0, lwa=0, lws=0, csel=0, imm=0), **fields)


def array_alu(func, simd, a, b):
    if func in MULTIPLY_FUNCS or func > 24:
        return 0
    return expected(func, simd, a, b)


def run_rows(steps, top, outputs, local):
    """Bottom-row outputs after every step, worked apart from the model. A step is
    ([row 1 units], [row 2 units], ...) of context fields, top holds the W registers,
    and outputs and local carry the units' registers from one run to the next."""
    history = []
    rows = len(outputs)
    for units in steps:
        new = {row: list(outputs[row]) for row in outputs}
        for row in range(1, rows + 1):
            above = top if row == 1 else outputs[row - 1]
            for column in range(4):
                fields = units[row - 1][column]
                if fields is None or not fields["en"]:
                    continue
                own = outputs[row][column]
                left = outputs[row][(column + 3) % 4]
                right = outputs[row][(column + 1) % 4]
                imm = ctx_imm(fields["imm"], fields["simd"])
                entries = local[(row, column)]

                def pick(select, index):
                    if select == S_LOCAL:
                        return entries[index]
                    if S_ABOVE0 <= select < S_ABOVE0 + 4:
                        return above[select - S_ABOVE0]
                    return {S_SELF: own, S_SELF + 1: left, S_SELF + 2: right, S_IMM: imm}.get(select, 0)

                a = pick(fields["srca"], fields["la"])
                b = pick(fields["srcb"], fields["lb"])
                assert a is not None and b is not None, (len(history), row, column)
                new[row][column] = array_alu(fields["func"], fields["simd"], a, b)
                if fields["lwe"]:
                    if fields["lws"]:
                        csel = fields["csel"]
                        value = [own, left, right, imm][csel] if csel < 4 else above[csel - 4]
                        assert value is not None, (len(history), row, column)
                    else:
                        value = new[row][column]
                    entries[fields["lwa"]] = value
        outputs.update(new)
        history.append(list(outputs[rows]))
    return history


def schedule(tests, array_rows):
    """Steps for a list of tests, each a function of (row, column) giving a unit's fields.

    Row 2 passes row 1's test results down in the step after each test, while row 1
    makes fresh operands from the W registers and its own outputs. With one row the
    top row stores row 1's test results and fresh operands alike. Two steps set every
    output first, and two more let the top row store the last results.
    """
    start = [[unit(func=F_PASS, srca=S_ABOVE0 + column) for column in range(4)],
             [unit(func=F_ADD, srca=S_IMM, imm=column + 1) for column in range(4)]][:array_rows]
    fresh = [[unit(func=F_XOR, srca=S_ABOVE0 + (column + 1) % 4, srcb=S_SELF) for column in range(4)],
             [unit(func=F_PASS, srca=S_ABOVE0 + column) for column in range(4)]][:array_rows]
    steps = [start, fresh]
    for test in tests:
        steps.append([[unit(**test(row, column)) for column in range(4)] for row in range(1, array_rows + 1)])
        steps.append(fresh)
    steps += [[[unit(en=0)] * 4] * array_rows] * 2
    return steps


def build_case(tests, array_rows, runs=RUNS):
    if array_rows not in (1, 2):
        raise ValueError("the case is laid out for one or two array rows")
    steps = schedule(tests, array_rows)
    if len(steps) > 256:
        raise ValueError(f"{len(steps)} steps do not fit the context memories")

    image = Image(array_rows)
    for entry, units in enumerate(steps):
        for row, fields in enumerate(units, start=1):
            for column in range(4):
                image.context(4 * row + column, entry, ctx(**fields[column]))
        # The top row stores the bottom row's outputs after step entry - 2
        for column in range(4):
            image.context(column, entry, swa(28 + column) if entry >= 2 else 0)

    descriptor = arr_desc(0, len(steps) - 1, 0, 0)
    program = Program()
    program(movi(0, 0), movi(1, descriptor & 0xFFFF))
    program(movhi(1, 1, descriptor >> 16), *[seta(0, TRACE + 2 * column) for column in range(1, 4)])
    program(seta(0, TRACE), *[sets(0, 8) for _ in range(3)])
    program(sets(0, 8))
    for top in runs:
        program(*[movi(10 + column, top[column] & 0xFFFF) for column in range(4)])
        program(*[movhi(10 + column, 10 + column, top[column] >> 16) for column in range(4)])
        program(arr(1, 0))
    program(halt())
    program()
    program()
    image.program(0, program.bundles())

    outputs = {row: [None] * 4 for row in range(1, array_rows + 1)}
    local = {(row, column): [None] * 4 for row in outputs for column in range(4)}
    expect = {}
    row = 0
    for top in runs:
        history = run_rows(steps, top, outputs, local)
        for entry in range(2, len(steps)):
            for column in range(4):
                expect[TRACE + 2 * column + 8 * row] = history[entry - 2][column]
            row += 1
    if 8 * row > 0x800:
        raise ValueError(f"{row} rows of results do not fit the scratchpad")
    image.words(TRACE, [0] * (8 * row))
    return dict(image=image.beats(), entry=0, expect=expect, max_cycles=4000)


def local_tests():
    tests = []

    # Entry e takes the row above's column c + e, then is read through a and through b
    for e in range(4):
        tests.append(lambda row, column, e=e: dict(func=F_PASS, srca=S_SELF, lwe=1, lwa=e, lws=1,
                                                   csel=C_ABOVE0 + (column + e) % 4))
    for e in range(4):
        tests.append(lambda row, column, e=e: dict(func=F_PASS, srca=S_LOCAL, la=e))
    for e in range(4):
        tests.append(lambda row, column, e=e: dict(func=F_OR, srca=S_ZERO, srcb=S_LOCAL, lb=e))

    # A step that writes entry e reads its old value; own, left, right and the
    # immediate are captured into entry e, then the result written over entry e - 1
    for e in range(4):
        tests.append(lambda row, column, e=e: dict(func=F_PASS, srca=S_LOCAL, la=e, lwe=1, lwa=e, lws=1,
                                                   csel=e, imm=(-1 - 4 * column - e) & 0x3F))
    for e in range(4):
        tests.append(lambda row, column, e=e: dict(func=F_XOR, srca=S_LOCAL, la=e, srcb=S_LOCAL, lb=(e + 3) % 4,
                                                   lwe=1, lwa=(e + 3) % 4))
    for e in range(4):
        tests.append(lambda row, column, e=e: dict(func=F_ADD, srca=S_LOCAL, la=e, srcb=S_LOCAL,
                                                   lb=(e + 1) % 4))

    # Simd immediates, captured and as an operand
    tests.append(lambda row, column: dict(func=F_ADD, simd=1, srca=S_LOCAL, la=column, srcb=S_IMM,
                                          imm=(-5 - column) & 0x3F, lwe=1, lwa=column, lws=1, csel=C_IMM))
    tests.append(lambda row, column: dict(func=F_PASS, srca=S_LOCAL, la=column))
    return tests


def source_tests():
    tests = []
    for select in range(16):
        tests.append(lambda row, column, select=select: dict(func=F_PASS, srca=select, la=column,
                                                             imm=(7 * column + 33) & 0x3F))
    for select in range(16):
        tests.append(lambda row, column, select=select: dict(func=F_OR, srca=S_ZERO, srcb=select,
                                                             lb=(column + 1) % 4, imm=(9 * column + 5) & 0x3F))
    return tests


def build(array_rows=2):
    return build_case(local_tests() + source_tests(), array_rows)
