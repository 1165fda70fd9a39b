#!/usr/bin/env python3
"""Symbol-rate bin that the line search model finds on synthetic and measured envelope spectra.

Every synthetic case must find its rate. A measured case that misses is a known weakness of the
largest-bin rule and stays listed below with its reason; the check fails on any other miss, and on a
listed case that starts to pass, so the list stays true.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import signals  # noqa: E402
from model.line_search import line_search  # noqa: E402
from model.spectral import spectral  # noqa: E402
from line_cases import envelope_lines  # noqa: E402
from spectral_cases import averaged_spectrum  # noqa: E402

GUARD = 2

# The continuous part of the fourth-power envelope rises above the line near Rs/2 at these settings.
KNOWN_MISSES = {
    ("qpsk", 32, 0.35, 0, 25): "continuum near Rs/2 above the line",
    ("qpsk", 32, 0.35, 17, 25): "continuum near Rs/2 above the line",
    ("8psk", 16, 0.25, -6, 25): "continuum near Rs/2 above the line",
    ("qpsk", 64, 0.2, 0, 25): "continuum near Rs/2 above the line",
    ("8psk", 48, 0.35, 10, 15): "continuum above the line",
    ("qpsk", 8, 0.35, 0, 10): "noise widens B and the continuum peaks below Rs",
}


def main():
    failures = 0
    print("line search rate check (model)")
    for rate, bandwidth in [(32, 43), (8, 10), (16, 20), (48, 60), (64, 77), (100, 127)]:
        found = line_search(envelope_lines(rate, 40_000_000, 3_000_000, 4_000_000_000, rate), bandwidth,
                            GUARD)["rate_bin"]
        verdict = "pass" if found == rate else "FAIL"
        failures += found != rate
        print(f"  synthetic Rs {rate:3d} B {bandwidth:3d}: found {found:3d} {verdict}")

    for case in [("qpsk", 32, 0.35, 0, 25), ("qpsk", 32, 0.35, 17, 25), ("8psk", 16, 0.25, -6, 25),
                 ("qpsk", 64, 0.2, 0, 25), ("16apsk", 32, 0.35, 3, 25), ("bpsk", 24, 0.5, 0, 15),
                 ("8psk", 48, 0.35, 10, 15), ("qpsk", 8, 0.35, 0, 10)]:
        kind, rate, rolloff, offset, snr = case
        i, q = signals.modulated(kind, rate, rolloff, offset_bins=offset, snr_db=snr)
        bandwidth = spectral(averaged_spectrum(i, q))["bandwidth"]
        found = line_search(averaged_spectrum(i, q, envelope=True), bandwidth, GUARD)["rate_bin"]
        if found == rate:
            verdict = "pass"
            if case in KNOWN_MISSES:
                verdict = "FAIL (listed as a miss but passes, update the list)"
                failures += 1
        elif case in KNOWN_MISSES:
            verdict = f"listed miss: {KNOWN_MISSES[case]}"
        else:
            verdict = "FAIL"
            failures += 1
        print(f"  {kind:6s} Rs {rate:3d} alpha {rolloff:.2f} offset {offset:4d} SNR {snr} dB: "
              f"B {bandwidth:3d} found {found:3d} {verdict}")

    print(f"line search rate check: {failures} unexpected results, {len(KNOWN_MISSES)} listed misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
