# ============================================================================
# vpu_fp.py
# Bit-exact floating point of the FMA
# ============================================================================

# ----------------------------------------------------------------------------
# Formats and encodings
# ----------------------------------------------------------------------------

FP32 = 0
FP16 = 1
BF16 = 2

FMADD  = 0
FMSUB  = 1
FMUL   = 2
FADD   = 3
FWMACC = 4

RNE = 0
RTZ = 1
RDN = 2
RUP = 3
RMM = 4

NV = 8
OF = 4
UF = 2
NX = 1


class Format:
    def __init__(self, name, exponent_bits, mantissa_bits, canonical_nan):
        self.name = name
        self.exponent_bits = exponent_bits
        self.mantissa_bits = mantissa_bits
        self.width = 1 + exponent_bits + mantissa_bits
        self.precision = mantissa_bits + 1
        self.bias = (1 << (exponent_bits - 1)) - 1
        self.emin = 1 - self.bias
        self.emax = self.bias
        self.exponent_max = (1 << exponent_bits) - 1
        self.canonical_nan = canonical_nan

    def pack(self, sign, biased_exponent, mantissa):
        return (sign << (self.width - 1)) | (biased_exponent << self.mantissa_bits) | mantissa

    def zero(self, sign):
        return self.pack(sign, 0, 0)

    def infinity(self, sign):
        return self.pack(sign, self.exponent_max, 0)

    def largest(self, sign):
        return self.pack(sign, self.exponent_max - 1, (1 << self.mantissa_bits) - 1)


FORMATS = {
    FP32: Format("FP32", 8, 23, 0x7FC00000),
    FP16: Format("FP16", 5, 10, 0x7E00),
    BF16: Format("BF16", 8, 7, 0x7FC0),
}

# ----------------------------------------------------------------------------
# Operand decode
# ----------------------------------------------------------------------------

ZERO = "zero"
FINITE = "finite"
INFINITE = "inf"
QNAN = "qnan"
SNAN = "snan"


class Operand:
    """A decoded value: (-1)^sign * significand * 2^exponent when finite."""

    def __init__(self, kind, sign, significand=0, exponent=0):
        self.kind = kind
        self.sign = sign
        self.significand = significand
        self.exponent = exponent

    def is_nan(self):
        return self.kind in (QNAN, SNAN)


def decode(fmt, bits):
    bits &= (1 << fmt.width) - 1
    sign = bits >> (fmt.width - 1)
    biased = (bits >> fmt.mantissa_bits) & fmt.exponent_max
    mantissa = bits & ((1 << fmt.mantissa_bits) - 1)

    if biased == fmt.exponent_max:
        if mantissa == 0:
            return Operand(INFINITE, sign)
        quiet = mantissa >> (fmt.mantissa_bits - 1)
        return Operand(QNAN if quiet else SNAN, sign)

    # Subnormal inputs are read as zero of the same sign and raise no flag.
    if biased == 0:
        return Operand(ZERO, sign)

    significand = (1 << fmt.mantissa_bits) | mantissa
    exponent = biased - fmt.bias - fmt.mantissa_bits
    return Operand(FINITE, sign, significand, exponent)


# ----------------------------------------------------------------------------
# Rounding
# ----------------------------------------------------------------------------

