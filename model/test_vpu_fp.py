#!/usr/bin/env python3
# ============================================================================
# test_vpu_fp.py
# Directed and cross-checked tests of vpu_fp
# ============================================================================

import random
import struct
import sys
from fractions import Fraction

from vpu_fp import (BF16, FADD, FMADD, FMSUB, FMUL, FP16, FP32, FWMACC, NV, NX,
                    OF, RDN, RMM, RNE, RTZ, RUP, UF, fma)

MODES = (RNE, RTZ, RDN, RUP, RMM)
failures = 0


def check(label, kind, fmt, rm, a, b, c, result, flags):
    global failures
    got = fma(kind, fmt, rm, a, b, c)
    if got != (result, flags):
        failures += 1
        print(f"FAIL {label}: kind {kind} fmt {fmt} rm {rm} a {a:#x} b {b:#x} c {c:#x}"
              f" -> {got[0]:#x}/{got[1]:#x}, expected {result:#x}/{flags:#x}")


def check_modes(label, kind, fmt, a, b, c, expected):
    for rm, (result, flags) in zip(MODES, expected):
        check(f"{label} rm {rm}", kind, fmt, rm, a, b, c, result, flags)


def f32(exponent, mantissa=0, sign=0):
    return (sign << 31) | ((exponent + 127) << 23) | mantissa


def bf16(exponent, mantissa=0, sign=0):
    return (sign << 15) | ((exponent + 127) << 7) | mantissa


# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

ONE32 = 0x3F800000
TWO32 = 0x40000000
MAX32 = 0x7F7FFFFF
INF32 = 0x7F800000
NAN32 = 0x7FC00000
SNAN32 = 0x7F800001
MIN32 = 0x00800000
SUB32 = 0x00000001

ONE16 = 0x3C00
TWO16 = 0x4000
MAX16 = 0x7BFF
INF16 = 0x7C00
NAN16 = 0x7E00

ONEBF = 0x3F80
TWOBF = 0x4000
MAXBF = 0x7F7F
INFBF = 0x7F80
NANBF = 0x7FC0

# ----------------------------------------------------------------------------
# Ordinary results
# ----------------------------------------------------------------------------

check("1*1+1", FMADD, FP32, RNE, ONE32, ONE32, ONE32, TWO32, 0)
check("2*3-1", FMSUB, FP32, RNE, TWO32, 0x40400000, ONE32, 0x40A00000, 0)
check("1.5*2", FMUL, FP32, RNE, 0x3FC00000, TWO32, 0, 0x40400000, 0)
check("1+1 fp16", FADD, FP16, RNE, ONE16, 0, ONE16, TWO16, 0)
check("1*1+1 bf16", FMADD, BF16, RNE, ONEBF, ONEBF, ONEBF, TWOBF, 0)
check("upper bits ignored", FADD, FP16, RNE, 0xABCD0000 | ONE16, 0, 0x12340000 | ONE16, TWO16, 0)

# ----------------------------------------------------------------------------
# Ties and near-ties
# ----------------------------------------------------------------------------

# 1 + 2^-24 lies halfway between 1 and the next FP32 value.
check_modes("tie even", FADD, FP32, ONE32, 0, f32(-24), [
    (ONE32, NX), (ONE32, NX), (ONE32, NX), (0x3F800001, NX), (0x3F800001, NX)])
check_modes("tie odd", FADD, FP32, 0x3F800001, 0, f32(-24), [
    (0x3F800002, NX), (0x3F800001, NX), (0x3F800001, NX), (0x3F800002, NX), (0x3F800002, NX)])
check_modes("tie negative", FADD, FP32, ONE32 | 1 << 31, 0, f32(-24, sign=1), [
    (0xBF800000, NX), (0xBF800000, NX), (0xBF800001, NX), (0xBF800000, NX), (0xBF800001, NX)])

# (1 + 2^-12)^2 = 1 + 2^-11 + 2^-24 is a tie, and 2^-40 moves it either way.
near = 0x3F800800
check_modes("product tie", FMUL, FP32, near, near, 0, [
    (0x3F801000, NX), (0x3F801000, NX), (0x3F801000, NX), (0x3F801001, NX), (0x3F801001, NX)])
