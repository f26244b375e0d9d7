"""Words written over the block-transfer port while the array runs. The load image
holds other words at those addresses (a NOP context, a bundle that marks its own
fetch); the late beats replace them after START, and every replaced word is first
read after the array's long loop, so the case expects the new words alone.

The bottom row takes the late context words: row 2 with two array rows, row 1
with one. Entries 0 and 4 are never read in the loop and never written late, so
the bench can hold reads of them while the array runs; with one row these are
eight words of four pairs."""

from asm import Image, Program, alu_i, sw, movi, movhi, arr, halt
from isa import F_ADD, F_PASS, S_SELF, S_RIGHT, S_IMM, S_ABOVE0, ctx, arr_desc, bundle

RESULTS = 0x300
MARK_OLD = 0x0BAD
MARK_NEW = 0x600D
LOOPS = 400

# Steps: 0 sets the outputs, 1 is the loop, 2 to 4 the epilogue
START, LOOP, END = 0, 1, 4


def build(array_rows=2):
    if array_rows not in (1, 2):
        raise ValueError("the case is laid out for one or two array rows")
    image = Image(array_rows)
    image.words(RESULTS, [0] * 16)
    late = {}
    units = 4 * (array_rows + 1)
    bottom_units = range(units - 4, units)

    # Array rows: every unit counts the loop passes in its output from step 0 on. With
    # one row each unit starts from its own number, so that the held reads of entry 0
    # return words of their own.
    origin = {unit: unit if array_rows == 1 else 0 for unit in range(4, units)}
    for unit in range(4, units):
        image.context(unit, START, ctx(func=F_PASS, srca=S_IMM, imm=origin[unit]))
        image.context(unit, LOOP, ctx(func=F_ADD, srca=S_SELF, srcb=S_IMM, imm=1))
        for entry in range(LOOP + 1, END + 1):
            image.context(unit, entry, ctx(en=0))

    # Late context words: the bottom row's column 0 adds a count from its neighbour
    # (A1 above it, or with one row the unit to its right) to its own in the epilogue's
    # first step, and columns 1 to 3 add an immediate
    first = bottom_units[0]
    news = {unit: ctx(func=F_ADD, srca=S_SELF, srcb=S_IMM, imm=unit + 1) for unit in bottom_units[1:]}
    news[first] = ctx(func=F_ADD, srca=S_ABOVE0 + 1 if array_rows == 2 else S_RIGHT, srcb=S_SELF)
    for pair in range(2, units // 2):
        words = [news.get(2 * pair + half) for half in (0, 1)]
        if any(word is not None for word in words):
            old = [image.contexts[2 * pair + half][LOOP + 1] for half in (0, 1)]
            data = [new if new is not None else was for new, was in zip(words, old)]
            late[0x2000 + (pair << 8) + LOOP + 1] = data[0] | data[1] << 32

    # The top row stores a count in every pass, so that each pass stalls once for the merged
    # write of the last, and stores the bottom row in the last step, which sees step 2
    for column in range(4):
        for entry in range(START, END + 1):
            image.context(column, entry, 0)
        image.context(column, END, sw(28 + column, 0, RESULTS + 2 * column))
    image.context(0, LOOP, sw(28, 0, RESULTS + 12))

    program = Program()
    descriptor = arr_desc(START, END, LOOP, LOOP)
    program(movi(0, 0), movi(1, descriptor & 0xFFFF), movi(2, LOOPS))
    program(movhi(1, 1, descriptor >> 16))
    program(arr(1, 2))
    after = program(sw(1, 0, RESULTS + 8), movi(3, MARK_OLD))
    program(sw(3, 0, RESULTS + 9))
    program(halt())
    program()
    program()
    image.program(0, program.bundles())

    # The bundle behind ARR, as the late beats write it, low half first
    new = bundle(sw(1, 0, RESULTS + 8), movi(3, MARK_NEW), alu_i(F_ADD, 4, 0, 7), 0)
    late[0x1000 + 2 * after] = new & ((1 << 64) - 1)
    late[0x1000 + 2 * after + 1] = new >> 64

    # Expected: every unit counts LOOPS passes, then the epilogue's adds
    neighbour = 4 + 1 if array_rows == 2 else first + 1
    bottom = [origin[first] + origin[neighbour] + 2 * LOOPS]
    bottom += [origin[unit] + LOOPS + unit + 1 for unit in bottom_units[1:]]
    expect = {RESULTS + 2 * column: value for column, value in enumerate(bottom)}
    expect[RESULTS + 8] = descriptor
    expect[RESULTS + 9] = MARK_NEW
    expect[RESULTS + 12] = origin[first] + LOOPS - 2
    return dict(image=image.beats(), late=sorted(late.items()), entry=0, expect=expect, max_cycles=4000)
