"""Encoders and the ALU of the Vologda-CGRA tile."""

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF

# Major opcodes
OP_NOP = 0x00
OP_ALU = 0x01
OP_LW = 0x04
OP_SW = 0x05
OP_LWA = 0x06
OP_SWA = 0x07
OP_SETA = 0x08
OP_SETS = 0x09
OP_MOVHI = 0x0A
OP_MOVI = 0x0B
OP_HALT = 0x10
OP_BR = 0x11
OP_BNZ = 0x12
OP_BZ = 0x13
OP_ARR = 0x14
OP_ALUI = 0x20

CONTROL_OPS = (OP_HALT, OP_BR, OP_BNZ, OP_BZ, OP_ARR)

# ALU functions
F_ADD = 0
F_SUB = 1
F_AND = 2
F_OR = 3
F_XOR = 4
F_SLL = 5
F_SRL = 6
F_SRA = 7
F_SLT = 8
F_SLTU = 9
F_MIN = 10
F_MAX = 11
F_MINU = 12
F_MAXU = 13
F_ABSD = 14
F_CLIP = 15
F_PASS = 16
F_PACKL = 17
F_PACKH = 18
F_SWAP = 19
F_HADD = 20
F_MULLL = 21
F_MULLH = 22
F_MULHL = 23
F_MULHH = 24

MULTIPLY_FUNCS = (F_MULLL, F_MULLH, F_MULHL, F_MULHH)

FUNC_NAMES = [
    "ADD", "SUB", "AND", "OR", "XOR", "SLL", "SRL", "SRA",
    "SLT", "SLTU", "MIN", "MAX", "MINU", "MAXU", "ABSD", "CLIP",
    "PASS", "PACKL", "PACKH", "SWAP", "HADD",
    "MULLL", "MULLH", "MULHL", "MULHH",
]

# Array-row operand sources
S_SELF = 0
S_LEFT = 1
S_RIGHT = 2
S_LOCAL = 3
S_ABOVE0 = 4
S_ABOVE1 = 5
S_ABOVE2 = 6
S_ABOVE3 = 7
S_IMM = 8
S_ZERO = 9

# Array-row capture sources
C_SELF = 0
C_LEFT = 1
C_RIGHT = 2
C_IMM = 3
C_ABOVE0 = 4
C_ABOVE1 = 5
C_ABOVE2 = 6
C_ABOVE3 = 7


def slot(op, rd=0, ra=0, rb=0, imm=0, func=0, simd=0):
    word = (op & 0x3F) << 26
    word |= (rd & 0x1F) << 21
    word |= (ra & 0x1F) << 16
    word |= (rb & 0x1F) << 11
    word |= (simd & 1) << 10
    word |= func & 0x1F
    word |= imm & MASK16
    return word


def alui(func, rd, ra, imm):
    return slot(OP_ALUI | (func & 0x1F), rd=rd, ra=ra, imm=imm)


def bundle(w0, w1, w2, w3):
    return (w0 & MASK32) | (w1 & MASK32) << 32 | (w2 & MASK32) << 64 | (w3 & MASK32) << 96


def ctx(en=1, simd=0, func=0, srca=0, srcb=0, la=0, lb=0, lwe=0, lwa=0, lws=0, csel=0, imm=0):
    word = (en & 1) << 31
    word |= (simd & 1) << 30
    word |= (func & 0x1F) << 25
    word |= (srca & 0xF) << 21
    word |= (srcb & 0xF) << 17
    word |= (la & 3) << 15
    word |= (lb & 3) << 13
    word |= (lwe & 1) << 12
    word |= (lwa & 3) << 10
    word |= (lws & 1) << 9
    word |= (csel & 7) << 6
    word |= imm & 0x3F
    return word


def arr_desc(start, end, lstart, lend):
    return (start & 0xFF) | (end & 0xFF) << 8 | (lstart & 0xFF) << 16 | (lend & 0xFF) << 24


