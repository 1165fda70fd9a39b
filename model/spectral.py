"""Spectral estimator of Kiviuq-AMC: band figures from the averaged power spectrum."""

POINTS = 256
MASK32 = (1 << 32) - 1


def signed_order(words, points=POINTS):
    """Words of a natural-order spectrum, from bin -points/2 up to bin points/2 - 1."""
    half = points // 2
    return [words[(index + half) % points] for index in range(points)]


def spectral(power, points=POINTS):
    """Returns the five result words of amc_spectral for a power spectrum of `points` words."""
    bins = [int(word) & MASK32 for word in signed_order(power, points)]
    total = sum(bins)
    peak = max(bins)
    if total == 0:
        return dict(total_power=0, centre=0, bandwidth=0, width_3db=0, rolloff=0)

    # Band centre, power-weighted mean of the signed bin, rounded half away from zero
    half = points // 2
    moment = sum((index - half) * word for index, word in enumerate(bins))
    magnitude = (2 * abs(moment) + total) // (2 * total)
    centre = -magnitude if moment < 0 else magnitude

    # Occupied bandwidth between the 0.5% and 99.5% points of the cumulative power
    edge = total // 200
    low = high = None
    cumulative = 0
    for index, word in enumerate(bins):
        cumulative += word
        if low is None and cumulative > edge:
            low = index
        if high is None and cumulative >= total - edge:
            high = index
    bandwidth = high - low + 1

    # Width at half the peak
    above = [index for index, word in enumerate(bins) if 2 * word >= peak]
    width_3db = above[-1] - above[0] + 1

    ratio = (bandwidth << 8) // width_3db
    rolloff = ratio - 256 if ratio > 256 else 0

    return dict(total_power=min(MASK32, total >> 8), centre=centre & MASK32,
                bandwidth=bandwidth, width_3db=width_3db, rolloff=rolloff)
