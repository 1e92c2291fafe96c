#!/usr/bin/env python3
# Reference model checks

import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mti_model import (
    NEG_ONE,
    NEG_ZERO,
    ONE,
    POS_INF,
    QNAN,
    SIGN,
    Ray,
    add,
    dot2,
    fma,
    intersect,
    mul,
    operand_beats,
    pack_operand,
    pack_ray,
    pack_request,
    pack_result,
    pack_tile_result,
    pack_triangle,
    sub,
    trace,
    triangle_word,
    unpack_operand,
    unpack_ray,
    unpack_request,
    unpack_result,
    unpack_tile_result,
    unpack_triangle,
)

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

CASES = []


class CheckError(Exception):
    pass


def case(function):
    CASES.append(function)
    return function


def expect(label, got, expected):
    if got != expected:
        if isinstance(expected, int) and expected > 1:
            raise CheckError(f"{label}: got {got:08X}, expected {expected:08X}")
        raise CheckError(f"{label}: got {got}, expected {expected}")


# Floating-point operations

@case
def signed_zeros():
    # A zero product keeps the sign of a XOR b, and multiply adds -0 so that it survives
    expect("+0 * -3", mul(0x00000000, 0xC0400000), 0x80000000)
    expect("-2 * -0", mul(0xC0000000, 0x80000000), 0x00000000)

    # Only the sum of two negative zeros is -0
    expect("-0 + -0", add(0x80000000, 0x80000000), 0x80000000)
    expect("-0 + +0", add(0x80000000, 0x00000000), 0x00000000)
    expect("-0 - +0", sub(0x80000000, 0x00000000), 0x80000000)

    # An exact cancellation of nonzero terms gives +0, also for negative operands
    expect("1.5 - 1.5", sub(0x3FC00000, 0x3FC00000), 0x00000000)
    expect("-1.5 - -1.5", sub(0xBFC00000, 0xBFC00000), 0x00000000)
    expect("dot2 1.5*1.5 - 1.5*1.5", dot2(0x3FC00000, 0x3FC00000, 0x3FC00000, 0x3FC00000), 0x00000000)

    # dot2 negates the second product before the sum, so -0 - +0 is -0
    expect("dot2 -0*1 - +0*1", dot2(0x80000000, ONE, 0x00000000, ONE), 0x80000000)
    expect("dot2 -0*1 - -0*1", dot2(0x80000000, ONE, 0x80000000, ONE), 0x00000000)


@case
def nan_results():
    # Every NaN input, signalling or quiet, of either sign, gives 0x7FC00000
    expect("sNaN * 1 + 1", fma(0x7F800001, ONE, ONE), QNAN)
    expect("1 * 1 + -qNaN payload", fma(ONE, ONE, 0xFFC12345), QNAN)
    expect("NaN * 0 + 0", fma(0xFFFFFFFF, 0x00000000, 0x00000000), QNAN)
    expect("dot2 NaN in d", dot2(ONE, ONE, ONE, 0x7FA00000), QNAN)

    # A sign-inverted NaN still reads as NaN
    expect("subtract NaN", sub(ONE, 0x7FC00000), QNAN)


@case
def infinities():
    # inf * 0 is invalid, also when the zero is a flushed subnormal
    expect("inf * 0 + 1", fma(0x7F800000, 0x00000000, ONE), QNAN)
    expect("-0 * inf + 1", fma(0x80000000, 0x7F800000, ONE), QNAN)
    expect("inf * subnormal", fma(0x7F800000, 0x00000001, 0x00000000), QNAN)
    expect("dot2 1*1 - inf*0", dot2(ONE, ONE, 0xFF800000, 0x80000000), QNAN)

    # Opposite infinities are invalid
    expect("inf - inf", sub(0x7F800000, 0x7F800000), QNAN)
    expect("dot2 inf*1 - inf*1", dot2(0x7F800000, ONE, 0x7F800000, ONE), QNAN)

    # An infinite term wins over any finite one
    expect("-inf + max", add(0xFF800000, 0x7F7FFFFF), 0xFF800000)
    expect("max * 2 + -inf", fma(0x7F7FFFFF, 0x40000000, 0xFF800000), 0xFF800000)
    expect("dot2 1*1 - (-inf)*1", dot2(ONE, ONE, 0xFF800000, ONE), 0x7F800000)
    expect("inf + inf", add(0x7F800000, 0x7F800000), 0x7F800000)


