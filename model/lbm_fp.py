import random
import struct

CANONICAL_NAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000


# FP32 DECODE

def _fields(bits):
    bits &= 0xFFFFFFFF
    return bits >> 31, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def _is_nan(bits):
    _, exp, frac = _fields(bits)
    return exp == 0xFF and frac != 0


def _is_inf(bits):
    _, exp, frac = _fields(bits)
    return exp == 0xFF and frac == 0


def _is_zero(bits):
    # Subnormal inputs count as zero.
    _, exp, _ = _fields(bits)
    return exp == 0


def _significand(bits):
    """Finite nonzero input as (sign, integer significand, exponent of its LSB)."""
    sign, exp, frac = _fields(bits)
    return sign, frac | 0x800000, exp - 150


# FP32 ROUNDING

def _round32(sign, mag, exp):
    """RNE of sign * mag * 2^exp to a 24-bit significand, then FTZ and overflow.

    The exponent range is unbounded while rounding, so the flush to +0 looks at
    the rounded value.
    """
    if mag == 0:
        return 0
    shift = mag.bit_length() - 24
    if shift > 0:
        kept = mag >> shift
        rest = mag & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    else:
        kept = mag << -shift
    biased = exp + shift + 23 + 127
    if biased <= 0:
        return 0
    if biased >= 0xFF:
        return NEG_INF if sign else POS_INF
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


# FP32 OPERATIONS

def add32(a, b):
    """RNE(a + b)."""
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    if _is_nan(a) or _is_nan(b):
        return CANONICAL_NAN
    if _is_inf(a) or _is_inf(b):
        if _is_inf(a) and _is_inf(b) and (a >> 31) != (b >> 31):
            return CANONICAL_NAN
        return a if _is_inf(a) else b
    if _is_zero(a) and _is_zero(b):
        return 0
    if _is_zero(a):
        return b
    if _is_zero(b):
        return a
    sign_a, mag_a, exp_a = _significand(a)
    sign_b, mag_b, exp_b = _significand(b)
    low = min(exp_a, exp_b)
    total = (-1) ** sign_a * (mag_a << (exp_a - low)) + (-1) ** sign_b * (mag_b << (exp_b - low))
    return _round32(1 if total < 0 else 0, abs(total), low)


def sub32(a, b):
    """RNE(a - b)."""
    return add32(a, (b & 0xFFFFFFFF) ^ 0x80000000)


def fma32(a, b, c):
    """RNE(a * b + c) with a single rounding."""
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    c &= 0xFFFFFFFF
    if _is_nan(a) or _is_nan(b) or _is_nan(c):
        return CANONICAL_NAN
    sign_p = (a >> 31) ^ (b >> 31)
    if _is_inf(a) or _is_inf(b):
        if _is_zero(a) or _is_zero(b):
            return CANONICAL_NAN
        if _is_inf(c) and (c >> 31) != sign_p:
            return CANONICAL_NAN
        return NEG_INF if sign_p else POS_INF
    if _is_inf(c):
        return c
    if _is_zero(a) or _is_zero(b):
        return 0 if _is_zero(c) else c
    _, mag_a, exp_a = _significand(a)
    _, mag_b, exp_b = _significand(b)
    prod = (-1) ** sign_p * mag_a * mag_b
    exp_p = exp_a + exp_b
    if _is_zero(c):
        return _round32(sign_p, abs(prod), exp_p)
    sign_c, mag_c, exp_c = _significand(c)
    low = min(exp_p, exp_c)
    total = (prod << (exp_p - low)) + (-1) ** sign_c * (mag_c << (exp_c - low))
    return _round32(1 if total < 0 else 0, abs(total), low)


# BINARY16 CONVERSION

def h2f(h):
    """Exact binary16 to FP32."""
    h &= 0xFFFF
    sign = h >> 15
    exp = (h >> 10) & 0x1F
    frac = h & 0x3FF
    if exp == 0x1F:
        return CANONICAL_NAN if frac else (sign << 31) | POS_INF
    if exp == 0:
        if frac == 0:
            return sign << 31
        # Binary16 subnormals are FP32 normals.
        top = frac.bit_length() - 1
        return (sign << 31) | ((top - 24 + 127) << 23) | ((frac << (23 - top)) & 0x7FFFFF)
    return (sign << 31) | ((exp - 15 + 127) << 23) | (frac << 13)


def f2h(f):
    """FP32 to binary16 with RNE and subnormals, saturating. Returns (h, ovf)."""
    f &= 0xFFFFFFFF
    sign, exp, frac = _fields(f)
    if exp == 0xFF and frac:
        return 0x7BFF, 1
    if exp == 0xFF:
        return (0xFBFF if sign else 0x7BFF), 1
    if exp == 0:
        mag, lsb = frac, -149
    else:
        mag, lsb = frac | 0x800000, exp - 150
    # Round to the binary16 grid: 11 bits for normals, 2^-24 below 2^-14.
    if mag == 0:
        return sign << 15, 0
    top = mag.bit_length() - 1 + lsb
    grid = max(top - 10, -24)
    shift = grid - lsb
    if shift > 0:
        kept = mag >> shift
        rest = mag & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
    else:
        kept = mag << -shift
    if kept == 0:
        return sign << 15, 0
    top = kept.bit_length() - 1 + grid
    if top > 15:
        return (0xFBFF if sign else 0x7BFF), 1
    if top < -14:
        return (sign << 15) | kept, 0
    # A carry out of the rounding leaves only zeros below the new top bit.
    significand = kept >> (kept.bit_length() - 11)
    return (sign << 15) | ((top + 15) << 10) | (significand & 0x3FF), 0


