"""Bit-exact model of the amplitude and phase histograms (amc_hist)."""

BINS = 256
COUNT_MASK = (1 << 32) - 1


def histograms(amp_bins, phase_bins):
    """Counts of each bin after a clear, as 32-bit words."""
    amp_hist = [0] * BINS
    phase_hist = [0] * BINS
    for amp, phase in zip(amp_bins, phase_bins):
        amp_hist[amp] = (amp_hist[amp] + 1) & COUNT_MASK
        phase_hist[phase] = (phase_hist[phase] + 1) & COUNT_MASK
    return amp_hist, phase_hist