@case
def overflow():
    # 2^127 * 2 = 2^128 is out of range
    expect("2^127 * 2", mul(0x7F000000, 0x40000000), 0x7F800000)
    expect("-2^127 * 2", mul(0xFF000000, 0x40000000), 0xFF800000)

    # max + 2^103 is the tie between max and 2^128, and max has an odd significand
    expect("max + half ulp", add(0x7F7FFFFF, 0x73000000), 0x7F800000)
    expect("max + just under half ulp", add(0x7F7FFFFF, 0x72FFFFFF), 0x7F7FFFFF)

    # The exact intermediate has no range limit, so max * 2 - max is max
    expect("max * 2 - max", fma(0x7F7FFFFF, 0x40000000, 0xFF7FFFFF), 0x7F7FFFFF)
    expect("dot2 max * 2 - max * 1", dot2(0x7F7FFFFF, 0x40000000, 0x7F7FFFFF, ONE), 0x7F7FFFFF)

    # max*1 - (-max)*1 overflows inside dot2
    expect("dot2 max + max", dot2(0x7F7FFFFF, ONE, 0xFF7FFFFF, ONE), 0x7F800000)


@case
def flushed_subnormals():
    # 2^-127 * 2^23 would be 2^-104 (0x0B800000) if the subnormal input were kept
    expect("subnormal * 2^23", mul(0x00400000, 0x4B000000), 0x00000000)
    expect("-subnormal * 1", mul(0x80000001, ONE), 0x80000000)
    expect("1 + subnormal", add(ONE, 0x007FFFFF), ONE)

    # (2^24-1) * 2^-150 has 24 bits and rounds to itself, below 2^-126
    expect("flush positive", mul(0x00FFFFFF, 0x3F000000), 0x00000000)
    expect("flush negative", mul(0x8D800000, 0x30800000), 0x80000000)
    expect("2^-126 - 2^-125", sub(0x00800000, 0x01000000), 0x80800000)
    expect("2^-125 * 0.5 - 2^-126", fma(0x01000000, 0x3F000000, 0x80800000), 0x00000000)

    # (2^25-1) * 2^-151 = 18631*2^-60 * 1801*2^-91 is a tie that rounds up to 2^-126
    expect("round up to 2^-126", mul(0x28918E00, 0x17612000), 0x00800000)


@case
def ties_to_even():
    # 1 + 2^-24 is a tie with an even significand, so it rounds down
    expect("1 + 2^-24", add(ONE, 0x33800000), 0x3F800000)

    # (1 + 2^-23) + 2^-24 is a tie with an odd significand, so it rounds up
    expect("(1 + 2^-23) + 2^-24", add(0x3F800001, 0x33800000), 0x3F800002)
    expect("-(1 + 2^-23) - 2^-24", sub(0xBF800001, 0x33800000), 0xBF800002)

    # 0x4B000001 + 0.5 = 8388609.5 rounds up, 8388610.5 rounds down
    expect("8388609 + 0.5", add(0x4B000001, 0x3F000000), 0x4B000002)
    expect("8388610 + 0.5", add(0x4B000002, 0x3F000000), 0x4B000002)


@case
def fma_single_rounding():
    # (1 + 2^-12)^2 - 1 = 2^-11 + 2^-24 exactly. Rounding the product first
    # loses the 2^-24 term (tie to even) and gives 2^-11 = 0x3A000000.
    expect("(1+2^-12)^2 - 1", fma(0x3F800800, 0x3F800800, NEG_ONE), 0x3A000400)
    expect("via dot2 with d = -1", dot2(0x3F800800, 0x3F800800, NEG_ONE, NEG_ONE), 0x3A000400)


@case
def dot2_exact():
    # (1+2^-12)^2 - (1+2^-11+2^-13) = 2^-24 - 2^-13. Two roundings give -2^-13
    # (0xB9000000), because (1+2^-12)^2 alone rounds to 1+2^-11.
    expect("(1+2^-12)^2 - (1+2^-11+2^-13)", dot2(0x3F800800, 0x3F800800, 0x3F801400, ONE), 0xB8FFE000)

    # 4097 * 4097 - 4096 * 4098 = 1, where both products have 25 bits
    expect("4097^2 - 4096*4098", dot2(0x45800800, 0x45800800, 0x45800000, 0x45801000), 0x3F800000)


