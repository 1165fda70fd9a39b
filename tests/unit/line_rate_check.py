#!/usr/bin/env python3
"""Symbol-rate bin that the line search model finds on synthetic and measured envelope spectra.

Every synthetic case must find its rate. A measured case that misses stays listed below with its
reason, and the reason is checked too. The check fails on any other miss and on a listed case that
starts to pass, so the list stays true. With --full it sweeps the whole grid and prints hit counts.
"""

import collections
import itertools
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from model.line_search import SPAN, line_search  # noqa: E402
from model.spectral import spectral  # noqa: E402
from line_cases import envelope_lines, measured_spectra  # noqa: E402

GUARD = 2
KINDS = ["qpsk", "8psk", "bpsk", "16apsk"]
RATES = [8, 16, 24, 32, 48, 64]
ROLLOFFS = [0.2, 0.25, 0.35, 0.5]
OFFSETS = [0, 6, -6, 17, -17]
SNRS = [None, 25, 15, 10]

BELOW = "below"
OUTRUN = "outrun"
REASONS = {
    BELOW: "line under 1.5 times the mean of the bins two away",
    OUTRUN: "line passes the test but a larger excess lies elsewhere",
}

# Measured with the bit-exact window, FFT and accumulator models
KNOWN_MISSES = {
    ('qpsk', 8, 0.2, 0, None): BELOW,
    ('qpsk', 8, 0.25, 6, None): BELOW,
    ('qpsk', 8, 0.35, -6, None): BELOW,
    ('qpsk', 16, 0.2, 6, 25): BELOW,
    ('qpsk', 16, 0.25, -6, 25): BELOW,
    ('qpsk', 24, 0.2, -6, 15): BELOW,
    ('qpsk', 24, 0.25, 17, 15): BELOW,
    ('qpsk', 32, 0.2, 17, 10): BELOW,
    ('qpsk', 32, 0.25, -17, 10): BELOW,
    ('qpsk', 48, 0.2, -17, None): BELOW,
    ('qpsk', 64, 0.2, 0, 25): BELOW,
    ('8psk', 8, 0.2, 0, 25): BELOW,
    ('8psk', 8, 0.25, 6, 25): BELOW,
    ('8psk', 8, 0.35, -6, 25): BELOW,
    ('8psk', 16, 0.2, 6, 15): BELOW,
    ('8psk', 16, 0.25, -6, 15): BELOW,
    ('8psk', 24, 0.2, -6, 10): BELOW,
    ('8psk', 24, 0.25, 17, 10): BELOW,
    ('8psk', 32, 0.2, 17, None): BELOW,
    ('8psk', 32, 0.25, -17, None): BELOW,
    ('8psk', 48, 0.2, -17, 25): BELOW,
    ('8psk', 64, 0.2, 0, 15): BELOW,
    ('bpsk', 8, 0.2, 0, 15): BELOW,
    ('bpsk', 8, 0.25, 6, 15): BELOW,
    ('bpsk', 8, 0.35, -6, 15): BELOW,
    ('bpsk', 16, 0.2, 6, 10): BELOW,
    ('bpsk', 16, 0.25, -6, 10): BELOW,
    ('bpsk', 16, 0.35, 17, 10): BELOW,
    ('bpsk', 24, 0.2, -6, None): BELOW,
    ('bpsk', 24, 0.25, 17, None): BELOW,
    ('bpsk', 24, 0.35, -17, None): BELOW,
    ('bpsk', 32, 0.2, 17, 25): BELOW,
    ('bpsk', 32, 0.25, -17, 25): BELOW,
    ('bpsk', 32, 0.35, 0, 25): BELOW,
    ('bpsk', 48, 0.2, -17, 15): BELOW,
    ('bpsk', 48, 0.25, 0, 15): BELOW,
    ('bpsk', 64, 0.2, 0, 10): BELOW,
    ('bpsk', 64, 0.25, 6, 10): BELOW,
    ('bpsk', 64, 0.35, -6, 10): BELOW,
    ('16apsk', 8, 0.2, 0, 10): BELOW,
    ('16apsk', 8, 0.25, 6, 10): BELOW,
    ('16apsk', 8, 0.35, -6, 10): BELOW,
    ('16apsk', 16, 0.2, 6, None): BELOW,
    ('16apsk', 16, 0.25, -6, None): BELOW,
    ('16apsk', 24, 0.2, -6, 25): BELOW,
    ('16apsk', 24, 0.25, 17, 25): BELOW,
    ('16apsk', 32, 0.2, 17, 15): BELOW,
    ('16apsk', 48, 0.2, -17, 10): BELOW,
}