check_modes("above tie", FMADD, FP32, near, near, f32(-40), [
    (0x3F801001, NX), (0x3F801000, NX), (0x3F801000, NX), (0x3F801001, NX), (0x3F801001, NX)])
check_modes("below tie", FMSUB, FP32, near, near, f32(-40), [
    (0x3F801000, NX), (0x3F801000, NX), (0x3F801000, NX), (0x3F801001, NX), (0x3F801000, NX)])
check_modes("below tie negative", FMSUB, FP32, near | 1 << 31, near, f32(-40, sign=1), [
    (0xBF801000, NX), (0xBF801000, NX), (0xBF801001, NX), (0xBF801000, NX), (0xBF801000, NX)])

check_modes("tie fp16", FADD, FP16, ONE16, 0, 0x1000, [
    (ONE16, NX), (ONE16, NX), (ONE16, NX), (0x3C01, NX), (0x3C01, NX)])
check_modes("above tie fp16", FADD, FP16, ONE16, 0, 0x1001, [
    (0x3C01, NX), (ONE16, NX), (ONE16, NX), (0x3C01, NX), (0x3C01, NX)])
check_modes("tie bf16", FADD, BF16, ONEBF, 0, bf16(-8), [
    (ONEBF, NX), (ONEBF, NX), (ONEBF, NX), (0x3F81, NX), (0x3F81, NX)])
check_modes("tie below one bf16", FMSUB, BF16, ONEBF, ONEBF, bf16(-9), [
    (ONEBF, NX), (0x3F7F, NX), (0x3F7F, NX), (ONEBF, NX), (ONEBF, NX)])

# (1 + 2^-4)^2 = 1 + 2^-3 + 2^-8 is a BF16 tie, and 2^-20 moves it either way.
check_modes("product tie bf16", FMUL, BF16, 0x3F88, 0x3F88, 0, [
    (0x3F90, NX), (0x3F90, NX), (0x3F90, NX), (0x3F91, NX), (0x3F91, NX)])
check_modes("above tie bf16", FMADD, BF16, 0x3F88, 0x3F88, bf16(-20), [
    (0x3F91, NX), (0x3F90, NX), (0x3F90, NX), (0x3F91, NX), (0x3F91, NX)])
check_modes("below tie bf16", FMSUB, BF16, 0x3F88, 0x3F88, bf16(-20), [
    (0x3F90, NX), (0x3F90, NX), (0x3F90, NX), (0x3F91, NX), (0x3F90, NX)])

# ----------------------------------------------------------------------------
# Overflow
# ----------------------------------------------------------------------------

check_modes("overflow positive", FMUL, FP32, MAX32, TWO32, 0, [
    (INF32, OF | NX), (MAX32, OF | NX), (MAX32, OF | NX), (INF32, OF | NX), (INF32, OF | NX)])
check_modes("overflow negative", FMUL, FP32, MAX32 | 1 << 31, TWO32, 0, [
    (0xFF800000, OF | NX), (0xFF7FFFFF, OF | NX), (0xFF800000, OF | NX),
    (0xFF7FFFFF, OF | NX), (0xFF800000, OF | NX)])

# MAX32 + 2^103 is a tie on an odd significand, so only rounding up overflows.
check_modes("overflow by rounding", FADD, FP32, MAX32, 0, f32(103), [
    (INF32, OF | NX), (MAX32, NX), (MAX32, NX), (INF32, OF | NX), (INF32, OF | NX)])
check_modes("overflow fp16", FMUL, FP16, MAX16, TWO16, 0, [
    (INF16, OF | NX), (MAX16, OF | NX), (MAX16, OF | NX), (INF16, OF | NX), (INF16, OF | NX)])
check_modes("overflow bf16 negative", FMUL, BF16, MAXBF | 0x8000, TWOBF, 0, [
    (0xFF80, OF | NX), (0xFF7F, OF | NX), (0xFF80, OF | NX), (0xFF7F, OF | NX), (0xFF80, OF | NX)])
