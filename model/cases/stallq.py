"""Loads and held ALU writes across stalls: every later event moves by the stall."""

from asm import Image, Program, alu_r, lw, sw, movi, halt
from isa import F_ADD, F_PASS

DATA = 0x100
RESULTS = 0x200
M = 0xFFFFFFFF


def value(word):
    return (0xC0DE0000 | word) & M


def bank(word):
    return (word >> 1) & 3


def build(array_rows=2):
    image = Image(array_rows)
    image.words(DATA, [value(word) for word in range(DATA, DATA + 0x40)])
    image.words(RESULTS, [0] * 128)

    program = Program()
    expect = {}
    stored = [0]

    def store(*pairs):
        words = []
        for s, (reg, expected) in enumerate(pairs):
            word = RESULTS + 8 * stored[0] + 2 * s
            words.append(sw(reg, 0, word))
            expect[word] = expected & M
        stored[0] += 1
        program(*words)

    def copy(rd, ra):
        return alu_r(F_PASS, rd, ra, 0)

    bank0 = [word for word in range(DATA, DATA + 0x40) if bank(word) == 0]
    bank1 = [word for word in range(DATA, DATA + 0x40) if bank(word) == 1]
    bank2 = [word for word in range(DATA, DATA + 0x40) if bank(word) == 2]

    program(movi(0, 0), movi(2, 0x1200), movi(3, 0x0034))

    # A load in slot 0 and an ADD to the same register two bundles later.
    # The ADD writes at d + 4 and the load at d + 5, whichever stage the
    # two-slot conflict of slots 1 and 2 stalls.
    for offset in range(4):
        address = bank0[offset]
        conflict = [lw(20, 0, bank2[2 * offset]), lw(21, 0, bank2[2 * offset + 1])]
        program(movi(10, 0x10))
        bundles = [
            [lw(10, 0, address), 0, 0, 0],
            [0, 0, 0, 0],
            [alu_r(F_ADD, 10, 2, 3), 0, 0, copy(13, 10)],
            [0, 0, 0, copy(11, 10)],
            [0, 0, 0, copy(12, 10)],
        ]
        bundles[offset][1:3] = conflict
        for words in bundles:
            program(*words)
        store((13, 0x10), (11, 0x1234), (12, value(address)), (10, value(address)))
        program()
        store((20, value(bank2[2 * offset])), (21, value(bank2[2 * offset + 1])))

    # Back-to-back loads in slot 0 across a two-cycle and a one-cycle stall
    program(movi(14, 0x14), movi(15, 0x15), movi(16, 0x16))
    program(lw(14, 0, bank0[4]))
    program(lw(15, 0, bank1[3]), lw(20, 0, bank1[0]), lw(21, 0, bank1[1]))
    program(lw(16, 0, bank0[5]), lw(23, 0, bank0[6]))
    program(lw(14, 0, bank0[7]), 0, 0, copy(17, 14))
    program(0, 0, 0, copy(18, 14))
    program(0, 0, copy(25, 15), copy(26, 14))
    program(0, copy(27, 16))
    program(0, 0, 0, copy(28, 14))
    store((17, 0x14), (18, value(bank0[4])), (25, value(bank1[3])), (26, value(bank0[4])))
    store((27, value(bank0[5])), (28, value(bank0[7])), (14, value(bank0[7])), (15, value(bank1[3])))
    store((20, value(bank1[0])), (21, value(bank1[1])), (23, value(bank0[6])), (16, value(bank0[5])))

    # Three loads of slot 0 in flight when the third meets three more loads of its bank,
    # a three-cycle stall. The bundle behind them would write in the loads' W cycle in
    # every slot, so it is held once and reads r5 and r6 after the hold.
    bank3 = [word for word in range(DATA, DATA + 0x40) if bank(word) == 3]
    program(movi(4, 0x4), movi(5, 0x5), movi(6, 0x6), movi(7, 0x7))
    program(movi(8, 0x8), movi(9, 0x9))
    program()
    program(lw(4, 0, bank3[0]))
    program(lw(5, 0, bank1[4]))
    program(lw(6, 0, bank0[8]), lw(7, 0, bank0[9]), lw(8, 0, bank0[10]), lw(9, 0, bank0[11]))
    program(0, 0, 0, copy(19, 4))
    program(0, copy(22, 4), 0, copy(24, 5))
    program(0, copy(29, 5), 0, copy(30, 6))
    store((19, 0x4), (22, value(bank3[0])), (24, 0x5), (29, value(bank1[4])))
    store((30, value(bank0[8])), (4, value(bank3[0])), (5, value(bank1[4])), (6, value(bank0[8])))
    store((7, value(bank0[9])), (8, value(bank0[10])), (9, value(bank0[11])))

    program(halt())
    program()
    program()
    image.program(0, program.bundles())
    return dict(image=image.beats(), entry=0, expect=expect, max_cycles=2000)