@case
def tile_forms():
    # The tile's add, subtract and multiply forms against plain arithmetic
    expect("3 + 5", add(0x40400000, 0x40A00000), 0x41000000)
    expect("3 - 5", sub(0x40400000, 0x40A00000), 0xC0000000)
    expect("3 * -5", mul(0x40400000, 0xC0A00000), 0xC1700000)
    expect("dot2 as fma 3*5 + 1", dot2(0x40400000, 0x40A00000, ONE, NEG_ONE), 0x41800000)


# Test function

def ray_along_z(time=0x00000000, axes=(0, 1, 2)):
    return Ray((0, 0, 0), (0, 0, ONE), time, axes)


def static_triangle(vertices):
    words = [from_small(value) for vertex in vertices for value in vertex]
    return words + words


def from_small(value):
    # Exact binary32 pattern of a small integer or half-integer
    if value == 0:
        return 0
    sign = SIGN if value < 0 else 0
    magnitude = Fraction(abs(value))
    exponent = 0
    while magnitude >= 2:
        magnitude /= 2
        exponent += 1
    while magnitude < 1:
        magnitude *= 2
        exponent -= 1
    fraction = (magnitude - 1) * (1 << 23)
    assert fraction.denominator == 1
    return sign | ((exponent + 127) << 23) | int(fraction)


# Triangle at z = 5 in front of the ray. U = V = -1, W = -2, det = -4,
# T = -20, so T' = 20 and T'/|det| = 5.
FRONT = [(-1, -1, 5), (1, -1, 5), (0, 1, 5)]
FRONT_RESULT_U = 0xBF800000
FRONT_RESULT_V = 0xBF800000
FRONT_RESULT_T = 0xC1A00000
FRONT_RESULT_DET = 0xC0800000


@case
def degenerate_triangle():
    # Collinear vertices give U = V = W = +0 and det = +0, so the edge signs
    # agree but det = 0 makes it a miss
    result = intersect(static_triangle([(-1, -1, 5), (1, 1, 5), (0, 0, 5)]), ray_along_z(), 0x41200000)
    expect("det", result.det, 0x00000000)
    expect("U", result.u, 0x00000000)
    expect("V", result.v, 0x00000000)
    expect("T", result.t, 0x00000000)
    expect("hit", result.hit, 0)


@case
def shared_edge():
    # Ray (0.5, 0.25, 1) from the origin, so Sx = 0.5, Sy = 0.25, Sz = 1. The
    # edge from (3, 2, 4) to (1, -1, 8) shears to (1, 1) and (-3, -3), which is
    # a line through the ray, so its edge function is 1*(-3) - 1*(-3) = 0.
    ray = Ray((0, 0, 0), (0x3F000000, 0x3E800000, ONE), 0x00000000, (0, 1, 2))
    first = static_triangle([(3, 2, 4), (1, -1, 8), (4, 0, 4)])
    second = static_triangle([(1, -1, 8), (3, 2, 4), (0, 2, 4)])
    tmax = 0x41200000

    # First triangle: U = -9, V = -3, W = +0, det = -12, T = -60
    one = trace(first, ray, tmax)
    expect("first U", one.u, 0xC1100000)
    expect("first V", one.v, 0xC0400000)
    expect("first W", one.w, 0x00000000)
    expect("first det", one.det, 0xC1400000)
    expect("first T", one.t, 0xC2700000)

    # Second triangle walks the edge the other way: U = -3, V = -9, W = +0, T = -60
    two = trace(second, ray, tmax)
    expect("second U", two.u, 0xC0400000)
    expect("second V", two.v, 0xC1100000)
    expect("second W", two.w, 0x00000000)
    expect("second T", two.t, 0xC2700000)

    # Both hit at T'/|det| = 5
    expect("first hit", one.hit, 1)
    expect("second hit", two.hit, 1)


@case
def shared_edge_random():
    # Two triangles on one edge, walked in opposite directions, give that
    # edge's function exactly negated, or zero in both, for random geometry.
    rng = random.Random(7)
    for _ in range(500):
        edge = [[random_word(rng) for _ in range(3)] for _ in range(2)]
        apex = [[random_word(rng) for _ in range(3)] for _ in range(2)]
        ray = Ray(
            tuple(random_word(rng) for _ in range(3)),
            (random_word(rng, 0), random_word(rng, 0), random_word(rng, 0)),
            rng.choice([0, ONE, 0x3F000000]),
            (0, 1, 2),
        )
        first = edge[0] + edge[1] + apex[0]
        second = edge[1] + edge[0] + apex[1]
        one = trace(first + first, ray, POS_INF)
        two = trace(second + second, ray, POS_INF)
        if one.w & 0x7FFFFFFF == 0:
            expect("zero edge", two.w & 0x7FFFFFFF, 0)
        else:
            expect("negated edge", two.w, one.w ^ SIGN)


