"""Every slot's write port on every register, the immediate forms in every slot,
control words outside slot 0, and bundles that must leave no trace: those fetched
behind a taken branch, and the first fetch of the bundles behind ARR."""

from asm import (
    Image, Program, to, alu_r, alu_i, lw, sw, lwa, swa, seta, sets, movi, movhi, arr,
    halt, br, bnz, bz,
)
from cases.vliw_alu import expected
from isa import F_ADD, F_SUB, F_XOR, F_MULLL, MULTIPLY_FUNCS, arr_desc

RESULTS = 0x000
CANARY = 0x7E0
OPERANDS = 0x7F8
M = 0xFFFFFFFF

VALUES = [0x8001FFF0, 0x7FFF0005, 0x5A3C96E1, ~0x5A3C96E1 & M]
IMMEDIATES = [-2, 19, 0x7FFF, -0x8000]
FUNCS = list(range(25)) + [31]
STEP = 0x01010101


def sweep_value(round_, reg):
    return (0x9E3779B9 * (32 * round_ + reg + 1) ^ 0xA5F00F5A) & M


def build(array_rows=2):
    image = Image(array_rows)
    image.words(OPERANDS, VALUES)
    image.words(CANARY, [0xDEAD0000 + index for index in range(16)])

    program = Program()
    expect = {}
    stored = [0]

    def stores(registers, values):
        """One bundle of SWA, slot s into bank s, each slot's address 8 words on."""
        program(*[swa(reg) for reg in registers])
        for s, value in enumerate(values):
            expect[RESULTS + 2 * s + 8 * stored[0]] = value & M
        stored[0] += 1

    # Address generators
    program(movi(0, 0))
    program(*[seta(0, RESULTS + 2 * s) for s in range(4)])
    program(*[sets(0, 8) for _ in range(4)])

    # Write ports: in round r slot s writes registers 4j + (s + r) mod 4
    for round_ in range(4):
        for j in range(8):
            registers = [4 * j + (s + round_) % 4 for s in range(4)]
            values = [sweep_value(round_, reg) for reg in registers]
            program(*[movi(reg, value & 0xFFFF) for reg, value in zip(registers, values)])
            program(*[movhi(reg, reg, value >> 16) for reg, value in zip(registers, values)])
        for j in range(8):
            registers = [4 * j + s for s in range(4)]
            stores(registers, [sweep_value(round_, reg) for reg in registers])

    # Operands
    program(movi(0, 0), movi(5, OPERANDS))
    program(seta(5, 0))
    program(sets(0, 1))
    for reg in range(1, 5):
        program(lwa(reg))
    program(*[seta(0, RESULTS + 2 * s + 8 * stored[0]) for s in range(4)])
    program(*[sets(0, 8) for _ in range(4)])
    program()
    program()

    # Immediate forms: slot s takes r(s + 1) and immediate (s + k) mod 4 in copy k
    for func in FUNCS:
        for k in (0, 2):
            immediates = [IMMEDIATES[(s + k) % 4] for s in range(4)]
            program(*[alu_i(func, 10 + s, 1 + s, imm) for s, imm in enumerate(immediates)])
            if func in MULTIPLY_FUNCS:
                program()
            stores(range(10, 14), [expected(func, 0, VALUES[s], imm & M) for s, imm in enumerate(immediates)])

    # Accumulators r20 to r23 start at s and grow by STEP
    accumulator = [s for s in range(4)]
    program(*[movi(20 + s, s) for s in range(4)])
    program(movi(24, STEP & 0xFFFF), movi(25, 0x5A5A), movi(26, CANARY), movi(27, 0))
    program(movhi(24, 24, STEP >> 16))

    def accumulate(first=0):
        for s in range(first, 4):
            accumulator[s] += STEP
        return [alu_r(F_ADD, 20 + s, 20 + s, 24) for s in range(first, 4)]

    def junk(index):
        """Words that would change the accumulators, an address generator or a canary."""
        return [
            [alu_r(F_SUB, 20, 20, 24), alu_i(F_XOR, 21, 21, -1), movi(22, 0x6666), movhi(23, 23, 0x7777)],
            [lw(20, 26, 0), sw(25, 26, 2), seta(26, 4), sets(26, 0)],
            [sw(25, 26, 5), lwa(21), swa(25), alu_r(F_ADD, 23, 23, 24)],
        ][index % 3]

    # The results go one row on, so that a stray SWA of slot 2 lands on a checked row
    stored[0] += 1
    for s in range(4):
        expect[RESULTS + 2 * s + 8 * (stored[0] - 1)] = 0
    program(*[seta(0, RESULTS + 2 * s + 8 * stored[0]) for s in range(4)])
    program()

    # Two bundles behind every taken branch are discarded
    program(to("after_br", br), *accumulate(1))
    program(*junk(0))
    program(*junk(1))
    program.label("after_br")
    program(*accumulate())
    program(to("after_bnz", lambda target: bnz(24, target)))
    program(*junk(1))
    program(*junk(2))
    program.label("after_bnz")
    program(to("after_bz", lambda target: bz(27, target)), *accumulate(1))
    program(*junk(2))
    program(*junk(0))
    program.label("after_bz")

    # A bundle held by a write-port collision must run once: every slot accumulates, and
    # slot s meets the multiply or the load that it collides with
    for s in range(4):
        program(*[alu_r(F_MULLL, 15 + s, 25, 25) if slot == s else 0 for slot in range(4)])
        program(*accumulate())
    for s in range(4):
        program(*[lw(10 + s, 26, 11 + s) if slot == s else 0 for slot in range(4)])
        program()
        program()
        program(*accumulate())

    # Control words in slots 1 to 3 are NOPs
    program(0, to("canary", br), halt(), to("canary", lambda target: bz(27, target)))
    program(0, to("canary", lambda target: bnz(24, target)), arr(27, 0), halt())

    # The top row accumulates in every step of a short array run (entries 0, 1, 1, 1, 2),
    # and the bundles behind ARR run once, after the array returns
    program(movi(28, arr_desc(0, 2, 1, 1) & 0xFFFF), movi(29, 3))
    program(movhi(28, 28, arr_desc(0, 2, 1, 1) >> 16))
    program(arr(28, 29), *accumulate(1))
    for entry in range(3):
        for s in range(4):
            image.context(s, entry, alu_r(F_ADD, 20 + s, 20 + s, 24))
        for unit in range(4, 4 * (array_rows + 1)):
            image.context(unit, entry, 0)
    for s in range(4):
        accumulator[s] += 5 * STEP
    program(*accumulate())
    program(*accumulate())

    stores(range(20, 24), accumulator)
    stores(range(20, 24), accumulator)
    stores(range(15, 19), [0x5A5A * 0x5A5A] * 4)
    stores(range(10, 14), [0xDEAD000B + s for s in range(4)])
    program(halt())
    program()
    program()

    program.label("canary")
    program(sw(25, 26, 7), sw(25, 26, 8), sw(25, 26, 9), sw(25, 26, 10))
    program(halt())
    program()
    program()

    image.words(RESULTS, [0] * (8 * stored[0]))
    for index in range(16):
        expect.setdefault(CANARY + index, 0xDEAD0000 + index)
    image.program(0, program.bundles())
    return dict(image=image.beats(), entry=0, expect=expect, max_cycles=4000)
