"""Result visibility, same-cycle writes and write-port holds in VLIW mode."""

from asm import Image, Program, alu_r, lw, sw, movi, halt
from isa import F_ADD, F_SUB, F_PASS, F_MULLL

DATA = 0x100
RESULTS = 0x200
WORDS = [0x11110001, 0x22220002, 0x33330003, 0x44440004]

M = 0xFFFFFFFF


def add(rd, ra, rb):
    return alu_r(F_ADD, rd, ra, rb)


def sub(rd, ra, rb):
    return alu_r(F_SUB, rd, ra, rb)


def copy(rd, ra):
    return alu_r(F_PASS, rd, ra, 0)


def mul(rd, ra, rb):
    return alu_r(F_MULLL, rd, ra, rb)


def build(array_rows=2):
    image = Image(array_rows)
    image.words(DATA, [word for value in WORDS for word in (value, 0)])
    image.words(RESULTS, [0] * 96)

    program = Program()
    expect = {}
    stored = [0]

    def store(*pairs):
        """One bundle of stores, slot s into bank s; pairs are (register, expected)."""
        words = []
        for s, (reg, value) in enumerate(pairs):
            word = RESULTS + 8 * stored[0] + 2 * s
            words.append(sw(reg, 0, word))
            expect[word] = value & M
        stored[0] += 1
        program(*words)

    product = 300 * -7

    # Set-up
    program(movi(1, DATA), movi(12, 300), movi(13, -7), movi(0, 0))
    program(movi(2, 1), movi(3, 2), movi(4, 3), movi(11, 0x11))

    # Dependent bundles across slots
    program(add(2, 2, 3), add(3, 3, 4), add(4, 4, 4), movi(5, 7))
    program(add(9, 1, 2), add(6, 2, 3), add(7, 4, 5), sub(8, 2, 4))
    program(add(15, 8, 9), movi(17, 0x17), movi(20, 0x20), add(14, 6, 7))
    store((6, 8), (7, 13), (8, -3), (9, DATA + 3))
    store((14, 21), (15, DATA), (2, 3), (3, 5))

    # Multiply result seen from d + 2
    program(0, mul(11, 12, 13))
    program(copy(16, 11), 0, add(18, 11, 0))
    program(0, 0, 0, copy(19, 11))
    store((16, 0x11), (18, 0x11), (19, product))

    # Load result seen from d + 4
    program(0, 0, 0, lw(17, 1, 2))
    program(copy(21, 17))
    program(0, copy(22, 17))
    program(0, 0, copy(23, 17))
    program(0, 0, 0, copy(24, 17))
    store((21, 0x17), (22, 0x17), (23, 0x17), (24, WORDS[1]))

    # Same W cycle: the higher slot wins
    program(movi(25, 1), 0, 0, movi(25, 2))
    program(0, 0, mul(26, 12, 13))
    program(mul(27, 12, 12), movi(26, 77))
    program(0, 0, 0, movi(27, 88))
    store((25, 2), (26, product), (27, 88))

    # An ALU write after a load, visible first, then overtaken at the load's W
    program(0, lw(28, 1, 4))
    program(movi(28, 55))
    program(0, 0, copy(29, 28))
    program(0, 0, copy(30, 28))
    program(0, 0, 0, copy(31, 28))
    store((29, 55), (30, 55), (31, WORDS[2]), (28, WORDS[2]))

    # MULLL then ADD in slot 1: the ADD is held one cycle, so it and the
    # PASS beside it read r5 and r2 one cycle later than written
    program(0, 0, 0, lw(2, 1, 6))
    program()
    program(0, mul(5, 12, 13))
    program(copy(3, 2), add(6, 5, 0))
    store((5, product), (6, product), (3, WORDS[3]), (2, WORDS[3]))

    # LW then ADD in slot 2, three bundles apart
    program(movi(7, 13))
    program(0, 0, lw(7, 1, 0))
    program()
    program()
    program(0, 0, add(8, 7, 0))
    store((7, WORDS[0]), (8, WORDS[0]))

    # LW, then MULLL held once, then ADD held once behind it; r18 sees the
    # product only if both holds happen
    program(movi(9, 0x103), movi(14, 21))
    program(lw(9, 1, 4))
    program()
    program(mul(14, 12, 13), copy(15, 9))
    program(add(16, 9, 0), copy(18, 14))
    store((14, product), (15, 0x103), (16, WORDS[2]), (18, product))

    # HALT completes the stores of its own bundle
    program(halt(), sw(12, 0, RESULTS + 8 * stored[0] + 2), sw(13, 0, RESULTS + 8 * stored[0] + 4))
    program(0, sw(12, 0, RESULTS + 8 * stored[0] + 6))
    program()
    expect[RESULTS + 8 * stored[0] + 2] = 300
    expect[RESULTS + 8 * stored[0] + 4] = -7 & M
    image.program(0, program.bundles())
    return dict(image=image.beats(), entry=0, expect=expect, max_cycles=1000)
