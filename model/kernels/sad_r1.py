"""16x16 SAD of one block against five candidates on one array row, four reference words in seven steps."""

from isa import (
    OP_ALU, OP_LW, OP_LWA, OP_SW, OP_SETA, OP_SETS, OP_MOVI, OP_MOVHI, OP_ARR, OP_HALT,
    F_ABSD, F_ADD, F_HADD, S_SELF, S_LEFT, S_RIGHT, S_LOCAL, S_ABOVE0, S_ABOVE1, S_ZERO,
    slot, ctx, arr_desc,
)
from kernels import (
    T0, T1, T2, T3, A0, A1, A2, A3, UNITS_ONE_ROW, Schedule, fold, check_rows,
    data_beats, zero_beats, program_beats, context_beats, words64,
)
from kernels.sad import (
    BLOCK_WORDS, CANDIDATES, REFERENCE_WORDS, CURRENT, REFERENCE, RESULTS, pixels, pack, golden,
)

# Period q holds reference words 4q to 4q + 3. T0 loads c[k] and T1 loads r[k] at these
# offsets, and the words arrive four steps later. Period 0 loads its words in steps 0
# to 3 instead, so every later period starts three steps early.
INTERVAL = 7
LOAD_OFFSET = (0, 2, 3, 6)
EARLY = 3
PERIOD = 2 * INTERVAL

# Top-row differences of candidates 1 to 4: (word of the period, candidate) -> (slot, offset)
TOP = {
    (0, 1): (T2, 4), (0, 3): (T2, 5), (1, 1): (T2, 6), (1, 3): (T2, 7),
    (2, 1): (T2, 8), (2, 3): (T2, 9), (3, 1): (T2, 10),
    (0, 2): (T3, 5), (0, 4): (T3, 6), (1, 2): (T3, 7), (1, 4): (T3, 8),
    (2, 2): (T3, 9), (2, 4): (T3, 10), (3, 2): (T3, 11),
    (3, 4): (T0, 11), (3, 3): (T1, 15),
}

# The unit under each slot accumulates that slot's differences in a local entry. T2 and
# T3 carry seven differences a period, so candidates 3 and 4 keep a second sum in A1
# and A0, which is added in at the end.
ACCUMULATOR = {
    (T2, 1): (A2, 0), (T2, 3): (A2, 1), (T3, 2): (A3, 0), (T3, 4): (A3, 1),
    (T0, 4): (A0, 0), (T1, 3): (A1, 1),
}
CANDIDATE0 = (A1, 0)

# Period 0, whose words arrive in steps 4 to 7
HEAD = {(1, 1): (T2, 5), (2, 1): (T2, 6), (3, 1): (T2, 7), (2, 2): (T3, 6), (3, 2): (T3, 7),
        (3, 3): (T1, 12)}

# The last period loads no current words. Its reference words are loaded early into
# free load slots, and the differences of words 127 to 131 take the slots that the
# missing work leaves, so that the last sums end four steps sooner.
TAIL_LOADS = {128: (T1, 211), 129: (T0, 212), 130: (T1, 218), 131: (T0, 219)}
TAIL = {
    (127, 1): (T2, 227), (127, 2): (T3, 228), (127, 3): (T1, 226), (127, 4): (T3, 227),
    (128, 1): (T2, 224), (128, 2): (T3, 225), (128, 3): (T2, 225), (128, 4): (T0, 221),
    (129, 2): (T3, 226), (129, 3): (T1, 225), (129, 4): (T0, 224),
    (130, 3): (T2, 226), (130, 4): (T0, 225),
    (131, 4): (T0, 226),
}

# Lane sums: candidate -> (step, slot, unit read), and for a split sum the combine
# (unit, step, neighbour) ahead of it
FINALS = {
    0: ((227, T0, A1), None),
    1: ((230, T0, A2), None),
    2: ((231, T0, A3), None),
    3: ((230, T1, A1), (A1, 228, A2)),
    4: ((231, T1, A0), (A0, 229, A3)),
}

# Registers
ZERO = 0
DESCRIPTOR = 1
COUNT = 2
DIFFERENCE = {T0: 4, T1: 5, T2: 6, T3: 7}
CURRENT_REGS = range(8, 16)
REFERENCE_REGS = range(16, 20)
TAIL_REGS = {128: 25, 129: 26, 130: 27, 131: 3}
SUMS = range(20, 25)


