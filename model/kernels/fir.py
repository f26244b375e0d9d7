"""Complex two-tap FIR in Q15, three multiplies per complex product, two steps per sample."""

import random

from isa import (
    OP_ALU, OP_LWA, OP_SWA, OP_SETA, OP_SETS, OP_MOVI, OP_MOVHI, OP_ARR, OP_HALT,
    F_ADD, F_SUB, F_SLL, F_SRL, F_SRA, F_CLIP, F_PASS, F_PACKL, F_HADD,
    F_MULLL, F_MULLH, F_MULHL, F_MULHH,
    S_SELF, S_LEFT, S_RIGHT, S_LOCAL, S_ABOVE0, S_ABOVE1, S_ABOVE2, S_ABOVE3, S_IMM, S_ZERO,
    C_LEFT, C_ABOVE3, slot, ctx, arr_desc,
)
from kernels import (
    T0, T1, T2, T3, A0, A1, A2, A3, B0, B1, B2, B3, Schedule, fold, check_rows,
    data_beats, zero_beats, program_beats, context_beats, words64,
)

SEED = 0xF12
SAMPLES = 256
INTERVAL = 2
PERIOD = 6

# Taps in Q15 (real, imaginary). |c| + |d| stays below 2^15 so that d - c and
# c + d fit a 16-bit lane.
TAPS = ((18022, -11469), (-8192, 13107))

# Word addresses. A store blocks its bank in the next cycle, in which the load of
# sample m + 9 bids. With X + 9 - Y = 5 modulo 8 the two never share a bank.
X_BASE = 0
Y_BASE = 260

# Registers
ZERO = 0
X_REGS = (1, 2, 3)
KC, KD, KS = 4, 5, 6
PRODUCT = (8, 9, 10, 11)
DESCRIPTOR = 12
COUNT = 13
ROUTED_SUM = 29
PACKED = 30

ROUND = 1 << 14
SHIFT = 15


def samples():
    rng = random.Random(SEED)
    limit = (1 << 14) - 1
    return [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(SAMPLES)]


def saturate(value):
    return max(-32768, min(32767, value))


def golden(x):
    (c0, d0), (c1, d1) = TAPS
    out = []
    for n, (a0, b0) in enumerate(x):
        a1, b1 = x[n - 1] if n else (0, 0)
        re = c0 * a0 - d0 * b0 + c1 * a1 - d1 * b1
        im = c0 * b0 + d0 * a0 + c1 * b1 + d1 * a1
        re = saturate((re + ROUND) >> SHIFT)
        im = saturate((im + ROUND) >> SHIFT)
        out.append((re & 0xFFFF) | (im & 0xFFFF) << 16)
    return out


def mul(func, rd, ra, rb):
    return slot(OP_ALU, rd=rd, ra=ra, rb=rb, func=func)


def table():
    """Modulo table of sample m: unit, step offset, valid m, operation.

    The second tap's three products of sample m use x[m-1] and its routed sum,
    and are made three steps before the first tap's, at the other parity.
    """
    every = range(SAMPLES)
    later = range(1, SAMPLES)

    def x_now(m):
        return X_REGS[m % 3]

    def x_before(m):
        return X_REGS[(m - 1) % 3]

    def tap_sum(above_or_left):
        return lambda m: ctx(func=F_ADD, srca=above_or_left,
                             srcb=S_LOCAL if m else S_ZERO, lb=m % 3)

    rows = [
        # Load and a + b, routed to the bottom row for the multipliers
        (T0, 0, every, lambda m: slot(OP_LWA, rd=x_now(m))),
        (A1, 4, every, lambda m: ctx(func=F_HADD, srca=S_ABOVE0)),
        (B1, 5, every, lambda m: ctx(func=F_PASS, srca=S_ABOVE1)),

        # Second tap on x[m-1]
        (T0, 5, later, lambda m: mul(F_MULLH, PRODUCT[0], ROUTED_SUM, KC)),
        (T1, 5, later, lambda m: mul(F_MULLH, PRODUCT[1], x_before(m), KD)),
        (T2, 5, later, lambda m: mul(F_MULHH, PRODUCT[2], x_before(m), KS)),
        (A0, 7, later, lambda m: ctx(func=F_SUB, srca=S_ABOVE0, srcb=S_ABOVE2)),
        (A3, 7, later, lambda m: ctx(func=F_ADD, srca=S_ABOVE0, srcb=S_ABOVE1)),

        # First tap on x[m]
        (T1, 8, every, lambda m: mul(F_MULLL, PRODUCT[1], x_now(m), KD)),
        (T2, 8, every, lambda m: mul(F_MULHL, PRODUCT[2], x_now(m), KS)),
        (T3, 8, every, lambda m: mul(F_MULLL, PRODUCT[3], ROUTED_SUM, KC)),
        (A0, 10, every, lambda m: ctx(func=F_SUB, srca=S_ABOVE3, srcb=S_ABOVE2)),
        (A3, 10, every, lambda m: ctx(func=F_ADD, srca=S_ABOVE3, srcb=S_ABOVE1)),

        # Tap sums, rounding, scaling, saturation, packing
        (A1, 11, every, tap_sum(S_LEFT)),
        (B3, 11, every, tap_sum(S_ABOVE3)),
        (A2, 12, every, lambda m: ctx(func=F_ADD, srca=S_LEFT, srcb=S_LOCAL, lb=3)),
        (B0, 12, every, lambda m: ctx(func=F_ADD, srca=S_LEFT, srcb=S_LOCAL, lb=0)),
        (A2, 13, every, lambda m: ctx(func=F_SRA, srca=S_SELF, srcb=S_IMM, imm=SHIFT)),
        (B0, 13, every, lambda m: ctx(func=F_SRA, srca=S_SELF, srcb=S_IMM, imm=SHIFT)),
        (B2, 14, every, lambda m: ctx(func=F_CLIP, srca=S_ABOVE2, srcb=S_LOCAL, lb=0)),
        (B3, 14, every, lambda m: ctx(func=F_CLIP, srca=S_RIGHT, srcb=S_LOCAL, lb=3)),
        (B2, 15, every, lambda m: ctx(func=F_PACKL, srca=S_SELF, srcb=S_RIGHT)),
        (T3, 17, every, lambda m: slot(OP_SWA, rd=PACKED)),
    ]

    # The second tap's partial sums wait three steps in the tap-sum units
    captures = [
        (A1, 8, later, lambda m: m % 3, C_LEFT),
        (B3, 8, later, lambda m: m % 3, C_ABOVE3),
    ]
    return rows, captures


