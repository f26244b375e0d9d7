"""Every ALU function in every array-row unit, with operands in both orders."""

from cases.array_units import V, build_case
from isa import F_SLT, F_CLIP, S_LEFT, S_RIGHT, S_ABOVE0, S_IMM

COMPARES = range(F_SLT, F_CLIP + 1)


def function_tests():
    tests = []
    for func in range(32):
        for simd in ((0, 1) if func < 16 else (0,)):
            orders = (0, 1) if func in COMPARES else (0,)
            for order in orders:
                def test(row, column, func=func, simd=simd, order=order):
                    a, b = S_ABOVE0 + column, S_ABOVE0 + (column + 1) % 4
                    if order:
                        a, b = b, a
                    return dict(func=func, simd=simd, srca=a, srcb=b)
                tests.append(test)

    # Neighbours and the immediate as second operands, with and without lanes
    for simd in (0, 1):
        tests.append(lambda row, column, simd=simd: dict(func=0, simd=simd, srca=S_LEFT, srcb=S_RIGHT))
        tests.append(lambda row, column, simd=simd: dict(func=1, simd=simd, srca=S_RIGHT, srcb=S_IMM,
                                                         imm=(11 * column + 37) & 0x3F))
    return tests


def build(array_rows=2):
    return build_case(function_tests(), array_rows, runs=[V])