# SELF-TEST

def _f(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


if __name__ == "__main__":
    checks = [
        (add32(_f(1.0), _f(2.0)), _f(3.0)),
        (sub32(_f(1.0), _f(1.0)), 0),
        (sub32(_f(-1.0), _f(-1.0)), 0),
        (add32(0x80000000, 0x80000000), 0),
        (add32(0x00400000, _f(1.0)), _f(1.0)),
        (add32(_f(1.0), 0x33800000), _f(1.0)),
        (add32(_f(1.0), 0x33800001), 0x3F800001),
        (add32(0x3F800001, 0x33800000), 0x3F800002),
        (add32(0x7F7FFFFF, 0x7F7FFFFF), POS_INF),
        (add32(POS_INF, NEG_INF), CANONICAL_NAN),
        (add32(0x7F800001, _f(1.0)), CANONICAL_NAN),
        (sub32(0x00800001, 0x00800000), 0),
        (fma32(_f(2.0), _f(3.0), _f(1.0)), _f(7.0)),
        (fma32(0x3F800001, 0x3F800001, 0xBF800002), 0x28800000),
        (fma32(0x3F800001, 0x3F7FFFFF, 0xBF800000), 0x337FFFFE),
        (fma32(_f(1.0), 0x33800000, _f(1.0)), _f(1.0)),
        (fma32(0x3FC00000, 0x33800000, _f(1.0)), 0x3F800001),
        (fma32(POS_INF, 0, _f(1.0)), CANONICAL_NAN),
        (fma32(POS_INF, 0x00000001, _f(1.0)), CANONICAL_NAN),
        (fma32(POS_INF, _f(1.0), NEG_INF), CANONICAL_NAN),
        (fma32(_f(-2.0), _f(1.0), POS_INF), POS_INF),
        (fma32(0, _f(1.0), 0x80000000), 0),
        (fma32(0x1F800000, 0x1F800000, 0), 0),
        (fma32(0x20000000, 0x20000000, 0), 0x00800000),
        (fma32(0x3F7FFFFE, 0x01000001, 0x80800000), 0x00800000),
        (fma32(0x3F7FFFFE, 0x01000001, 0x80800001), 0),
        (fma32(0x3F7FFFFF, 0x00800000, 0), 0),
        (fma32(0x5F800000, 0x5F800000, 0), POS_INF),
        (fma32(_f(-1.0), _f(1.0), _f(1.0)), 0),
        (h2f(0x3C00), _f(1.0)),
        (h2f(0x0001), 0x33800000),
        (h2f(0x83FF), 0xB87FC000),
        (h2f(0x8000), 0x80000000),
        (h2f(0xFC00), NEG_INF),
        (h2f(0x7E00), CANONICAL_NAN),
        (f2h(_f(1.0)), (0x3C00, 0)),
        (f2h(_f(65504.0)), (0x7BFF, 0)),
        (f2h(_f(65519.0)), (0x7BFF, 0)),
        (f2h(_f(65520.0)), (0x7BFF, 1)),
        (f2h(_f(-65520.0)), (0xFBFF, 1)),
        (f2h(CANONICAL_NAN), (0x7BFF, 1)),
        (f2h(0xFFC00000), (0x7BFF, 1)),
        (f2h(NEG_INF), (0xFBFF, 1)),
        (f2h(0x33800000), (0x0001, 0)),
        (f2h(0x33000000), (0x0000, 0)),
        (f2h(0xB3000001), (0x8001, 0)),
        (f2h(0xB3000000), (0x8000, 0)),
        (f2h(0x33C00000), (0x0002, 0)),
        (f2h(0x387FE000), (0x0400, 0)),
        (f2h(0x387FC000), (0x03FF, 0)),
        (f2h(0x3F801000), (0x3C00, 0)),
        (f2h(0x3F803000), (0x3C02, 0)),
        (f2h(0x00000001), (0x0000, 0)),
    ]
    failed = 0
    for number, (got, want) in enumerate(checks):
        if got != want:
            failed += 1
            print(f"check {number}: got {got!r}, expected {want!r}")
    # An add issued on the FMA as fma(a, 1.0, b) must match the adder.
    rng = random.Random(7)
    for _ in range(20000):
        a = rng.getrandbits(32)
        b = (a & 0xFF800000) ^ rng.getrandbits(26) if rng.getrandbits(1) else rng.getrandbits(32)
        if fma32(a, 0x3F800000, b) != add32(a, b) or fma32(b, 0xBF800000, a) != sub32(a, b):
            failed += 1
            print(f"fma as add {a:08x} {b:08x}: {fma32(a, 0x3F800000, b):08x} {add32(a, b):08x}")
            break
    for h in range(0x10000):
        if (h & 0x7C00) == 0x7C00:
            continue
        back = f2h(h2f(h))
        if back != (h, 0):
            failed += 1
            print(f"round trip {h:04x}: got {back!r}")
            break
    print("lbm_fp self-test:", "FAIL" if failed else "PASS", f"({len(checks)} checks, fma as add, binary16 round trip)")
    raise SystemExit(1 if failed else 0)
