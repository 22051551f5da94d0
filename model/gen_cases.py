#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Operation, beat and completion files for the testbench
# ============================================================================

import os
import random
from collections import deque

from vpu_fp import BF16, FORMATS, FP16, FP32, RDN, RMM, RNE, RTZ, RUP
from vpu_model import (FADD, FMADD, FMSUB, FMUL, FWMACC, LOAD, MVTOS, SLIDEDOWN,
                       SLIDEUP, STORE, VectorUnit, beat_count, element_width,
                       encode)

CASE_DIRECTORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                               "..", "tests", "cases"))

MODES = (RNE, RTZ, RDN, RUP, RMM)
ARITHMETIC = (FMADD, FMSUB, FMUL, FADD)
FORMAT_LIST = (FP32, FP16, BF16)

# ----------------------------------------------------------------------------
# Element values
# ----------------------------------------------------------------------------


def special_values(fmt):
    form = FORMATS[fmt]
    top = form.exponent_max
    quiet = 1 << (form.mantissa_bits - 1)
    values = [
        form.zero(0), form.zero(1),
        form.infinity(0), form.infinity(1),
        form.canonical_nan, form.pack(1, top, quiet | 5),
        form.pack(0, top, 1), form.pack(1, top, quiet - 1),
        form.pack(0, 0, 1), form.pack(1, 0, (1 << form.mantissa_bits) - 1),
        form.largest(0), form.largest(1),
        form.pack(0, 1, 0), form.pack(1, 1, 0),
        form.pack(0, form.bias, 0), form.pack(1, form.bias, 0),
    ]
    return values


def normal_value(generator, fmt, spread):
    form = FORMATS[fmt]
    exponent = form.bias + generator.randint(-spread, spread)
    return form.pack(generator.getrandbits(1), exponent, generator.getrandbits(form.mantissa_bits))


def edge_value(generator, fmt):
    form = FORMATS[fmt]
    if generator.getrandbits(1):
        exponent = form.exponent_max - generator.randint(1, 2)
    else:
        exponent = generator.randint(1, 2)
    return form.pack(generator.getrandbits(1), exponent, generator.getrandbits(form.mantissa_bits))


def element_value(generator, fmt, special_share):
    spread = 3 if fmt == FP16 else 6
    draw = generator.random()
    if draw < special_share * 0.6:
        return generator.choice(special_values(fmt))
    if draw < special_share:
        return edge_value(generator, fmt)
    return normal_value(generator, fmt, spread)


def image_of(elements, width):
    image = 0
    for index, value in enumerate(elements):
        image |= value << (width * index)
    return image


