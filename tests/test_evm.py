# ============================================================================
# test_evm.py
# Per-symbol EVM of pass two against the common phase
# ============================================================================

import functools
import math
import os
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases as gen
import pnc_model as model

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
MARGIN_DB       = 1.0
SYMBOL_COUNT    = 40
SEED            = 3001
ORDERS          = (2, 3)
PTRS_SETTINGS   = ((2, 1), (2, 5), (2, 10), (4, 5))
WORKLOAD        = os.path.join(ROOT, "tests", "cases", "workload")


# ============================================================================
# Measurement
# ============================================================================
def data_mask(spacing, offset):
    mask = np.ones(model.SUBCARRIERS, dtype=bool)
    for block in model.ptrs_blocks(spacing):
        mask[block * model.RB_SIZE + offset] = False
    return mask


def evm_db(soft, codes, mod, mask):
    measured = np.array(soft, dtype=float)[mask] / 2048
    ideal = np.array([model.ideal_point(int(code), mod) for code in codes], dtype=float)[mask]
    return 10 * math.log10(np.sum((measured - ideal) ** 2) / np.sum(ideal ** 2))


def symbol_evm(beats, table, codes, mod, spacing, offset):
    """EVM over the data REs of pass two and of the pass-one J0 alone."""
    grid, _ = model.grid_from_beats(beats)
    result = model.process_symbol(beats, table, mod, spacing, offset)
    common = model.run_pass(grid, table, (result["taps_pass_one"][0], (0, 0), (0, 0)))
    mask = data_mask(spacing, offset)
    return evm_db(result["soft"], codes, mod, mask), evm_db(common, codes, mod, mask)


@functools.lru_cache(maxsize=None)
def generated_evm(mod, spacing, offset):
    # one table and one phase-noise path per setting, the seed fixed by the setting
    rng = np.random.default_rng(SEED + 1000 * mod + 100 * spacing + offset)
    table = gen.make_table(rng, "smooth")
    channel = gen.table_channel(table)
    phase_state = rng.uniform(0, 2 * np.pi)

    rows = []
    for _ in range(SYMBOL_COUNT):
        codes, points, tuser = gen.transmitted_symbol(rng, mod, spacing, offset)
        phase, phase_state = gen.phase_noise(rng, phase_state, gen.LINEWIDTH_HZ)
        grid = gen.quantize_grid(gen.receive(rng, points, channel, phase, gen.SNR_DB))
        beats = [model.pack_grid_beat((grid[2 * n], int(tuser[2 * n])),
                                      (grid[2 * n + 1], int(tuser[2 * n + 1])))
                 for n in range(model.GRID_BEATS)]
        rows.append(symbol_evm(beats, table, codes, mod, spacing, offset))
    return rows


@functools.lru_cache(maxsize=None)
def workload_evm():
    tables, symbols, grids = model.load_case(WORKLOAD)
    transmitted = model.read_hex(os.path.join(WORKLOAD, "tx.hex"))
    rows = []
    for index, (table_index, mod, spacing, offset) in enumerate(symbols):
        codes = transmitted[index * model.SUBCARRIERS:(index + 1) * model.SUBCARRIERS]
        rows.append((mod, symbol_evm(grids[index], tables[table_index], codes, mod, spacing, offset)))
    return rows


def worse_symbols(setting, rows):
    return [f"{setting} symbol {index}: pass two {two:.2f} dB, J0 alone {common:.2f} dB"
            for index, (two, common) in enumerate(rows) if two > common + MARGIN_DB]


def setting_name(mod, spacing, offset):
    return f"{gen.MOD_NAMES[mod]} spacing {spacing} offset {offset}"


# ============================================================================
# Checks
# ============================================================================
@pytest.mark.parametrize("mod", ORDERS, ids=[gen.MOD_NAMES[mod] for mod in ORDERS])
def test_pass_two_never_clearly_worse(mod):
    worse = []
    for spacing, offset in PTRS_SETTINGS:
        worse += worse_symbols(setting_name(mod, spacing, offset),
                               generated_evm(mod, spacing, offset))
    assert not worse, (f"{len(worse)} symbols of pass two more than {MARGIN_DB} dB "
                       "worse than J0 alone:\n" + "\n".join(worse))


@pytest.mark.parametrize("mod", ORDERS, ids=[gen.MOD_NAMES[mod] for mod in ORDERS])
def test_pass_two_better_on_average(mod):
    rows = [row for spacing, offset in PTRS_SETTINGS for row in generated_evm(mod, spacing, offset)]
    two = np.mean([row[0] for row in rows])
    common = np.mean([row[1] for row in rows])
    assert two < common, (f"{gen.MOD_NAMES[mod]}: mean pass two {two:.2f} dB, "
                          f"J0 alone {common:.2f} dB over {len(rows)} symbols")


def test_workload_per_symbol():
    rows = workload_evm()
    worse = []
    for index, (mod, (two, common)) in enumerate(rows):
        if two > common + MARGIN_DB:
            worse.append(f"workload symbol {index}: pass two {two:.2f} dB, J0 alone {common:.2f} dB")
    assert not worse, "\n".join(worse)

    two = np.mean([row[1][0] for row in rows])
    common = np.mean([row[1][1] for row in rows])
    assert two < common, f"workload: mean pass two {two:.2f} dB, J0 alone {common:.2f} dB"
