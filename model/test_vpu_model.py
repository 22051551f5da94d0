#!/usr/bin/env python3
# ============================================================================
# test_vpu_model.py
# Directed tests of the operation-level model
# ============================================================================

import random
import sys
from collections import deque

from vpu_fp import BF16, FP16, FP32, RDN, RNE, fma
from vpu_model import (ERROR_FLAG, FADD, FMADD, FMUL, FWMACC, LOAD, MVTOS,
                       SLIDEDOWN, SLIDEUP, STORE, ModelError, UnknownRead,
                       VectorUnit, bank, bank_row, encode, image_from_slices,
                       lane_slices, lane_word)

failures = 0
generator = random.Random(7)


def expect(label, condition):
    global failures
    if not condition:
        failures += 1
        print(f"FAIL {label}")


def element(image, index, width):
    return (image >> (width * index)) & ((1 << width) - 1)


def new_unit():
    beats = deque()
    return VectorUnit(beats.popleft), beats


def fill(unit, beats, register, image):
    beats.extend((image >> (256 * beat)) & ((1 << 256) - 1) for beat in range(8))
    unit.execute(encode(LOAD, FP32, vd=register, vl=64), 0)


ONE32 = 0x3F800000
ONEBF = 0x3F80

# ----------------------------------------------------------------------------
# Lane layout
# ----------------------------------------------------------------------------

image = generator.getrandbits(2048)
for width in (32, 16):
    slices = lane_slices(image, width)
    expect(f"layout round trip W={width}", image_from_slices(slices, width) == image)

    for word in range(8):
        beat_bytes = sorted(((image >> (256 * word)) >> (8 * byte)) & 0xFF for byte in range(32))
        lane_bytes = sorted((slices[lane][word] >> (8 * byte)) & 0xFF for lane in range(4) for byte in range(8))
        expect(f"beat {word} holds its bytes W={width}", beat_bytes == lane_bytes)

for lane in range(4):
    for word in range(8):
        value = lane_word(image, lane, word, 32)
        expect(f"W=32 lane {lane} word {word}",
               value == element(image, 8 * word + lane, 32) | element(image, 8 * word + 4 + lane, 32) << 32)
        value = lane_word(image, lane, word, 16)
        expected = 0
        for position in range(4):
            expected |= element(image, 16 * word + 4 * position + lane, 16) << (16 * position)
        expect(f"W=16 lane {lane} word {word}", value == expected)

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

for register in range(32):
    words = [bank(register, word) for word in range(8)]
    expect(f"v{register} spreads over banks", all(words[k] != words[k + 1] for k in range(7)))
    expect(f"v{register} rows", [bank_row(register, word) for word in range(8)] == [2 * register] * 4 + [2 * register + 1] * 4)
    expect(f"v{register} word 0 bank", bank(register, 0) != bank((register + 1) % 32, 0))
rows = {(bank(register, word), bank_row(register, word)) for register in range(32) for word in range(8)}
expect("bank rows are distinct", len(rows) == 256)

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------

unit, beats = new_unit()
old = generator.getrandbits(2048)
fill(unit, beats, 3, old)
stream = [generator.getrandbits(256) for beat in range(3)]
beats.extend(stream)
unit.execute(encode(LOAD, FP32, vd=3, vl=10, tag=5), 0)
joined = stream[0] | stream[1] << 256
expect("W=32 load uses two beats", len(beats) == 1 and unit.load_beats[-2:] == stream[:2])
expect("W=32 load elements", all(element(unit.registers[3], i, 32) == element(joined, i, 32) for i in range(10)))
expect("W=32 load tail kept", unit.registers[3] >> 320 == old >> 320)
expect("load completion", unit.completions[-1] == (5, 0, 0))

beats.clear()
fill(unit, beats, 3, old)
beats.extend(stream)
unit.execute(encode(LOAD, BF16, vd=3, vl=17), 0)
expect("W=16 load uses two beats", len(beats) == 1)
expect("W=16 load elements", unit.registers[3] & ((1 << 272) - 1) == joined & ((1 << 272) - 1))
expect("W=16 load tail kept", unit.registers[3] >> 272 == old >> 272)

count = len(unit.load_beats)
unit.execute(encode(LOAD, FP16, vd=3, vl=0), 0)
expect("vl 0 load takes no beat", len(unit.load_beats) == count and len(beats) == 1)

