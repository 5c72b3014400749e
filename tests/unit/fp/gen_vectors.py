#!/usr/bin/env python3
import argparse
import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from lbm_fp import add32, f2h, fma32, h2f, sub32  # noqa: E402


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


# OPERAND POOLS

SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000, 0x00800000, 0x80800000,
    0x00800001, 0x00FFFFFF, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000,
    0x7F800001, 0xFFFFFFFF, 0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x33800000,
    0x34000000, 0x4B800000, 0x3EAAAAAB, 0x3D638E39, 0x3CE38E39, 0x3FC00000, 0xBFC00000,
    0x40900000, 0x40400000, 0xC0400000, 0x1F800000, 0x20000000, 0x5F800000, 0x5F7FFFFF,
]

LANE_CONSTANTS = [0x3EAAAAAB, 0x3D638E39, 0x3CE38E39, 0xBFC00000, 0x40900000, 0x40400000,
                  0xC0400000, 0x3F800000, 0x3FC00000, 0x3FF00000, 0x3F000000]


def random_normal(rng, low=1, high=254):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def with_exponent(rng, exponent):
    exponent = max(1, min(254, exponent))
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def short_mantissa(rng, value):
    # Clears low fraction bits so that products and sums land on ties.
    keep = rng.randint(0, 12)
    return value & ~((1 << (23 - keep)) - 1)


def near(rng, value):
    return (value + rng.randint(-3, 3)) & 0xFFFFFFFF


def small_offset(rng):
    # Stored populations are binary16 offsets, so lane operands are small.
    return h2f(rng.getrandbits(16) & 0xBBFF)


def exponent_of(value):
    return (value >> 23) & 0xFF


# FMA OPERANDS

def fma_operands(rng):
    kind = rng.randrange(100)
    if kind < 10:
        return rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)
    if kind < 40:
        a = random_normal(rng, 64, 190)
        b = random_normal(rng, 64, 190)
        c = with_exponent(rng, exponent_of(a) + exponent_of(b) - 127 + rng.randint(-40, 40))
        return a, b, c
    if kind < 55:
        a = random_normal(rng, 80, 170)
        b = random_normal(rng, 80, 170)
        c = near(rng, fma32(a, b, 0) ^ 0x80000000)
        return a, b, c
    if kind < 63:
        # Results around 2^-126, including those that round up to it.
        a = random_normal(rng, 1, 254)
        b = with_exponent(rng, 127 - exponent_of(a) + rng.choice([rng.randint(-30, 40), rng.randint(-2, 2)]) + 1)
        c = rng.choice([0, with_exponent(rng, rng.randint(1, 3)), with_exponent(rng, rng.randint(1, 30)),
                        random_normal(rng)])
        return a, b, c
    if kind < 70:
        a = random_normal(rng, 150, 254)
        b = with_exponent(rng, 254 - exponent_of(a) + 127 + rng.randint(-3, 2))
        c = rng.choice([0, random_normal(rng, 240, 254)])
        return a, b, c
    if kind < 78:
        pool = SPECIALS + [random_normal(rng)]
        return rng.choice(pool), rng.choice(pool), rng.choice(pool)
    if kind < 88:
        a = short_mantissa(rng, random_normal(rng, 110, 145))
        b = short_mantissa(rng, random_normal(rng, 110, 145))
        c = short_mantissa(rng, with_exponent(rng, exponent_of(a) + exponent_of(b) - 127 + rng.randint(-26, 26)))
        return a, b, c
    a = rng.choice(LANE_CONSTANTS + [small_offset(rng)])
    b = small_offset(rng)
    c = rng.choice([small_offset(rng), fma32(a, b, 0) ^ 0x80000000, 0])
    return a, b, c


def fma_directed():
    cases = []
    for a in SPECIALS:
        for b in SPECIALS[:20]:
            for c in (0, 0x80000000, 0x3F800000, 0xFF800000, 0x7FC00000, 0x00000001):
                cases.append((a, b, c))
    cases += [
        (bits(2.0), bits(3.0), bits(1.0)),
        (0x3F800001, 0x3F800001, 0xBF800002),
        (0x3F800001, 0x3F7FFFFF, 0xBF800000),
        (bits(1.0), 0x33800000, bits(1.0)),
        (0x3FC00000, 0x33800000, bits(1.0)),
        (0x3F7FFFFE, 0x01000001, 0x80800000),
        (0x3F7FFFFE, 0x01000001, 0x80800001),
        (0x3F7FFFFF, 0x00800000, 0),
        (0x1F800000, 0x1F800000, 0),
        (0x5F800000, 0x5F800000, 0),
        (0x7F7FFFFF, 0x3F800000, 0x73800000),
        (0x7F7FFFFF, 0x3F800000, 0x73000000),
        (0x7F7FFFFF, 0x3F800001, 0),
        (bits(1.0), bits(1.0), 0xCC000000),
        (bits(1.0), bits(1.0), 0xCB800000),
        (0x3F800001, 0x3F800001, 0xCC000000),
        (0x00800000, 0x3F800000, 0x80800000),
    ]
    return cases


# ADDER OPERANDS

