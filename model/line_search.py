"""Symbol-rate line search of Kiviuq-AMC on the envelope spectrum."""

POINTS = 256
MASK32 = (1 << 32) - 1
SPAN = 2
STRENGTH_MAX = 0xFFFF

# The -3 dB width reads up to 22 bins below Rs just above half the sample rate, but also 127 at
# Rs = 126, so the fold starts one bin below POINTS/2 and no lower, to keep every rate found there.
FOLD_WIDTH = POINTS // 2 - 1


def line_search(env, bandwidth, guard, width_3db=0, points=POINTS):
    """Returns rate_bin and line_strength of amc_line_search.

    Every bin k from guard up to min(bandwidth, points/2 - 1) of the natural-order envelope spectrum
    is compared with the bins SPAN away on either side (addresses taken modulo points). A bin is a
    line candidate when 4 S(k) >= 3 (S(k - 2) + S(k + 2)), and the candidate with the largest positive
    excess 2 S(k) - (S(k - 2) + S(k + 2)) wins, the lowest bin on ties. With no candidate both results
    are 0. A -3 dB width above points/2 - 1 (FOLD_WIDTH at 256 points) means a symbol rate above half
    the sample rate, whose line the envelope spectrum shows at its alias, so the winner k is then
    reported as points - k.
    """
    words = [int(word) & MASK32 for word in env]
    last = min(int(bandwidth) & MASK32, points // 2 - 1)
    first = int(guard) & 0xFF
    best_excess = 0
    rate_bin = 0
    surround = 0
    for index in range(first, last + 1):
        sides = words[(index - SPAN) % points] + words[(index + SPAN) % points]
        if 4 * words[index] < 3 * sides:
            continue
        excess = 2 * words[index] - sides
        if excess > best_excess:
            best_excess = excess
            rate_bin = index
            surround = sides
    if best_excess == 0:
        return dict(rate_bin=0, line_strength=0)
    reported = points - rate_bin if (int(width_3db) & MASK32) > points // 2 - 1 else rate_bin

    # Line over the mean of the two side bins, 8 fraction bits, saturating
    double = 2 * words[rate_bin]
    if double >= 256 * surround:
        return dict(rate_bin=reported, line_strength=STRENGTH_MAX)
    return dict(rate_bin=reported, line_strength=(double * 256) // surround)