def grid():
    """One case for every kind, rate and roll-off, with the carrier offset and SNR stepped along."""
    for kind_index, kind in enumerate(KINDS):
        for rate_index, rate in enumerate(RATES):
            for rolloff_index, rolloff in enumerate(ROLLOFFS):
                offset = OFFSETS[(rate_index + rolloff_index) % len(OFFSETS)]
                snr_db = SNRS[(kind_index + rate_index) % len(SNRS)]
                yield (kind, rate, rolloff, offset, snr_db)


def measure(case):
    kind, rate, rolloff, offset, snr_db = case
    power, env = measured_spectra(kind, rate, rolloff, offset, snr_db)
    bandwidth = spectral(power)["bandwidth"]
    found = line_search(env, bandwidth, GUARD)["rate_bin"]
    sides = env[rate - SPAN] + env[rate + SPAN]
    reason = OUTRUN if 4 * env[rate] >= 3 * sides else BELOW
    return case, bandwidth, found, reason


def label(case):
    kind, rate, rolloff, offset, snr_db = case
    snr = "noiseless" if snr_db is None else f"{snr_db} dB"
    return f"{kind:6s} Rs {rate:3d} alpha {rolloff:.2f} offset {offset:4d} {snr:9s}"


def full():
    cases = list(itertools.product(KINDS, RATES, ROLLOFFS, OFFSETS, SNRS))
    with Pool(2) as pool:
        results = pool.map(measure, cases, chunksize=8)
    hits = collections.Counter()
    totals = collections.Counter()
    for case, _, found, _ in results:
        for key in ("all", f"roll-off {case[2]}", f"kind {case[0]}", f"rate {case[1]}",
                    f"SNR {'none' if case[4] is None else case[4]}"):
            totals[key] += 1
            hits[key] += found == case[1]
    for key in totals:
        print(f"  {key:16s} {hits[key]:5d} / {totals[key]}")
    return 0


def main():
    if "--full" in sys.argv:
        print("line search rate sweep (model)")
        return full()

    failures = 0
    print("line search rate check (model)")
    for rate, bandwidth in [(32, 43), (8, 10), (16, 20), (48, 60), (64, 77), (100, 127)]:
        found = line_search(envelope_lines(rate, 40_000_000, 3_000_000, 4_000_000_000, rate), bandwidth,
                            GUARD)["rate_bin"]
        verdict = "pass" if found == rate else "FAIL"
        failures += found != rate
        print(f"  synthetic Rs {rate:3d} B {bandwidth:3d}: found {found:3d} {verdict}")

    with Pool(2) as pool:
        results = pool.map(measure, list(grid()))
    hits = 0
    for case, bandwidth, found, reason in results:
        listed = KNOWN_MISSES.get(case)
        if found == case[1]:
            hits += 1
            verdict = "pass"
            if listed:
                verdict = "FAIL (listed as a miss but passes, update the list)"
                failures += 1
        elif listed and listed == reason:
            verdict = f"listed miss: {REASONS[listed]}"
        elif listed:
            verdict = f"FAIL (listed as '{REASONS[listed]}' but {REASONS[reason]})"
            failures += 1
        else:
            verdict = f"FAIL ({REASONS[reason]})"
            failures += 1
        print(f"  {label(case)}: B {bandwidth:3d} found {found:3d} {verdict}")

    print(f"line search rate check: {hits} of {len(results)} measured cases found, {len(KNOWN_MISSES)} listed "
          f"misses, {failures} unexpected results")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
