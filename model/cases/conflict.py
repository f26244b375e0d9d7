"""Bank conflicts, the store's merged write and access order, in both modes."""

from asm import Image, Program, alu_r, lw, sw, lwa, swa, seta, sets, movi, movhi, arr, halt
from isa import F_ADD, F_PASS, arr_desc

RESULTS = 0x200
M = 0xFFFFFFFF

# Bank 0 unless noted
FOUR_LOADS = [0x100, 0x101, 0x108, 0x109]
FOUR_STORES = [0x110, 0x111, 0x118, 0x119]
STORE_THEN_LOAD = 0x120
SAME_BANK = 0x128
SLOT_ORDER = [0x130, 0x132]
LATE_STORE = 0x138
IN_FLIGHT = 0x13A                 # bank 1
OTHER_BANK = [0x104, 0x10C]       # bank 2

# Array run: both load streams on one bank in every step, stores two banks away
STREAM_X = 0x140
STREAM_Y = 0x150
STREAM_Z = 0x174
STEPS = 10
ARR_WORD = 0x182                  # bank 1
BEFORE_ARR = [0x184, 0x185]       # bank 2


def initial(word):
    return (0xA0000000 | word << 8 | word & 0xFF) & M


def bank(word):
    return (word >> 1) & 3


def build(array_rows=2):
    image = Image(array_rows)
    for word in range(0x100, 0x190):
        image.data[word] = initial(word)
    image.words(RESULTS, [0] * 64)

    program = Program()
    expect = {}
    stored = [0]

    def store(*pairs):
        words = []
        for s, (reg, value) in enumerate(pairs):
            word = RESULTS + 8 * stored[0] + 2 * s
            words.append(sw(reg, 0, word))
            expect[word] = value & M
        stored[0] += 1
        program(*words)

    def copy(rd, ra):
        return alu_r(F_PASS, rd, ra, 0)

    assert len({bank(word) for word in FOUR_LOADS + FOUR_STORES + [STORE_THEN_LOAD, SAME_BANK]}) == 1
    assert bank(IN_FLIGHT) == 1 and {bank(word) for word in OTHER_BANK} == {2}

    # Set-up
    program(movi(0, 0), movi(1, 0x1111), movi(2, 0x2222), movi(3, 0x3333))
    program(movi(4, 0x4444), movhi(1, 1, 0x5100), movhi(2, 2, 0x5200), movhi(3, 3, 0x5300))
    program(movhi(4, 4, 0x5400))
    values = [0x51001111, 0x52002222, 0x53003333, 0x54004444]

    # Four loads on one bank
    program(*[lw(10 + s, 0, word) for s, word in enumerate(FOUR_LOADS)])

    # Four stores on one bank, two pairs in one bank word
    program(*[sw(1 + s, 0, word) for s, word in enumerate(FOUR_STORES)])
    for s, word in enumerate(FOUR_STORES):
        expect[word] = values[s]

    # Store, then loads of the same bank and of the same word in the next bundle
    program(sw(1, 0, STORE_THEN_LOAD))
    program(lw(14, 0, SAME_BANK), lw(15, 0, STORE_THEN_LOAD))
    expect[STORE_THEN_LOAD] = values[0]
    program()
    program()
    program()
    store((10, initial(FOUR_LOADS[0])), (11, initial(FOUR_LOADS[1])),
          (12, initial(FOUR_LOADS[2])), (13, initial(FOUR_LOADS[3])))
    store((14, initial(SAME_BANK)), (15, values[0]))

    # Store and load of one word in one bundle, in both slot orders
    program(sw(2, 0, SLOT_ORDER[0]), lw(16, 0, SLOT_ORDER[0]), lw(17, 0, SLOT_ORDER[1]), sw(3, 0, SLOT_ORDER[1]))
    expect[SLOT_ORDER[0]] = values[1]
    expect[SLOT_ORDER[1]] = values[2]

    # A store granted last, then a load of its word in the next bundle
    program(lw(18, 0, FOUR_LOADS[0]), lw(19, 0, FOUR_LOADS[2]), lw(20, 0, FOUR_LOADS[1]), sw(4, 0, LATE_STORE))
    program(lw(21, 0, LATE_STORE))
    expect[LATE_STORE] = values[3]

    # A conflict while a load is in M; r22 still appears at d + 4 and not before
    program(movi(22, 0x22), movi(23, 0x23))
    program(0, 0, 0, lw(22, 0, IN_FLIGHT))
    program(lw(23, 0, OTHER_BANK[0]), lw(24, 0, OTHER_BANK[1]))
    program()
    program(copy(25, 22))
    program(0, copy(26, 22))
    store((16, values[1]), (17, initial(SLOT_ORDER[1])), (18, initial(FOUR_LOADS[0])), (19, initial(FOUR_LOADS[2])))
    store((20, initial(FOUR_LOADS[1])), (21, values[3]), (25, 0x22), (26, initial(IN_FLIGHT)))
    store((23, initial(OTHER_BANK[0])), (24, initial(OTHER_BANK[1])))

    # Array run
    top = [0, 1, 2, 3]
    contexts = [lwa(20), lwa(21), alu_r(F_ADD, 22, 20, 21), swa(22)]
    for column in top:
        image.context(column, 0, contexts[column])
    program(movi(5, STREAM_X), movi(6, STREAM_Y), movi(8, STREAM_Z), movi(9, STEPS))
    program(seta(5), seta(6), movi(7, 0x7777), seta(8))
    program(sets(0, 1), sets(0, 1), movi(20, 0x20), sets(0, 1))
    program(movi(21, 0x21), movi(22, 0x1022), movi(27, arr_desc(0, 0, 0, 0)))
    program(lw(28, 0, BEFORE_ARR[0]), lw(29, 0, BEFORE_ARR[1]))
    program(arr(27, 9), lw(30, 0, ARR_WORD), sw(7, 0, ARR_WORD), lw(31, 0, ARR_WORD))
    program()
    program()
    program()
    program()
    store((20, initial(STREAM_X + STEPS - 1)), (21, initial(STREAM_Y + STEPS - 1)),
          (22, initial(STREAM_X + 5) + initial(STREAM_Y + 5)))
    store((28, initial(BEFORE_ARR[0])), (29, initial(BEFORE_ARR[1])), (30, initial(ARR_WORD)), (31, 0x7777))
    expect[ARR_WORD] = 0x7777

    # Step k stores r22 as written by step k - 1, whose ADD read the loads of step k - 5
    for k in range(STEPS):
        if k == 0:
            value = 0x1022
        elif k <= 4:
            value = 0x20 + 0x21
        else:
            value = initial(STREAM_X + k - 5) + initial(STREAM_Y + k - 5)
        expect[STREAM_Z + k] = value & M

    program(halt())
    program()
    program()
    image.program(0, program.bundles())

    # One stall before ARR, three in the ARR bundle (load, store, merged write, load),
    # and one in every step but the last, whose X stage follows the window
    stalls = 1 + 3 + (STEPS - 1)
    steps_end = 3 + STEPS
    counters = dict(cycles=steps_end + stalls, ops=3 + 4 * STEPS, stalls=stalls)
    return dict(image=image.beats(), entry=0, expect=expect, counters=counters, max_cycles=2000)
