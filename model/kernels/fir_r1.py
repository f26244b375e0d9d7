"""Complex two-tap FIR in Q15 on one array row, three steps per sample."""

from isa import (
    OP_ALU, OP_LWA, OP_SWA, OP_SETA, OP_SETS, OP_MOVI, OP_MOVHI, OP_ARR, OP_HALT,
    F_ADD, F_SUB, F_SLL, F_SRL, F_SRA, F_CLIP, F_PACKL, F_HADD,
    F_MULLL, F_MULLH, F_MULHL, F_MULHH,
    S_SELF, S_LEFT, S_RIGHT, S_LOCAL, S_ABOVE1, S_ABOVE2, S_ABOVE3, S_IMM, S_ZERO,
    C_LEFT, C_RIGHT, slot, ctx, arr_desc,
)
from kernels import (
    T0, T1, T2, T3, A0, A1, A2, A3, UNITS_ONE_ROW, Schedule, fold, check_rows,
    data_beats, zero_beats, program_beats, context_beats, words64,
)
from kernels.fir import SAMPLES, TAPS, X_BASE, Y_BASE, SHIFT, samples, golden

INTERVAL = 3
PERIOD = 3

# Registers. Every value is read before the next iteration's write becomes
# visible, so none of them rotates.
ZERO = 0
X_REG = 1
SUM = 2
KC, KD, KS = 4, 5, 6
PRODUCT = {T1: 8, T2: 9, T3: 10}
PACKED = 11
DESCRIPTOR = 12
COUNT = 13
CLIPPED_RE = 28 + A1 - A0
CLIPPED_IM = 28 + A2 - A0

# Local entries
HELD = 0
ROUND_ENTRY = 1
LIMIT_ENTRY = 0


def mul(func, rd, ra, rb):
    return slot(OP_ALU, rd=rd, ra=ra, rb=rb, func=func)


def table():
    """Modulo table of sample m: unit, step offset, valid m, operation.

    Iteration m makes the first tap's products of x[m] for y[m] and the second
    tap's products of x[m] for y[m+1]. The second tap's partial sums Q(m) are
    made at offset 7 and caught by A0 and A3 at offset 8, where they wait one
    iteration for the first tap of y[m+1].
    """
    every = range(SAMPLES)
    early = range(SAMPLES - 1)

    def tap_sum(m):
        return ctx(func=F_ADD, srca=S_ABOVE1, srcb=S_LOCAL if m else S_ZERO, lb=HELD)

    rows = [
        # Load, a + b, and the six products
        (T0, 0, every, lambda m: slot(OP_LWA, rd=X_REG)),
        (T0, 4, every, lambda m: slot(OP_ALU, rd=SUM, ra=X_REG, func=F_HADD)),
        (T1, 5, early, lambda m: mul(F_MULLH, PRODUCT[T1], SUM, KC)),
        (T2, 5, early, lambda m: mul(F_MULLH, PRODUCT[T2], X_REG, KD)),
        (T3, 5, early, lambda m: mul(F_MULHH, PRODUCT[T3], X_REG, KS)),
        (T1, 6, every, lambda m: mul(F_MULLL, PRODUCT[T1], SUM, KC)),
        (T2, 6, every, lambda m: mul(F_MULLL, PRODUCT[T2], X_REG, KD)),
        (T3, 6, every, lambda m: mul(F_MULHL, PRODUCT[T3], X_REG, KS)),

        # Second tap's partial sums for y[m+1]
        (A1, 7, early, lambda m: ctx(func=F_SUB, srca=S_ABOVE1, srcb=S_ABOVE3)),
        (A2, 7, early, lambda m: ctx(func=F_ADD, srca=S_ABOVE1, srcb=S_ABOVE2)),

        # First tap joined to the second tap of x[m-1]
        (A0, 8, every, tap_sum),
        (A3, 8, every, tap_sum),
        (A0, 9, every, lambda m: ctx(func=F_SUB, srca=S_SELF, srcb=S_ABOVE3)),
        (A3, 9, every, lambda m: ctx(func=F_ADD, srca=S_SELF, srcb=S_ABOVE2)),

        # Rounding, scaling, saturation, packing, store
        (A0, 10, every, lambda m: ctx(func=F_ADD, srca=S_SELF, srcb=S_LOCAL, lb=ROUND_ENTRY)),
        (A3, 10, every, lambda m: ctx(func=F_ADD, srca=S_SELF, srcb=S_LOCAL, lb=ROUND_ENTRY)),
        (A1, 11, every, lambda m: ctx(func=F_SRA, srca=S_LEFT, srcb=S_IMM, imm=SHIFT)),
        (A2, 11, every, lambda m: ctx(func=F_SRA, srca=S_RIGHT, srcb=S_IMM, imm=SHIFT)),
        (A1, 12, every, lambda m: ctx(func=F_CLIP, srca=S_SELF, srcb=S_LOCAL, lb=LIMIT_ENTRY)),
        (A2, 12, every, lambda m: ctx(func=F_CLIP, srca=S_SELF, srcb=S_LOCAL, lb=LIMIT_ENTRY)),
        (T0, 14, every, lambda m: slot(OP_ALU, rd=PACKED, ra=CLIPPED_RE, rb=CLIPPED_IM, func=F_PACKL)),
        (T1, 16, every, lambda m: slot(OP_SWA, rd=PACKED)),
    ]

    captures = [
        (A0, 8, early, lambda m: HELD, C_RIGHT),
        (A3, 8, early, lambda m: HELD, C_LEFT),
    ]
    return rows, captures


def constants(schedule):
    # 32767 for CLIP is 0xFFFFFFF1 >> 17, with both operands from the immediate -15.
    # The rounding constant 1 << 14 takes two steps.
    for unit in (A1, A2):
        schedule.place(0, unit, ctx(func=F_SRL, srca=S_IMM, srcb=S_IMM, imm=-15, lwe=1, lwa=LIMIT_ENTRY))
    for unit in (A0, A3):
        schedule.place(0, unit, ctx(func=F_ADD, srca=S_IMM, srcb=S_ZERO, imm=SHIFT - 1))
        schedule.place(1, unit, ctx(func=F_SLL, srca=S_IMM, srcb=S_SELF, imm=1, lwe=1, lwa=ROUND_ENTRY))


def build(tile_array_rows=1):
    check_rows(tile_array_rows, 1)
    x = samples()
    y = golden(x)

    schedule = Schedule(UNITS_ONE_ROW)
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
        (slot(OP_SETA, ra=ZERO, imm=X_BASE), slot(OP_SETA, ra=ZERO, imm=Y_BASE),
         slot(OP_MOVHI, rd=DESCRIPTOR, ra=DESCRIPTOR, imm=descriptor >> 16), slot(OP_MOVI, rd=COUNT, imm=count)),
        (slot(OP_SETS, ra=ZERO, imm=1), slot(OP_SETS, ra=ZERO, imm=1), nop, nop),
        (slot(OP_ARR, ra=DESCRIPTOR, rb=COUNT), nop, nop, nop),
        (slot(OP_HALT), nop, nop, nop),
    ]

    words = [(a & 0xFFFF) | (b & 0xFFFF) << 16 for a, b in x]
    image = data_beats(X_BASE, words) + zero_beats(Y_BASE, SAMPLES)
    image += program_beats(program) + context_beats(contexts)
    checks = words64({Y_BASE + n: value for n, value in enumerate(y)})
    steps = INTERVAL * (SAMPLES - 1) + 17
    return dict(image=image, entry=0, checks=checks, max_cycles=4 * steps + 400)
