#!/usr/bin/env python3
# ============================================================================
# lane_vectors.py
# Random lane jobs and their expected results
# ============================================================================

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import pnc_model as model  # noqa: E402

RB_SIZE = 12
JOB_RES = 24


def signed_random(rng, bits):
    return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def complex_random(rng, bits):
    return (signed_random(rng, bits), signed_random(rng, bits))


def pack(value, bits):
    return model.to_unsigned(value, bits)


def pack_complex(value, bits):
    return pack(value[0], bits) | (pack(value[1], bits) << bits)


def tap_set(rng):
    # Realistic taps: |J0| near one with some rotation, small side taps
    kind = rng.random()
    if kind < 0.5:
        j0 = (rng.randint(12000, 16384), rng.randint(-4000, 4000))
        jp = complex_random(rng, 12)
        jm = complex_random(rng, 12)
        jp = (jp[0] // 2, jp[1] // 2)
        jm = (jm[0] // 2, jm[1] // 2)
        return model.factors((j0, jp, jm))

    # Full-range factors, so that every saturation is reached
    m = [complex_random(rng, 18) for _ in range(RB_SIZE)]
    g = [complex_random(rng, 16) for _ in range(RB_SIZE)]
    l = [complex_random(rng, 16) for _ in range(RB_SIZE)]
    if kind < 0.6:
        g = [(-(1 << 15), -(1 << 15)) for _ in range(RB_SIZE)]
        l = [(-(1 << 15), (1 << 15) - 1) for _ in range(RB_SIZE)]
    return m, g, l


def grid_values(rng):
    kind = rng.random()
    if kind < 0.1:
        corner = (-(1 << 11), (1 << 11) - 1)
        return [(rng.choice(corner), rng.choice(corner)) for _ in range(RB_SIZE)]
    return [complex_random(rng, 12) for _ in range(RB_SIZE)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    lines = {name: [] for name in ("y", "m", "g", "l", "weight", "info", "expect")}

    for job in range(args.jobs):
        factor_set = tap_set(rng)
        m, g, l = factor_set
        blocks = [grid_values(rng) for _ in range(2)]
        weights = [complex_random(rng, 12) for _ in range(2)]
        if rng.random() < 0.1:
            weights = [(-(1 << 11), -(1 << 11)), ((1 << 11) - 1, -(1 << 11))]
        mod = rng.randint(0, 3)
        pass_two = rng.randint(0, 1)
        tag = rng.randint(0, 1023)
        gap = 0 if rng.random() < 0.7 else rng.randint(1, 40)

        # Feed order: slot k & 1, position 11 - k / 2
        for index in range(JOB_RES):
            slot = index & 1
            position = RB_SIZE - 1 - index // 2
            lines["y"].append("%06x" % pack_complex(blocks[slot][position], 12))
        for position in range(RB_SIZE):
            lines["m"].append("%09x" % pack_complex(m[position], 18))
            lines["g"].append("%08x" % pack_complex(g[position], 16))
            lines["l"].append("%08x" % pack_complex(l[position], 16))
        lines["weight"].append("%012x" % (pack_complex(weights[0], 12)
                                          | (pack_complex(weights[1], 12) << 24)))
        lines["info"].append("%04x" % (pass_two | (mod << 1) | (tag << 3) | (gap << 13)))

        soft = [model.lane_rb(blocks[slot], factor_set, weights[slot]) for slot in range(2)]
        for index in range(JOB_RES):
            slot = index & 1
            position = index // 2
            e = soft[slot][position]
            if pass_two:
                word = pack_complex(e, 14)
            else:
                word = model.decision_code(e, mod)
            lines["expect"].append("%07x" % word)

    for name, values in lines.items():
        with open(os.path.join(args.out, name + ".hex"), "w") as handle:
            handle.write("\n".join(values) + "\n")
    with open(os.path.join(args.out, "count.txt"), "w") as handle:
        handle.write("%d\n" % args.jobs)


if __name__ == "__main__":
    main()
