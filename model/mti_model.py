# Fredericia-MTI reference model

import math
import struct
from typing import NamedTuple

SIGN = 0x80000000
MAGNITUDE = 0x7FFFFFFF
QNAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
ONE = 0x3F800000
NEG_ONE = 0xBF800000

_NAN = 0
_INF = 1
_ZERO = 2
_FINITE = 3


# Operand decoding

def _decode(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return _ZERO, sign, 0, 0
    if exponent == 0xFF:
        if fraction:
            return _NAN, sign, 0, 0
        return _INF, sign, 0, 0
    return _FINITE, sign, fraction | 0x800000, exponent - 150


def _product(a, b, negate):
    kind_a, sign_a, mant_a, exp_a = _decode(a)
    kind_b, sign_b, mant_b, exp_b = _decode(b)
    sign = sign_a ^ sign_b ^ negate
    if kind_a == _NAN or kind_b == _NAN:
        return _NAN, 0, 0, 0
    if kind_a == _INF or kind_b == _INF:
        if kind_a == _ZERO or kind_b == _ZERO:
            return _NAN, 0, 0, 0
        return _INF, sign, 0, 0
    if kind_a == _ZERO or kind_b == _ZERO:
        return _ZERO, sign, 0, 0
    return _FINITE, sign, mant_a * mant_b, exp_a + exp_b


# Rounding

def _round(sign, magnitude, exponent):
    # The value is magnitude * 2**exponent with magnitude > 0.
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
            if significand == 1 << 24:
                significand >>= 1
                shift += 1
        exponent += shift
    else:
        significand = magnitude << (24 - length)
        exponent -= 24 - length

    biased = exponent + 150
    if biased < 1:
        return sign << 31
    if biased > 254:
        return (sign << 31) | POS_INF
    return (sign << 31) | (biased << 23) | (significand & 0x7FFFFF)


# Exact sum of two terms

def _sum(first, second):
    kind_x, sign_x, mant_x, exp_x = first
    kind_y, sign_y, mant_y, exp_y = second
    if kind_x == _NAN or kind_y == _NAN:
        return QNAN

    if kind_x == _INF:
        if kind_y == _INF and sign_x != sign_y:
            return QNAN
        return (sign_x << 31) | POS_INF
    if kind_y == _INF:
        return (sign_y << 31) | POS_INF

    if kind_x == _ZERO:
        if kind_y == _ZERO:
            return (sign_x & sign_y) << 31
        return _round(sign_y, mant_y, exp_y)
    if kind_y == _ZERO:
        return _round(sign_x, mant_x, exp_x)

    exponent = min(exp_x, exp_y)
    value_x = mant_x << (exp_x - exponent)
    value_y = mant_y << (exp_y - exponent)
    if sign_x:
        value_x = -value_x
    if sign_y:
        value_y = -value_y
    total = value_x + value_y
    if total == 0:
        return POS_ZERO
    if total < 0:
        return _round(1, -total, exponent)
    return _round(0, total, exponent)


# Unit operations

def fma(a, b, c):
    return _sum(_product(a, b, 0), _decode(c))


def dot2(a, b, c, d):
    return _sum(_product(a, b, 0), _product(c, d, 1))


def add(a, b):
    return fma(a, ONE, b)


def sub(a, b):
    return fma(a, ONE, b ^ SIGN)


def mul(a, b):
    return fma(a, b, NEG_ZERO)


# Conversions and IEEE comparisons

def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def from_float(value):
    # Round a Python float to binary32 under the unit's own rules (no subnormals).
    if math.isnan(value):
        return QNAN
    sign = 1 if math.copysign(1.0, value) < 0 else 0
    if math.isinf(value):
        return (sign << 31) | POS_INF
    if value == 0:
        return sign << 31
    fraction, exponent = math.frexp(abs(value))
    return _round(sign, int(fraction * (1 << 53)), exponent - 53)


def is_nan(bits):
    return (bits & MAGNITUDE) > POS_INF


def flush(bits):
    if (bits & POS_INF) == 0:
        return bits & SIGN
    return bits


# Test function

class Ray(NamedTuple):
    origin: tuple
    shear: tuple
    time: int
    axes: tuple
    slot: int = 0


class Trace(NamedTuple):
    hit: int
    u: int
    v: int
    w: int
    t: int
    det: int
    bound: int
    t_signed: int


class Result(NamedTuple):
    hit: int
    u: int
    v: int
    t: int
    det: int


def clamp_time(time):
    time = flush(time)
    if is_nan(time) or time & SIGN:
        return POS_ZERO
    if to_float(time) > 1.0:
        return ONE
    return time


def trace(triangle, ray, tmax):
    # Clamp time
    t = clamp_time(ray.time)

    # Interpolate keyframes
    delta = [sub(triangle[9 + i], triangle[i]) for i in range(9)]
    point = [fma(t, delta[i], triangle[i]) for i in range(9)]

    # Translate to the ray origin
    relative = [[sub(point[3 * j + c], ray.origin[c]) for c in range(3)] for j in range(3)]

    # Shear into the ray frame
    kx, ky, kz = (min(axis, 2) for axis in ray.axes)
    shear_x = ray.shear[0] ^ SIGN
    shear_y = ray.shear[1] ^ SIGN
    x = [fma(shear_x, vertex[kz], vertex[kx]) for vertex in relative]
    y = [fma(shear_y, vertex[kz], vertex[ky]) for vertex in relative]
    z = [mul(ray.shear[2], vertex[kz]) for vertex in relative]

    # Edge functions
    u = dot2(x[2], y[1], y[2], x[1])
    v = dot2(x[0], y[2], y[0], x[2])
    w = dot2(x[1], y[0], y[1], x[0])

    # Determinant, distance and bound
    det = add(add(u, v), w)
    t_scaled = fma(w, z[2], fma(v, z[1], mul(u, z[0])))
    bound = mul(tmax, det & MAGNITUDE)

    # Hit decision
    t_signed = t_scaled ^ SIGN if det & SIGN else t_scaled
    u_value = to_float(u)
    v_value = to_float(v)
    w_value = to_float(w)
    t_value = to_float(t_signed)
    inside = (u_value >= 0 and v_value >= 0 and w_value >= 0) or (
        u_value <= 0 and v_value <= 0 and w_value <= 0
    )
    hit = inside and to_float(det) != 0 and t_value > 0 and t_value <= to_float(bound)
    return Trace(int(hit), u, v, w, t_scaled, det, bound, t_signed)


def intersect(triangle, ray, tmax):
    result = trace(triangle, ray, tmax)
    return Result(result.hit, result.u, result.v, result.t, result.det)


# Field packing

def _pack_words(words):
    value = 0
    for index, word in enumerate(words):
        value |= (word & 0xFFFFFFFF) << (32 * index)
    return value


def _unpack_words(value, count):
    return [(value >> (32 * index)) & 0xFFFFFFFF for index in range(count)]


def triangle_word(keyframe, vertex, coordinate):
    return 9 * keyframe + 3 * vertex + coordinate


def pack_triangle(words):
    assert len(words) == 18
    return _pack_words(words)


def unpack_triangle(entry):
    return _unpack_words(entry, 18)


def _pack_axes(axes):
    return axes[0] | (axes[1] << 2) | (axes[2] << 4)


def _unpack_axes(field):
    return (field & 3, (field >> 2) & 3, (field >> 4) & 3)


def pack_ray(ray):
    value = _pack_words(list(ray.origin) + list(ray.shear) + [ray.time])
    value |= _pack_axes(ray.axes) << 224
    value |= (ray.slot & 0x3F) << 230
    return value


def unpack_ray(record):
    words = _unpack_words(record, 7)
    axes = _unpack_axes((record >> 224) & 0x3F)
    return Ray(tuple(words[0:3]), tuple(words[3:6]), words[6], axes, (record >> 230) & 0x3F)


def pack_request(tmax, ray_slot, tri_slot, tag=0):
    return tmax | (ray_slot << 32) | (tri_slot << 38) | (tag << 46)


def unpack_request(request):
    tmax = request & 0xFFFFFFFF
    ray_slot = (request >> 32) & 0x3F
    tri_slot = (request >> 38) & 0xFF
    tag = (request >> 46) & 0xFFFF
    return tmax, ray_slot, tri_slot, tag


def pack_result(result, tag, ray_slot, tri_slot):
    value = _pack_words([result.u, result.v, result.t, result.det])
    value |= tag << 128
    value |= ray_slot << 144
    value |= tri_slot << 150
    value |= result.hit << 158
    return value


def unpack_result(data):
    u, v, t, det = _unpack_words(data, 4)
    tag = (data >> 128) & 0xFFFF
    ray_slot = (data >> 144) & 0x3F
    tri_slot = (data >> 150) & 0xFF
    hit = (data >> 158) & 1
    return Result(hit, u, v, t, det), tag, ray_slot, tri_slot


def pack_tile_result(result):
    return _pack_words([result.u, result.v, result.t, result.det]) | (result.hit << 128)


def unpack_tile_result(data):
    u, v, t, det = _unpack_words(data, 4)
    return Result((data >> 128) & 1, u, v, t, det)


# Tile operand, two beats of 420 bits

OPERAND_BITS = 838
BEAT_BITS = 420


def pack_operand(triangle, ray, tmax):
    value = pack_triangle(triangle)
    value |= _pack_words(list(ray.origin) + list(ray.shear) + [ray.time]) << 576
    value |= _pack_axes(ray.axes) << 800
    value |= tmax << 806
    return value


def unpack_operand(operand):
    triangle = unpack_triangle(operand & ((1 << 576) - 1))
    words = _unpack_words(operand >> 576, 7)
    axes = _unpack_axes((operand >> 800) & 0x3F)
    tmax = (operand >> 806) & 0xFFFFFFFF
    return triangle, Ray(tuple(words[0:3]), tuple(words[3:6]), words[6], axes), tmax


def operand_beats(operand):
    mask = (1 << BEAT_BITS) - 1
    return operand & mask, (operand >> BEAT_BITS) & mask
