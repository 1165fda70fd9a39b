#!/usr/bin/env python3
"""-3 dB width and reported symbol rate around half the sample rate, for the line search's fold threshold."""

import argparse
import collections
import itertools
import os
import sys
import time

# One thread per worker, three workers
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

from multiprocessing import Pool  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests", "unit"))

from model.line_search import POINTS, SPAN, line_search  # noqa: E402
from model.spectral import spectral  # noqa: E402
from line_cases import measured_spectra  # noqa: E402

GUARD = 2
RELEASE_THRESHOLD = POINTS // 2
ECO_THRESHOLD = 127
WORKERS = 3

KINDS = ["qpsk", "8psk", "bpsk", "16apsk"]
RATES = [112, 116, 120] + list(range(124, 137)) + list(range(140, 177, 4))
ROLLOFFS = [0.2, 0.25, 0.35, 0.5]
OFFSETS = [0, 6, -17]
SNRS = [None, 25, 15, 10]

REASONS = {
    "below": "line under 1.5 times the mean of the bins two away",
    "outrun": "line passes the test but a larger excess lies elsewhere",
    "fold": "line found, -3 dB width on the wrong side of the threshold",
}


def cases():
    for kind, rate, rolloff, offset, snr_db in itertools.product(KINDS, RATES, ROLLOFFS, OFFSETS, SNRS):
        if rate * (1 + rolloff) < POINTS:
            yield kind, rate, rolloff, offset, snr_db


def measure(case):
    """Width, the bin that the search finds before any fold, and the miss reason if the line is not found."""
    kind, rate, rolloff, offset, snr_db = case
    power, env = measured_spectra(kind, rate, rolloff, offset, snr_db)
    band = spectral(power)
    width = band["width_3db"]
    found = line_search(env, band["bandwidth"], GUARD)["rate_bin"]

    # The release model must agree with the fold applied here at its own threshold
    released = line_search(env, band["bandwidth"], GUARD, width)["rate_bin"]
    assert released == reported(found, width, RELEASE_THRESHOLD), case

    seen = rate if rate <= POINTS // 2 else POINTS - rate
    sides = env[(seen - SPAN) % POINTS] + env[(seen + SPAN) % POINTS]
    reason = "outrun" if 4 * env[seen] >= 3 * sides else "below"
    return case, width, found, reason


def reported(found, width, threshold):
    if found == 0:
        return 0
    return POINTS - found if width > threshold else found


def right(rate, rate_bin):
    return abs(rate_bin - rate) <= 1


def count_right(results, threshold):
    return sum(right(case[1], reported(found, width, threshold)) for case, width, found, _ in results)


def label(case):
    kind, rate, rolloff, offset, snr_db = case
    snr = "noiseless" if snr_db is None else f"{snr_db} dB"
    return f"{kind:6s} Rs {rate:3d} alpha {rolloff:.2f} offset {offset:4d} {snr:9s}"


def report(results, threshold, listing):
    # Which way each case must go: right only unfolded, only folded, either way, or not at all
    need = {}
    for case, width, found, _ in results:
        plain = found != 0 and right(case[1], found)
        folded = found != 0 and right(case[1], POINTS - found)
        need[case] = {(True, False): "plain", (False, True): "fold", (True, True): "either"}.get(
            (plain, folded), "none")

    print(f"fold grid: {len(results)} cases, {len(KINDS)} kinds, {len(RATES)} rates, roll-offs {ROLLOFFS}, "
          f"offsets {OFFSETS}, SNRs {SNRS}")
    print()
    print(f"  {'Rs':>4s} {'cases':>6s} {'line found':>11s} {'width min':>10s} {'width max':>10s} "
          f"{'right at ' + str(RELEASE_THRESHOLD):>13s} {'right at ' + str(threshold):>13s}")
    by_rate = collections.defaultdict(list)
    for item in results:
        by_rate[item[0][1]].append(item)
    for rate in RATES:
        items = by_rate[rate]
        widths = [width for _, width, _, _ in items]
        found_count = sum(need[case] != "none" for case, _, _, _ in items)
        print(f"  {rate:4d} {len(items):6d} {found_count:11d} {min(widths):10d} {max(widths):10d} "
              f"{count_right(items, RELEASE_THRESHOLD):13d} {count_right(items, threshold):13d}")

    # Edges of the two width ranges, from the cases with the line found
    def width_of(item):
        return item[1]

    plain = [item for item in results if need[item[0]] == "plain"]
    kept = max((item for item in plain if item[1] <= RELEASE_THRESHOLD), key=width_of)
    fold = [item for item in results if need[item[0]] == "fold"]
    narrowest = min(fold, key=width_of)
    print()
    print(f"  right only unfolded: width {min(map(width_of, plain))} to {max(map(width_of, plain))}, "
          f"{kept[1]} at most where release 1.2 gets it right ({label(kept[0]).rstrip()})")
    print(f"  right only folded:   width {narrowest[1]} to {max(map(width_of, fold))} "
          f"({label(narrowest[0]).rstrip()})")
    print(f"  T = {threshold}: {threshold - kept[1]} bins above the widest unfolded case that release 1.2 gets right, "
          f"{threshold + 1 - narrowest[1]} bins inside the folded range")

    print()
    print(f"  {'T':>4s} {'right':>6s} {'lost':>5s} {'gained':>7s}")
    for candidate in range(110, RELEASE_THRESHOLD + 1):
        lost = gained = 0
        for case, width, found, _ in results:
            before = right(case[1], reported(found, width, RELEASE_THRESHOLD))
            after = right(case[1], reported(found, width, candidate))
            lost += before and not after
            gained += after and not before
        print(f"  {candidate:4d} {count_right(results, candidate):6d} {lost:5d} {gained:7d}")

    # Misses at the threshold with the line found, by rate
    misses = [(case, width, reported(found, width, threshold)) for case, width, found, _ in results
              if need[case] != "none" and not right(case[1], reported(found, width, threshold))]
    print()
    print(f"  {len(misses)} misses at T = {threshold} with the line found ({REASONS['fold']}):")
    for rate in RATES:
        widths = [width for case, width, _ in misses if case[1] == rate]
        if widths:
            print(f"    Rs {rate:3d}: {len(widths):3d} cases, width {min(widths)} to {max(widths)}")
    if listing:
        for case, width, rate_bin in sorted(misses, key=lambda item: (item[0][1], item[1])):
            print(f"    {label(case)}: width {width:3d} found {rate_bin:3d}")
    reasons = collections.Counter(reason for case, _, _, reason in results if need[case] == "none")
    print("  misses with no line found near Rs: " +
          ", ".join(f"{number} {REASONS[reason]}" for reason, number in sorted(reasons.items())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--threshold", type=int, default=ECO_THRESHOLD, help="fold when width_3db is above this")
    parser.add_argument("--list", action="store_true", help="print every miss with the line found")
    args = parser.parse_args()

    start = time.time()
    with Pool(WORKERS) as pool:
        results = pool.map(measure, list(cases()), chunksize=4)
    elapsed = time.time() - start

    report(results, args.threshold, args.list)
    print()
    print(f"fold grid: {count_right(results, RELEASE_THRESHOLD)} of {len(results)} right at T = {RELEASE_THRESHOLD}, "
          f"{count_right(results, args.threshold)} at T = {args.threshold}, {elapsed:.0f} s on {WORKERS} workers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
