#!/usr/bin/env python3
# ============================================================================
# pnc_model.py
# Bit-exact reference model of the equalizer
# ============================================================================

import math
import sys

# ----------------------------------------------------------------------------
# Frame sizes
# ----------------------------------------------------------------------------
RB_COUNT        = 264
RB_SIZE         = 12
SUBCARRIERS     = RB_COUNT * RB_SIZE
GRID_BEATS      = SUBCARRIERS // 2
TABLE_BEATS     = RB_COUNT // 2

# ----------------------------------------------------------------------------
# Algorithm constants
# ----------------------------------------------------------------------------
DMIN            = 1 << 18
J0_MIN_SQUARED  = 9 << 24
SIDE_TAP_LIMIT  = 2048
SQRT2_Q15       = 46341
PILOT_LEVEL     = 1448
IDENTITY        = ((16384, 0), (0, 0), (0, 0))

LEVEL = (
    (-1448, 1448),
    (-1943, -648, 648, 1943),
    (-2212, -1580, -948, -316, 316, 948, 1580, 2212),
    (-2356, -2042, -1728, -1414, -1100, -785, -471, -157,
     157, 471, 785, 1100, 1414, 1728, 2042, 2356),
)
SLICE_K = (5793, 12953, 26545, 53405)

# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------
FIT_CLOSE_CYCLES        = 32
TAP_SOLVE_END_CYCLES    = 96
PASS_ONE_START_CYCLES   = 352
REFIT_CLOSE_PERIODS     = 71
REFIT_SOLVE_CYCLES      = 192
PASS_TWO_FACTOR_CYCLES  = 448
OUTPUT_DELAY_PERIODS    = 4
PASS_PERIODS            = 66
LATENCY_BASE_CYCLES     = 1400


def group_cycles(lanes):
    return 48 // lanes


def latency_cycles(lanes):
    period = group_cycles(lanes)
    return (PASS_ONE_START_CYCLES + REFIT_CLOSE_PERIODS * period
            + PASS_TWO_FACTOR_CYCLES + OUTPUT_DELAY_PERIODS * period)


def occupancy_cycles(lanes):
    # P2 - P1 plus one pass, so that the next pass one starts when this pass two ends
    period = group_cycles(lanes)
    pass_two_start = REFIT_CLOSE_PERIODS * period + PASS_TWO_FACTOR_CYCLES
    return pass_two_start + PASS_PERIODS * period


def latency_limit_cycles(lanes):
    return LATENCY_BASE_CYCLES + SUBCARRIERS // lanes


LATENCY_LANES_2   = latency_cycles(2)
LATENCY_LANES_1   = latency_cycles(1)
OCCUPANCY_LANES_2 = occupancy_cycles(2)
OCCUPANCY_LANES_1 = occupancy_cycles(1)

assert LATENCY_LANES_2 == 2600
assert LATENCY_LANES_1 == 4400
assert OCCUPANCY_LANES_2 == 3736


# ============================================================================
# Fixed-point primitives
# ============================================================================
def rnd(x, s):
    if s == 0:
        return x
    half = 1 << (s - 1)
    return (x + half) >> s if x >= 0 else -((-x + half) >> s)


def sat(x, w):
    low, high = -(1 << (w - 1)), (1 << (w - 1)) - 1
    return low if x < low else high if x > high else x


def cmul(a, b, s, w):
    re = a[0] * b[0] - a[1] * b[1]
    im = a[0] * b[1] + a[1] * b[0]
    return (sat(rnd(re, s), w), sat(rnd(im, s), w))


def divq(n, d, sh, w=16):
    if d <= 0:
        raise ValueError("divq divisor must be positive")
    q = ((abs(n) << (sh + 1)) + d) // (2 * d)
    q = min(q, (1 << (w - 1)) - 1)
    return q if n >= 0 else -q