# Field extraction

def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_slot(word):
    return dict(
        op=(word >> 26) & 0x3F,
        rd=(word >> 21) & 0x1F,
        ra=(word >> 16) & 0x1F,
        rb=(word >> 11) & 0x1F,
        simd=(word >> 10) & 1,
        func=word & 0x1F,
        imm=word & MASK16,
    )


def decode_ctx(word):
    return dict(
        en=(word >> 31) & 1,
        simd=(word >> 30) & 1,
        func=(word >> 25) & 0x1F,
        srca=(word >> 21) & 0xF,
        srcb=(word >> 17) & 0xF,
        la=(word >> 15) & 3,
        lb=(word >> 13) & 3,
        lwe=(word >> 12) & 1,
        lwa=(word >> 10) & 3,
        lws=(word >> 9) & 1,
        csel=(word >> 6) & 7,
        imm=word & 0x3F,
    )


def ctx_imm(imm6, simd):
    """Immediate of an array context word as a 32-bit operand."""
    value = sext(imm6, 6)
    if simd:
        lane = value & MASK16
        return lane | lane << 16
    return value & MASK32


# ALU

def _lanes(value):
    return value & MASK16, (value >> 16) & MASK16


def _join(lane0, lane1):
    return (lane0 & MASK16) | (lane1 & MASK16) << 16


def _lane_op(func, a, b, width, shift):
    """One lane (or the whole word) of functions 0 to 15."""
    mask = (1 << width) - 1
    sa = sext(a, width)
    sb = sext(b, width)
    if func == F_ADD:
        return (a + b) & mask
    if func == F_SUB:
        return (a - b) & mask
    if func == F_AND:
        return a & b
    if func == F_OR:
        return a | b
    if func == F_XOR:
        return a ^ b
    if func == F_SLL:
        return (a << shift) & mask
    if func == F_SRL:
        return a >> shift
    if func == F_SRA:
        return (sa >> shift) & mask
    if func == F_SLT:
        return int(sa < sb)
    if func == F_SLTU:
        return int(a < b)
    if func == F_MIN:
        return min(sa, sb) & mask
    if func == F_MAX:
        return max(sa, sb) & mask
    if func == F_MINU:
        return min(a, b)
    if func == F_MAXU:
        return max(a, b)
    if func == F_ABSD:
        return abs(sa - sb) & mask
    if func == F_CLIP:
        low = sext(~b, width)
        return min(max(sa, low), sb) & mask
    raise ValueError(func)


def alu(func, simd, a, b, multiply=True):
    """Result of ALU function func on 32-bit operands a and b.

    An array-row unit has no multiplier and passes multiply=False, which makes
    codes 21 to 24 give 0 as codes 25 to 31 do.
    """
    a &= MASK32
    b &= MASK32
    func &= 0x1F
    if func <= F_CLIP:
        if simd:
            a0, a1 = _lanes(a)
            b0, b1 = _lanes(b)
            shift = b & 0xF
            return _join(_lane_op(func, a0, b0, 16, shift), _lane_op(func, a1, b1, 16, shift))
        return _lane_op(func, a, b, 32, b & 0x1F)
    if func == F_PASS:
        return a
    if func == F_PACKL:
        return _join(a, b)
    if func == F_PACKH:
        return _join(a >> 16, b >> 16)
    if func == F_SWAP:
        return _join(a >> 16, a)
    if func == F_HADD:
        return (sext(a, 16) + sext(a >> 16, 16)) & MASK32
    if func in MULTIPLY_FUNCS and multiply:
        x = sext(a >> 16 if func in (F_MULHL, F_MULHH) else a, 16)
        y = sext(b >> 16 if func in (F_MULLH, F_MULHH) else b, 16)
        return (x * y) & MASK32
    return 0


def is_multiply(func):
    return func in MULTIPLY_FUNCS
