"""Least-squares channel estimate with three-tap smoothing on one array row, three steps per subcarrier."""

from isa import (
    OP_ALU, OP_LWA, OP_SWA, OP_SETA, OP_SETS, OP_MOVI, OP_MOVHI, OP_ARR, OP_HALT,
    F_ADD, F_SUB, F_SLL, F_SRL, F_SRA, F_CLIP, F_PACKL,
    F_MULLL, F_MULLH, F_MULHL, F_MULHH,
    S_SELF, S_LEFT, S_RIGHT, S_LOCAL, S_ABOVE2, S_ABOVE3, S_IMM, S_ZERO,
    C_SELF, C_LEFT, C_RIGHT, slot, ctx, arr_desc,
)
from kernels import (
    T0, T1, T2, T3, A0, A1, A2, A3, UNITS_ONE_ROW, Schedule, fold, check_rows,
    data_beats, zero_beats, program_beats, context_beats, words64,
)
from kernels.chest import SUBCARRIERS, Y_BASE, P_BASE, SHIFT, signals, golden

INTERVAL = 3
PERIOD = 6

# The store of subcarrier k shares its step with the loads of k + 7, which lie in
# banks two apart. With the output 1 word on modulo 8 from those loads the store
# always takes one of the other two banks.
S_BASE = 521

# Registers
ZERO = 0
Y_REG = 1
P_REG = 2
TWO = 3
PRODUCT = {T2: 8, T3: 9}
DESCRIPTOR = 12
COUNT = 13
SMOOTHED = 14
SUM_OUT = 28 + A1 - A0

# Local entries. A1 keeps H[k] in entry k mod 2 and the partial sum in entry 2.
ROUND_ENTRY = 0
LIMIT_ENTRY = 3
ESTIMATE_RE = 0
PARTIAL = 2


def mul(func, rd):
    return slot(OP_ALU, rd=rd, ra=Y_REG, rb=P_REG, func=func)


def table():
    """Modulo table of subcarrier k: unit, step offset, valid k, operation.

    A0 and A3 make the real and imaginary parts, A1 and A2 saturate them and A2
    packs H[k]. The smoothing is summed as (2 H[k] + H[k-1]) + H[k+1] in A1, which
    keeps H of two subcarriers in its local file, and the top row shifts and stores.
    """
    every = range(SUBCARRIERS)
    inner = range(1, SUBCARRIERS - 1)

    rows = [
        # Loads and Y conj(P)
        (T0, 0, every, lambda k: slot(OP_LWA, rd=Y_REG)),
        (T1, 0, every, lambda k: slot(OP_LWA, rd=P_REG)),
        (T2, 4, every, lambda k: mul(F_MULLL, PRODUCT[T2])),
        (T3, 4, every, lambda k: mul(F_MULHH, PRODUCT[T3])),
        (T2, 5, every, lambda k: mul(F_MULHL, PRODUCT[T2])),
        (T3, 5, every, lambda k: mul(F_MULLH, PRODUCT[T3])),
        (A0, 6, every, lambda k: ctx(func=F_ADD, srca=S_ABOVE2, srcb=S_ABOVE3)),
        (A3, 7, every, lambda k: ctx(func=F_SUB, srca=S_ABOVE2, srcb=S_ABOVE3)),

        # Rounding, scaling, saturation, packing
        (A0, 7, every, lambda k: ctx(func=F_ADD, srca=S_SELF, srcb=S_LOCAL, lb=ROUND_ENTRY)),
        (A3, 8, every, lambda k: ctx(func=F_ADD, srca=S_SELF, srcb=S_LOCAL, lb=ROUND_ENTRY)),
        (A0, 8, every, lambda k: ctx(func=F_SRA, srca=S_SELF, srcb=S_IMM, imm=SHIFT)),
        (A3, 9, every, lambda k: ctx(func=F_SRA, srca=S_SELF, srcb=S_IMM, imm=SHIFT)),
        (A1, 9, every, lambda k: ctx(func=F_CLIP, srca=S_LEFT, srcb=S_LOCAL, lb=LIMIT_ENTRY)),
        (A2, 10, every, lambda k: ctx(func=F_CLIP, srca=S_RIGHT, srcb=S_LOCAL, lb=LIMIT_ENTRY)),
        (A2, 11, every, lambda k: ctx(func=F_PACKL, srca=S_LOCAL, la=ESTIMATE_RE, srcb=S_SELF)),

        # Smoothing
        (A2, 12, inner, lambda k: ctx(simd=1, func=F_ADD, srca=S_SELF, srcb=S_SELF)),
        (A1, 13, inner, lambda k: ctx(simd=1, func=F_ADD, srca=S_RIGHT, srcb=S_LOCAL, lb=(k - 1) % 2)),
        (A1, 17, inner, lambda k: ctx(simd=1, func=F_ADD, srca=S_LOCAL, la=PARTIAL,
                                      srcb=S_LOCAL, lb=(k + 1) % 2)),
        (T0, 19, inner, lambda k: slot(OP_ALU, rd=SMOOTHED, ra=SUM_OUT, rb=TWO, func=F_SRA, simd=1)),
        (T3, 21, inner, lambda k: slot(OP_SWA, rd=SMOOTHED)),
    ]

    # A2 keeps the saturated real part for the pack; A1 keeps H[k] and its partial sum
    captures = [
        (A2, 10, every, lambda k: ESTIMATE_RE, C_LEFT),
        (A1, 12, every, lambda k: k % 2, C_RIGHT),
        (A1, 14, inner, lambda k: PARTIAL, C_SELF),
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
    received, pilots = signals()
    smoothed = golden(received, pilots)

    schedule = Schedule(UNITS_ONE_ROW)
    rows, captures = table()
    schedule.fill(rows, range(SUBCARRIERS), INTERVAL)
    schedule.fill_captures(captures, range(SUBCARRIERS), INTERVAL)
    constants(schedule)
    contexts, desc, count = fold(schedule.steps(), PERIOD)

    descriptor = arr_desc(**desc)
    nop = 0
    program = [
        (slot(OP_MOVI, rd=ZERO, imm=0), slot(OP_MOVI, rd=DESCRIPTOR, imm=descriptor),
         slot(OP_MOVI, rd=COUNT, imm=count), slot(OP_MOVI, rd=TWO, imm=2)),
        (slot(OP_SETA, ra=ZERO, imm=Y_BASE), slot(OP_SETA, ra=ZERO, imm=P_BASE),
         slot(OP_MOVHI, rd=DESCRIPTOR, ra=DESCRIPTOR, imm=descriptor >> 16), slot(OP_SETA, ra=ZERO, imm=S_BASE + 1)),
        (slot(OP_SETS, ra=ZERO, imm=1), slot(OP_SETS, ra=ZERO, imm=1), nop, slot(OP_SETS, ra=ZERO, imm=1)),
        (slot(OP_ARR, ra=DESCRIPTOR, rb=COUNT), nop, nop, nop),
        (slot(OP_HALT), nop, nop, nop),
    ]

    image = data_beats(Y_BASE, received) + data_beats(P_BASE, pilots) + zero_beats(S_BASE, SUBCARRIERS)
    image += program_beats(program) + context_beats(contexts)
    # The two edge subcarriers have no smoothed estimate and keep their zero words
    outputs = {S_BASE + k: 0 for k in range(SUBCARRIERS)}
    outputs.update({S_BASE + k: value for k, value in smoothed.items()})
    checks = words64(outputs)
    steps = INTERVAL * (SUBCARRIERS - 2) + 22
    return dict(image=image, entry=0, checks=checks, max_cycles=4 * steps + 400)
