#!/usr/bin/env python3
# ============================================================================
# pass_vectors.py
# Grid, table, factor sets and expected output of several passes
# ============================================================================

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import pnc_model as model  # noqa: E402

RB_COUNT = 264
RB_SIZE = 12
ROWS = 198
WORDS = 128


def signed_random(rng, bits):
    return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def complex_random(rng, bits):
    return (signed_random(rng, bits), signed_random(rng, bits))


def pack_complex(value, bits):
    return model.to_unsigned(value[0], bits) | (model.to_unsigned(value[1], bits) << bits)


def random_taps(rng):
    j0 = (rng.randint(11000, 16384), rng.randint(-6000, 6000))
    jp = (signed_random(rng, 12), signed_random(rng, 12))
    jm = (signed_random(rng, 12), signed_random(rng, 12))
    return j0, jp, jm


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # Two grid banks, two tables, two factor buffers
    grids = [[complex_random(rng, 12) for _ in range(RB_COUNT * RB_SIZE)] for _ in range(2)]
    tables = [[(complex_random(rng, 12), complex_random(rng, 12)) for _ in range(RB_COUNT)]
              for _ in range(2)]
    # Buffer 0 from taps; buffer 1 differs at every position, so that a
    # wrong position select cannot pass
    factor_sets = [model.factors(random_taps(rng))]
    factor_sets.append(([(rng.randint(-1 << 16, 1 << 16), rng.randint(-1 << 16, 1 << 16))
                         for _ in range(RB_SIZE)],
                        [complex_random(rng, 14) for _ in range(RB_SIZE)],
                        [complex_random(rng, 14) for _ in range(RB_SIZE)]))

    for bank in range(2):
        with open(os.path.join(args.out, "grid%d.hex" % bank), "w") as handle:
            for row in range(ROWS):
                word = 0
                for k in range(16):
                    word |= pack_complex(grids[bank][16 * row + k], 12) << (24 * k)
                handle.write("%096x\n" % word)

    table_words = [0] * 256
    for buffer in range(2):
        for unit in range(RB_COUNT // 8):
            triple = 0
            for j in range(8):
                channel, weight = tables[buffer][8 * unit + j]
                record = pack_complex(channel, 12) | (pack_complex(weight, 12) << 24)
                triple |= record << (48 * j)
            for part in range(3):
                table_words[WORDS * buffer + 3 * unit + part] = (triple >> (128 * part)) & ((1 << 128) - 1)
    with open(os.path.join(args.out, "table.hex"), "w") as handle:
        for word in table_words:
            handle.write("%032x\n" % word)

    flat = {"m": 0, "g": 0, "l": 0}
    for buffer in range(2):
        m, g, l = factor_sets[buffer]
        for position in range(RB_SIZE):
            flat["m"] |= pack_complex(m[position], 18) << (36 * (12 * buffer + position))
            flat["g"] |= pack_complex(g[position], 16) << (32 * (12 * buffer + position))
            flat["l"] |= pack_complex(l[position], 16) << (32 * (12 * buffer + position))
    for name, value in flat.items():
        with open(os.path.join(args.out, "factor_%s.hex" % name), "w") as handle:
            handle.write("%x\n" % value)

    # Passes alternate one and two, back to back except for one gap that
    # moves the period phase while the previous pass drains
    passes = []
    for number in range(6):
        pass_two = number % 2
        gap = 0 if number != 3 else rng.randint(1, 30)
        passes.append({
            "pass_two": pass_two,
            "bank": rng.randint(0, 1),
            "factor_buffer": rng.randint(0, 1),
            "table_buffer": rng.randint(0, 1),
            "mod": rng.randint(0, 3),
            "gap": gap,
        })

    with open(os.path.join(args.out, "passes.hex"), "w") as handle:
        for item in passes:
            handle.write("%05x\n" % (item["pass_two"] | (item["bank"] << 1)
                                     | (item["factor_buffer"] << 2) | (item["table_buffer"] << 3)
                                     | (item["mod"] << 4) | (item["gap"] << 8)))

    for number, item in enumerate(passes):
        grid = grids[item["bank"]]
        table = tables[item["table_buffer"]]
        factor_set = factor_sets[item["factor_buffer"]]
        soft = []
        for block in range(RB_COUNT):
            soft.extend(model.lane_rb(grid[RB_SIZE * block:RB_SIZE * (block + 1)], factor_set,
                                      table[block][1]))
        with open(os.path.join(args.out, "expect%d.hex" % number), "w") as handle:
            if item["pass_two"]:
                for beat in range(len(soft) // 2):
                    word = pack_complex(soft[2 * beat], 14) | (pack_complex(soft[2 * beat + 1], 14) << 28)
                    handle.write("%014x\n" % word)
            else:
                for row in range(ROWS):
                    word = 0
                    for k in range(16):
                        word |= model.decision_code(soft[16 * row + k], item["mod"]) << (8 * k)
                    handle.write("%032x\n" % word)


if __name__ == "__main__":
    main()
