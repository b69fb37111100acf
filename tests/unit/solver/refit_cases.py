# =============================================================================
# refit_cases.py
# Random symbols and expected refit sums for tb_refit
# =============================================================================

import pnc_model as model

LEVEL_COUNT = [2, 4, 8, 16]


def one_case(rng, mod, spacing, offset, bank, table_buffer, pilot_latency, extreme):
    size = LEVEL_COUNT[mod]
    if extreme:
        edge = [-2048, 2047]
        grid = [(rng.choice(edge), rng.choice(edge)) for _ in range(3168)]
        channel = [(rng.choice(edge), rng.choice(edge)) for _ in range(264)]
        decisions = [rng.choice([0, size - 1]) | (rng.choice([0, size - 1]) << 4) for _ in range(3168)]
    else:
        grid = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(3168)]
        channel = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(264)]
        decisions = [rng.randrange(size) | (rng.randrange(size) << 4) for _ in range(3168)]
    pilots = [rng.randrange(4) for _ in range(132)]
    pilot_of_subcarrier = [0] * 3168
    for j, r in enumerate(range(0, 264, spacing)):
        pilot_of_subcarrier[12 * r + offset] = pilots[j]
    table = [(h, (0, 0)) for h in channel]
    A, B = model.refit_accumulate(grid, table, pilot_of_subcarrier, decisions, mod, spacing, offset)
    expected = [A[(0, 0)][0], A[(1, 1)][0], A[(2, 2)][0]]
    for key in ((0, 1), (0, 2), (1, 2)):
        expected += list(A[key])
    for value in B:
        expected += list(value)
    lines = [" ".join(str(v) for v in (mod, 0 if spacing == 2 else 1, offset, bank, table_buffer, pilot_latency)),
             " ".join("%d %d" % value for value in grid),
             " ".join(str(v) for v in decisions),
             " ".join("%d %d" % value for value in channel),
             " ".join(str(v) for v in pilots),
             " ".join(str(v) for v in expected)]
    return lines


def vectors(rng, count):
    configs = [(3, 2, 0), (3, 2, 11), (0, 4, 1), (1, 2, 10), (2, 4, 5), (3, 4, 0), (0, 2, 6), (2, 2, 11)]
    lines = []
    for index in range(max(count, len(configs))):
        if index < len(configs):
            mod, spacing, offset = configs[index]
        else:
            mod, spacing, offset = rng.randrange(4), rng.choice([2, 4]), rng.randrange(12)
        lines += one_case(rng, mod, spacing, offset, index % 2, (index // 2) % 2, rng.choice([0, 1, 2]),
                          extreme=(index % 5 == 4))
    return lines
