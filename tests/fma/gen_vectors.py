#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py
# Operand and result vectors for the FMA unit test
# ============================================================================

import argparse
import os
import random
import sys

TEST_DIRECTORY = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.normpath(os.path.join(TEST_DIRECTORY, "..", ".."))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import vpu_fp  # noqa: E402
from vpu_fp import (BF16, FADD, FMADD, FMSUB, FMUL, FORMATS, FP16, FP32,  # noqa: E402
                    FWMACC)

CASE_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")

# ----------------------------------------------------------------------------
# Mixes
# ----------------------------------------------------------------------------

# One file per mix: name, element format, kinds
MIXES = (
    ("fp32",   FP32, (FMADD, FMSUB, FMUL, FADD)),
    ("fp16",   FP16, (FMADD, FMSUB, FMUL, FADD)),
    ("bf16",   BF16, (FMADD, FMSUB, FMUL, FADD)),
    ("fwmacc", BF16, (FWMACC,)),
)

PAIR_FORMATS = (FP16, BF16)

# ----------------------------------------------------------------------------
# Values
# ----------------------------------------------------------------------------


def specials(form):
    top = form.exponent_max
    quiet = 1 << (form.mantissa_bits - 1)
    return [
        form.zero(0), form.zero(1),
        form.infinity(0), form.infinity(1),
        form.canonical_nan, form.pack(1, top, quiet | 3),
        form.pack(0, top, 1), form.pack(1, top, quiet - 1),
        form.pack(0, 0, 1), form.pack(1, 0, (1 << form.mantissa_bits) - 1),
        form.largest(0), form.largest(1),
        form.pack(0, 1, 0), form.pack(1, 1, (1 << form.mantissa_bits) - 1),
        form.pack(0, form.bias, 0), form.pack(1, form.bias, 0),
    ]


def clamp_exponent(form, exponent):
    return max(1, min(form.exponent_max - 1, exponent))


def normal(rng, form, exponent=None):
    if exponent is None:
        exponent = rng.randint(1, form.exponent_max - 1)
    return form.pack(rng.getrandbits(1), clamp_exponent(form, exponent), rng.getrandbits(form.mantissa_bits))


def power_of_two(rng, form, exponent):
    return form.pack(rng.getrandbits(1), clamp_exponent(form, exponent), 0)


def sparse(rng, form, exponent):
    # Few significant bits, so products land on or near rounding ties
    mantissa = 0
    for _ in range(rng.randint(0, 3)):
        mantissa |= 1 << rng.randrange(form.mantissa_bits)
    return form.pack(rng.getrandbits(1), clamp_exponent(form, exponent), mantissa)


def negate(form, bits):
    return bits ^ (1 << (form.width - 1))


def nudge(rng, form, bits):
    # One unit in the last place up or down, kept inside the finite range
    biased = (bits >> form.mantissa_bits) & form.exponent_max
    if biased in (0, form.exponent_max):
        return bits
    step = rng.choice((-1, 1))
    changed = (bits & ((1 << (form.width - 1)) - 1)) + step
    if (changed >> form.mantissa_bits) in (0, form.exponent_max):
        return bits
    return (bits & (1 << (form.width - 1))) | changed


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------


