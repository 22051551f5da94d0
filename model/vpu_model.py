# ============================================================================
# vpu_model.py
# Operation-level reference model of the vector unit
# ============================================================================

from vpu_fp import BF16, FP32, fma

# ----------------------------------------------------------------------------
# Sizes and encodings
# ----------------------------------------------------------------------------

VLEN = 2048
REGISTER_COUNT = 32
LANE_COUNT = 4
WORDS_PER_SLICE = 8
BANK_COUNT = 4
BEAT_BITS = 256

FMADD     = 0
FMSUB     = 1
FMUL      = 2
FADD      = 3
FWMACC    = 4
LOAD      = 8
STORE     = 9
SLIDEUP   = 10
SLIDEDOWN = 11
MVTOS     = 12

FMA_OPCODES = (FMADD, FMSUB, FMUL, FADD, FWMACC)
LEGAL_OPCODES = FMA_OPCODES + (LOAD, STORE, SLIDEUP, SLIDEDOWN, MVTOS)

ERROR_FLAG = 0x10

FIELDS = (
    ("opcode",     0,  4),
    ("fmt",        4,  2),
    ("rm",         6,  3),
    ("scalar_sel", 9,  1),
    ("vd",         10, 5),
    ("vs1",        15, 5),
    ("vs2",        20, 5),
    ("vs3",        25, 5),
    ("vl",         30, 8),
    ("tag",        38, 8),
)


class ModelError(Exception):
    pass


class UnknownRead(ModelError):
    pass


class Operation:
    def __init__(self, op):
        for name, low, width in FIELDS:
            setattr(self, name, (op >> low) & ((1 << width) - 1))


def encode(opcode, fmt=0, rm=0, scalar_sel=0, vd=0, vs1=0, vs2=0, vs3=0, vl=0, tag=0):
    values = dict(opcode=opcode, fmt=fmt, rm=rm, scalar_sel=scalar_sel, vd=vd,
                  vs1=vs1, vs2=vs2, vs3=vs3, vl=vl, tag=tag)
    op = 0
    for name, low, width in FIELDS:
        value = values[name]
        if not 0 <= value < 1 << width:
            raise ValueError(f"{name} = {value} does not fit in {width} bits")
        op |= value << low
    return op


def element_width(fmt):
    return 32 if fmt == FP32 else 16


def vlmax(operation):
    if operation.opcode == FWMACC:
        return 128
    return VLEN // element_width(operation.fmt)


def beat_count(vl, width):
    return (vl * width + BEAT_BITS - 1) // BEAT_BITS


def is_illegal(operation):
    if operation.opcode not in LEGAL_OPCODES:
        return True
    if operation.fmt == 3:
        return True
    if operation.opcode in FMA_OPCODES and operation.rm > 4:
        return True
    if operation.opcode != MVTOS and operation.vl > vlmax(operation):
        return True

    if operation.opcode == FWMACC:
        if operation.fmt != BF16 or operation.vd % 2 or operation.vs3 % 2:
            return True
        pairs = {operation.vd, operation.vd + 1, operation.vs3, operation.vs3 + 1}
        # vs2 is checked even when the scalar replaces it.
        if operation.vs1 in pairs or operation.vs2 in pairs:
            return True

    if operation.opcode == SLIDEUP and operation.vd == operation.vs1:
        return True
    return False


# ----------------------------------------------------------------------------
# Lane layout and banks
# ----------------------------------------------------------------------------

def lane_element(lane, word, position, width):
    """Index of the element held at a position of a lane word."""
    per_word = 64 // width
    return LANE_COUNT * (word * per_word + position) + lane


def lane_word(image, lane, word, width):
    per_word = 64 // width
    mask = (1 << width) - 1
    value = 0
    for position in range(per_word):
        element = lane_element(lane, word, position, width)
        value |= ((image >> (width * element)) & mask) << (width * position)
    return value


def lane_slices(image, width):
    return [[lane_word(image, lane, word, width) for word in range(WORDS_PER_SLICE)]
            for lane in range(LANE_COUNT)]


def image_from_slices(slices, width):
    per_word = 64 // width
    mask = (1 << width) - 1
    image = 0
    for lane in range(LANE_COUNT):
        for word in range(WORDS_PER_SLICE):
            for position in range(per_word):
                element = lane_element(lane, word, position, width)
                value = (slices[lane][word] >> (width * position)) & mask
                image |= value << (width * element)
    return image


def bank(register, word):
    return (register + word) % BANK_COUNT


def bank_row(register, word):
    return 2 * register + word // 4


# ----------------------------------------------------------------------------
# Vector unit
# ----------------------------------------------------------------------------

