"""Words written over the block-transfer port while the array runs. The load image
holds other words at those addresses (a NOP context, a bundle that marks its own
fetch); the late beats replace them after START, and every replaced word is first
read after the array's long loop, so the case expects the new words alone."""

from asm import Image, Program, alu_i, sw, movi, movhi, arr, halt
from isa import F_ADD, F_PASS, S_SELF, S_IMM, S_ABOVE0, ctx, arr_desc, bundle

RESULTS = 0x300
MARK_OLD = 0x0BAD
MARK_NEW = 0x600D
LOOPS = 400

# Steps: 0 sets the outputs, 1 is the loop, 2 to 4 the epilogue
START, LOOP, END = 0, 1, 4


def build(array_rows=2):
    if array_rows != 2:
        raise ValueError("the case is laid out for two array rows")
    image = Image(array_rows)
    image.words(RESULTS, [0] * 16)
    late = {}

    # Array rows: every unit counts the loop passes in its output from step 0 on
    for unit in range(4, 12):
        image.context(unit, START, ctx(func=F_PASS, srca=S_IMM, imm=0))
        image.context(unit, LOOP, ctx(func=F_ADD, srca=S_SELF, srcb=S_IMM, imm=1))
        for entry in range(LOOP + 1, END + 1):
            image.context(unit, entry, ctx(en=0))

    # Late context words: B0 adds A1's count to its own in the epilogue's first step,
    # and B1 to B3 add an immediate
    news = {unit: ctx(func=F_ADD, srca=S_SELF, srcb=S_IMM, imm=unit + 1) for unit in (9, 10, 11)}
    news[8] = ctx(func=F_ADD, srca=S_ABOVE0 + 1, srcb=S_SELF)
    for pair in range(2, 6):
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
    bottom = [2 * LOOPS] + [LOOPS + unit + 1 for unit in (9, 10, 11)]
    expect = {RESULTS + 2 * column: value for column, value in enumerate(bottom)}
    expect[RESULTS + 8] = descriptor
    expect[RESULTS + 9] = MARK_NEW
    expect[RESULTS + 12] = LOOPS - 2
    return dict(image=image.beats(), late=sorted(late.items()), entry=0, expect=expect, max_cycles=4000)