def triple(rng, kind, fmt):
    """Return raw a, b, c for one element."""
    source = FORMATS[BF16] if kind == FWMACC else FORMATS[fmt]
    dest = FORMATS[FP32] if kind == FWMACC else FORMATS[fmt]
    scenario = rng.random()

    if scenario < 0.25:
        a = normal(rng, source, source.bias + rng.randint(-20, 20))
        b = normal(rng, source, source.bias + rng.randint(-20, 20))
        shift = rng.randint(-3 * dest.precision, 3 * dest.precision)
        c = normal(rng, dest, dest.bias + rng.randint(-40, 40) + shift // 4)
    elif scenario < 0.35:
        a = normal(rng, source)
        b = normal(rng, source)
        c = normal(rng, dest)
    elif scenario < 0.50:
        # Boundary exponents, overflow and underflow
        edge = rng.choice((source.emin, source.emax))
        if kind == FADD:
            a = normal(rng, source, source.bias + edge + rng.randint(-3, 3))
            b = source.pack(0, source.bias, 0)
        else:
            ea = edge // 2 + rng.randint(-3, 3)
            eb = edge - ea + rng.randint(-2, 2)
            a = normal(rng, source, source.bias + ea)
            b = normal(rng, source, source.bias + eb)
        if rng.getrandbits(1):
            c = dest.zero(rng.getrandbits(1))
        else:
            c = normal(rng, dest, dest.bias + edge + rng.randint(-3, 3))
    elif scenario < 0.65:
        # Cancellation against the rounded product
        a = normal(rng, source, source.bias + rng.randint(-30, 30))
        b = source.pack(0, source.bias, 0) if kind == FADD else normal(rng, source, source.bias + rng.randint(-30, 30))
        product, _ = vpu_fp.fma(FWMACC if kind == FWMACC else FMUL, fmt, rng.randrange(5), a, b, dest.zero(0))
        c = product if kind == FMSUB else negate(dest, product)
        if rng.getrandbits(1):
            c = nudge(rng, dest, c)
    elif scenario < 0.80:
        # Product at half a unit in the last place of the addend
        ea = source.bias + rng.randint(-10, 10)
        eb = source.bias + rng.randint(-10, 10)
        a = sparse(rng, source, ea) if rng.getrandbits(1) else power_of_two(rng, source, ea)
        b = sparse(rng, source, eb) if rng.getrandbits(1) else power_of_two(rng, source, eb)
        if kind == FADD:
            b = source.pack(0, source.bias, 0)
            eb = source.bias
        product_exponent = (ea - source.bias) + (eb - source.bias)
        c = normal(rng, dest, dest.bias + product_exponent + dest.precision + rng.randint(-1, 1))
    elif scenario < 0.95:
        candidates = [normal(rng, source)] + specials(source)
        a = rng.choice(candidates)
        b = rng.choice(candidates)
        c = rng.choice([normal(rng, dest)] + specials(dest))
    else:
        a = rng.getrandbits(source.width)
        b = rng.getrandbits(source.width)
        c = rng.getrandbits(dest.width)

    # Operands that the kind ignores get arbitrary bits
    if kind == FMUL:
        c = rng.choice([rng.getrandbits(dest.width)] + specials(dest))
    if kind == FADD:
        b = rng.choice([rng.getrandbits(source.width)] + specials(source))
    return a, b, c


def active_pattern(rng):
    roll = rng.random()
    if roll < 0.82:
        return 3
    if roll < 0.90:
        return 1
    if roll < 0.97:
        return 2
    return 0


def vector(rng, fmt, kinds):
    kind = rng.choice(kinds)
    rm = rng.randrange(5)
    active = active_pattern(rng)
    pair = kind != FWMACC and fmt in PAIR_FORMATS

    a0, b0, c0 = triple(rng, kind, fmt)
    if pair:
        a1, b1, c1 = triple(rng, kind, fmt)
    else:
        a1, b1, c1 = rng.getrandbits(16), rng.getrandbits(16), rng.getrandbits(16)
        if kind != FWMACC and fmt == FP32 and rng.getrandbits(1):
            a0, b0, c0 = triple(rng, kind, fmt)

    result0, flags0 = vpu_fp.fma(kind, fmt, rm, a0, b0, c0) if active & 1 else (0, 0)
    result1, flags1 = vpu_fp.fma(kind, fmt, rm, a1, b1, c1) if pair and active & 2 else (0, 0)
    flags = flags0 | flags1
    return (kind, fmt, rm, active, a0, b0, c0, a1, b1, c1, result0, result1, flags)


def write_mix(path, name, fmt, kinds, count, seed):
    rng = random.Random(f"{name}-{seed}")
    with open(path, "w") as output:
        for _ in range(count * len(kinds)):
            fields = vector(rng, fmt, kinds)
            output.write("%x %x %x %x %08x %08x %08x %04x %04x %04x %08x %04x %x\n" % fields)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=1250, help="vectors per kind in each mix")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", default=CASE_DIRECTORY, help="directory for fma_*.hex")
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    for name, fmt, kinds in MIXES:
        path = os.path.join(arguments.output, "fma_%s.hex" % name)
        write_mix(path, name, fmt, kinds, arguments.count, arguments.seed)


if __name__ == "__main__":
    main()
