#!/usr/bin/env python3
"""Writes the amc_fft_twiddle unit vectors for every twiddle multiplier of the FFT at 256 and 128 points."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.fft import twiddle_angle, twiddle_multiply  # noqa: E402

# Points, span of the butterfly ahead of the twiddle
SIZES = [(256, 64), (256, 16), (256, 4), (128, 32), (128, 8), (128, 2)]

HALF = 1 << 14
FRACTION = 1 << 15
WIDE = (1 << 31) - 1
DIGITS = 8

TABLE = [int(math.floor(32767 * math.cos(2 * math.pi * j / 256) + 0.5)) for j in range(65)]


def cosine_parts(m):
    """Magnitude and sign of C[m]. The sign follows the quadrant, so a zero in the second quadrant is -0."""
    m %= 256
    quadrant = m // 64
    magnitude = TABLE[m % 64] if quadrant % 2 == 0 else TABLE[64 - m % 64]
    return magnitude, int(quadrant in (1, 2))


def cosine(m):
    magnitude, negative = cosine_parts(m)
    return -magnitude if negative else magnitude


def sine(m):
    return cosine(m - 64)


def angle_of(position, span):
    block = 4 * span
    r = (position + span) % block
    exponent = (r % span) * (2 * ((r // span) & 1) + ((r // (2 * span)) & 1))
    return exponent * 256 // block


def product(re, im, m):
    c = cosine(m)
    s = sine(m)
    return (re * c + im * s + HALF) >> 15, (im * c - re * s + HALF) >> 15


def fits(value):
    return -32768 <= value <= 32767


# Radix-4 Booth recoding of a 15-bit magnitude. A row is flipped (one's complement, +1 in the correction
# row) when the top bit of its triple and the sign that the row must carry differ.
def booth_rows(magnitude, negative):
    bits = magnitude << 1
    rows = []
    for i in range(DIGITS):
        triple = (bits >> (2 * i)) & 7
        single = ((triple >> 1) ^ triple) & 1
        double = int(triple in (3, 4))
        rows.append((single, double, ((triple >> 2) & 1) ^ negative))
    return rows


def negative_bits(m, output):
    """Flip of each of the 16 rows of one output, cosine row first at every digit."""
    cos_magnitude, cos_negative = cosine_parts(m)
    sin_magnitude, sin_negative = cosine_parts(m - 64)
    cos_rows = booth_rows(cos_magnitude, cos_negative)
    sin_rows = booth_rows(sin_magnitude, sin_negative ^ int(output == "im"))
    flips = []
    for i in range(DIGITS):
        flips += [cos_rows[i][2], sin_rows[i][2]]
    return flips


def correction(flips, fault=None):
    """Packed +1 row. fault = (kind, index, value): a correction bit forced, or one flip forced in the XOR or
    AND term of its pair only."""
    word = 0
    for i in range(DIGITS):
        terms = {}
        for kind in ("xor", "and"):
            a = flips[2 * i]
            b = flips[2 * i + 1]
            if fault and fault[0] == kind and fault[1] // 2 == i:
                if fault[1] % 2 == 0:
                    a = fault[2]
                else:
                    b = fault[2]
            terms[kind] = a ^ b if kind == "xor" else a & b
        word |= terms["xor"] << (2 * i) | terms["and"] << (2 * i + 1)
    if fault and fault[0] == "bit":
        word = word & ~(1 << fault[1]) | fault[2] << fault[1]
    return word


def booth_product(re, im, m, output, fault=None):
    """One output summed from its Booth rows, the correction row and the rounding row, 31 bits wide."""
    first, second = (re, im) if output == "re" else (im, re)
    cos_magnitude, cos_negative = cosine_parts(m)
    sin_magnitude, sin_negative = cosine_parts(m - 64)
    cos_rows = booth_rows(cos_magnitude, cos_negative)
    sin_rows = booth_rows(sin_magnitude, sin_negative ^ int(output == "im"))
    total = HALF
    for i in range(DIGITS):
        for (single, double, flip), operand in ((cos_rows[i], first), (sin_rows[i], second)):
            row = (operand * single + 2 * operand * double) & WIDE
            if flip:
                row ^= WIDE
            total += row << (2 * i)
    total += correction(negative_bits(m, output), fault)
    value = (total & WIDE) >> 15
    return value - (1 << 16) if value >> 15 else value


def valuation(value):
    value %= FRACTION
    return (value & -value).bit_length() - 1 if value else 15


def visible(m, change):
    return change < 0 or change >= 1 << min(valuation(cosine(m)), valuation(sine(m)))


def solve(coefficients, target, rng):
    """(re, im) with re*P + im*Q equal to target modulo 2**15, or None where the coefficients cannot reach it."""
    lead = 0 if valuation(coefficients[0]) <= valuation(coefficients[1]) else 1
    shift = valuation(coefficients[lead])
    if shift >= 15 or target % (1 << shift):
        return None
    modulus = FRACTION >> shift
    inverse = pow((coefficients[lead] >> shift) % modulus, -1, modulus)
    limit = rng.choice((64, 4096, 23200, 32767))
    other = rng.randint(-limit, limit)
    rest = (target - other * coefficients[1 - lead]) % FRACTION
    value = (rest >> shift) * inverse % modulus
    value += modulus * rng.randint((-32768 - value) // modulus + 1, (32767 - value) // modulus)
    pair = [0, 0]
    pair[lead] = value
    pair[1 - lead] = other
    return tuple(pair)


def inputs_for(m, rng):
    c = cosine(m)
    s = sine(m)
    pairs = [(0, 0)]

    # One LSB
    pairs += [(1, 0), (0, 1), (-1, 0), (0, -1), (1, 1), (-1, -1), (1, -1)]

    # Full scale
    for re in (32767, -32768, 0):
        for im in (32767, -32768, 0):
            if re or im:
                pairs.append((re, im))

    # Exactly at the rounding point, one and two LSB of the sum either side
    for coefficients in ((c, s), (-s, c)):
        for offset in (0, -1, 1, -2):
            target = (offset - HALF) % FRACTION
            for _ in range(16):
                pair = solve(coefficients, target, rng)
                if pair and all(fits(v) for v in product(*pair, m)):
                    pairs.append(pair)
                    break

    # Random, over the whole input range and over the FFT's own range
    for limit in (32767, 32767, 23200, 23200):
        while True:
            pair = (rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit))
            if all(fits(v) for v in product(*pair, m)):
                pairs.append(pair)
                break

    return [pair for pair in pairs if all(fits(v) for v in product(*pair, m))]


def faults():
    for output in ("re", "im"):
        for kind in ("bit", "xor", "and"):
            for index in range(2 * DIGITS):
                for value in (0, 1):
                    yield output, (kind, index, value)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(17)
    problems = []

    for points, span in SIZES:
        bits = points.bit_length() - 1
        records = []
        for position in range(points):
            m = angle_of(position, span)
            if m != twiddle_angle((position + span) % points, span, points):
                problems.append(f"{points}/{span}: angle of position {position} differs from the FFT model")
            for re, im in inputs_for(m, rng):
                want = product(re, im, m)
                if want != twiddle_multiply(re, im, m):
                    problems.append(f"{points}/{span}: product of ({re}, {im}) at {m} differs from the FFT model")
                if want != (booth_product(re, im, m, "re"), booth_product(re, im, m, "im")):
                    problems.append(f"{points}/{span}: Booth sum of ({re}, {im}) at {m} differs from the product")
                tag = rng.getrandbits(2) << bits | position
                records.append((tag, re, im, want[0], want[1], m))

        # Every correction fault that can change a product at some angle of this multiplier must change an
        # expected one. Where both table values are multiples of 2**w, so is the sum, and a fault that adds
        # less than 2**w never reaches the rounding point.
        angles = sorted({record[5] for record in records})
        exposed = {"bit": 0, "xor": 0, "and": 0}
        seen = {"bit": 0, "xor": 0, "and": 0}
        for output, fault in faults():
            if not any(visible(m, correction(negative_bits(m, output), fault) - correction(negative_bits(m, output)))
                       for m in angles):
                continue
            exposed[fault[0]] += 1
            column = 3 if output == "re" else 4
            if any(booth_product(record[1], record[2], record[5], output, fault) != record[column]
                   for record in records):
                seen[fault[0]] += 1
            else:
                problems.append(f"{points}/{span}: no vector sees {output} correction {fault[0]} {fault[1]} "
                                f"stuck at {fault[2]}")

        path = os.path.join(folder, f"twiddle_{points}_{span}.hex")
        with open(path, "w") as handle:
            handle.write(f"{len(records)}\n")
            for tag, re, im, want_re, want_im, _ in records:
                handle.write(f"{tag:03x} {re & 0xFFFF:04x} {im & 0xFFFF:04x} {want_re & 0xFFFF:04x} "
                             f"{want_im & 0xFFFF:04x}\n")
        print(f"twiddle_vectors: {points} points, span {span}: {len(records)} vectors at {len(angles)} angles; "
              f"correction bits stuck {seen['bit']} of {exposed['bit']}, XOR inputs {seen['xor']} of "
              f"{exposed['xor']}, AND inputs {seen['and']} of {exposed['and']} seen (of 64 each, those that "
              f"can change a product)")

    if problems:
        for line in problems[:20]:
            print(f"twiddle_vectors: {line}")
        sys.exit(1)


if __name__ == "__main__":
    main()