# ----------------------------------------------------------------------------
# Stores
# ----------------------------------------------------------------------------

unit, beats = new_unit()
image = generator.getrandbits(2048)
fill(unit, beats, 9, image)
unit.execute(encode(STORE, FP16, vs1=9, vl=17, tag=1), 0)
expect("W=16 store beats", unit.store_beats == [image & ((1 << 256) - 1), (image >> 256) & 0xFFFF])
unit.store_beats.clear()
unit.execute(encode(STORE, FP32, vs1=9, vl=9), 0)
expect("W=32 store beats", unit.store_beats == [image & ((1 << 256) - 1), (image >> 256) & 0xFFFFFFFF])
unit.store_beats.clear()
unit.execute(encode(STORE, FP32, vs1=9, vl=64), 0)
expect("full store", sum(beat << (256 * k) for k, beat in enumerate(unit.store_beats)) == image)
unit.store_beats.clear()
unit.execute(encode(STORE, FP32, vs1=9, vl=0, tag=8), 0)
expect("vl 0 store", unit.store_beats == [] and unit.completions[-1] == (8, 0, 0))

# ----------------------------------------------------------------------------
# Slides
# ----------------------------------------------------------------------------

unit, beats = new_unit()
source = generator.getrandbits(2048)
target = generator.getrandbits(2048)
fill(unit, beats, 4, source)
fill(unit, beats, 5, target)

unit.execute(encode(SLIDEDOWN, FP32, vd=5, vs1=4, vl=64), 3)
expect("slide down W=32", all(element(unit.registers[5], i, 32) == (element(source, i + 3, 32) if i + 3 < 64 else 0) for i in range(64)))

fill(unit, beats, 5, target)
unit.execute(encode(SLIDEDOWN, BF16, vd=5, vs1=4, vl=100), 1 << 63)
expect("slide down past VLMAX", unit.registers[5] >> 1600 == target >> 1600 and unit.registers[5] & ((1 << 1600) - 1) == 0)

fill(unit, beats, 5, target)
unit.execute(encode(SLIDEUP, FP16, vd=5, vs1=4, vl=120), 7)
expected = all(element(unit.registers[5], i, 16) == (element(source, i - 7, 16) if 7 <= i < 120 else element(target, i, 16)) for i in range(128))
expect("slide up W=16", expected)

fill(unit, beats, 5, target)
unit.execute(encode(SLIDEUP, FP32, vd=5, vs1=4, vl=64), 64)
expect("slide up by VLMAX", unit.registers[5] == target)

unit.execute(encode(SLIDEDOWN, FP32, vd=4, vs1=4, vl=64), 1)
expect("slide down in place", all(element(unit.registers[4], i, 32) == (element(source, i + 1, 32) if i < 63 else 0) for i in range(64)))

# ----------------------------------------------------------------------------
# Move to scalar
# ----------------------------------------------------------------------------

unit.execute(encode(MVTOS, FP32, vs1=5, vl=200, tag=3), 0)
expect("mvtos W=32", unit.completions[-1] == (3, 0, target & 0xFFFFFFFF))
unit.execute(encode(MVTOS, BF16, vs1=5, tag=4), 0)
expect("mvtos W=16", unit.completions[-1] == (4, 0, target & 0xFFFF))

# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

unit, beats = new_unit()
values = [generator.getrandbits(2048) for register in range(4)]
for register, value in enumerate(values):
    fill(unit, beats, register, value)
unit.execute(encode(FMADD, FP16, RDN, vd=3, vs1=0, vs2=1, vs3=2, vl=77), 0)
flags = 0
for i in range(128):
    if i < 77:
        result, element_flags = fma(FMADD, FP16, RDN, element(values[0], i, 16), element(values[1], i, 16), element(values[2], i, 16))
        flags |= element_flags
    else:
        result = element(values[3], i, 16)
    expect(f"fmadd element {i}", element(unit.registers[3], i, 16) == result)
expect("fmadd flags", unit.completions[-1][1] == flags)

unit.execute(encode(FADD, FP32, vd=3, vs1=0, vs2=1, scalar_sel=1, vl=64), 0xDEADBEEF_3F800000)
expect("fadd scalar", all(element(unit.registers[3], i, 32) == fma(FADD, FP32, RNE, element(values[0], i, 32), 0, ONE32)[0] for i in range(64)))