def round_pack(fmt, rm, sign, significand, exponent):
    """Round the nonzero exact value (-1)^sign * significand * 2^exponent."""
    length = significand.bit_length()
    shift = length - fmt.precision
    top = exponent + length - 1

    if shift <= 0:
        kept = significand << -shift
        remainder = 0
        half = 1
    else:
        kept = significand >> shift
        remainder = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)

    if rm == RNE:
        increment = remainder > half or (remainder == half and (kept & 1) == 1)
    elif rm == RTZ:
        increment = False
    elif rm == RDN:
        increment = remainder != 0 and sign == 1
    elif rm == RUP:
        increment = remainder != 0 and sign == 0
    else:
        increment = remainder >= half

    if increment:
        kept += 1
        if kept == 1 << fmt.precision:
            kept >>= 1
            top += 1

    inexact = remainder != 0

    # Tininess is judged after rounding with an unbounded exponent.
    if top < fmt.emin:
        return fmt.zero(sign), UF | NX

    if top > fmt.emax:
        if rm in (RNE, RMM):
            result = fmt.infinity(sign)
        elif rm == RTZ:
            result = fmt.largest(sign)
        elif rm == RDN:
            result = fmt.largest(0) if sign == 0 else fmt.infinity(1)
        else:
            result = fmt.infinity(0) if sign == 0 else fmt.largest(1)
        return result, OF | NX

    mantissa = kept - (1 << fmt.mantissa_bits)
    result = fmt.pack(sign, top + fmt.bias, mantissa)
    return result, NX if inexact else 0


# ----------------------------------------------------------------------------
# Fused multiply-add
# ----------------------------------------------------------------------------

ONE = Operand(FINITE, 0, 1, 0)


def fused(dest, rm, a, b, c):
    """Round a*b + c into dest. a, b and c are decoded operands."""
    nan_input = a.is_nan() or b.is_nan() or c.is_nan()
    signalling = a.kind == SNAN or b.kind == SNAN or c.kind == SNAN
    product_zero = a.kind == ZERO or b.kind == ZERO
    product_inf = a.kind == INFINITE or b.kind == INFINITE
    product_sign = a.sign ^ b.sign

    # Invalid and NaN results
    invalid = signalling or (product_zero and product_inf)
    if not nan_input and product_inf and not product_zero:
        if c.kind == INFINITE and c.sign != product_sign:
            invalid = True
    if invalid:
        return dest.canonical_nan, NV
    if nan_input:
        return dest.canonical_nan, 0

    # Infinite results
    if product_inf:
        return dest.infinity(product_sign), 0
    if c.kind == INFINITE:
        return dest.infinity(c.sign), 0

    # Zero terms
    if product_zero and c.kind == ZERO:
        if product_sign == c.sign:
            return dest.zero(c.sign), 0
        return dest.zero(1 if rm == RDN else 0), 0
    if product_zero:
        return round_pack(dest, rm, c.sign, c.significand, c.exponent)

    product_significand = a.significand * b.significand
    product_exponent = a.exponent + b.exponent
    if c.kind == ZERO:
        return round_pack(dest, rm, product_sign, product_significand, product_exponent)

    # Exact sum on a common exponent
    exponent = min(product_exponent, c.exponent)
    product_term = product_significand << (product_exponent - exponent)
    addend_term = c.significand << (c.exponent - exponent)
    total = (-product_term if product_sign else product_term) + (-addend_term if c.sign else addend_term)

    if total == 0:
        return dest.zero(1 if rm == RDN else 0), 0
    sign = 1 if total < 0 else 0
    return round_pack(dest, rm, sign, abs(total), exponent)


def fma(kind, fmt, rm, a, b, c):
    """Return (result bits, flags) of one element, flags = NV<<3 | OF<<2 | UF<<1 | NX."""
    if kind == FWMACC:
        source = FORMATS[BF16]
        dest = FORMATS[FP32]
        addend = decode(dest, c)
    else:
        source = FORMATS[fmt]
        dest = source
        addend = decode(dest, c)

    factor_a = decode(source, a)
    factor_b = decode(source, b)

    if kind == FMSUB:
        addend = Operand(addend.kind, addend.sign ^ 1, addend.significand, addend.exponent)
    elif kind == FMUL:
        # The addend is a zero of the product's sign rather than -0, so a zero
        # product keeps its sign under RDN too and FMUL is exactly a*b rounded.
        addend = Operand(ZERO, factor_a.sign ^ factor_b.sign)
    elif kind == FADD:
        factor_b = ONE

    return fused(dest, rm, factor_a, factor_b, addend)