def conj_mul(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# ============================================================================
# Slicer
# ============================================================================
def slice_axis(e, mod):
    levels = len(LEVEL[mod])
    index = ((e * SLICE_K[mod]) >> 24) + levels // 2
    return 0 if index < 0 else levels - 1 if index > levels - 1 else index


def decision_code(e, mod):
    return slice_axis(e[0], mod) | (slice_axis(e[1], mod) << 4)


def decision_level(code, mod):
    return (LEVEL[mod][code & 15], LEVEL[mod][code >> 4])


# ============================================================================
# Configuration and PTRS positions
# ============================================================================
def decode_config(word):
    mod = word & 3
    spacing = 4 if (word >> 4) & 1 else 2
    offset = (word >> 8) & 15
    return mod, spacing, offset


def encode_config(mod, spacing, offset):
    return (mod & 3) | ((1 if rb_spacing(spacing) == 4 else 0) << 4) | ((offset & 15) << 8)


def rb_spacing(spacing):
    # Accepts the CONFIG field (0, 1) or the RB spacing itself (2, 4)
    if spacing in (0, 2):
        return 2
    if spacing in (1, 4):
        return 4
    raise ValueError("PTRS spacing must be 0, 1, 2 or 4")


def ptrs_blocks(spacing):
    step = rb_spacing(spacing)
    return list(range(0, RB_COUNT, step))


def pilot_point(value):
    sign_i = -1 if value & 1 else 1
    sign_q = -1 if value & 2 else 1
    return sign_i, sign_q


# ============================================================================
# Pass-one fit
# ============================================================================
def fit_pass_one(grid, table, pilots, spacing, offset):
    a0 = a_plus = a_minus = 0
    n0 = [0, 0]
    n_plus = [0, 0]
    n_minus = [0, 0]
    c_plus = [0, 0]
    c_minus = [0, 0]

    for block in ptrs_blocks(spacing):
        base = block * RB_SIZE
        h = table[block][0]
        sign_i, sign_q = pilot_point(pilots[base + offset])
        u0 = (sign_i * h[0] - sign_q * h[1], sign_i * h[1] + sign_q * h[0])
        y = grid[base + offset]

        a0 += u0[0] * u0[0] + u0[1] * u0[1]
        product = conj_mul(u0, y)
        n0[0] += product[0]
        n0[1] += product[1]

        if offset >= 1:
            left = grid[base + offset - 1]
            a_plus += left[0] * left[0] + left[1] * left[1]
            product = conj_mul(left, y)
            n_plus[0] += product[0]
            n_plus[1] += product[1]
            product = conj_mul(left, u0)
            c_plus[0] += product[0]
            c_plus[1] += product[1]

        if offset <= RB_SIZE - 2:
            right = grid[base + offset + 1]
            a_minus += right[0] * right[0] + right[1] * right[1]
            product = conj_mul(right, y)
            n_minus[0] += product[0]
            n_minus[1] += product[1]
            product = conj_mul(right, u0)
            c_minus[0] += product[0]
            c_minus[1] += product[1]

    return {"A0": a0, "N0": tuple(n0), "Ap": a_plus, "Np": tuple(n_plus),
            "Cp": tuple(c_plus), "Am": a_minus, "Nm": tuple(n_minus),
            "Cm": tuple(c_minus)}


# ============================================================================
# Pass-one tap solve
# ============================================================================
def side_tap(j0, j0_unit, numerator, cross, energy):
    """J0 times the regression of the PTRS RE, less the pilot's own term
    J0h u0 / 2^14, on one neighbour."""
    if energy < DMIN:
        return (0, 0)
    residual = (numerator[0] * 2**14 - (j0_unit[0] * cross[0] - j0_unit[1] * cross[1]),
                numerator[1] * 2**14 - (j0_unit[0] * cross[1] + j0_unit[1] * cross[0]))
    ratio = (divq(residual[0], energy, 0), divq(residual[1], energy, 0))
    return cmul(j0, ratio, 14, 16)


def side_tap_too_large(tap):
    return abs(tap[0]) > SIDE_TAP_LIMIT or abs(tap[1]) > SIDE_TAP_LIMIT


def solve_pass_one(fit):
    """Returns ((J0, Jp, Jm), identity_fallback, side_taps_cleared)."""
    if fit["A0"] < DMIN:
        return IDENTITY, True, 0

    n0 = fit["N0"]
    scaled = (rnd(n0[0] * SQRT2_Q15, 15), rnd(n0[1] * SQRT2_Q15, 15))
    j0 = (divq(scaled[0], fit["A0"], 14), divq(scaled[1], fit["A0"], 14))
    if j0[0] * j0[0] + j0[1] * j0[1] < J0_MIN_SQUARED:
        return IDENTITY, True, 0

    j0_unit = (divq(n0[0], fit["A0"], 14), divq(n0[1], fit["A0"], 14))
    jp = side_tap(j0, j0_unit, fit["Np"], fit["Cp"], fit["Ap"])
    jm = side_tap(j0, j0_unit, fit["Nm"], fit["Cm"], fit["Am"])
    cleared = 0
    if side_tap_too_large(jp):
        jp = (0, 0)
        cleared += 1
    if side_tap_too_large(jm):
        jm = (0, 0)
        cleared += 1
    return (j0, jp, jm), False, cleared


# ============================================================================
# Factors
# ============================================================================
def factors(taps):
    a, c, b = taps
    bc = cmul(b, c, 14, 16)
    m = [None] * RB_SIZE
    g = [None] * RB_SIZE
    l = [None] * RB_SIZE

    for i in range(RB_SIZE - 1, -1, -1):
        if i == RB_SIZE - 1:
            d = (a[0] << 2, a[1] << 2)
        else:
            t = cmul(bc, m[i + 1], 14, 18)
            d = (sat(4 * a[0] - t[0], 18), sat(4 * a[1] - t[1], 18))

        n = d[0] * d[0] + d[1] * d[1]
        q = (1 << 18) - 1 if n == 0 else min(((1 << 49) + n) // (2 * n), (1 << 18) - 1)
        m[i] = (sat(rnd(d[0] * q, 16), 18), sat(rnd(-d[1] * q, 16), 18))
        g[i] = cmul(b, m[i], 14, 16)
        l[i] = cmul(c, m[i], 14, 16)

    return m, g, l


# ============================================================================
# Lane, one RB
# ============================================================================
def lane_rb(y, factor_set, weight):
    m, g, l = factor_set

    # reverse sweep
    w = [None] * (RB_SIZE + 1)
    w[RB_SIZE] = (0, 0)
    for i in range(RB_SIZE - 1, -1, -1):
        p = cmul(m[i], y[i], 13, 16)
        t = cmul(g[i], w[i + 1], 16, 32)
        w[i] = (sat(p[0] - t[0], 16), sat(p[1] - t[1], 16))

    # forward sweep and weight
    e = [None] * RB_SIZE
    previous = (0, 0)
    for i in range(RB_SIZE):
        t = cmul(l[i], previous, 16, 32)
        x = (sat(w[i][0] - t[0], 16), sat(w[i][1] - t[1], 16))
        e[i] = cmul(weight, x, 10, 14)
        previous = x

    return e


def run_pass(grid, table, taps):
    factor_set = factors(taps)
    soft = []
    for block in range(RB_COUNT):
        base = block * RB_SIZE
        soft.extend(lane_rb(grid[base:base + RB_SIZE], factor_set, table[block][1]))
    return soft


# ============================================================================
# Refit
# ============================================================================
REFIT_PAIRS = ((0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2))


def refit_accumulate(grid, table, pilots, decisions, mod, spacing, offset):
    a = {pair: [0, 0] for pair in REFIT_PAIRS}
    b = [[0, 0], [0, 0], [0, 0]]

    for block in ptrs_blocks(spacing):
        base = block * RB_SIZE
        h = table[block][0]

        rebuilt = []
        for i in range(RB_SIZE):
            if i == offset:
                sign_i, sign_q = pilot_point(pilots[base + i])
                level = (PILOT_LEVEL * sign_i, PILOT_LEVEL * sign_q)
            else:
                level = decision_level(decisions[base + i], mod)
            rebuilt.append(cmul(h, level, 11, 14))

        def xh(i):
            return rebuilt[i] if 0 <= i < RB_SIZE else (0, 0)

        for k in (offset - 1, offset, offset + 1):
            if not 0 <= k < RB_SIZE:
                continue
            regressors = (xh(k), xh(k - 1), xh(k + 1))
            for i, j in REFIT_PAIRS:
                product = conj_mul(regressors[i], regressors[j])
                a[(i, j)][0] += product[0]
                a[(i, j)][1] += product[1]
            for i in range(3):
                product = conj_mul(regressors[i], grid[base + k])
                b[i][0] += product[0]
                b[i][1] += product[1]

    return ({pair: tuple(value) for pair, value in a.items()},
            [tuple(value) for value in b])


def solve_refit(a, b, taps):
    """Returns (taps, fallback). taps are the pass-one taps after their fallback."""
    if a[(0, 0)][0] < DMIN or a[(1, 1)][0] < DMIN or a[(2, 2)][0] < DMIN:
        return taps, True

    def element(i, j):
        if i <= j:
            return a[(i, j)]
        value = a[(j, i)]
        return (value[0], -value[1])

    j = [taps[0], taps[1], taps[2]]
    for sweep in range(2):
        for i in range(3):
            r = [b[i][0] << 14, b[i][1] << 14]
            for k in range(3):
                if k == i:
                    continue
                product = mul(element(i, k), j[k])
                r[0] -= product[0]
                r[1] -= product[1]
            diagonal = a[(i, i)][0]
            j[i] = (divq(r[0], diagonal, 0), divq(r[1], diagonal, 0))

    if (j[0][0] * j[0][0] + j[0][1] * j[0][1] < J0_MIN_SQUARED
            or side_tap_too_large(j[1]) or side_tap_too_large(j[2])):
        return taps, True
    return tuple(j), False


# ============================================================================
# Port formats
# ============================================================================
def unpack_grid_beat(tdata, tuser):
    subcarriers = []
    for half in range(2):
        field = tdata >> (24 * half)
        subcarriers.append(((to_signed(field, 12), to_signed(field >> 12, 12)), (tuser >> (2 * half)) & 3))
    return subcarriers


def pack_grid_beat(first, second):
    """first and second are ((I, Q), pilot) of subcarriers 2n and 2n+1."""
    tdata = 0
    tuser = 0
    for half, (value, pilot) in enumerate((first, second)):
        tdata |= (to_unsigned(value[0], 12) | (to_unsigned(value[1], 12) << 12)) << (24 * half)
        tuser |= (pilot & 3) << (2 * half)
    return tdata, tuser


def unpack_table_beat(tdata):
    records = []
    for half in range(2):
        field = tdata >> (48 * half)
        h = (to_signed(field, 12), to_signed(field >> 12, 12))
        w = (to_signed(field >> 24, 12), to_signed(field >> 36, 12))
        records.append((h, w))
    return records


def pack_table_beat(first, second):
    tdata = 0
    for half, (h, w) in enumerate((first, second)):
        record = (to_unsigned(h[0], 12) | (to_unsigned(h[1], 12) << 12)
                  | (to_unsigned(w[0], 12) << 24) | (to_unsigned(w[1], 12) << 36))
        tdata |= record << (48 * half)
    return tdata


def pack_output_beat(first, second):
    return (to_unsigned(first[0], 14) | (to_unsigned(first[1], 14) << 14)
            | (to_unsigned(second[0], 14) << 28) | (to_unsigned(second[1], 14) << 42))


def pack_tap(tap):
    return to_unsigned(tap[0], 16) | (to_unsigned(tap[1], 16) << 16)


def table_from_beats(beats):
    table = []
    for tdata in beats:
        table.extend(unpack_table_beat(tdata))
    return table


def grid_from_beats(beats):
    grid = []
    pilots = []
    for tdata, tuser in beats:
        for value, pilot in unpack_grid_beat(tdata, tuser):
            grid.append(value)
            pilots.append(pilot)
    return grid, pilots


# ============================================================================
# One symbol
# ============================================================================
def process_symbol(beats, table, mod, spacing, offset):
    """beats: 1584 (tdata, tuser) pairs. table: 264 ((H.I, H.Q), (W.I, W.Q)) records.
    spacing: the CONFIG field (0, 1) or the RB spacing (2, 4)."""
    if not 0 <= offset < RB_SIZE:
        raise ValueError("PTRS offset must be 0..11")
    grid, pilots = grid_from_beats(beats)

    # pass one
    fit = fit_pass_one(grid, table, pilots, spacing, offset)
    taps_one, identity_fallback, cleared = solve_pass_one(fit)
    soft_one = run_pass(grid, table, taps_one)
    decisions = [decision_code(e, mod) for e in soft_one]

    # refit
    a, b = refit_accumulate(grid, table, pilots, decisions, mod, spacing, offset)
    taps_two, refit_fallback = solve_refit(a, b, taps_one)

    # pass two
    soft_two = run_pass(grid, table, taps_two)
    out_beats = [pack_output_beat(soft_two[2 * n], soft_two[2 * n + 1])
                 for n in range(GRID_BEATS)]

    return {
        "taps_pass_one":      taps_one,
        "taps_refit":         taps_two,
        "fallback_pass_one":  identity_fallback,
        "side_taps_cleared":  cleared,
        "fallback_refit":     refit_fallback,
        "fit":                fit,
        "refit_a":            a,
        "refit_b":            b,
        "decisions":          decisions,
        "soft_pass_one":      soft_one,
        "soft":               soft_two,
        "beats":              out_beats,
    }


# ============================================================================
# Case files
# ============================================================================
def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def load_case(folder):
    tables_raw = read_hex(f"{folder}/tables.hex")
    tables = [table_from_beats(tables_raw[start:start + TABLE_BEATS])
              for start in range(0, len(tables_raw), TABLE_BEATS)]
    symbols = []
    for word in read_hex(f"{folder}/symbols.hex"):
        symbols.append((word >> 32, *decode_config(word & 0xFFFFFFFF)))
    grid_raw = read_hex(f"{folder}/grid.hex")
    grids = []
    for index in range(len(symbols)):
        lines = grid_raw[index * GRID_BEATS:(index + 1) * GRID_BEATS]
        grids.append([(line & ((1 << 48) - 1), line >> 48) for line in lines])
    return tables, symbols, grids


def evm_db_percent(soft, reference, mask):
    error = power = 0.0
    for value, ideal, used in zip(soft, reference, mask):
        if not used:
            continue
        error += (value[0] / 2048 - ideal[0]) ** 2 + (value[1] / 2048 - ideal[1]) ** 2
        power += ideal[0] ** 2 + ideal[1] ** 2
    ratio = error / power
    return 10 * math.log10(ratio), 100 * math.sqrt(ratio)


def ideal_point(code, mod):
    levels = len(LEVEL[mod])
    order = levels * levels
    k = math.sqrt(3 / (2 * (order - 1)))
    return ((2 * (code & 15) - levels + 1) * k, (2 * (code >> 4) - levels + 1) * k)


def evm_report(folder):
    tables, symbols, grids = load_case(folder)
    transmitted = read_hex(f"{folder}/tx.hex")
    names = ("identity taps", "pass-one J0 only", "pass one", "pass two")
    soft = {name: [] for name in names}
    reference = []
    mask = []

    for index, (table_index, mod, spacing, offset) in enumerate(symbols):
        table = tables[table_index]
        result = process_symbol(grids[index], table, mod, spacing, offset)
        grid, _ = grid_from_beats(grids[index])
        soft["identity taps"].extend(run_pass(grid, table, IDENTITY))
        j0_only = (result["taps_pass_one"][0], (0, 0), (0, 0))
        soft["pass-one J0 only"].extend(run_pass(grid, table, j0_only))
        soft["pass one"].extend(result["soft_pass_one"])
        soft["pass two"].extend(result["soft"])

        codes = transmitted[index * SUBCARRIERS:(index + 1) * SUBCARRIERS]
        blocks = set(ptrs_blocks(spacing))
        for k, code in enumerate(codes):
            reference.append(ideal_point(code, mod))
            mask.append(not (k // RB_SIZE in blocks and k % RB_SIZE == offset))

    print(f"EVM over {len(symbols)} symbols of {folder}, data REs only")
    for name in names:
        db, percent = evm_db_percent(soft[name], reference, mask)
        print(f"  {name:<18} {db:7.2f} dB  {percent:6.2f} %")


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--evm":
        evm_report(sys.argv[2])
    else:
        print("usage: pnc_model.py --evm CASE_FOLDER", file=sys.stderr)
        sys.exit(2)