def reference_reg(k):
    return TAIL_REGS.get(k, REFERENCE_REGS[k % 4])


def valid(k, m):
    return 0 <= k - m < BLOCK_WORDS


def period_step(k, offset):
    q = k // 4
    return INTERVAL * q + offset - (EARLY if q else 0)


def plan():
    """Loads {(kind, k): (slot, step, absolute)}, top-row differences {(k, m): (slot, step)}
    and candidate 0's differences {k: step} in A0, read from the loads' W registers."""
    loads, differences, candidate0 = {}, {}, {}
    for k in range(REFERENCE_WORDS):
        w = k % 4
        if k < 4:
            step = k
        else:
            step = period_step(k, LOAD_OFFSET[w])
        if k < BLOCK_WORDS:
            loads[("c", k)] = (T0, step, False)
            candidate0[k] = step + 4
        if k in TAIL_LOADS:
            unit, early = TAIL_LOADS[k]
            loads[("r", k)] = (unit, early, True)
        else:
            loads[("r", k)] = (T1, step, False)
        for m in range(1, CANDIDATES):
            if not valid(k, m):
                continue
            if k < 4:
                differences[(k, m)] = HEAD[(k, m)]
            elif (k, m) in TAIL:
                differences[(k, m)] = TAIL[(k, m)]
            else:
                unit, offset = TOP[(w, m)]
                differences[(k, m)] = (unit, period_step(k, offset))
    return loads, differences, candidate0


def build_schedule():
    schedule = Schedule(UNITS_ONE_ROW)
    loads, differences, candidate0 = plan()

    # Loads
    for (kind, k), (unit, step, absolute) in loads.items():
        register = CURRENT_REGS[k % 8] if kind == "c" else reference_reg(k)
        if absolute:
            base = CURRENT if kind == "c" else REFERENCE
            schedule.place(step, unit, slot(OP_LW, rd=register, ra=ZERO, imm=base + k))
        else:
            schedule.place(step, unit, slot(OP_LWA, rd=register))

    # Differences, each summed by the unit below one step later
    sums = {}
    for (k, m), (unit, step) in differences.items():
        schedule.place(step, unit, slot(OP_ALU, rd=DIFFERENCE[unit], ra=CURRENT_REGS[(k - m) % 8],
                                        rb=reference_reg(k), func=F_ABSD, simd=1))
        sums.setdefault(ACCUMULATOR[(unit, m)], []).append((step + 1, S_ABOVE0 + unit))
    for k, step in candidate0.items():
        schedule.place(step, A0, ctx(simd=1, func=F_ABSD, srca=S_ABOVE0, srcb=S_ABOVE1))
        sums.setdefault(CANDIDATE0, []).append((step + 1, S_LEFT))

    # Accumulation in the local files, from zero at the first sum
    for (unit, entry), items in sums.items():
        for i, (step, source) in enumerate(sorted(items)):
            schedule.place(step, unit, ctx(simd=1, func=F_ADD, srca=S_LOCAL if i else S_ZERO, la=entry,
                                           srcb=source, lwe=1, lwa=entry))

    # Split sums joined, then the lane sums into the file
    for m, ((step, unit, read), combine) in FINALS.items():
        if combine:
            host, when, neighbour = combine
            side = S_LEFT if (host - 1 - A0) % 4 == neighbour - A0 else S_RIGHT
            schedule.place(when, host, ctx(simd=1, func=F_ADD, srca=S_SELF, srcb=side))
        schedule.place(step, unit, slot(OP_ALU, rd=SUMS[m], ra=28 + read - A0, func=F_HADD))
    return schedule.steps()


def build(tile_array_rows=1):
    check_rows(tile_array_rows, 1)
    current, reference = pixels()
    sads = golden(current, reference)

    steps = build_schedule()
    contexts, desc, count = fold(steps, PERIOD)

    nop = 0
    program = [
        (slot(OP_MOVI, rd=ZERO, imm=0), nop,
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
    return dict(image=image, entry=0, checks=checks, max_cycles=4 * (len(steps) + len(program)) + 400)
