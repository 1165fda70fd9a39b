"""Symbol-rate line search of Kiviuq-AMC on the envelope spectrum."""

POINTS = 256
MASK32 = (1 << 32) - 1


def line_search(env, bandwidth, guard):
    """Returns rate_bin and line_strength of amc_line_search.

    Bins guard .. min(bandwidth, POINTS/2 - 1) of the natural-order envelope spectrum
    are searched. The first largest bin wins.
    """
    last = min(int(bandwidth) & MASK32, POINTS // 2 - 1)
    first = int(guard) & 0xFF
    if first > last:
        return dict(rate_bin=0, line_strength=0)

    words = [int(env[index]) & MASK32 for index in range(first, last + 1)]
    peak = max(words)
    rate_bin = first + words.index(peak)
    total = sum(words)
    count = last - first + 1
    strength = 0 if total == 0 else (peak * count * 256) // total
    return dict(rate_bin=rate_bin, line_strength=strength)