def fadd_operands(rng):
    kind = rng.randrange(100)
    sub = rng.getrandbits(1)
    if kind < 10:
        return rng.getrandbits(32), rng.getrandbits(32), sub
    if kind < 45:
        a = random_normal(rng)
        return a, with_exponent(rng, exponent_of(a) + rng.randint(-30, 30)), sub
    if kind < 60:
        a = random_normal(rng)
        return a, near(rng, a ^ (0 if sub else 0x80000000)), sub
    if kind < 68:
        a = random_normal(rng, 1, 20)
        return a, with_exponent(rng, exponent_of(a) + rng.randint(-2, 2)), sub
    if kind < 75:
        a = random_normal(rng, 240, 254)
        return a, with_exponent(rng, exponent_of(a) + rng.randint(-2, 0)), sub
    if kind < 83:
        pool = SPECIALS + [random_normal(rng)]
        return rng.choice(pool), rng.choice(pool), sub
    if kind < 92:
        a = short_mantissa(rng, random_normal(rng, 100, 150))
        return a, short_mantissa(rng, with_exponent(rng, exponent_of(a) + rng.randint(-26, 26))), sub
    return small_offset(rng), small_offset(rng), sub


def fadd_directed():
    cases = [(a, b, sub) for a in SPECIALS for b in SPECIALS for sub in (0, 1)]
    cases += [
        (bits(1.0), 0x33800000, 0), (bits(1.0), 0x33800001, 0), (0x3F800001, 0x33800000, 0),
        (bits(1.0), 0x33000000, 1), (bits(1.0), 0x33800000, 1), (bits(1.0), 0x33800001, 1),
        (0x00800001, 0x00800000, 1), (0x00800000, 0x00000001, 1), (0x7F7FFFFF, 0x73800000, 0),
        (0x7F7FFFFF, 0x73000000, 0), (0x7F7FFFFF, 0x73000001, 0), (0x4B7FFFFF, 0x3F000000, 0),
        (0x4B7FFFFF, 0x3F000001, 0), (0x4B800000, 0x3F800000, 1), (0x01000000, 0x00800001, 1),
    ]
    return cases


# CONVERTER OPERANDS

def f2h_operand(rng):
    kind = rng.randrange(100)
    if kind < 20:
        return rng.getrandbits(32)
    if kind < 70:
        return with_exponent(rng, rng.randint(95, 145))
    if kind < 90:
        # Fraction bits 12:0 on and around the rounding tie.
        value = with_exponent(rng, rng.randint(96, 143))
        return (value & ~0x1FFF) | rng.choice([0x1000, 0x0FFF, 0x1001, 0x0000, 0x1FFF])
    return rng.choice(SPECIALS)


def f2h_directed():
    cases = list(SPECIALS)
    for exponent in range(90, 150):
        for frac in (0, 1, 0x1000, 0x1001, 0x0FFF, 0x2000, 0x3000, 0x7FF000, 0x7FEFFF, 0x7FF001,
                     0x7FFFFF, 0x400000, 0x600000, 0x200000):
            cases.append((exponent << 23) | frac)
            cases.append(0x80000000 | (exponent << 23) | frac)
    # Ties and near ties at every round position of the subnormal results.
    for exponent in range(96, 114):
        for k in range(23):
            for frac in (1 << k, (1 << k) | 1, (1 << k) - 1, (1 << k) | (1 << (k + 1)),
                         (1 << k) | (1 << (k + 1)) | 1):
                frac &= 0x7FFFFF
                cases.append((exponent << 23) | frac)
                cases.append(0x80000000 | (exponent << 23) | frac)
    return cases


# OUTPUT

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flip", action="store_true",
                        help="invert bit 0 of one expected result per unit, to show that the bench fails")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    fma_rows = fma_directed() + [fma_operands(rng) for _ in range(args.count)]
    fadd_rows = fadd_directed() + [fadd_operands(rng) for _ in range(args.count)]
    h2f_rows = list(range(0x10000)) + [rng.getrandbits(16) for _ in range(args.count)]
    f2h_rows = f2h_directed() + [f2h_operand(rng) for _ in range(args.count)]

    flip = {name: (rng.randrange(len(rows)) if args.flip else -1)
            for name, rows in (("fma", fma_rows), ("fadd", fadd_rows), ("h2f", h2f_rows), ("f2h", f2h_rows))}

    with open(os.path.join(args.out, "fma.vec"), "w") as out:
        for number, (a, b, c) in enumerate(fma_rows):
            y = fma32(a, b, c) ^ (number == flip["fma"])
            out.write(f"{a:08x} {b:08x} {c:08x} {y:08x}\n")
    with open(os.path.join(args.out, "fadd.vec"), "w") as out:
        for number, (a, b, sub) in enumerate(fadd_rows):
            y = (sub32(a, b) if sub else add32(a, b)) ^ (number == flip["fadd"])
            out.write(f"{a:08x} {b:08x} {sub:x} {y:08x}\n")
    with open(os.path.join(args.out, "h2f.vec"), "w") as out:
        for number, h in enumerate(h2f_rows):
            out.write(f"{h:04x} {h2f(h) ^ (number == flip['h2f']):08x}\n")
    with open(os.path.join(args.out, "f2h.vec"), "w") as out:
        for number, f in enumerate(f2h_rows):
            h, ovf = f2h(f)
            out.write(f"{f:08x} {h ^ (number == flip['f2h']):04x} {ovf:x}\n")

    print(f"vectors: fma {len(fma_rows)}, fadd {len(fadd_rows)}, h2f {len(h2f_rows)}, f2h {len(f2h_rows)}")


if __name__ == "__main__":
    main()
