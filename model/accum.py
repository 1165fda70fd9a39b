"""Bit-exact model of the power and envelope spectrum accumulator (amc_accum)."""

POINTS = 256
FRAMES_PER_KIND = 64
POWER_SHIFT = 6
WORD_MAX = (1 << 32) - 1
KIND_POWER = 0
KIND_ENVELOPE = 1


def bin_power(re, im):
    return (re * re + im * im) >> POWER_SHIFT


def accumulate(frames, points=POINTS, frames_per_kind=FRAMES_PER_KIND):
    """frames: list of (kind, re[points], im[points]) in collection order, natural bin order.

    Returns (power[points], env[points], saturated). The first frame of each kind writes, later
    frames add with saturation, and frames past frames_per_kind of a kind are ignored.
    """
    spectra = {KIND_POWER: [0] * points, KIND_ENVELOPE: [0] * points}
    count = {KIND_POWER: 0, KIND_ENVELOPE: 0}
    saturated = False
    for kind, re, im in frames:
        if count[kind] >= frames_per_kind:
            continue
        spectrum = spectra[kind]
        for index in range(points):
            value = bin_power(re[index], im[index])
            if count[kind] > 0:
                value += spectrum[index]
                if value > WORD_MAX:
                    value = WORD_MAX
                    saturated = True
            spectrum[index] = value
        count[kind] += 1
    return spectra[KIND_POWER], spectra[KIND_ENVELOPE], saturated


def frames_done(frames, frames_per_kind=FRAMES_PER_KIND):
    kinds = [kind for kind, _, _ in frames]
    return kinds.count(KIND_POWER) >= frames_per_kind and kinds.count(KIND_ENVELOPE) >= frames_per_kind
