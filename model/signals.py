"""Test signals for Kiviuq-AMC: pulse-shaped PSK and APSK, tones, noise, as 12-bit samples."""

import numpy as np

FULL_SCALE = 2048
POINTS = 256


def constellation(kind):
    if kind == "bpsk":
        return np.array([1.0, -1.0], dtype=complex)
    if kind == "qpsk":
        return np.exp(1j * (np.pi / 4 + np.pi / 2 * np.arange(4)))
    if kind == "8psk":
        return np.exp(1j * np.pi / 4 * np.arange(8))
    if kind == "16apsk":
        # 4+12 rings with the ratio of the DVB-S2 rate-2/3 code
        ratio = 2.85
        inner = np.exp(1j * (np.pi / 4 + np.pi / 2 * np.arange(4)))
        outer = ratio * np.exp(1j * (np.pi / 12 + np.pi / 6 * np.arange(12)))
        points = np.concatenate([inner, outer])
        return points / np.sqrt(np.mean(np.abs(points) ** 2))
    raise ValueError(f"unknown modulation {kind}")


def rrc(t, rolloff):
    """Root-raised-cosine impulse response at t symbol periods."""
    t = np.asarray(t, dtype=float)
    h = np.empty_like(t)
    a = rolloff
    at_zero = np.isclose(t, 0.0)
    at_pole = np.isclose(np.abs(4 * a * t), 1.0) if a > 0 else np.zeros_like(at_zero)
    rest = ~(at_zero | at_pole)
    tr = t[rest]
    h[rest] = (np.sin(np.pi * tr * (1 - a)) + 4 * a * tr * np.cos(np.pi * tr * (1 + a))) / (
        np.pi * tr * (1 - (4 * a * tr) ** 2))
    h[at_zero] = 1 - a + 4 * a / np.pi
    if a > 0:
        h[at_pole] = a / np.sqrt(2) * ((1 + 2 / np.pi) * np.sin(np.pi / (4 * a))
                                       + (1 - 2 / np.pi) * np.cos(np.pi / (4 * a)))
    return h


def quantize(signal):
    i = np.clip(np.round(signal.real), -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)
    q = np.clip(np.round(signal.imag), -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)
    return i, q


def level(signal, dbfs):
    """Scale a complex signal so that its RMS magnitude sits at dbfs below full scale."""
    rms = np.sqrt(np.mean(np.abs(signal) ** 2))
    return signal * (FULL_SCALE * 10 ** (dbfs / 20) / rms)


def modulated(kind, rate_bins, rolloff, offset_bins=0, dbfs=-9.0, snr_db=None, length=8192,
              seed=1, span=12):
    """Circular pulse-shaped signal of `length` samples, so that it repeats without a seam.

    The symbol rate and the carrier offset are in FFT bins of a 256-point frame, so the
    symbol rate is rate_bins / 256 symbols per sample. The length must hold whole symbols and
    whole carrier turns.
    """
    symbols = length * rate_bins / POINTS
    turns = length * offset_bins / POINTS
    if abs(symbols - round(symbols)) > 1e-9 or abs(turns - round(turns)) > 1e-9:
        raise ValueError("length must hold whole symbols and whole carrier turns")
    symbols = int(round(symbols))
    rng = np.random.default_rng(seed)
    points = constellation(kind)
    data = points[rng.integers(0, len(points), symbols)]

    # Pulse shaping, circular over the period
    n = np.arange(length)
    position = n * rate_bins / POINTS
    nearest = np.floor(position).astype(np.int64)
    signal = np.zeros(length, dtype=complex)
    for step in range(-span, span + 1):
        k = nearest + step
        signal += data[k % symbols] * rrc(position - k, rolloff)

    signal *= np.exp(2j * np.pi * offset_bins * n / POINTS)
    signal = level(signal, dbfs)

    if snr_db is not None:
        power = np.mean(np.abs(signal) ** 2)
        sigma = np.sqrt(power / 10 ** (snr_db / 10) / 2)
        signal = signal + sigma * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    return quantize(signal)


def tone(bin_index, dbfs=0.0, phase=0.0, length=8192):
    """Complex exponential on a bin; at 0 dBFS the peak just fits in 12 bits."""
    n = np.arange(length)
    amplitude = (FULL_SCALE - 1) * 10 ** (dbfs / 20)
    return quantize(amplitude * np.exp(1j * (2 * np.pi * bin_index * n / POINTS + phase)))


def tone_in_noise(amplitude, bin_index, sigma, points=POINTS, length=8192, seed=1):
    """Complex exponential of a given peak on a bin of a `points`-point frame, with Gaussian noise of
    standard deviation sigma on I and on Q."""
    rng = np.random.default_rng(seed)
    n = np.arange(length)
    signal = amplitude * np.exp(2j * np.pi * bin_index * n / points)
    signal = signal + sigma * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    return quantize(signal)


def constant(i, q, length=8192):
    return np.full(length, i, dtype=np.int64), np.full(length, q, dtype=np.int64)


def noise(dbfs=-12.0, length=8192, seed=1):
    rng = np.random.default_rng(seed)
    signal = rng.standard_normal(length) + 1j * rng.standard_normal(length)
    return quantize(level(signal, dbfs))
