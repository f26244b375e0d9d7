"""16x16 SAD of one block against five candidates, at one step per reference word."""

import random

from isa import (
    OP_ALU, OP_LWA, OP_SW, OP_SETA, OP_SETS, OP_MOVI, OP_MOVHI, OP_ARR, OP_HALT,
    F_ABSD, F_ADD, F_HADD, S_SELF, S_LOCAL, S_ABOVE0, S_ABOVE1, S_ZERO, C_ABOVE0,
    slot, ctx, arr_desc,
)
from kernels import (
    T0, T1, T2, T3, A0, B0, Schedule, fold, check_rows,
    data_beats, zero_beats, program_beats, context_beats, words64,
)

SEED = 0x5AD
BLOCK_WORDS = 128
CANDIDATES = 5
REFERENCE_WORDS = BLOCK_WORDS + CANDIDATES - 1

# Word addresses. The two loads of a step are 4 words apart modulo 8 and always
# fall in banks two apart.
CURRENT = 0
REFERENCE = 132
RESULTS = 272

# Registers
ZERO = 0
DESCRIPTOR = 1
COUNT = 2
ROTATING = range(8, 16)
REF_WORD = 16
DIFF4 = 17
ACC4 = 18
SUMS = range(20, 25)

PERIOD = 8


def pixels():
    rng = random.Random(SEED)
    current = [rng.randrange(256) for _ in range(2 * BLOCK_WORDS)]
    reference = [rng.randrange(256) for _ in range(2 * REFERENCE_WORDS)]
    return current, reference


def pack(values):
    return [values[2 * i] | values[2 * i + 1] << 16 for i in range(len(values) // 2)]


def golden(current, reference):
    return [sum(abs(current[p] - reference[p + 2 * m]) for p in range(len(current)))
            for m in range(CANDIDATES)]


def table():
    """Modulo table of reference word k: unit, step offset, valid k, operation."""
    block = range(BLOCK_WORDS)
    every = range(REFERENCE_WORDS)

    def absd_local(m):
        return lambda k: ctx(simd=1, func=F_ABSD, srca=S_LOCAL, la=(k - m) % 4, srcb=S_ABOVE1)

    def accumulate(m):
        return lambda k: ctx(simd=1, func=F_ADD, srca=S_SELF if k > m else S_ZERO, srcb=S_ABOVE0 + m)

    rows = [
        (T0, 0, block, lambda k: slot(OP_LWA, rd=ROTATING[k % 8])),
        (T1, 0, every, lambda k: slot(OP_LWA, rd=REF_WORD)),
        (A0, 4, block, lambda k: ctx(simd=1, func=F_ABSD, srca=S_ABOVE0, srcb=S_ABOVE1)),
        (T2, 4, range(4, REFERENCE_WORDS),
         lambda k: slot(OP_ALU, rd=DIFF4, ra=ROTATING[(k - 4) % 8], rb=REF_WORD, func=F_ABSD, simd=1)),
        (T3, 5, range(4, REFERENCE_WORDS),
         lambda k: slot(OP_ALU, rd=ACC4, ra=ACC4, rb=DIFF4, func=F_ADD, simd=1)),
        (B0, 5, block, accumulate(0)),
    ]
    for m in range(1, 4):
        rows.append((A0 + m, 4, range(BLOCK_WORDS + m), absd_local(m)))
        rows.append((B0 + m, 5, range(m, BLOCK_WORDS + m), accumulate(m)))
    captures = [(A0 + m, 4, block, lambda k: k % 4, C_ABOVE0) for m in range(1, 4)]
    return rows, captures


def build(tile_array_rows=2):
    check_rows(tile_array_rows)
    current, reference = pixels()
    sads = golden(current, reference)

    schedule = Schedule()
    rows, captures = table()
    schedule.fill(rows, range(REFERENCE_WORDS), 1)
    schedule.fill_captures(captures, range(REFERENCE_WORDS), 1)

    # Lane sums of the five accumulators
    last = REFERENCE_WORDS + 5
    for m in range(4):
        schedule.place(last - 3 + m, T0, slot(OP_ALU, rd=SUMS[m], ra=28 + m, func=F_HADD))
    schedule.place(last, T1, slot(OP_ALU, rd=SUMS[4], ra=ACC4, func=F_HADD))

    contexts, desc, count = fold(schedule.steps(), PERIOD)

    nop = 0
    program = [
        (slot(OP_MOVI, rd=ZERO, imm=0), slot(OP_MOVI, rd=ACC4, imm=0),
         slot(OP_MOVI, rd=DESCRIPTOR, imm=arr_desc(**desc) & 0xFFFF), slot(OP_MOVI, rd=COUNT, imm=count)),
        (slot(OP_SETA, ra=ZERO, imm=CURRENT), slot(OP_SETA, ra=ZERO, imm=REFERENCE),
         slot(OP_MOVHI, rd=DESCRIPTOR, ra=DESCRIPTOR, imm=arr_desc(**desc) >> 16), nop),
        (slot(OP_SETS, ra=ZERO, imm=1), slot(OP_SETS, ra=ZERO, imm=1), nop, nop),
        (slot(OP_ARR, ra=DESCRIPTOR, rb=COUNT), nop, nop, nop),
    ]
    program += [(slot(OP_SW, rd=SUMS[m], ra=ZERO, imm=RESULTS + m), nop, nop, nop)
                for m in range(CANDIDATES)]
    program.append((slot(OP_HALT), nop, nop, nop))

    image = data_beats(CURRENT, pack(current)) + data_beats(REFERENCE, pack(reference))
    image += zero_beats(RESULTS, CANDIDATES)
    image += program_beats(program) + context_beats(contexts)
    checks = words64({RESULTS + m: sads[m] for m in range(CANDIDATES)})
    return dict(image=image, entry=0, checks=checks, max_cycles=4 * (last + len(program)) + 400)