def random_word(rng, exponent_span=8):
    exponent = rng.randint(-exponent_span, exponent_span)
    return (rng.getrandbits(1) << 31) | ((exponent + 127) << 23) | rng.getrandbits(23)


@case
def tmax_bounds():
    triangle = static_triangle(FRONT)
    result = intersect(triangle, ray_along_z(), 0x41200000)
    expect("U", result.u, FRONT_RESULT_U)
    expect("V", result.v, FRONT_RESULT_V)
    expect("T", result.t, FRONT_RESULT_T)
    expect("det", result.det, FRONT_RESULT_DET)

    # T'/|det| = 5 hits at tmax 10 and misses at tmax 2
    expect("tmax 10", result.hit, 1)
    expect("tmax 2", intersect(triangle, ray_along_z(), 0x40000000).hit, 0)

    # tmax = 5 gives bound = 20 = T', and the next value below gives 19.999998
    expect("tmax 5", intersect(triangle, ray_along_z(), 0x40A00000).hit, 1)
    expect("tmax 5 - ulp", intersect(triangle, ray_along_z(), 0x409FFFFF).hit, 0)
    expect("tmax 5 + ulp", intersect(triangle, ray_along_z(), 0x40A00001).hit, 1)


@case
def tmax_specials():
    triangle = static_triangle(FRONT)

    # bound = tmax * 4 is +0, -0, -4 or +inf
    expect("tmax +0", intersect(triangle, ray_along_z(), 0x00000000).hit, 0)
    expect("tmax -0", intersect(triangle, ray_along_z(), 0x80000000).hit, 0)
    expect("tmax -1", intersect(triangle, ray_along_z(), 0xBF800000).hit, 0)
    expect("tmax +inf", intersect(triangle, ray_along_z(), 0x7F800000).hit, 1)
    expect("tmax NaN", intersect(triangle, ray_along_z(), 0x7FC00000).hit, 0)
    expect("tmax subnormal", intersect(triangle, ray_along_z(), 0x007FFFFF).hit, 0)
    expect("tmax huge", intersect(triangle, ray_along_z(), 0x7F7FFFFF).hit, 1)


@case
def time_clamp():
    # Keyframe 0 at z = 5, keyframe 1 at z = 9. T = -4z with det = -4.
    start = [from_small(value) for vertex in FRONT for value in vertex]
    end = [from_small(value) for vertex in FRONT for value in (vertex[0], vertex[1], 9)]
    triangle = start + end
    cases = [
        ("time 0", 0x00000000, 0xC1A00000),
        ("time -0.5", 0xBF000000, 0xC1A00000),
        ("time -0", 0x80000000, 0xC1A00000),
        ("time -inf", 0xFF800000, 0xC1A00000),
        ("time NaN", 0x7FC00000, 0xC1A00000),
        ("time subnormal", 0x00000001, 0xC1A00000),
        ("time 0.5", 0x3F000000, 0xC1E00000),
        ("time 1", 0x3F800000, 0xC2100000),
        ("time 2", 0x40000000, 0xC2100000),
        ("time +inf", 0x7F800000, 0xC2100000),
    ]
    for label, time, expected in cases:
        result = intersect(triangle, ray_along_z(time), 0x7F800000)
        expect(label, result.t, expected)
        expect(label + " det", result.det, 0xC0800000)
        expect(label + " hit", result.hit, 1)


@case
def axis_code_three():
    # kz = 3 selects z exactly as kz = 2
    triangle = static_triangle(FRONT)
    expect("kz 3", intersect(triangle, ray_along_z(axes=(0, 1, 3)), 0x41200000), intersect(triangle, ray_along_z(), 0x41200000))

    # ky = 3 with kz = 0 on a ray along x reads z as the sheared y
    rotated = static_triangle([(5, -1, -1), (5, 1, -1), (5, 0, 1)])
    ray = Ray((0, 0, 0), (0, 0, ONE), 0, (1, 3, 0))
    result = intersect(rotated, ray, 0x41200000)
    expect("ray along x, U", result.u, 0xBF800000)
    expect("ray along x, det", result.det, 0xC0800000)
    expect("ray along x, T", result.t, 0xC1A00000)
    expect("ray along x, hit", result.hit, 1)


