"""APSK ring fitter of Kiviuq-AMC on the amplitude histogram.

Radii are kept in sixteenths of a bin (12 bits). Sums wrap at the widths of
amc_ring_fit, which hold exact values for any histogram of at most 65,535 counts.
"""

from model.divider import divide

BINS = 256
FRACTION = 4
DIVISOR_WIDTH = 16
QUOTIENT_WIDTH = 20
COUNT_MASK = (1 << 16) - 1
ACCUMULATOR_MASK = (1 << 28) - 1


def clamp(value, low, high):
    return max(low, min(high, value))


def regions(radii, rings):
    """Ring of each bin: the first j whose midpoint bound holds 32*b, else the last ring."""
    bounds = [radii[j] + radii[j + 1] for j in range(rings - 1)]
    owner = []
    for position in range(BINS):
        ring = rings - 1
        for j, bound in enumerate(bounds):
            if 32 * position <= bound:
                ring = j
                break
        owner.append(ring)
    return owner


def ring_fit(amp_hist, iterations, rings):
    rings = clamp(int(rings), 1, 4)
    iterations = clamp(int(iterations), 1, 8)
    counts = [int(word) & COUNT_MASK for word in amp_hist]

    # Initial radii, evenly spread over the occupied bins
    occupied = [position for position, count in enumerate(counts) if count]
    low = occupied[0] if occupied else 0
    high = occupied[-1] if occupied else 0
    span = (high - low + 1) << FRACTION
    half_step = divide(span, 2 * rings, DIVISOR_WIDTH, QUOTIENT_WIDTH, 12)
    radii = [0, 0, 0, 0]
    for j in range(rings):
        radii[j] = ((low << FRACTION) + (2 * j + 1) * half_step) & 0xFFF

    # Assign and move
    for _ in range(iterations):
        owner = regions(radii, rings)
        weight = [0, 0, 0, 0]
        moment = [0, 0, 0, 0]
        for position, count in enumerate(counts):
            ring = owner[position]
            weight[ring] = (weight[ring] + count) & COUNT_MASK
            moment[ring] = (moment[ring] + count * position) & ACCUMULATOR_MASK
        for j in range(rings):
            if weight[j]:
                dividend = (moment[j] & 0xFFFFFF) << FRACTION
                radii[j] = divide(dividend, weight[j], DIVISOR_WIDTH, QUOTIENT_WIDTH, 12)

    # Spread about the nearest radius
    owner = regions(radii, rings)
    total = 0
    deviation = 0
    for position, count in enumerate(counts):
        distance = abs((position << FRACTION) - radii[owner[position]])
        total = (total + count) & COUNT_MASK
        deviation = (deviation + count * distance) & ACCUMULATOR_MASK
    spread = 0
    if total:
        spread = divide(deviation << FRACTION, total, DIVISOR_WIDTH, QUOTIENT_WIDTH, 16)

    ratios = [0, 0, 0]
    for j in range(1, rings):
        if radii[0]:
            ratios[j - 1] = divide(radii[j] << 8, radii[0], DIVISOR_WIDTH, QUOTIENT_WIDTH, 20)

    packed = 0
    for j in range(rings):
        packed |= (radii[j] >> FRACTION) << (8 * j)
    return dict(radii=packed, ratio_1=ratios[0], ratio_2=ratios[1], ratio_3=ratios[2], spread=spread)