check("largest fp16 exact", FADD, FP16, RNE, 0x7BFE, 0, 0x5000, MAX16, 0)

# ----------------------------------------------------------------------------
# Tiny results
# ----------------------------------------------------------------------------

check_modes("tiny positive", FMUL, FP32, MIN32, 0x3F000000, 0, [(0, UF | NX)] * 5)
check_modes("tiny negative", FMUL, FP32, MIN32, 0xBF000000, 0, [(0x80000000, UF | NX)] * 5)
check_modes("tiny fp16", FMUL, FP16, 0x0400, 0x3800, 0, [(0, UF | NX)] * 5)
check_modes("tiny bf16", FMUL, BF16, 0x0080, 0x3F00, 0, [(0, UF | NX)] * 5)

# 2^-126 - 2^-151 is a tie below the smallest normal: tininess follows the rounding.
check_modes("tiny by rounding", FMADD, FP32, f32(-76, sign=1), f32(-75), MIN32, [
    (MIN32, NX), (0, UF | NX), (0, UF | NX), (MIN32, NX), (MIN32, NX)])
check("smallest normal exact", FMUL, FP32, RNE, f32(-63), f32(-63), 0, MIN32, 0)

# ----------------------------------------------------------------------------
# NaN and invalid
# ----------------------------------------------------------------------------

check("qnan a", FMADD, FP32, RNE, NAN32, ONE32, ONE32, NAN32, 0)
check("negative qnan payload", FMADD, FP32, RNE, ONE32, 0xFFC12345, ONE32, NAN32, 0)
check("qnan c", FMADD, FP32, RNE, ONE32, ONE32, 0x7FFFFFFF, NAN32, 0)
check("snan a", FMADD, FP32, RNE, SNAN32, ONE32, ONE32, NAN32, NV)
check("snan b", FMADD, FP32, RNE, ONE32, 0xFF800001, ONE32, NAN32, NV)
check("snan c", FMADD, FP32, RNE, ONE32, ONE32, 0x7FBFFFFF, NAN32, NV)
check("snan with qnan", FMADD, FP32, RNE, NAN32, ONE32, SNAN32, NAN32, NV)
check("inf*0", FMADD, FP32, RNE, INF32, 0, ONE32, NAN32, NV)
check("inf*0+qnan", FMADD, FP32, RNE, 0x80000000, INF32, NAN32, NAN32, NV)
check("inf*subnormal", FMUL, FP32, RNE, INF32, SUB32, 0, NAN32, NV)
check("inf-inf", FMADD, FP32, RNE, INF32, ONE32, 0xFF800000, NAN32, NV)
check("fmsub inf-inf", FMSUB, FP32, RNE, INF32, ONE32, INF32, NAN32, NV)
check("fadd inf-inf", FADD, FP32, RNE, 0xFF800000, 0, INF32, NAN32, NV)
check("qnan*inf-inf", FMADD, FP32, RNE, NAN32, INF32, 0xFF800000, NAN32, 0)
check("fmul ignores c", FMUL, FP32, RNE, ONE32, ONE32, SNAN32, ONE32, 0)
check("fadd ignores b", FADD, FP32, RNE, ONE32, SNAN32, ONE32, TWO32, 0)
check("qnan fp16", FMADD, FP16, RNE, 0xFE00, ONE16, ONE16, NAN16, 0)
check("snan fp16", FMADD, FP16, RNE, 0x7C01, ONE16, ONE16, NAN16, NV)
check("inf*0 fp16", FMUL, FP16, RNE, INF16, 0x8000, 0, NAN16, NV)
check("qnan bf16", FMADD, BF16, RNE, ONEBF, 0xFFC1, ONEBF, NANBF, 0)
check("snan bf16", FMADD, BF16, RNE, ONEBF, ONEBF, 0x7F81, NANBF, NV)

# ----------------------------------------------------------------------------
# Infinite results
# ----------------------------------------------------------------------------