@case
def field_layouts():
    # 0x40A00000 | 5 << 32 | 200 << 38 | 0x1234 << 46
    expect("request", pack_request(0x40A00000, 5, 200, 0x1234), 0x048D320540A00000)
    expect("request fields", unpack_request(0x048D320540A00000), (0x40A00000, 5, 200, 0x1234))

    # Word 9k + 3j + c, so keyframe 1, vertex 2, z is word 17 at bits 575:544
    entry = pack_triangle(list(range(18)))
    expect("word index", triangle_word(1, 2, 2), 17)
    expect("triangle word 17", entry >> 544, 17)
    expect("triangle word 10", (entry >> 320) & 0xFFFFFFFF, 10)

    # Axis codes at 229:224 with kx lowest, slot at 235:230
    ray = Ray((1, 2, 3), (4, 5, 6), 7, (1, 2, 3), 42)
    record = pack_ray(ray)
    expect("ray axes", (record >> 224) & 0x3F, 0b111001)
    expect("ray slot", record >> 230, 42)
    expect("ray time", (record >> 192) & 0xFFFFFFFF, 7)
    expect("ray shear x", (record >> 96) & 0xFFFFFFFF, 4)
    expect("ray round trip", unpack_ray(record), ray)

    # Result: hit at 158, tri_slot at 157:150, ray_slot at 149:144, tag at 143:128
    result = intersect(static_triangle(FRONT), ray_along_z(), 0x41200000)
    data = pack_result(result, 0xBEEF, 63, 255)
    expect("result hit", data >> 158, 1)
    expect("result tri_slot", (data >> 150) & 0xFF, 255)
    expect("result ray_slot", (data >> 144) & 0x3F, 63)
    expect("result tag", (data >> 128) & 0xFFFF, 0xBEEF)
    expect("result det", (data >> 96) & 0xFFFFFFFF, FRONT_RESULT_DET)
    expect("result round trip", unpack_result(data), (result, 0xBEEF, 63, 255))
    expect("tile result", pack_tile_result(result), (1 << 128) | (data & ((1 << 128) - 1)))
    expect("tile result round trip", unpack_tile_result(pack_tile_result(result)), result)

    # Operand: tmax at 837:806 is bits 417:386 of beat 1, two zero bits on top
    operand = pack_operand(entry_words(), ray, 0xFFFFFFFF)
    beat0, beat1 = operand_beats(operand)
    expect("beat 1 tmax", beat1 >> 386, 0xFFFFFFFF)
    expect("operand axes", (operand >> 800) & 0x3F, 0b111001)
    expect("operand origin x", (operand >> 576) & 0xFFFFFFFF, 1)
    expect("beat 0", beat0, operand & ((1 << 420) - 1))
    expect("operand round trip", unpack_operand(operand), (entry_words(), ray._replace(slot=0), 0xFFFFFFFF))


def entry_words():
    return [0x01010101 * index for index in range(18)]


# Independent check of the rounding against exact rationals

def exact_value(bits):
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    value = Fraction((bits & 0x7FFFFF) | 0x800000) * Fraction(2) ** (exponent - 150)
    return -value if bits & SIGN else value


def rational_round(value):
    # Nearest binary32 by search over the exponent, ties to even
    sign = SIGN if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** exponent:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    significand = scaled.numerator // scaled.denominator
    remainder = scaled - significand
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand % 2):
        significand += 1
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    if exponent < -126:
        return sign
    if exponent > 127:
        return sign | POS_INF
    return sign | ((exponent + 127) << 23) | (significand - (1 << 23))


@case
def rational_cross_check():
    rng = random.Random(11)
    for _ in range(3000):
        span = rng.choice([4, 30, 126])
        a, b, c, d = (random_word(rng, span) for _ in range(4))
        if rng.random() < 0.3:
            c = fma(a, b, NEG_ZERO) ^ SIGN ^ rng.getrandbits(2)
        if any((word >> 23) & 0xFF == 0xFF for word in (a, b, c, d)):
            continue
        exact = exact_value(a) * exact_value(b) + exact_value(c)
        if exact != 0:
            expect(f"fma {a:08X} {b:08X} {c:08X}", fma(a, b, c), rational_round(exact))
        exact = exact_value(a) * exact_value(b) - exact_value(c) * exact_value(d)
        if exact != 0:
            expect(f"dot2 {a:08X} {b:08X} {c:08X} {d:08X}", dot2(a, b, c, d), rational_round(exact))


