# ============================================================================
# test_model.py
# Checks of the reference model and the committed vectors
# ============================================================================

import filecmp
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import pnc_model as model

CASES = os.path.join(ROOT, "tests", "cases")


# ----------------------------------------------------------------------------
# Primitives
# ----------------------------------------------------------------------------
def test_rnd_ties_away_from_zero():
    assert model.rnd(3, 1) == 2
    assert model.rnd(-3, 1) == -2
    assert model.rnd(6, 2) == 2
    assert model.rnd(-6, 2) == -2
    assert model.rnd(5, 2) == 1
    assert model.rnd(-5, 2) == -1
    assert model.rnd(7, 2) == 2
    assert model.rnd(-7, 2) == -2
    assert model.rnd(-9, 0) == -9


def test_sat():
    assert model.sat(32767, 16) == 32767
    assert model.sat(32768, 16) == 32767
    assert model.sat(-32768, 16) == -32768
    assert model.sat(-32769, 16) == -32768
    assert model.sat(-100000, 14) == -8192
    assert model.sat(100000, 14) == 8191


def test_cmul_rounds_the_sum_once():
    # 1*1 - 1*(-1) = 2, and 2/4 rounds to 1; rounding each product first gives 0
    assert model.cmul((1, 1), (1, -1), 2, 16) == (1, 0)
    assert model.cmul((3, 1), (1, 1), 1, 16) == (1, 2)
    assert model.cmul((2047, 2047), (2047, 2047), 0, 16) == (0, 32767)


def test_divq_rounding_and_saturation():
    assert model.divq(1, 3, 0) == 0
    assert model.divq(3, 2, 0) == 2
    assert model.divq(-3, 2, 0) == -2
    assert model.divq(5, 4, 2) == 5
    assert model.divq(-7, 3, 1) == -5
    assert model.divq(1, 1, 15) == 32767
    assert model.divq(-1, 1, 15) == -32767
    assert model.divq(1, 2, 15) == 16384


# ----------------------------------------------------------------------------
# Slicer
# ----------------------------------------------------------------------------
def test_slicer_thresholds():
    # QPSK splits at zero
    assert model.slice_axis(0, 0) == 1
    assert model.slice_axis(-1, 0) == 0

    # 16-QAM outer threshold 2k = 1295.2 at scale 2^11
    assert model.slice_axis(1295, 1) == 2
    assert model.slice_axis(1296, 1) == 3
    assert model.slice_axis(-1295, 1) == 1
    assert model.slice_axis(-1296, 1) == 0

    # 256-QAM clamps at both ends
    assert model.slice_axis(8191, 3) == 15
    assert model.slice_axis(-8192, 3) == 0
    assert model.decision_code((8191, -8192), 3) == 0x0F


# ----------------------------------------------------------------------------
# Factors
# ----------------------------------------------------------------------------
def test_identity_factors():
    m, g, l = model.factors(model.IDENTITY)
    assert m == [(65536, 0)] * 12
    assert g == [(0, 0)] * 12
    assert l == [(0, 0)] * 12


def test_common_phase_factors():
    # J0 = j gives m = 1/j = -j
    m, g, l = model.factors(((0, 16384), (0, 0), (0, 0)))
    assert m == [(0, -65536)] * 12
    assert g == [(0, 0)] * 12
    assert l == [(0, 0)] * 12


# ----------------------------------------------------------------------------
# Port formats and schedule
# ----------------------------------------------------------------------------
def test_output_beat_packing():
    beat = model.pack_output_beat((-1, 1), (8191, -8192))
    assert beat == 0x3FFF | (1 << 14) | (0x1FFF << 28) | (0x2000 << 42)


def test_schedule_constants():
    assert model.latency_cycles(2) == 2600
    assert model.latency_cycles(1) == 4400
    assert model.occupancy_cycles(2) == 3736
    assert model.latency_cycles(2) <= model.latency_limit_cycles(2) == 2984
    assert model.latency_cycles(1) <= model.latency_limit_cycles(1) == 4568


# ----------------------------------------------------------------------------
# Committed vectors
# ----------------------------------------------------------------------------
def test_cases_regenerate_exactly():
    names = sorted(os.listdir(CASES))
    assert names, "no committed cases"
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"),
                        "--out", folder], check=True, stdout=subprocess.DEVNULL)
        assert sorted(os.listdir(folder)) == names
        for name in names:
            files = sorted(os.listdir(os.path.join(CASES, name)))
            assert files == sorted(os.listdir(os.path.join(folder, name))), name
            for file in files:
                assert filecmp.cmp(os.path.join(CASES, name, file),
                                   os.path.join(folder, name, file), shallow=False), \
                    f"{name}/{file} differs"


def forward_ties(folder):
    """RBs without PTRS whose pass-two forward sweep leaves an exact positive
    tie to the rounding of step 1, in the part that the case alternates, and
    the number of such RBs, per symbol."""
    tables, symbols, grids = model.load_case(folder)
    counts = []
    for index, (table_index, mod, spacing, offset) in enumerate(symbols):
        result = model.process_symbol(grids[index], tables[table_index], mod, spacing, offset)
        m, g, l = model.factors(result["taps_refit"])
        grid, _ = model.grid_from_beats(grids[index])
        pilots = set(model.ptrs_blocks(spacing))
        blocks = [block for block in range(model.RB_COUNT) if block not in pilots]
        ties = 0
        for count, block in enumerate(blocks):
            y = grid[block * model.RB_SIZE:(block + 1) * model.RB_SIZE]
            w = (0, 0)
            for i in range(model.RB_SIZE - 1, -1, -1):
                p = model.cmul(m[i], y[i], 13, 16)
                t = model.cmul(g[i], w, 16, 32)
                w = (model.sat(p[0] - t[0], 16), model.sat(p[1] - t[1], 16))
            product = -model.mul(l[1], w)[count % 2]
            ties += int(product > 0 and product % 65536 == 32768)
        counts.append((ties, len(blocks)))
    return counts


def test_round_ties_in_every_rb():
    for ties, blocks in forward_ties(os.path.join(CASES, "round_ties")):
        assert ties == blocks, f"{ties} of {blocks} RBs carry a rounding tie"


if __name__ == "__main__":
    tests = [value for key, value in sorted(globals().items()) if key.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
