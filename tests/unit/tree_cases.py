#!/usr/bin/env python3
"""Writes the amc_tree unit vectors: per case 64 nodes (high word first), 14 features, loaded and the 4 model results."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.tree import tree_walk  # noqa: E402

NODES = 64
FEATURES = 14
MASK32 = (1 << 32) - 1


def internal(feature, threshold, below, otherwise):
    return (feature << 58) | (below << 40) | (otherwise << 32) | threshold


def leaf(rate, form):
    return (1 << 63) | (rate << 4) | form


def example_tree():
    """Bandwidth, then line strength and ring ratio, as a classifier tree would split them."""
    table = [leaf(0, 0)] * NODES
    table[0] = internal(2, 40, 1, 2)
    table[1] = internal(6, 1500, 3, 4)
    table[2] = internal(7, 600, 5, 6)
    table[3] = leaf(1, 0)
    table[4] = internal(10, 30000, 7, 8)
    table[5] = leaf(2, 1)
    table[6] = internal(13, 1000, 9, 10)
    table[7] = leaf(3, 2)
    table[8] = leaf(3, 3)
    table[9] = leaf(4, 4)
    table[10] = leaf(5, 5)
    return table


def random_tree(rng):
    """Random nodes over a random order, mostly well formed, ending in leaves near the bottom."""
    table = []
    for address in range(NODES):
        if address > 40 or rng.random() < 0.2:
            table.append(leaf(int(rng.integers(0, 16)), int(rng.integers(0, 16))))
        else:
            table.append(internal(int(rng.integers(0, FEATURES)), int(rng.integers(0, 1 << 32)),
                                  int(rng.integers(address + 1, NODES)), int(rng.integers(address + 1, NODES))))
    return table


def cases():
    rng = np.random.default_rng(5)
    tree = example_tree()
    base = [200000, 0, 30, 25, 40, 16, 2000, 700, 900, 1200, 40000, 30000, 20000, 900]
    yield tree, base, 1
    for bandwidth, strength, ratio, harm, spread in [(50, 1000, 600, 0, 0), (50, 1500, 599, 29999, 999),
                                                     (10, 1499, 0, 0, 0), (40, 5000, 700, 30000, 1000),
                                                     (39, 1500, 600, 0, 0)]:
        features = list(base)
        features[2], features[6], features[7], features[10], features[13] = bandwidth, strength, ratio, harm, spread
        yield tree, features, 1

    # Not loaded, looping, bad feature indices
    yield tree, base, 0
    loop = [internal(0, 5, 1, 1), internal(1, 0, 0, 0)] + [leaf(0, 0)] * (NODES - 2)
    yield loop, base, 1
    self_loop = [internal(3, 0xFFFFFFFF, 0, 0)] + [leaf(0, 0)] * (NODES - 1)
    yield self_loop, base, 1
    for index in (14, 15, 31):
        bad = list(tree)
        bad[1] = internal(index, 1, 3, 4)
        yield bad, base, 1

    # A chain that ends on the 64th node, and one that needs a 65th
    chain = [internal(address % FEATURES, 0, 0, address + 1) for address in range(NODES - 1)] + [leaf(9, 6)]
    yield chain, base, 1
    chain_short = list(chain)
    chain_short[NODES - 1] = internal(0, 0, 0, 0)
    yield chain_short, base, 1

    # Thresholds at the extremes, compared unsigned
    edge = [internal(4, 0x80000000, 1, 2), leaf(1, 1), leaf(2, 2)] + [leaf(0, 0)] * (NODES - 3)
    for value in (0x7FFFFFFF, 0x80000000, 0xFFFFFFFF, 0):
        features = list(base)
        features[4] = value
        yield edge, features, 1

    # Random trees and features
    for _ in range(12):
        features = [int(word) for word in rng.integers(0, 1 << 32, FEATURES, dtype=np.uint64)]
        yield random_tree(rng), features, 1


def main():
    records = []
    for table, features, loaded in cases():
        result = tree_walk(table, features, loaded)
        words = []
        for node in table:
            words += [node >> 32, node & MASK32]
        records.append(words + list(features) + [loaded] +
                       [result[name] for name in ("format", "rate", "error", "nodes")])
    with open(sys.argv[1], "w") as handle:
        handle.write(f"{len(records):08x}\n")
        for record in records:
            for word in record:
                handle.write(f"{word & MASK32:08x}\n")


if __name__ == "__main__":
    main()
