#!/usr/bin/env python3
"""Symbol-rate bin that the line search model finds on synthetic and measured envelope spectra.

Every synthetic case must find its rate. A measured case or a directed case of the top-level testbench
that misses stays listed below with its reason, and the reason is checked too. The check fails on any
other miss and on a listed case that starts to pass, so the list stays true. With --full it sweeps the
whole grid and prints hit counts. With --high it checks rates from 120 to 176 bins, where a miss is
listed with its -3 dB width as well.
"""

import collections
import itertools
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from model import amc_model, gen_cases  # noqa: E402
from model.line_search import FOLD_WIDTH, POINTS, SPAN, line_search  # noqa: E402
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
UNFOLDED = "unfolded"
REASONS = {
    BELOW: "line under 1.5 times the mean of the bins two away",
    OUTRUN: "line passes the test but a larger excess lies elsewhere",
    UNFOLDED: f"line found at its alias, -3 dB width at or below {FOLD_WIDTH}",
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


# Generated cases of the top-level testbench with a line that the search must find, and those that it
# misses for the listed reason
DIRECTED = {
    "qpsk_r64_a20": BELOW,
    "qpsk_r160_a20": BELOW,
    "qpsk_r160": None,
    "8psk_r136": None,
    "qpsk_r136_a50": UNFOLDED,
}

# Cases of --high that miss, with their -3 dB width
HIGH_MISSES = {
    ('qpsk', 136, 0.5, 0, 25): (126, UNFOLDED),
    ('qpsk', 136, 0.5, 6, 15): (125, UNFOLDED),
    ('8psk', 136, 0.5, 0, 25): (125, UNFOLDED),
    ('8psk', 136, 0.5, 6, 15): (125, UNFOLDED),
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
    band = spectral(power)
    found = line_search(env, band["bandwidth"], GUARD, band["width_3db"])["rate_bin"]
    return case, band["bandwidth"], found, reason_of(env, rate, found)


def reason_of(env, rate, found):
    """Why a line at rate is missed, judged where the envelope spectrum shows it (its alias above POINTS/2)."""
    seen = rate if rate <= POINTS // 2 else POINTS - rate
    if seen != rate and abs(found - seen) <= 1:
        return UNFOLDED
    sides = env[(seen - SPAN) % POINTS] + env[(seen + SPAN) % POINTS]
    return OUTRUN if 4 * env[seen] >= 3 * sides else BELOW


def directed(name):
    """A generated case of the top-level testbench through the whole-datapath model, start on an even frame."""
    signal, config, tree, loaded, _, rate = gen_cases.CASES[name]
    i, q = gen_cases.stimulus(signal)
    table, _ = gen_cases.table_of(tree)
    case_i, case_q = gen_cases.collection(i, q, 0)
    answer = amc_model.classify(case_i, case_q, config, table, loaded)
    env = answer["memories"][1]
    features = answer["features"]
    return name, rate, features[2], features[3], features[5], features[6], reason_of(env, rate, features[5])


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


def high_case(case):
    kind, rate, rolloff, offset, snr_db = case
    power, env = measured_spectra(kind, rate, rolloff, offset, snr_db)
    band = spectral(power)
    found = line_search(env, band["bandwidth"], GUARD, band["width_3db"])["rate_bin"]
    return case, band["width_3db"], found, reason_of(env, rate, found)


def high():
    """Rates around and above half the sample rate, where the -3 dB width decides the fold."""
    cases = [(kind, rate, rolloff, offset, snr_db)
             for kind in ("qpsk", "8psk")
             for rate in (120, 128, 136, 160, 176)
             for rolloff in (0.35, 0.5)
             for offset, snr_db in ((0, 25), (6, 15))
             if rate * (1 + rolloff) < POINTS]
    with Pool(2) as pool:
        results = pool.map(high_case, cases)
    failures = 0
    hits = 0
    for case, width, found, reason in results:
        listed = HIGH_MISSES.get(case)
        if abs(found - case[1]) <= 1:
            hits += 1
            verdict = "pass" if listed is None else "FAIL (listed as a miss but passes, update the list)"
        elif listed == (width, reason):
            verdict = f"listed miss: {REASONS[reason]}"
        elif listed:
            verdict = f"FAIL (listed at width {listed[0]} for '{REASONS[listed[1]]}', now {REASONS[reason]})"
        else:
            verdict = f"FAIL ({REASONS[reason]})"
        failures += not verdict.startswith(("pass", "listed"))
        print(f"  {label(case)}: width {width:3d} found {found:3d} {verdict}")
    print(f"line search high rates: {hits} of {len(results)} cases found, {len(HIGH_MISSES)} listed misses, "
          f"{failures} unexpected results")
    return 1 if failures else 0


def main():
    if "--full" in sys.argv:
        print("line search rate sweep (model)")
        return full()
    if "--high" in sys.argv:
        print("line search rates above half the sample rate (model)")
        return high()

    failures = 0
    print("line search rate check (model)")
    for rate, bandwidth in [(32, 43), (8, 10), (16, 20), (48, 60), (64, 77), (100, 127)]:
        found = line_search(envelope_lines(rate, 40_000_000, 3_000_000, 4_000_000_000, rate), bandwidth,
                            GUARD)["rate_bin"]
        verdict = "pass" if found == rate else "FAIL"
        failures += found != rate
        print(f"  synthetic Rs {rate:3d} B {bandwidth:3d}: found {found:3d} {verdict}")

    with Pool(2) as pool:
        answers = pool.map(directed, list(DIRECTED))
    for name, rate, bandwidth, width, found, strength, reason in answers:
        listed = DIRECTED[name]
        if found == rate:
            verdict = "pass" if listed is None else "FAIL (listed as a miss but passes, update the list)"
        elif listed == reason:
            verdict = f"listed miss: {REASONS[listed]}"
        else:
            verdict = f"FAIL ({REASONS[reason]})"
        failures += not verdict.startswith(("pass", "listed"))
        print(f"  directed {name:14s} Rs {rate:3d}: B {bandwidth:3d} width {width:3d} found {found:3d} "
              f"strength {strength:5d} {verdict}")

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