check("inf*1+1", FMADD, FP32, RNE, INF32, ONE32, ONE32, INF32, 0)
check("-inf product", FMADD, FP32, RNE, INF32, 0xBF800000, ONE32, 0xFF800000, 0)
check("inf+inf", FMADD, FP32, RNE, INF32, ONE32, INF32, INF32, 0)
check("fmsub -(-inf)", FMSUB, FP32, RNE, INF32, ONE32, 0xFF800000, INF32, 0)
check("c inf", FMADD, FP32, RTZ, ONE32, ONE32, 0xFF800000, 0xFF800000, 0)
check("huge product, c inf", FMADD, FP32, RNE, MAX32, MAX32, 0xFF800000, 0xFF800000, 0)
check("fmsub c inf", FMSUB, FP16, RNE, ONE16, ONE16, INF16, 0xFC00, 0)

# ----------------------------------------------------------------------------
# Exact zeros
# ----------------------------------------------------------------------------

check_modes("cancel", FADD, FP32, ONE32, 0, 0xBF800000, [
    (0, 0), (0, 0), (0x80000000, 0), (0, 0), (0, 0)])
check_modes("cancel product", FMSUB, FP32, TWO32, 0x40400000, 0x40C00000, [
    (0, 0), (0, 0), (0x80000000, 0), (0, 0), (0, 0)])
check_modes("+0 + -0", FMADD, FP32, 0, ONE32, 0x80000000, [
    (0, 0), (0, 0), (0x80000000, 0), (0, 0), (0, 0)])
check_modes("-0 + -0", FMADD, FP32, 0x80000000, ONE32, 0x80000000, [(0x80000000, 0)] * 5)
check_modes("+0 + +0", FMADD, FP32, 0, ONE32, 0, [(0, 0)] * 5)
check_modes("fmsub +0 - +0", FMSUB, FP32, 0, ONE32, 0, [
    (0, 0), (0, 0), (0x80000000, 0), (0, 0), (0, 0)])
check_modes("fmsub -0 - +0", FMSUB, FP32, 0x80000000, ONE32, 0, [(0x80000000, 0)] * 5)
check_modes("fmul +0", FMUL, FP32, 0, 0x40400000, SNAN32, [(0, 0)] * 5)
check_modes("fmul -0", FMUL, FP32, 0x80000000, 0x40400000, 0, [(0x80000000, 0)] * 5)
check_modes("fmul -0*-0", FMUL, FP16, 0x8000, 0x8000, 0, [(0, 0)] * 5)
check_modes("fadd -0 + -0", FADD, BF16, 0x8000, 0, 0x8000, [(0x8000, 0)] * 5)
check_modes("zero product + c", FMADD, FP32, 0, MAX32, 0xC0400000, [(0xC0400000, 0)] * 5)

# ----------------------------------------------------------------------------
# Subnormal inputs
# ----------------------------------------------------------------------------

check("1 + subnormal", FADD, FP32, RUP, ONE32, 0, SUB32, ONE32, 0)
check("subnormal * 2", FMUL, FP32, RNE, 0x007FFFFF, TWO32, 0, 0, 0)
check("-subnormal * 2", FMUL, FP32, RNE, 0x807FFFFF, TWO32, 0, 0x80000000, 0)
check("-subnormal*1 + 0 rdn", FMADD, FP32, RDN, 0x80000001, ONE32, 0, 0x80000000, 0)
check("-subnormal*1 + 0 rne", FMADD, FP32, RNE, 0x80000001, ONE32, 0, 0, 0)
check("subnormal c", FMADD, FP32, RNE, ONE32, ONE32, 0x80000001, ONE32, 0)
check("subnormal fp16", FMADD, FP16, RNE, 0x03FF, ONE16, ONE16, ONE16, 0)
check("subnormal bf16", FMUL, BF16, RNE, 0x007F, 0x7F7F, 0, 0, 0)

# ----------------------------------------------------------------------------
# Widening form
# ----------------------------------------------------------------------------