def constants(schedule):
    # 32767 for CLIP is 0xFFFFFFF1 >> 17, with both operands from the immediate -15.
    # The rounding constant 1 << 14 takes two steps.
    for unit, entry in ((B2, 0), (B3, 3)):
        schedule.place(0, unit, ctx(func=F_SRL, srca=S_IMM, srcb=S_IMM, imm=-15, lwe=1, lwa=entry))
    for unit, entry in ((A2, 3), (B0, 0)):
        schedule.place(0, unit, ctx(func=F_ADD, srca=S_IMM, srcb=S_ZERO, imm=SHIFT - 1))
        schedule.place(1, unit, ctx(func=F_SLL, srca=S_IMM, srcb=S_SELF, imm=1, lwe=1, lwa=entry))


def build(tile_array_rows=2):
    check_rows(tile_array_rows)
    x = samples()
    y = golden(x)

    schedule = Schedule()
    rows, captures = table()
    schedule.fill(rows, range(SAMPLES), INTERVAL)
    schedule.fill_captures(captures, range(SAMPLES), INTERVAL)
    constants(schedule)
    contexts, desc, count = fold(schedule.steps(), PERIOD)

    (c0, d0), (c1, d1) = TAPS
    descriptor = arr_desc(**desc)
    nop = 0
    program = [
        (slot(OP_MOVI, rd=ZERO, imm=0), slot(OP_MOVI, rd=KC, imm=c0),
         slot(OP_MOVI, rd=KD, imm=d0 - c0), slot(OP_MOVI, rd=KS, imm=c0 + d0)),
        (slot(OP_MOVI, rd=DESCRIPTOR, imm=descriptor), slot(OP_MOVHI, rd=KC, ra=KC, imm=c1),
         slot(OP_MOVHI, rd=KD, ra=KD, imm=d1 - c1), slot(OP_MOVHI, rd=KS, ra=KS, imm=c1 + d1)),
        (slot(OP_SETA, ra=ZERO, imm=X_BASE), slot(OP_MOVHI, rd=DESCRIPTOR, ra=DESCRIPTOR, imm=descriptor >> 16),
         slot(OP_MOVI, rd=COUNT, imm=count), slot(OP_SETA, ra=ZERO, imm=Y_BASE)),
        (slot(OP_SETS, ra=ZERO, imm=1), nop, nop, slot(OP_SETS, ra=ZERO, imm=1)),
        (slot(OP_ARR, ra=DESCRIPTOR, rb=COUNT), nop, nop, nop),
        (slot(OP_HALT), nop, nop, nop),
    ]

    words = [(a & 0xFFFF) | (b & 0xFFFF) << 16 for a, b in x]
    image = data_beats(X_BASE, words) + zero_beats(Y_BASE, SAMPLES)
    image += program_beats(program) + context_beats(contexts)
    checks = words64({Y_BASE + n: value for n, value in enumerate(y)})
    steps = INTERVAL * (SAMPLES - 1) + 18
    return dict(image=image, entry=0, checks=checks, max_cycles=4 * steps + 400)