def value_image(generator, fmt, special_share=0.04):
    width = element_width(fmt)
    return image_of([element_value(generator, fmt, special_share) for index in range(2048 // width)], width)


def tie_image(generator, fmt):
    """Addends of half an ulp of numbers near one, exact or just off the tie."""
    form = FORMATS[fmt]
    width = form.width
    half = -form.precision
    elements = []
    for index in range(2048 // width):
        variant = index % 3
        if variant == 0:
            value = form.pack(0, form.bias + half, 0)
        elif variant == 1:
            value = form.pack(0, form.bias + half, 1 << (form.mantissa_bits - 4))
        else:
            value = form.pack(0, form.bias + half - 1, (1 << form.mantissa_bits) - 1)
        elements.append(value | generator.getrandbits(1) << (width - 1))
    return image_of(elements, width)


def near_one_image(generator, fmt):
    form = FORMATS[fmt]
    return image_of([form.pack(generator.getrandbits(1), form.bias, generator.randint(0, 3))
                     for index in range(2048 // form.width)], form.width)


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.pending = deque()
        self.unit = VectorUnit(self.pending.popleft)
        self.operations = []
        self.marks = []
        self.styles = {}
        self.special_share = 0.04

    def mark(self, text):
        self.marks.append((len(self.operations) & 0xFF, text))

    def issue(self, opcode, fmt=FP32, rm=RNE, vd=0, vs1=0, vs2=0, vs3=0, vl=0, scalar=0, scalar_sel=0):
        op = encode(opcode, fmt, rm, scalar_sel, vd, vs1, vs2, vs3, vl, len(self.operations) & 0xFF)
        self.operations.append((scalar, op))
        self.unit.execute(op, scalar)
        self.pending.clear()

    def vlmax(self, fmt):
        return 2048 // element_width(fmt)

    def load(self, vd, fmt, image=None, vl=None, style=None, rm=None):
        width = element_width(fmt)
        if vl is None:
            vl = self.vlmax(fmt)
        if style is None:
            style = fmt
        if image is None:
            image = value_image(self.random, style, self.special_share)
        self.styles[vd] = style

        # Bytes past vl in the last beat are random, so the bench sees that they are dropped.
        beats = beat_count(vl, width)
        stream = image & ((1 << (vl * width)) - 1)
        garbage = self.random.getrandbits(256 * beats) & ~((1 << (vl * width)) - 1)
        stream |= garbage
        self.pending.extend((stream >> (256 * beat)) & ((1 << 256) - 1) for beat in range(beats))
        if rm is None:
            rm = self.random.randint(0, 7)
        self.issue(LOAD, fmt, rm, vd=vd, vl=vl)

    def store(self, vs, fmt=None, vl=None):
        if fmt is None:
            fmt = self.random.choice(FORMAT_LIST)
        if vl is None:
            vl = self.vlmax(fmt)
        self.issue(STORE, fmt, self.random.randint(0, 7), vs1=vs, vl=vl)

    def arithmetic(self, kind, fmt, rm, vd, vs1, vs2, vs3, vl=None, scalar_sel=0, scalar=None):
        if vl is None:
            vl = self.vlmax(fmt)
        if scalar is None:
            scalar = self.random_scalar(fmt) if scalar_sel else 0
        self.issue(kind, fmt, rm, vd, vs1, vs2, vs3, vl, scalar, scalar_sel)
        self.styles[vd] = fmt

    def widening(self, rm, vd, vs1, vs2, vs3, vl=128, scalar_sel=0, scalar=None):
        if scalar is None:
            scalar = self.random_scalar(BF16) if scalar_sel else 0
        self.issue(FWMACC, BF16, rm, vd, vs1, vs2, vs3, vl, scalar, scalar_sel)
        self.styles[vd] = FP32
        self.styles[vd + 1] = FP32

    def slide(self, opcode, fmt, vd, vs1, offset, vl=None):
        if vl is None:
            vl = self.vlmax(fmt)
        self.issue(opcode, fmt, self.random.randint(0, 7), vd=vd, vs1=vs1, vl=vl, scalar=offset)

    def move(self, vs, fmt):
        self.issue(MVTOS, fmt, self.random.randint(0, 7), vs1=vs, vl=self.random.randint(0, 255))

    def random_style(self, fmt):
        return fmt if self.random.random() < 0.6 else self.random.choice(FORMAT_LIST)

    def random_scalar(self, fmt):
        width = element_width(fmt)
        return (self.random.getrandbits(64) & ~((1 << width) - 1)) | element_value(self.random, fmt, 0.1)

    def prepare(self, registers, fmt=None):
        for register in registers:
            load_fmt = fmt if fmt is not None else self.random.choice(FORMAT_LIST)
            self.load(register, load_fmt, style=self.random_style(load_fmt))

    def store_all(self, registers):
        for register in registers:
            self.store(register)

    def write(self):
        unit = self.unit
        path = os.path.join(CASE_DIRECTORY, self.name)
        with open(path + ".ops.hex", "w") as handle:
            for scalar, op in self.operations:
                handle.write(f"{scalar:016x}{op:024x}\n")
        with open(path + ".ld.hex", "w") as handle:
            for beat in unit.load_beats:
                handle.write(f"{beat:064x}\n")
        with open(path + ".st.hex", "w") as handle:
            for beat in unit.store_beats:
                handle.write(f"{beat:064x}\n")
        with open(path + ".cmp.hex", "w") as handle:
            for tag, flags, data in unit.completions:
                handle.write(f"{data:016x}{flags:02x}{tag:02x}\n")
        with open(path + ".count.hex", "w") as handle:
            for count in (len(self.operations), len(unit.load_beats), len(unit.store_beats), len(unit.completions)):
                handle.write(f"{count:08x}\n")


# ----------------------------------------------------------------------------
# Random traffic
# ----------------------------------------------------------------------------

WEIGHTS_MIXED = dict(arithmetic=34, widening=10, load=15, store=20, slide=10, move=4, illegal=4, zero=3)
WEIGHTS_MEMORY = dict(arithmetic=12, widening=4, load=38, store=36, slide=6, move=2, illegal=1, zero=1)


def random_vl(generator, limit):
    draw = generator.random()
    if draw < 0.45:
        return limit
    if draw < 0.6:
        return generator.randint(1, 8)
    return generator.randint(1, limit)


def random_offset(generator, limit):
    choice = generator.randint(0, 7)
    if choice == 0:
        return 0
    if choice == 1:
        return 1
    if choice == 2:
        return limit - 1
    if choice == 3:
        return generator.choice((limit, limit + 1, 255, 1 << 40, (1 << 64) - 1))
    return generator.randint(2, limit - 2)


def random_illegal(case, pool, pairs):
    generator = case.random
    choice = generator.randint(0, 8)
    register = generator.choice(pool)
    if choice == 0:
        case.issue(generator.choice((5, 6, 7, 13, 14, 15)), generator.randint(0, 2), vd=register, vs1=register, vl=4)
    elif choice == 1:
        case.issue(generator.choice((FMADD, LOAD, STORE, SLIDEDOWN, MVTOS)), 3, vd=register, vs1=register, vl=4)
    elif choice == 2:
        case.issue(generator.choice(ARITHMETIC), generator.randint(0, 2), generator.randint(5, 7),
                   vd=register, vs1=register, vs2=register, vs3=register, vl=8)
    elif choice == 3:
        fmt = generator.choice(FORMAT_LIST)
        case.issue(generator.choice(ARITHMETIC + (LOAD, STORE, SLIDEUP, SLIDEDOWN)), fmt,
                   vd=register, vs1=generator.choice(pool), vl=case.vlmax(fmt) + generator.randint(1, 255 - case.vlmax(fmt)))
    elif choice == 4:
        case.issue(SLIDEUP, generator.choice(FORMAT_LIST), vd=register, vs1=register, vl=16, scalar=3)
    elif choice == 5:
        case.issue(FWMACC, generator.choice((FP32, FP16)), vd=pairs[0], vs1=pool[0], vs2=pool[0], vs3=pairs[0], vl=16)
    elif choice == 6:
        case.issue(FWMACC, BF16, vd=pairs[0] + 1, vs1=register, vs2=register, vs3=pairs[0], vl=16)
    elif choice == 7:
        case.issue(FWMACC, BF16, vd=pairs[0], vs1=register, vs2=register, vs3=pairs[-1] + 1, vl=16)
    else:
        destination = generator.choice(pairs)
        accumulator = generator.choice(pairs)
        inside = generator.choice((destination, destination + 1, accumulator, accumulator + 1))
        other = generator.choice(pool)
        first, second = (inside, other) if generator.getrandbits(1) else (other, inside)
        case.issue(FWMACC, BF16, vd=destination, vs1=first, vs2=second, vs3=accumulator, vl=32)


def random_traffic(case, pool, count, weights):
    """Random operations over a small register pool, recent registers preferred."""
    generator = case.random
    pairs = [register for register in pool if register % 2 == 0 and register + 1 in pool]
    recent = deque(pool[:4], maxlen=4)
    kinds = list(weights)
    shares = [weights[kind] for kind in kinds]

    def pick():
        return generator.choice(recent) if generator.random() < 0.5 else generator.choice(pool)

    def pick_like(fmt, choices=pool):
        matching = [register for register in choices if case.styles.get(register) == fmt]
        if matching and generator.random() < 0.8:
            return generator.choice(matching)
        return generator.choice(choices)

    for step in range(count):
        kind = generator.choices(kinds, shares)[0]
        fmt = generator.choice(FORMAT_LIST)
        limit = case.vlmax(fmt)

        # Arithmetic mostly follows the format of the values in its first source,
        # to keep NaN and infinity from spreading through every chain.
        if kind == "arithmetic":
            opcode = generator.choice(ARITHMETIC)
            vd = pick()
            vs1 = pick()
            if generator.random() < 0.85:
                fmt = case.styles.get(vs1, fmt)
            case.arithmetic(opcode, fmt, generator.choice(MODES), vd, vs1, pick_like(fmt), pick_like(fmt),
                            vl=random_vl(generator, case.vlmax(fmt)), scalar_sel=int(generator.random() < 0.2))
            recent.append(vd)
        elif kind == "widening":
            vd = generator.choice(pairs)
            vs3 = vd if generator.random() < 0.6 else generator.choice(pairs)
            sources = [register for register in pool if register not in (vd, vd + 1, vs3, vs3 + 1)]
            case.widening(generator.choice(MODES), vd, pick_like(BF16, sources), pick_like(BF16, sources), vs3,
                          vl=random_vl(generator, 128), scalar_sel=int(generator.random() < 0.2))
            recent.append(vd)
        elif kind == "load":
            vd = pick()
            case.load(vd, fmt, vl=random_vl(generator, limit), style=generator.choice(FORMAT_LIST))
            recent.append(vd)
        elif kind == "store":
            case.store(pick(), fmt, random_vl(generator, limit))
        elif kind == "slide":
            opcode = generator.choice((SLIDEUP, SLIDEDOWN))
            vd = pick()
            vs1 = pick()
            if opcode == SLIDEUP and vd == vs1:
                vs1 = generator.choice([register for register in pool if register != vd])
            case.slide(opcode, fmt, vd, vs1, random_offset(generator, limit), random_vl(generator, limit))
            recent.append(vd)
        elif kind == "move":
            case.move(pick(), fmt)
        elif kind == "zero":
            opcode = generator.choice(ARITHMETIC + (LOAD, STORE, SLIDEUP, SLIDEDOWN))
            vs1 = pick()
            vd = pick()
            if opcode == SLIDEUP and vd == vs1:
                continue
            case.issue(opcode, fmt, generator.choice(MODES), vd=vd, vs1=vs1, vs2=pick(), vs3=pick(), vl=0, scalar=5)
        else:
            random_illegal(case, pool, pairs)


def random_case(name, seed, pool, count, weights=WEIGHTS_MIXED):
    case = Case(name, seed)
    case.special_share = 0.02
    case.prepare(pool)
    random_traffic(case, pool, count, weights)
    case.store_all(pool)
    return case


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------


def classes_case():
    case = Case("classes", 101)
    generator = case.random

    # Sources by format
    normal = {FP32: (1, 2, 3), FP16: (4, 5, 6), BF16: (7, 8, 9)}
    special = {FP32: (10, 11, 12), FP16: (13, 14, 15), BF16: (16, 17, 18)}
    ties = {FP32: (19, 20), FP16: (21, 22), BF16: (23, 24)}
    for fmt in FORMAT_LIST:
        for register in normal[fmt]:
            case.load(register, fmt)
        for register in special[fmt]:
            case.load(register, fmt, value_image(generator, fmt, 0.9))
        case.load(ties[fmt][0], fmt, near_one_image(generator, fmt))
        case.load(ties[fmt][1], fmt, tie_image(generator, fmt))
    destinations = (25, 26, 27)
    for register in destinations:
        case.load(register, generator.choice(FORMAT_LIST))

    # Every kind and format in two modes, every mode in each format
    lengths = {FP32: (64, 1, 37, 64, 63), FP16: (128, 1, 99, 128, 127), BF16: (128, 3, 65, 128, 1)}
    for fmt in FORMAT_LIST:
        a, b, c = normal[fmt]
        for kind in ARITHMETIC:
            for rm in (MODES[kind], MODES[(kind + 2) % 5]):
                vl = lengths[fmt][(kind + rm + fmt) % 5]
                destination = destinations[rm % 3]
                case.arithmetic(kind, fmt, rm, destination, a, b, c, vl=vl)
                case.store(destination)

    # Scalar operand
    for fmt in FORMAT_LIST:
        a, b, c = normal[fmt]
        for kind in ARITHMETIC:
            case.arithmetic(kind, fmt, generator.choice(MODES), 25, a, b, c, scalar_sel=1)
        case.store(25)

    # Special values in every mode
    for fmt in FORMAT_LIST:
        a, b, c = special[fmt]
        for rm in MODES:
            kind = ARITHMETIC[rm % 4]
            case.arithmetic(kind, fmt, rm, 26, a, b, c)
            case.store(26)
        case.arithmetic(FMADD, fmt, RNE, 27, c, a, b)
        case.store(27)

    # Ties and near-ties in every mode
    for fmt in FORMAT_LIST:
        near, half = ties[fmt]
        for rm in MODES:
            case.arithmetic(FADD, fmt, rm, 25, near, half, 0)
            case.store(25)

    # Widening multiply-accumulate
    case.prepare((28, 29))
    case.load(30, FP32, value_image(generator, FP32, 0.3))
    case.load(31, FP32, value_image(generator, FP32, 0.3))
    for rm, vl in zip(MODES, (128, 1, 77, 64, 65)):
        case.widening(rm, 28, 7, 8, 30 if rm % 2 else 28, vl=vl)
        case.store(28)
        case.store(29)
    case.widening(RNE, 30, 16, 17, 30)
    case.widening(RUP, 30, 8, 0, 28, scalar_sel=1)
    case.store(30)
    case.store(31)

    # Loads and stores at both widths
    for fmt, vl in ((FP32, 1), (BF16, 1), (FP32, 33), (FP16, 77), (FP32, 64), (BF16, 128)):
        case.load(27, fmt, vl=vl)
        case.store(27, fmt, vl)
    case.store(27)
    case.store(27, FP16, 3)
    case.store(27, FP32, 9)

    # Slides
    for fmt in (FP32, BF16):
        limit = case.vlmax(fmt)
        for offset, vl in ((0, limit), (1, limit), (limit // 2 + 3, limit - 5), (limit - 1, limit),
                           (limit, limit), ((1 << 64) - 1, 9)):
            case.slide(SLIDEDOWN, fmt, 25, 1, offset, vl)
            case.slide(SLIDEUP, fmt, 26, 4, offset, vl)
            case.store(25)
            case.store(26)
    case.slide(SLIDEDOWN, FP16, 27, 27, 5, 128)
    case.store(27)

    # Move to scalar
    for fmt, register in ((FP32, 1), (FP16, 4), (BF16, 27), (FP32, 26)):
        case.move(register, fmt)

    # Zero length
    case.arithmetic(FMADD, FP32, RNE, 25, 1, 2, 3, vl=0)
    case.widening(RNE, 28, 7, 8, 28, vl=0)
    case.load(25, FP16, vl=0)
    case.store(25, FP32, 0)
    case.slide(SLIDEUP, FP16, 25, 1, 3, 0)
    case.slide(SLIDEDOWN, FP32, 25, 1, 3, 0)
    case.store(25)

    # Illegal forms, none of which may change a register
    for opcode in (5, 6, 7, 13, 14, 15):
        case.issue(opcode, FP32, vd=25, vs1=1, vs2=2, vs3=3, vl=4)
    for opcode in (FMADD, FWMACC, LOAD, STORE, SLIDEUP, SLIDEDOWN, MVTOS):
        case.issue(opcode, 3, vd=25, vs1=1, vs2=2, vs3=4, vl=4)
    for opcode, rm in ((FMADD, 5), (FMSUB, 6), (FMUL, 7), (FADD, 5), (FWMACC, 7)):
        case.issue(opcode, BF16, rm, vd=28, vs1=7, vs2=8, vs3=28, vl=4)
    for opcode, fmt, vl in ((FMADD, FP32, 65), (FADD, FP16, 129), (FWMACC, BF16, 129), (LOAD, FP32, 65),
                            (STORE, BF16, 255), (SLIDEUP, FP32, 65), (SLIDEDOWN, FP16, 200)):
        case.issue(opcode, fmt, vd=28, vs1=7, vs2=8, vs3=30, vl=vl)
    case.issue(FWMACC, FP32, vd=28, vs1=7, vs2=8, vs3=30, vl=8)
    case.issue(FWMACC, FP16, vd=28, vs1=7, vs2=8, vs3=30, vl=8)
    case.issue(FWMACC, BF16, vd=29, vs1=7, vs2=8, vs3=30, vl=8)
    case.issue(FWMACC, BF16, vd=28, vs1=7, vs2=8, vs3=31, vl=8)
    for vs1, vs2 in ((28, 8), (29, 8), (30, 8), (31, 8), (7, 28), (7, 29), (7, 30), (7, 31)):
        case.issue(FWMACC, BF16, vd=28, vs1=vs1, vs2=vs2, vs3=30, vl=8)
    case.issue(SLIDEUP, FP32, vd=25, vs1=25, vl=64, scalar=1)
    case.issue(SLIDEUP, BF16, vd=25, vs1=25, vl=1, scalar=0)

    # Ignored fields on legal forms
    case.load(25, FP32, vl=8, rm=7)
    case.issue(STORE, BF16, 5, vs1=25, vl=128)
    case.issue(MVTOS, FP16, 6, vs1=25, vl=255)
    case.store_all((25, 26, 27, 28, 29, 30, 31))
    return case


# ----------------------------------------------------------------------------
# Hazards
# ----------------------------------------------------------------------------


def hazards_case():
    case = Case("hazards", 202)
    generator = case.random

    # Sources and targets
    for register in (1, 2, 3, 8, 9, 10, 11, 20):
        case.load(register, FP32)
    for register in (4, 5, 12, 13, 14, 15, 16, 17, 18, 25):
        case.load(register, BF16)

    # FMA overwrites registers that an older store and slide still read
    for repeat in range(15):
        case.store(20, FP32, 64)
    case.store(20, FP32, 40)
    case.mark("store of v8 that stalls on the full store queue")
    case.store(8, FP32, 64)
    case.mark("FMUL overwriting v8")
    case.arithmetic(FMUL, FP32, RNE, 8, 1, 2, 0)
    case.slide(SLIDEDOWN, FP32, 11, 10, 3)
    case.mark("FMADD overwriting v10 behind the slide")
    case.arithmetic(FMADD, FP32, RNE, 10, 1, 2, 8)
    case.store(8, FP32)
    case.store(11, FP32)
    case.store(10, FP32)

    # Load into a register that an older FMA still reads
    case.widening(RNE, 4, 12, 13, 4)
    case.load(12, BF16)
    case.widening(RNE, 4, 12, 13, 4)
    case.arithmetic(FMADD, FP32, RTZ, 9, 1, 3, 2)
    case.load(3, FP32)
    case.store(4, FP32)
    case.store(5, FP32)
    case.store(9, FP32)
    case.store(3, BF16)

    # Repack of a register that an older BF16 FMA still reads
    case.arithmetic(FMADD, BF16, RNE, 15, 16, 17, 18)
    case.arithmetic(FMUL, FP32, RNE, 19, 16, 1, 0)
    case.arithmetic(FADD, BF16, RUP, 14, 16, 17, 0)
    case.store(15, BF16)
    case.store(19, FP32)
    case.store(14, BF16)

    # Short writes at a new width, each followed by a full store
    case.load(21, FP32)
    case.load(21, BF16, vl=64)
    case.store(21, FP32)
    case.load(22, FP16)
    case.arithmetic(FMUL, FP32, RNE, 22, 1, 2, 0, vl=20)
    case.store(22, FP16)
    case.load(23, FP32)
    case.slide(SLIDEUP, BF16, 23, 16, 5)
    case.store(23, FP32)
    case.load(24, FP32)
    case.arithmetic(FADD, FP16, RDN, 24, 25, 25, 0, vl=33)
    case.store(24, BF16)
    case.load(26, BF16)
    case.load(26, FP32, vl=10)
    case.store(26, FP16)

    # Slides and loads on the banks of a running FMA's writes
    case.arithmetic(FMADD, FP32, RNE, 8, 1, 2, 3)
    case.slide(SLIDEUP, FP32, 12, 9, 1)
    case.store(12, FP32)
    case.arithmetic(FMUL, FP32, RMM, 8, 2, 3, 0)
    case.load(16, FP32)
    case.store(16, FP32)
    case.load(27, BF16)
    case.load(28, FP32)
    case.load(29, FP32)
    case.widening(RNE, 28, 17, 18, 28)
    case.slide(SLIDEDOWN, BF16, 24, 25, 9)
    case.load(20, BF16)
    case.store(24, BF16)
    case.store(20, BF16)
    case.store(28, FP32)
    case.store(29, FP32)

    # Write after write on one register, both orders
    case.mark("load of v30 ahead of a short FMUL into v30")
    case.load(30, FP32)
    case.arithmetic(FMUL, FP32, RNE, 30, 1, 2, 0, vl=8)
    case.store(30, FP32)
    case.arithmetic(FMUL, FP32, RNE, 31, 1, 2, 0)
    case.load(31, FP32, vl=8)
    case.store(31, FP32)
    case.load(30, BF16)
    case.arithmetic(FMUL, BF16, RNE, 30, 4, 5, 0, vl=8)
    case.store(30, BF16)
    case.arithmetic(FMUL, BF16, RNE, 31, 4, 5, 0)
    case.load(31, BF16, vl=8)
    case.store(31, BF16)

    # Widening FMA with a source inside its destination pair
    case.issue(FWMACC, BF16, vd=4, vs1=5, vs2=12, vs3=4, vl=128)
    case.issue(FWMACC, BF16, vd=4, vs1=12, vs2=4, vs3=28, vl=128)
    case.issue(FWMACC, BF16, vd=28, vs1=5, vs2=12, vs3=4, vl=128)
    case.store_all(register for register in range(32) if case.unit.is_known(register))
    return case


# ----------------------------------------------------------------------------
# Sustained workload
# ----------------------------------------------------------------------------


def source_image(generator, low, high):
    form = FORMATS[BF16]
    return image_of([form.pack(generator.getrandbits(1), form.bias + generator.randint(low, high),
                               generator.getrandbits(7)) for index in range(128)], 16)


def accumulator_image(generator):
    form = FORMATS[FP32]
    return image_of([form.pack(generator.getrandbits(1), form.bias + generator.randint(-4, 0),
                               generator.getrandbits(23)) for index in range(64)], 32)


def workload_case():
    case = Case("workload", 303)
    generator = case.random
    accumulators = 0
    weights = (16, 17, 18)
    buffers = (8, 12)

    for register in (accumulators, accumulators + 1):
        case.load(register, FP32, accumulator_image(generator))
    for register in weights:
        case.load(register, BF16, source_image(generator, -1, 0))
    case.load(buffers[0], BF16, source_image(generator, -1, 0))

    # The next source is loaded after the second FMA of a group, when the
    # lanes hold only FMAs of the current group, so the other buffer is free.
    groups = 25
    for group in range(groups):
        current = buffers[group % 2]
        for step in range(3):
            if step == 2 and group + 1 < groups:
                case.load(buffers[(group + 1) % 2], BF16, source_image(generator, -1, 0))
            case.widening(RNE, accumulators, current, weights[step], accumulators)

    case.store(accumulators, FP32)
    case.store(accumulators + 1, FP32)
    return case


# ----------------------------------------------------------------------------
# Droop chains
# ----------------------------------------------------------------------------


def droop_case():
    case = Case("droop", 404)
    generator = case.random
    pool = (1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12)
    for register in pool:
        case.load(register, generator.choice(FORMAT_LIST))

    for round_number in range(12):
        fmt = FORMAT_LIST[round_number % 3]
        vd, a, b, c = generator.sample(pool, 4)

        # FMA to store
        case.arithmetic(generator.choice(ARITHMETIC), fmt, generator.choice(MODES), vd, a, b, c)
        case.store(vd, fmt)

        # FMA to load of its own source
        case.arithmetic(FMADD, fmt, RNE, c, a, b, vd)
        case.load(a, fmt)
        case.store(c)

        # Slide to store
        target = generator.choice([register for register in pool if register != vd])
        case.slide(generator.choice((SLIDEUP, SLIDEDOWN)), fmt, target, vd,
                   generator.randint(1, case.vlmax(fmt) - 1))
        case.store(target)

    case.widening(RNE, 2, 5, 6, 2)
    case.widening(RNE, 2, 7, 8, 2)
    case.load(5, BF16)
    case.store(2, FP32)
    case.store(3, FP32)
    case.store_all(pool)
    return case


# ----------------------------------------------------------------------------
# Remaining cases
# ----------------------------------------------------------------------------


def all_cases():
    return [
        classes_case(),
        random_case("random_a", 1001, [0, 1, 2, 3, 4, 5, 6, 8, 9, 12], 400),
        random_case("random_b", 2002, [10, 11, 14, 15, 17, 18, 19, 21, 22, 23, 26, 30], 400),
        hazards_case(),
        workload_case(),
        droop_case(),
        random_case("reset_pre", 3003, [0, 1, 2, 3, 4, 6, 8, 12], 140),
        random_case("reset_post", 4004, [0, 1, 4, 5, 8, 13, 16, 17], 45),
        random_case("reset_post_reg", 5005, [2, 3, 6, 7, 10, 20, 24, 25], 45),
        random_case("backpressure", 6006, [0, 1, 2, 3, 4, 5, 8, 9], 190, WEIGHTS_MEMORY),
        random_case("regport", 7007, [0, 1, 2, 3, 6, 7], 28),
    ]


def main():
    os.makedirs(CASE_DIRECTORY, exist_ok=True)
    for case in all_cases():
        case.write()
        unit = case.unit
        print(f"{case.name:16} {len(case.operations):4} ops {len(unit.load_beats):5} load beats "
              f"{len(unit.store_beats):5} store beats")
        for tag, text in case.marks:
            print(f"{'':16} tag {tag:3}: {text}")


if __name__ == "__main__":
    main()