check("wide 1*1+1", FWMACC, BF16, RNE, ONEBF, ONEBF, ONE32, TWO32, 0)
check("wide exact product", FWMACC, BF16, RNE, 0x3F81, 0x3F81, 0, 0x3F820200, 0)
check("wide ignores fmt", FWMACC, FP16, RNE, 0x3F81, 0x3F81, 0, 0x3F820200, 0)
check_modes("wide rounding", FWMACC, BF16, ONEBF, ONEBF, f32(30), [
    (f32(30), NX), (f32(30), NX), (f32(30), NX), (f32(30, 1), NX), (f32(30), NX)])
check_modes("wide tie", FWMACC, BF16, ONEBF, ONEBF, f32(24), [
    (f32(24), NX), (f32(24), NX), (f32(24), NX), (f32(24, 1), NX), (f32(24, 1), NX)])
check_modes("wide overflow", FWMACC, BF16, MAXBF, MAXBF, 0, [
    (INF32, OF | NX), (MAX32, OF | NX), (MAX32, OF | NX), (INF32, OF | NX), (INF32, OF | NX)])
check_modes("wide tiny", FWMACC, BF16, bf16(-100), bf16(-100, sign=1), 0, [(0x80000000, UF | NX)] * 5)
check("wide below fp32 range", FWMACC, BF16, RNE, bf16(-70), bf16(-60), 0, 0, UF | NX)
check("wide snan", FWMACC, BF16, RNE, 0x7F81, ONEBF, ONE32, NAN32, NV)
check("wide qnan c", FWMACC, BF16, RNE, ONEBF, ONEBF, 0xFFC00000, NAN32, 0)
check("wide inf*0", FWMACC, BF16, RNE, INFBF, 0x8000, ONE32, NAN32, NV)
check("wide inf-inf", FWMACC, BF16, RNE, INFBF, ONEBF, 0xFF800000, NAN32, NV)
check("wide subnormal a", FWMACC, BF16, RNE, 0x0001, ONEBF, ONE32, ONE32, 0)
check("wide subnormal c", FWMACC, BF16, RNE, 0, ONEBF, 0x00000010, 0, 0)
check_modes("wide cancel", FWMACC, BF16, ONEBF, ONEBF, 0xBF800000, [
    (0, 0), (0, 0), (0x80000000, 0), (0, 0), (0, 0)])
check("wide smallest normal", FWMACC, BF16, RNE, bf16(-100), bf16(-26), 0, MIN32, 0)

# ----------------------------------------------------------------------------
# Cross-check against float32 arithmetic
# ----------------------------------------------------------------------------


def as_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def as_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def random_normal(generator, low, high):
    return (generator.getrandbits(1) << 31) | (generator.randint(low, high) << 23) | generator.getrandbits(23)


generator = random.Random(20250)
compared = 0
for trial in range(40000):
    multiply = trial % 2 == 0
    if multiply:
        a = random_normal(generator, 64, 190)
        b = random_normal(generator, 64, 190)
        exact = Fraction(as_float(a)) * Fraction(as_float(b))
        wide = as_float(a) * as_float(b)
    else:
        a = random_normal(generator, 1, 253)
        exponent = ((a >> 23) & 0xFF) + generator.randint(-30, 30)
        if not 1 <= exponent <= 254:
            continue
        b = (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)
        exact = Fraction(as_float(a)) + Fraction(as_float(b))
        wide = as_float(a) + as_float(b)
    if Fraction(wide) != exact or exact == 0 or abs(exact) < Fraction(1, 2 ** 126):
        continue
    try:
        expected = as_bits(wide)
    except OverflowError:
        continue
    if (expected & 0x7F800000) == 0x7F800000:
        continue
    flags = 0 if Fraction(as_float(expected)) == exact else NX
    if multiply:
        check("cross fmul", FMUL, FP32, RNE, a, b, 0, expected, flags)
    else:
        check("cross fadd", FADD, FP32, RNE, a, 0, b, expected, flags)
    compared += 1

if compared < 30000:
    failures += 1
    print(f"FAIL cross-check compared only {compared} cases")

print(f"cross-checked {compared} FP32 cases")
if failures:
    print(f"test_vpu_fp: {failures} failures")
    sys.exit(1)
print("test_vpu_fp: pass")