fill(unit, beats, 0, sum(ONEBF << (16 * i) for i in range(128)))
fill(unit, beats, 2, sum(ONE32 << (32 * i) for i in range(64)))
fill(unit, beats, 3, sum((ONE32 + i) << (32 * i) for i in range(64)))
fill(unit, beats, 4, sum(0x4000 << (16 * i) for i in range(128)))
unit.execute(encode(FWMACC, BF16, vd=2, vs1=0, vs2=4, vs3=2, vl=100), 0)
low = all(element(unit.registers[2], i, 32) == 0x40400000 for i in range(64))
high = all(element(unit.registers[3], i, 32) == (fma(FWMACC, BF16, RNE, ONEBF, 0x4000, ONE32 + i)[0] if i < 36 else ONE32 + i) for i in range(64))
expect("fwmacc pair", low and high)

unit.execute(encode(FMUL, FP32, vd=6, vs1=0, vs2=0, vl=0, tag=9), 0)
expect("vl 0 fmul", unit.completions[-1] == (9, 0, 0) and unit.known[6] == 0)

# ----------------------------------------------------------------------------
# Illegal operations
# ----------------------------------------------------------------------------

illegal = [
    encode(5, FP32, vl=1),
    encode(15, FP32, vl=1),
    encode(LOAD, 3, vd=1, vl=1),
    encode(MVTOS, 3, vs1=0),
    encode(FMADD, FP32, 5, vd=1, vs1=0, vs2=0, vs3=0, vl=1),
    encode(FMUL, FP32, vd=1, vs1=0, vs2=0, vl=65),
    encode(STORE, FP16, vs1=0, vl=129),
    encode(FWMACC, FP16, vd=2, vs1=0, vs2=4, vs3=2, vl=1),
    encode(FWMACC, BF16, vd=3, vs1=0, vs2=4, vs3=2, vl=1),
    encode(FWMACC, BF16, vd=2, vs1=0, vs2=4, vs3=5, vl=1),
    encode(FWMACC, BF16, vd=2, vs1=3, vs2=4, vs3=2, vl=1),
    encode(FWMACC, BF16, vd=2, vs1=0, vs2=7, vs3=6, vl=1),
    encode(FWMACC, BF16, vd=2, vs1=0, vs2=2, vs3=2, scalar_sel=1, vl=1),
    encode(SLIDEUP, FP32, vd=4, vs1=4, vl=1),
]
snapshot = list(unit.registers)
beats.clear()
beats.append(0)
for number, op in enumerate(illegal):
    unit.execute(op | (number << 38), 0)
    expect(f"illegal {number}", unit.completions[-1] == (number, ERROR_FLAG, 0))
expect("illegal changes nothing", unit.registers == snapshot and len(beats) == 1)

unit.execute(encode(MVTOS, FP32, vs1=0, vl=255), 0)
expect("mvtos ignores vl", unit.completions[-1][1] == 0)
unit.execute(encode(FWMACC, BF16, vd=2, vs1=0, vs2=4, vs3=2, vl=128), 0)
expect("fwmacc VLMAX 128", unit.completions[-1][1] != ERROR_FLAG)

# ----------------------------------------------------------------------------
# Unknown registers
# ----------------------------------------------------------------------------

unit, beats = new_unit()
for op in (encode(STORE, FP32, vs1=1, vl=1), encode(MVTOS, FP16, vs1=1),
           encode(FADD, FP32, vd=0, vs1=1, vs2=1, vl=1)):
    try:
        unit.execute(op, 0)
        expect("unknown read raises", False)
    except UnknownRead:
        pass

beats.append(generator.getrandbits(256))
unit.execute(encode(LOAD, FP32, vd=1, vl=8), 0)
unit.execute(encode(STORE, FP32, vs1=1, vl=8), 0)
unit.execute(encode(SLIDEDOWN, FP32, vd=2, vs1=1, vl=8), 64)
try:
    unit.execute(encode(STORE, FP32, vs1=1, vl=9), 0)
    expect("partial register read raises", False)
except UnknownRead:
    pass
try:
    unit.execute(encode(LOAD, FP32, vd=1, vl=8), 0)
    expect("empty load stream raises", False)
except ModelError:
    pass

if failures:
    print(f"test_vpu_model: {failures} failures")
    sys.exit(1)
print("test_vpu_model: pass")
