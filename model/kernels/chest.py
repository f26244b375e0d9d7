"""Least-squares channel estimate on pilots with three-tap smoothing, two steps per subcarrier."""

import cmath
import math
import random

from isa import (
    OP_ALU, OP_LWA, OP_SWA, OP_SETA, OP_SETS, OP_MOVI, OP_MOVHI, OP_ARR, OP_HALT,
    F_ADD, F_SUB, F_SLL, F_SRL, F_SRA, F_CLIP, F_PASS, F_PACKL,
    F_MULLL, F_MULLH, F_MULHL, F_MULHH,
    S_SELF, S_LEFT, S_RIGHT, S_LOCAL, S_ABOVE0, S_ABOVE1, S_ABOVE2, S_ABOVE3, S_IMM, S_ZERO,
    C_LEFT, slot, ctx, arr_desc,
)
from kernels import (
    T0, T1, T2, T3, A0, A1, A2, A3, B0, B1, B2, B3, Schedule, fold, check_rows,
    data_beats, zero_beats, program_beats, context_beats, words64,
)

SEED = 0xCE5
SUBCARRIERS = 256
INTERVAL = 2
PERIOD = 6

# Received values stay below 2^12 per part, so that H[k-1] + 2 H[k] + H[k+1]
# fits a 16-bit lane.
CHANNEL_GAIN = 3000
NOISE = 150

# Word addresses. The two loads of a step are 4 apart modulo 8. A store blocks
# its bank in the next cycle, when the loads of subcarrier k + 10 bid, and the
# output sits 6 and 2 words (modulo 8) away from those.
Y_BASE = 0
P_BASE = 260
S_BASE = 520

# Registers
ZERO = 0
Y_REG = 1
P_REG = 2
PRODUCT = (8, 9, 10, 11)
DESCRIPTOR = 12
COUNT = 13
SMOOTHED = 31

ROUND = 1 << 14
SHIFT = 15


def pack(re, im):
    return (re & 0xFFFF) | (im & 0xFFFF) << 16


def lanes(word):
    return [((word >> shift) & 0xFFFF) - ((word >> shift) & 0x8000) * 2 for shift in (0, 16)]


def signals():
    rng = random.Random(SEED)
    received, pilots = [], []
    phase = rng.uniform(0, 2 * math.pi)
    for k in range(SUBCARRIERS):
        pilot = cmath.exp(1j * rng.uniform(0, 2 * math.pi))
        channel = CHANNEL_GAIN * cmath.exp(1j * (phase + 0.02 * k))
        noise = complex(rng.uniform(-NOISE, NOISE), rng.uniform(-NOISE, NOISE))
        y = channel * pilot + noise
        received.append(pack(round(y.real), round(y.imag)))
        pilots.append(pack(round(32767 * pilot.real), round(32767 * pilot.imag)))
    return received, pilots


def saturate(value):
    return max(-32768, min(32767, value))


def golden(received, pilots):
    estimate = []
    for y, p in zip(received, pilots):
        (yr, yi), (pr, pi) = lanes(y), lanes(p)
        re = saturate((yr * pr + yi * pi + ROUND) >> SHIFT)
        im = saturate((yi * pr - yr * pi + ROUND) >> SHIFT)
        estimate.append((re, im))
    smoothed = {}
    for k in range(1, SUBCARRIERS - 1):
        parts = []
        for lane in range(2):
            total = estimate[k - 1][lane] + 2 * estimate[k][lane] + estimate[k + 1][lane]
            if not -32768 <= total <= 32767:
                raise ValueError("smoothing sum leaves the 16-bit lane")
            parts.append(total >> 2)
        smoothed[k] = pack(*parts)
    return smoothed


def mul(func, rd):
    return slot(OP_ALU, rd=rd, ra=Y_REG, rb=P_REG, func=func)


