#!/usr/bin/env python3
"""Writes the amc_hist unit vectors, cycle by cycle, with the expected counts from model/hist.py.

A clear occupies its pulse cycle and the 256 cycles after it, and bins offered then are dropped."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))
from model.hist import histograms  # noqa: E402

CLEAR_CYCLES = 257


class Script:
    def __init__(self):
        self.lines = []
        self.amp = []
        self.phase = []
        self.clear_left = 0

    def bin(self, valid, amp=0, phase=0):
        self.lines.append(f"B {int(valid)} {amp:02x} {phase:02x}")
        if valid and self.clear_left == 0:
            self.amp.append(amp)
            self.phase.append(phase)
        self.clear_left = max(0, self.clear_left - 1)

    def clear(self):
        self.lines.append("C")
        self.amp = []
        self.phase = []
        self.clear_left = CLEAR_CYCLES - 1

    def wait(self):
        self.lines.append("W")
        self.clear_left = 0

    def reset(self):
        self.lines.append("X")

    def read(self, port):
        self.wait()
        amp_hist, phase_hist = histograms(self.amp, self.phase)
        self.lines.append(f"R {port}")
        for a, p in zip(amp_hist, phase_hist):
            self.lines.append(f"{a:08x} {p:08x}")


def build(rng):
    s = Script()
    s.clear()
    s.read(0)

    # One bin for every sample, back to back
    for _ in range(3000):
        s.bin(1, 0xB4, 0x20)
    s.read(0)

    # Random bins with gaps
    for _ in range(4000):
        s.bin(rng.random() < 0.7, rng.randrange(256), rng.randrange(256))
    s.read(1)

    # Equal bins at every distance from 1 to 6 cycles, with valid or idle cycles between
    for distance in range(1, 7):
        for filler in ("idle", "other", "same_phase"):
            for _ in range(3):
                s.bin(1, 0x11, 0x22)
                for _ in range(distance - 1):
                    if filler == "idle":
                        s.bin(0)
                    elif filler == "other":
                        s.bin(1, 0x33, 0x44)
                    else:
                        s.bin(1, 0x55, 0x22)
            s.bin(1, 0x11, 0x22)
            for _ in range(6):
                s.bin(0)
    s.read(0)

    # Small alphabets give every mix of distances
    for _ in range(6000):
        s.bin(rng.random() < 0.6, rng.choice((1, 2, 3)), rng.choice((7, 8)))
    s.read(1)

    # Clear with updates in flight, bins during the clear are dropped
    for _ in range(50):
        s.bin(1, rng.randrange(4), rng.randrange(4))
    s.clear()
    for _ in range(300):
        s.bin(rng.random() < 0.8, rng.randrange(4), rng.randrange(4))
    s.read(0)

    # Core reset in mid-traffic, then a clean run
    for _ in range(20):
        s.bin(1, 9, 9)
    s.reset()
    s.clear()
    for _ in range(500):
        s.bin(1, 0xFF, 0x00)
    s.read(1)
    return s


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--fault", action="store_true", help="corrupt one expected count")
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args()
    script = build(random.Random(args.seed))
    lines = script.lines
    if args.fault:
        victim = lines.index("R 0") + 1 + 0xB4
        amp, phase = lines[victim].split()
        lines[victim] = f"{int(amp, 16) + 1:08x} {phase}"
    lines.append("E")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"hist vectors: {sum(1 for line in lines if line.startswith('B'))} cycles")


if __name__ == "__main__":
    main()
