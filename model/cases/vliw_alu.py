"""Every ALU function in register and immediate form, MOVI and MOVHI, the address
generators, branches and HALT."""

from asm import (
    Image, Program, to, alu_r, alu_i, lw, sw, lwa, swa, seta, sets, movi, movhi,
    halt, br, bnz, bz,
)

OPERANDS = 0x100
RESULTS = 0x200
CANARY = 0x3C0
MARKS = 0x3E0
ZERO_WORD = 0x3F8

PAIRS = [
    (0x8001FFF0, 0x7FFF0005),
    (0x12345678, 0xFEDCBA98),
    (0x90004000, 0x3FFF3FFF),
]


# Expected results, written apart from the model's ALU

def signed(value, bits):
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


def lane_result(func, x, y, bits, amount):
    size = 1 << bits
    sx, sy = signed(x, bits), signed(y, bits)
    table = {
        0: lambda: x + y,
        1: lambda: x - y,
        2: lambda: x & y,
        3: lambda: x | y,
        4: lambda: x ^ y,
        5: lambda: x * 2 ** amount,
        6: lambda: x // 2 ** amount,
        7: lambda: sx // 2 ** amount,
        8: lambda: 1 if sx < sy else 0,
        9: lambda: 1 if x < y else 0,
        10: lambda: sx if sx < sy else sy,
        11: lambda: sx if sx > sy else sy,
        12: lambda: x if x < y else y,
        13: lambda: x if x > y else y,
        14: lambda: sx - sy if sx > sy else sy - sx,
        15: lambda: min(max(sx, -sy - 1), sy),
    }
    return table[func]() % size


