"""Every ALU function in every slot, register form, with operands in both orders."""

from asm import Image, Program, alu_r, lwa, swa, seta, sets, movi, halt
from cases.vliw_alu import expected
from isa import F_SLT, F_CLIP, MULTIPLY_FUNCS

OPERANDS = 0x7F8
RESULTS = 0x000
M = 0xFFFFFFFF

# r1 to r4; every bit is 1 in one of r3 and r4, and every lane order occurs in (r1, r2) and (r2, r1)
VALUES = [0x8001FFF0, 0x7FFF0005, 0x5A3C96E1, ~0x5A3C96E1 & M]
PAIRS = [(1, 2), (3, 4), (2, 1), (4, 3)]
FUNCS = list(range(25)) + [25, 31]
COMPARES = range(F_SLT, F_CLIP + 1)


def build(array_rows=2):
    image = Image(array_rows)
    image.words(OPERANDS, VALUES)

    program = Program()
    program(movi(0, 0))
    program(seta(0, OPERANDS))
    program(sets(0, 1))
    program(lwa(1))
    program(lwa(2))
    program(lwa(3))
    program(lwa(4))

    # Slot s stores into bank s, upwards with stride 8
    program(*[seta(0, RESULTS + 2 * s) for s in range(4)])
    program(*[sets(0, 8) for _ in range(4)])
    program()
    program()

    # A bundle runs one function in all slots. Slot s takes pair (s + k) mod 4 in the
    # bundle's k-th copy, so comparisons get four copies and the rest two.
    expect = {}
    stored = 0
    for func in FUNCS:
        for simd in (0, 1):
            copies = 4 if func in COMPARES else 2
            for k in range(copies):
                pairs = [PAIRS[(s + k * (4 // copies)) % 4] for s in range(4)]
                program(*[alu_r(func, 10 + s, ra, rb, simd) for s, (ra, rb) in enumerate(pairs)])
                if func in MULTIPLY_FUNCS:
                    program()
                program(*[swa(10 + s) for s in range(4)])
                for s, (ra, rb) in enumerate(pairs):
                    value = expected(func, simd, VALUES[ra - 1], VALUES[rb - 1])
                    expect[RESULTS + 2 * s + 8 * stored] = value
                stored += 1

    image.words(RESULTS, [0] * (8 * stored))
    program(halt())
    program()
    program()
    image.program(0, program.bundles())
    return dict(image=image.beats(), entry=0, expect=expect, max_cycles=4000)
