"""Bit-exact model of the window and envelope unit (amc_window)."""

from model.fft import TABLE_POINTS, TWIDDLE_ONE, cosine

KIND_POWER = 0
KIND_ENVELOPE = 1
ENVELOPE_MAX = 2047
ROUND_WINDOW = 1 << 11


def window_table(points=256):
    """Hann window, 12-bit unsigned coefficients (4096 is 1.0)."""
    return [(TWIDDLE_ONE - cosine(n * TABLE_POINTS // points)) >> 4 for n in range(points)]


def envelope(i, q, env_shift):
    """Fourth-power envelope (I^2 + Q^2)^2 shifted right and saturated; returns (value, saturated)."""
    power = i * i + q * q
    value = (power * power) >> env_shift
    if value > ENVELOPE_MAX:
        return ENVELOPE_MAX, True
    return value, False


def apply_window(value, coefficient):
    return (value * coefficient + ROUND_WINDOW) >> 12


def window_frame(i, q, kind, env_shift):
    """One frame of samples (lists of 12-bit signed ints) to windowed (re, im, saturated) lists."""
    points = len(i)
    table = window_table(points)
    re = []
    im = []
    saturated = []
    for n in range(points):
        if kind == KIND_ENVELOPE:
            value, flag = envelope(i[n], q[n], env_shift)
            re.append(apply_window(value, table[n]))
            im.append(0)
            saturated.append(flag)
        else:
            re.append(apply_window(i[n], table[n]))
            im.append(apply_window(q[n], table[n]))
            saturated.append(False)
    return re, im, saturated