class VectorUnit:
    """Registers as memory images, one completion per executed operation.

    load_source is called once per load beat and returns a 256-bit integer.
    """

    def __init__(self, load_source=None):
        self.registers = [0] * REGISTER_COUNT
        self.known = [0] * REGISTER_COUNT
        self.load_source = load_source
        self.load_beats = []
        self.store_beats = []
        self.completions = []

    # Element access

    def read(self, register, index, width):
        low = width * index
        mask = ((1 << width) - 1) << low
        if self.known[register] & mask != mask:
            raise UnknownRead(f"v{register} element {index} at width {width} was never written")
        return (self.registers[register] & mask) >> low

    def write(self, register, index, width, value):
        low = width * index
        mask = ((1 << width) - 1) << low
        self.registers[register] = (self.registers[register] & ~mask) | ((value << low) & mask)
        self.known[register] |= mask

    def is_known(self, register):
        return self.known[register] == (1 << VLEN) - 1

    # Dispatch

    def execute(self, op, scalar):
        operation = Operation(op)
        scalar &= (1 << 64) - 1

        if is_illegal(operation):
            self.complete(operation, ERROR_FLAG, 0)
            return

        if operation.opcode == FWMACC:
            flags = self.widening(operation, scalar)
        elif operation.opcode in FMA_OPCODES:
            flags = self.arithmetic(operation, scalar)
        elif operation.opcode == LOAD:
            flags = self.load(operation)
        elif operation.opcode == STORE:
            flags = self.store(operation)
        elif operation.opcode == SLIDEUP:
            flags = self.slide_up(operation, scalar)
        elif operation.opcode == SLIDEDOWN:
            flags = self.slide_down(operation, scalar)
        else:
            width = element_width(operation.fmt)
            self.complete(operation, 0, self.read(operation.vs1, 0, width))
            return
        self.complete(operation, flags, 0)

    def complete(self, operation, flags, data):
        self.completions.append((operation.tag, flags, data))

    # Arithmetic

    def arithmetic(self, operation, scalar):
        width = element_width(operation.fmt)
        scalar_value = scalar & ((1 << width) - 1)
        results = []
        flags = 0
        for index in range(operation.vl):
            a = self.read(operation.vs1, index, width)
            b = 0
            c = 0
            if operation.opcode == FADD:
                c = scalar_value if operation.scalar_sel else self.read(operation.vs2, index, width)
            else:
                b = scalar_value if operation.scalar_sel else self.read(operation.vs2, index, width)
                if operation.opcode != FMUL:
                    c = self.read(operation.vs3, index, width)
            result, element_flags = fma(operation.opcode, operation.fmt, operation.rm, a, b, c)
            results.append(result)
            flags |= element_flags

        for index, result in enumerate(results):
            self.write(operation.vd, index, width, result)
        return flags

    def widening(self, operation, scalar):
        scalar_value = scalar & 0xFFFF
        results = []
        flags = 0
        for index in range(operation.vl):
            a = self.read(operation.vs1, index, 16)
            b = scalar_value if operation.scalar_sel else self.read(operation.vs2, index, 16)
            c = self.read(operation.vs3 + index // 64, index % 64, 32)
            result, element_flags = fma(FWMACC, BF16, operation.rm, a, b, c)
            results.append(result)
            flags |= element_flags

        for index, result in enumerate(results):
            self.write(operation.vd + index // 64, index % 64, 32, result)
        return flags

    # Memory

    def load(self, operation):
        width = element_width(operation.fmt)
        stream = 0
        for beat in range(beat_count(operation.vl, width)):
            if self.load_source is None:
                raise ModelError("load without a beat source")
            try:
                value = self.load_source()
            except (IndexError, StopIteration) as error:
                raise ModelError("load stream exhausted") from error
            value &= (1 << BEAT_BITS) - 1
            self.load_beats.append(value)
            stream |= value << (BEAT_BITS * beat)

        mask = (1 << width) - 1
        for index in range(operation.vl):
            self.write(operation.vd, index, width, (stream >> (width * index)) & mask)
        return 0

    def store(self, operation):
        width = element_width(operation.fmt)
        stream = 0
        for index in range(operation.vl):
            stream |= self.read(operation.vs1, index, width) << (width * index)

        for beat in range(beat_count(operation.vl, width)):
            self.store_beats.append((stream >> (BEAT_BITS * beat)) & ((1 << BEAT_BITS) - 1))
        return 0

    # Slides

    def slide_offset(self, operation, scalar):
        return min(scalar, vlmax(operation))

    def slide_down(self, operation, scalar):
        width = element_width(operation.fmt)
        limit = vlmax(operation)
        offset = self.slide_offset(operation, scalar)
        values = []
        for index in range(operation.vl):
            source = index + offset
            values.append(self.read(operation.vs1, source, width) if source < limit else 0)

        for index, value in enumerate(values):
            self.write(operation.vd, index, width, value)
        return 0

    def slide_up(self, operation, scalar):
        width = element_width(operation.fmt)
        offset = self.slide_offset(operation, scalar)
        for index in range(offset, operation.vl):
            self.write(operation.vd, index, width, self.read(operation.vs1, index - offset, width))
        return 0