# Committed vectors against the model

def read_hex(name):
    path = os.path.join(CASES_DIR, name)
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


@case
def operation_vectors():
    lines = read_hex("fp_fma.hex")
    expect("fp_fma.hex lines", len(lines), 20000)
    for line in lines:
        a, b, c, y = ((line >> shift) & 0xFFFFFFFF for shift in (96, 64, 32, 0))
        expect(f"fp_fma {a:08X} {b:08X} {c:08X}", fma(a, b, c), y)

    lines = read_hex("fp_dot2.hex")
    expect("fp_dot2.hex lines", len(lines), 20000)
    for line in lines:
        a, b, c, d, y = ((line >> shift) & 0xFFFFFFFF for shift in (128, 96, 64, 32, 0))
        expect(f"fp_dot2 {a:08X} {b:08X} {c:08X} {d:08X}", dot2(a, b, c, d), y)


def read_set(name):
    triangles = []
    for line in read_lines(f"{name}_tri.hex"):
        expect(f"{name}_tri.hex digits", len(line), 144)
        triangles.append(unpack_triangle(int(line, 16)))
    rays = []
    for line in read_lines(f"{name}_ray.hex"):
        expect(f"{name}_ray.hex digits", len(line), 64)
        rays.append(unpack_ray(int(line, 16)))
    tests = []
    for line in read_lines(f"{name}_test.hex"):
        expect(f"{name}_test.hex digits", len(line), 64)
        tests.append(int(line, 16))
    expect(f"{name} triangles", len(triangles), 256)
    expect(f"{name} rays", len(rays), 64)
    expect(f"{name} ray slots", [ray.slot for ray in rays], list(range(64)))
    return triangles, rays, tests


def read_lines(name):
    path = os.path.join(CASES_DIR, name)
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    expect(f"{name} header", lines[0].startswith("// Generated by model/gen_vectors.py"), True)
    return [line for line in lines[1:] if line]


def check_set(name, count, halves):
    triangles, rays, tests = read_set(name)
    expect(f"{name} tests", len(tests), count)
    for index, line in enumerate(tests):
        tmax, ray_slot, tri_slot, tag = unpack_request(line & ((1 << 64) - 1))
        expect(f"{name} test {index} valid", line >> 255, 1)
        expect(f"{name} test {index} tag", tag, 0)
        expect(f"{name} test {index} reserved", (line >> 193) & ((1 << 62) - 1), 0)
        if halves:
            half = 0 if index < count // 2 else 1
            expect(f"{name} test {index} triangle half", tri_slot // 128, half)
            expect(f"{name} test {index} ray half", ray_slot // 32, half)
        result = intersect(triangles[tri_slot], rays[ray_slot], tmax)
        expected = (line >> 192) & 1, *((line >> shift) & 0xFFFFFFFF for shift in (64, 96, 128, 160))
        expect(f"{name} test {index}", tuple(result), expected)


@case
def test_vectors():
    check_set("random", 3000, True)
    check_set("alt", 1000, True)
    check_set("corner", len(read_set("corner")[2]), False)


# Runner

def run(cases):
    passed = 0
    failed = 0
    for function in cases:
        try:
            function()
        except CheckError as error:
            failed += 1
            print(f"FAIL {function.__name__}: {error}")
        except Exception as error:
            failed += 1
            print(f"FAIL {function.__name__}: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def wrong_expected():
    # The single-rounding case against the two-roundings answer
    expect("(1+2^-12)^2 - 1", fma(0x3F800800, 0x3F800800, NEG_ONE), 0x3A000000)


def main():
    if "--self-test-bad" in sys.argv[1:]:
        print("self-test: one check runs against a wrong expected value and must be reported as FAIL")
        ok = run([wrong_expected])
        if ok:
            print("self-test: the wrong value was NOT caught, the checks are broken")
        else:
            print("self-test: the failure was reported, as intended")
        sys.exit(1)

    sys.exit(0 if run(CASES) else 1)


if __name__ == "__main__":
    main()