def table():
    """Modulo table of subcarrier k: unit, step offset, valid k, operation.

    Iteration k makes H[k] and finishes S[k] = (H[k-1] + H[k+1] + 2 H[k]) / 4
    two iterations later, when H[k+1] has passed through B0.
    """
    every = range(SUBCARRIERS)
    inner = range(1, SUBCARRIERS - 1)

    rows = [
        # Loads and Y conj(P)
        (T0, 0, every, lambda k: slot(OP_LWA, rd=Y_REG)),
        (T1, 0, every, lambda k: slot(OP_LWA, rd=P_REG)),
        (T2, 4, every, lambda k: mul(F_MULLL, PRODUCT[2])),
        (T3, 4, every, lambda k: mul(F_MULHH, PRODUCT[3])),
        (T0, 5, every, lambda k: mul(F_MULHL, PRODUCT[0])),
        (T1, 5, every, lambda k: mul(F_MULLH, PRODUCT[1])),
        (A0, 7, every, lambda k: ctx(func=F_ADD, srca=S_ABOVE2, srcb=S_ABOVE3)),
        (A3, 7, every, lambda k: ctx(func=F_SUB, srca=S_ABOVE0, srcb=S_ABOVE1)),

        # Rounding, scaling, saturation, packing
        (A0, 8, every, lambda k: ctx(func=F_ADD, srca=S_SELF, srcb=S_LOCAL, lb=0)),
        (A3, 8, every, lambda k: ctx(func=F_ADD, srca=S_SELF, srcb=S_LOCAL, lb=0)),
        (A1, 9, every, lambda k: ctx(func=F_SRA, srca=S_LEFT, srcb=S_IMM, imm=SHIFT)),
        (A2, 9, every, lambda k: ctx(func=F_SRA, srca=S_RIGHT, srcb=S_IMM, imm=SHIFT)),
        (A1, 10, every, lambda k: ctx(func=F_CLIP, srca=S_SELF, srcb=S_LOCAL, lb=0)),
        (B2, 10, every, lambda k: ctx(func=F_CLIP, srca=S_ABOVE2, srcb=S_LOCAL, lb=0)),
        (B1, 11, every, lambda k: ctx(func=F_PACKL, srca=S_ABOVE1, srcb=S_RIGHT)),

        # Smoothing
        (B1, 12, inner, lambda k: ctx(simd=1, func=F_ADD, srca=S_SELF, srcb=S_SELF)),
        (B0, 12, every, lambda k: ctx(func=F_PASS, srca=S_RIGHT, lwe=1, lwa=k % 3)),
        (B2, 13, inner, lambda k: ctx(func=F_PASS, srca=S_LEFT)),
        (B0, 15, inner, lambda k: ctx(simd=1, func=F_ADD, srca=S_SELF, srcb=S_LOCAL, lb=(k - 1) % 3)),
        (B3, 16, inner, lambda k: ctx(simd=1, func=F_ADD, srca=S_RIGHT, srcb=S_LOCAL, lb=0)),
        (B3, 17, inner, lambda k: ctx(simd=1, func=F_SRA, srca=S_SELF, srcb=S_IMM, imm=2)),
        (T2, 19, inner, lambda k: slot(OP_SWA, rd=SMOOTHED)),
    ]

    # B3 keeps 2 H[k] from B2 until the outer sum arrives from B0
    captures = [(B3, 14, inner, lambda k: 0, C_LEFT)]
    return rows, captures


def constants(schedule):
    # 32767 for CLIP is 0xFFFFFFF1 >> 17, with both operands from the immediate -15.
    # The rounding constant 1 << 14 takes two steps.
    for unit in (A1, B2):
        schedule.place(0, unit, ctx(func=F_SRL, srca=S_IMM, srcb=S_IMM, imm=-15, lwe=1, lwa=0))
    for unit in (A0, A3):
        schedule.place(0, unit, ctx(func=F_ADD, srca=S_IMM, srcb=S_ZERO, imm=SHIFT - 1))
        schedule.place(1, unit, ctx(func=F_SLL, srca=S_IMM, srcb=S_SELF, imm=1, lwe=1, lwa=0))


def build(tile_array_rows=2):
    check_rows(tile_array_rows)
    received, pilots = signals()
    smoothed = golden(received, pilots)

    schedule = Schedule()
    rows, captures = table()
    schedule.fill(rows, range(SUBCARRIERS), INTERVAL)
    schedule.fill_captures(captures, range(SUBCARRIERS), INTERVAL)
    constants(schedule)
    contexts, desc, count = fold(schedule.steps(), PERIOD)

    descriptor = arr_desc(**desc)
    nop = 0
    program = [
        (slot(OP_MOVI, rd=ZERO, imm=0), slot(OP_MOVI, rd=DESCRIPTOR, imm=descriptor),
         slot(OP_MOVI, rd=COUNT, imm=count), nop),
        (slot(OP_SETA, ra=ZERO, imm=Y_BASE), slot(OP_SETA, ra=ZERO, imm=P_BASE),
         slot(OP_SETA, ra=ZERO, imm=S_BASE + 1), slot(OP_MOVHI, rd=DESCRIPTOR, ra=DESCRIPTOR, imm=descriptor >> 16)),
        (slot(OP_SETS, ra=ZERO, imm=1), slot(OP_SETS, ra=ZERO, imm=1), slot(OP_SETS, ra=ZERO, imm=1), nop),
        (slot(OP_ARR, ra=DESCRIPTOR, rb=COUNT), nop, nop, nop),
        (slot(OP_HALT), nop, nop, nop),
    ]

    image = data_beats(Y_BASE, received) + data_beats(P_BASE, pilots) + zero_beats(S_BASE, SUBCARRIERS)
    image += program_beats(program) + context_beats(contexts)
    # The two edge subcarriers have no smoothed estimate and keep their zero words
    outputs = {S_BASE + k: 0 for k in range(SUBCARRIERS)}
    outputs.update({S_BASE + k: value for k, value in smoothed.items()})
    checks = words64(outputs)
    steps = INTERVAL * (SUBCARRIERS - 2) + 20
    return dict(image=image, entry=0, checks=checks, max_cycles=4 * steps + 400)