def expected(func, simd, a, b):
    if func < 16:
        if not simd:
            return lane_result(func, a, b, 32, b % 32)
        low = lane_result(func, a % 65536, b % 65536, 16, b % 16)
        high = lane_result(func, a // 65536, b // 65536, 16, b % 16)
        return high * 65536 + low
    a_low, a_high = signed(a % 65536, 16), signed(a // 65536, 16)
    b_low, b_high = signed(b % 65536, 16), signed(b // 65536, 16)
    table = {
        16: a,
        17: (b % 65536) * 65536 + a % 65536,
        18: (b // 65536) * 65536 + a // 65536,
        19: (a % 65536) * 65536 + a // 65536,
        20: a_low + a_high,
        21: a_low * b_low,
        22: a_low * b_high,
        23: a_high * b_low,
        24: a_high * b_high,
    }
    return table.get(func, 0) % 2 ** 32


def build(array_rows=2):
    image = Image(array_rows)
    image.words(OPERANDS, [value for pair in PAIRS for value in pair])
    image.words(CANARY, [0xDEAD0000 + index for index in range(8)])
    image.words(MARKS, [0x0BAD0000 + index for index in range(8)])
    image.words(ZERO_WORD, [0])
    image.words(RESULTS, [0] * (CANARY - RESULTS))

    # Operations and their expected values: (slot word, expected, multiply)
    registers = {1: PAIRS[0][0], 2: PAIRS[0][1], 3: PAIRS[1][0], 4: PAIRS[1][1],
                 5: PAIRS[2][0], 6: PAIRS[2][1]}
    operations = []
    for ra, rb in ((1, 2), (3, 4), (5, 6)):
        for func in range(25):
            for simd in (0, 1):
                operations.append((func, simd, ra, rb, None))
    operations += [(25, 0, 1, 2, None), (31, 1, 3, 4, None)]
    for ra, imm in ((3, -2), (5, 19)):
        for func in range(25):
            operations.append((func, 0, ra, None, imm))
    operations.append((31, 0, 1, None, 5))
    operations.append((0, 0, 1, None, 0x7FFF))

    computed = []
    for func, simd, ra, rb, imm in operations:
        if imm is None:
            word = alu_r(func, 0, ra, rb, simd)
            value = expected(func, simd, registers[ra], registers[rb])
        else:
            word = alu_i(func, 0, ra, imm)
            value = expected(func, 0, registers[ra], imm % 2 ** 32)
        computed.append((word, value, 21 <= func <= 24))
    computed += [
        (movi(0, 0x8000), 0xFFFF8000, False),
        (movi(0, 0x7FFF), 0x00007FFF, False),
        (movhi(0, 1, 0xBEEF), 0xBEEFFFF0, False),
        (movhi(0, 6, 0x0001), 0x00013FFF, False),
    ]
    assert len(computed) % 4 == 0
    rounds = len(computed) // 4

    program = Program()

    # Operands through both load forms and a wrapped base address
    program(movi(7, OPERANDS), movi(8, 0x0800 + OPERANDS + 4), movi(0, 0), movi(9, OPERANDS + 7))
    program(seta(7, 0))
    program(sets(0, 4))
    program(lwa(1), lw(2, 7, 1), lw(3, 9, -5), lw(4, 8, -1))
    program(lwa(5), lw(6, 8, 1))

    # Slots 0 to 2 store upwards with stride 8, slot 3 downwards from a wrapped address
    top = RESULTS + 6 + 8 * (rounds - 1)
    program(seta(0, RESULTS), seta(0, RESULTS + 2), seta(0, RESULTS + 4), seta(0, 0xF800 | top))
    program(sets(0, 8), sets(0, 8), sets(0, 8), sets(0, -8))
    program()
    program()

    expect = {}
    for index in range(rounds):
        group = computed[4 * index:4 * index + 4]
        program(*[(word & ~(0x1F << 21)) | (10 + s) << 21 for s, (word, _, _) in enumerate(group)])
        if any(multiply for _, _, multiply in group):
            program()
        program(swa(10), swa(11), swa(12), swa(13))
        for s, (_, value, _) in enumerate(group):
            if s < 3:
                expect[RESULTS + 2 * s + 8 * index] = value
            else:
                expect[top - 8 * index] = value

    # Branches
    program(movi(20, MARKS), movi(21, 1), movi(22, 0x5A5A), movi(25, CANARY))
    program(movi(23, 3), movi(24, 0), movi(26, 5), movi(27, ZERO_WORD))
    program(to("taken", br), sw(22, 20, 0))
    program(sw(22, 25, 0))
    program(sw(22, 25, 1))
    program.label("taken")
    program(to("bad", lambda target: bnz(0, target)), sw(21, 20, 1))
    program(to("bad", lambda target: bz(21, target)))
    program(to("loop", lambda target: bz(0, target)))
    program(sw(22, 25, 2))
    program(sw(22, 25, 3))
    program.label("loop")
    program(alu_r(0, 24, 24, 23), alu_i(1, 23, 23, 1))
    program(to("loop", lambda target: bnz(23, target)))
    program(sw(24, 20, 2), lw(26, 27, 0))
    program()
    program()
    program()
    program(to("loaded", lambda target: bz(26, target)))
    program(sw(22, 25, 4))
    program(sw(22, 25, 5))
    program.label("loaded")
    program(to("far", lambda target: br(0xFE00 | target)))
    program(sw(22, 25, 6))
    program(sw(22, 25, 7))
    program.label("far")
    program(halt(), sw(26, 20, 3), sw(21, 20, 4), movi(28, 9))
    program(sw(22, 25, 0), sw(22, 25, 1))
    program(sw(22, 25, 2))
    program.label("bad")
    program(sw(22, 25, 7))
    program(halt())
    program()
    program()

    expect[MARKS + 0] = 0x5A5A
    expect[MARKS + 1] = 1
    expect[MARKS + 2] = 3 + 2 + 1
    expect[MARKS + 3] = 0
    expect[MARKS + 4] = 1
    for index in range(8):
        expect[CANARY + index] = 0xDEAD0000 + index
    expect[MARKS + 5] = 0x0BAD0005

    image.program(0, program.bundles())
    return dict(image=image.beats(), entry=0, expect=expect, max_cycles=2000)
