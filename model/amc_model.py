"""Whole-datapath model of Kiviuq-AMC: one collection of samples in, every result register out."""

from functools import lru_cache

from model import cordic as cordic_unit
from model.accum import accumulate
from model.fft import fft_frame
from model.hist import histograms
from model.line_search import line_search
from model.phase_stat import phase_stat
from model.ring_fit import ring_fit
from model.spectral import spectral
from model.tree import tree_walk
from model.window import window_frame

POINTS = 256
FRAMES_PER_KIND = 64
COLLECTION = 2 * FRAMES_PER_KIND * POINTS

RESULT_NAMES = ["CLASS"] + [f"FEATURE{index}" for index in range(14)] + ["RING_RADII", "FLAGS"]

DEFAULT_CONFIG = dict(env_shift=32, amp_scale=0x400, phase_step=0, fit_config=0x48, line_guard=2, phase_delay=0)


@lru_cache(maxsize=None)
def _cordic(i, q):
    return cordic_unit.cordic(i, q)


def _cordic_bins(i, q, amp_scale, phase_step, phase_delay):
    # Same arithmetic as model.cordic.cordic_bins, with the CORDIC itself memoized because the
    # stimuli repeat every few thousand samples.
    amp_bins = []
    phase_bins = []
    ramp = 0
    for sample_i, sample_q in zip(i, q):
        magnitude, angle = _cordic(int(sample_i), int(sample_q))
        amp_bins.append(cordic_unit.amp_bin(magnitude, amp_scale))
        phase_bins.append(((angle - ramp) & 0xFFFF) >> 8)
        ramp = (ramp + phase_step) & 0xFFFF
    return amp_bins, cordic_unit.delayed_difference(phase_bins, phase_delay)


def classify(i, q, config=None, table=None, loaded=True, points=POINTS):
    """Classify one collection: i and q hold its 2 x 64 frames of `points` samples in order (32,768
    samples at 256 points), power frame first.

    config holds env_shift, amp_scale, phase_step, fit_config, line_guard and phase_delay as register
    values; table is the list of 64 tree nodes. Returns the result registers in RESULT_NAMES order, the
    four memories (power and envelope of `points` words, amplitude and phase of 256) and the named
    features.
    """
    config = dict(DEFAULT_CONFIG, **(config or {}))
    table = table if table is not None else [0] * 64
    i = [int(value) for value in i]
    q = [int(value) for value in q]
    collection = 2 * FRAMES_PER_KIND * points
    if len(i) != collection or len(q) != collection:
        raise ValueError(f"a collection holds {collection} samples")

    env_shift = config["env_shift"] & 0x3F
    amp_scale = config["amp_scale"] & 0xFFF
    phase_step = config["phase_step"] & 0xFFFF
    iterations = config["fit_config"] & 0xF
    rings = (config["fit_config"] >> 4) & 0x7
    line_guard = config["line_guard"] & 0xFF
    phase_delay = config["phase_delay"] & cordic_unit.PHASE_DELAY_MAX

    # Spectra: window, FFT, accumulate, frames alternating power and envelope
    frames = []
    env_saturated = False
    for frame in range(2 * FRAMES_PER_KIND):
        kind = frame % 2
        first = frame * points
        re, im, saturated = window_frame(i[first:first + points], q[first:first + points], kind, env_shift)
        env_saturated |= any(saturated)
        bins_re, bins_im = fft_frame(re, im)
        frames.append((kind, bins_re, bins_im))
    power, envelope, spec_saturated = accumulate(frames, points)

    # Histograms over every sample of the collection
    amp_bins, phase_bins = _cordic_bins(i, q, amp_scale, phase_step, phase_delay)
    amp_hist, phase_hist = histograms(amp_bins, phase_bins)

    # Post-processing
    band = spectral(power, points)
    line = line_search(envelope, band["bandwidth"], line_guard, band["width_3db"], points)
    fit = ring_fit(amp_hist, iterations, rings)
    harmonics = phase_stat(phase_hist)

    features = [
        band["total_power"], band["centre"], band["bandwidth"], band["width_3db"], band["rolloff"],
        line["rate_bin"], line["line_strength"],
        fit["ratio_1"], fit["ratio_2"], fit["ratio_3"],
        harmonics["harm_2"], harmonics["harm_4"], harmonics["harm_8"],
        fit["spread"],
    ]
    features = [int(value) & 0xFFFFFFFF for value in features]

    walk = tree_walk(table, features, loaded)
    class_word = (walk["format"] & 0xF) | (walk["rate"] & 0xF) << 4 | (walk["nodes"] & 0x7F) << 8 | (
        walk["error"] & 1) << 15
    flags = (walk["error"] & 1) | int(spec_saturated) << 1 | int(env_saturated) << 2

    results = [class_word] + features + [fit["radii"] & 0xFFFFFFFF, flags]
    memories = [list(power), list(envelope), list(amp_hist), list(phase_hist)]
    return dict(results=results, memories=memories, features=features, walk=walk)
