#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Test vector generator for the equalizer testbench
# ============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pnc_model as model

# ----------------------------------------------------------------------------
# OFDM numerology
# ----------------------------------------------------------------------------
FFT_SIZE        = 4096
CYCLIC_PREFIX   = 288
SPACING_HZ      = 120e3
SAMPLE_RATE_HZ  = FFT_SIZE * SPACING_HZ
FIRST_BIN       = -model.SUBCARRIERS // 2
GRID_SCALE      = 512
GRID_LIMIT      = 2047

# ----------------------------------------------------------------------------
# Impairments
# ----------------------------------------------------------------------------
LINEWIDTH_HZ    = 1000.0
SNR_DB          = 35.0

MOD_NAMES = ("QPSK", "16-QAM", "64-QAM", "256-QAM")


# ============================================================================
# Tables
# ============================================================================
def smooth_channel(rng):
    blocks = np.arange(model.RB_COUNT)
    log_magnitude = np.zeros(model.RB_COUNT)
    for _ in range(3):
        period = rng.uniform(40, 300)
        log_magnitude += rng.uniform(0.1, 0.25) * np.cos(2 * np.pi * blocks / period
                                                         + rng.uniform(0, 2 * np.pi))
    magnitude = np.clip(np.exp(log_magnitude), 0.5, 1.8)
    delay_slope = rng.uniform(-0.05, 0.05)
    phase = rng.uniform(0, 2 * np.pi) + delay_slope * blocks
    phase += 0.4 * np.sin(2 * np.pi * blocks / rng.uniform(60, 200))
    return magnitude * np.exp(1j * phase)


def random_channel(rng):
    magnitude = rng.uniform(0.5, 1.8, model.RB_COUNT)
    phase = rng.uniform(0, 2 * np.pi, model.RB_COUNT)
    return magnitude * np.exp(1j * phase)


def quantize_table(channel, weight_gain=1.0):
    h = np.round(channel * GRID_SCALE)
    h_real = h / GRID_SCALE
    w = np.round(weight_gain * GRID_SCALE / h_real)
    h = np.clip(h.real, -2048, 2047) + 1j * np.clip(h.imag, -2048, 2047)
    w = np.clip(w.real, -2048, 2047) + 1j * np.clip(w.imag, -2048, 2047)
    return [((int(h[r].real), int(h[r].imag)), (int(w[r].real), int(w[r].imag)))
            for r in range(model.RB_COUNT)]


def make_table(rng, kind):
    if kind == "zero":
        return [((0, 0), (0, 0))] * model.RB_COUNT
    if kind == "smooth":
        return quantize_table(smooth_channel(rng))
    if kind == "random":
        return quantize_table(random_channel(rng))
    if kind == "hot_weight":
        # W four times too large, so the soft outputs saturate
        return quantize_table(0.8 * smooth_channel(rng), weight_gain=4.0)
    raise ValueError(kind)


def table_channel(table):
    return np.array([complex(*h) / GRID_SCALE for h, _ in table])


# ============================================================================
# Symbols
# ============================================================================
def transmitted_symbol(rng, mod, spacing, offset):
    levels = len(model.LEVEL[mod])
    scale = np.sqrt(3 / (2 * (levels * levels - 1)))
    index_i = rng.integers(0, levels, model.SUBCARRIERS)
    index_q = rng.integers(0, levels, model.SUBCARRIERS)
    codes = index_i | (index_q << 4)
    points = ((2 * index_i - levels + 1) + 1j * (2 * index_q - levels + 1)) * scale

    # pilots, and junk user bits elsewhere that the design must ignore
    tuser = rng.integers(0, 4, model.SUBCARRIERS)
    for block in model.ptrs_blocks(spacing):
        k = block * model.RB_SIZE + offset
        sign_i, sign_q = model.pilot_point(int(tuser[k]))
        points[k] = (sign_i + 1j * sign_q) / np.sqrt(2)
        codes[k] = tuser[k]
    return codes, points, tuser


def phase_noise(rng, state, linewidth_hz):
    # Wiener process carried across symbols, cyclic prefix included
    step = np.sqrt(2 * np.pi * linewidth_hz / SAMPLE_RATE_HZ)
    increments = rng.standard_normal(CYCLIC_PREFIX + FFT_SIZE) * step
    phase = state + np.cumsum(increments)
    return phase[CYCLIC_PREFIX:], phase[-1]


def receive(rng, points, channel, phase, snr_db):
    per_subcarrier = np.repeat(channel, model.RB_SIZE) * points
    spectrum = np.zeros(FFT_SIZE, dtype=complex)
    bins = (np.arange(model.SUBCARRIERS) + FIRST_BIN) % FFT_SIZE
    spectrum[bins] = per_subcarrier

    samples = np.fft.ifft(spectrum) * np.exp(1j * phase)
    received = np.fft.fft(samples)[bins]

    power = np.mean(np.abs(channel) ** 2)
    sigma = np.sqrt(power / 10 ** (snr_db / 10) / 2)
    received += sigma * (rng.standard_normal(model.SUBCARRIERS)
                         + 1j * rng.standard_normal(model.SUBCARRIERS))
    return received


def quantize_grid(received):
    values = np.round(received * GRID_SCALE)
    real = np.clip(values.real, -GRID_LIMIT - 1, GRID_LIMIT).astype(int)
    imag = np.clip(values.imag, -GRID_LIMIT - 1, GRID_LIMIT).astype(int)
    return [(int(real[k]), int(imag[k])) for k in range(model.SUBCARRIERS)]


def side_neighbor(pilot, ratio, turn, limit, share=0.5):
    """Neighbor of a PTRS RE for a pass-one side ratio of ratio. It is share
    times the pilot turned by turn (+j or -j) over ratio, and the caller adds
    ratio times it to the PTRS RE. The fit takes each side ratio from the PTRS
    RE less the pilot term, and turn alternates over the RBs so that the
    neighbors add nothing to J0. A neighbor beyond limit is left at zero."""
    neighbor = share * turn * pilot / ratio
    if max(abs(neighbor.real), abs(neighbor.imag)) > limit:
        return 0
    return neighbor


def side_turn(count, side):
    # the two sides alternate out of step, so that they do not correlate
    if side == "plus":
        return 1j if count % 2 == 0 else -1j
    return 1j if count % 4 < 2 else -1j


def hot_grid(table, tuser, spacing, offset, side):
    """Full-scale REs phased so that one sweep builds up past its 16-bit range.
    The PTRS RE and one neighbor set the pass-one taps to |J0| = 0.76 and one
    side tap near the clearing limit, on the side that drives the chosen sweep."""
    j0 = 0.76 * np.exp(0.25j * np.pi)
    ratio = -0.16
    tap = (round((j0 * ratio).real * 16384), round((j0 * ratio).imag * 16384))
    taps = ((round(j0.real * 16384), round(j0.imag * 16384)),
            tap if side == "plus" else (0, 0),
            tap if side == "minus" else (0, 0))
    m, g, l = (complex(*factor[5]) for factor in model.factors(taps))

    # reverse sweep grows with -g, forward sweep with -l
    index = np.arange(model.RB_SIZE)
    if side == "minus":
        angle = -np.angle(m) - index * np.angle(-g)
    else:
        angle = -np.angle(m) + index * np.angle(-l)
    corners = np.where(np.cos(angle) >= 0, GRID_LIMIT, -GRID_LIMIT - 1) \
        + 1j * np.where(np.sin(angle) >= 0, GRID_LIMIT, -GRID_LIMIT - 1)

    blocks = model.ptrs_blocks(spacing)
    values = np.tile(corners, model.RB_COUNT)
    for count, block in enumerate(blocks):
        k = block * model.RB_SIZE + offset
        sign_i, sign_q = model.pilot_point(int(tuser[k]))
        pilot = j0 * complex(*table[block][0]) * (sign_i + 1j * sign_q) / np.sqrt(2)
        neighbor = side_neighbor(pilot, ratio, side_turn(count, side), GRID_LIMIT)
        values[k] = pilot + ratio * neighbor
        values[k - 1 if side == "plus" else k + 1] = neighbor
    return quantize_grid(values / GRID_SCALE)


def tap_grid(grid, table, tuser, spacing, offset, j0, ratio, sides=("plus",), share=0.5):
    """PTRS REs at j0 times the pilot, with neighbors on the given sides (left
    for J+1, right for J-1), so that the pass-one fit gives J0 near j0 and each
    of those side taps near j0 * ratio."""
    values = np.array([complex(*value) for value in grid]) / GRID_SCALE
    for count, block in enumerate(model.ptrs_blocks(spacing)):
        k = block * model.RB_SIZE + offset
        sign_i, sign_q = model.pilot_point(int(tuser[k]))
        pilot = j0 * complex(*table[block][0]) / GRID_SCALE * (sign_i + 1j * sign_q) / np.sqrt(2)
        values[k] = pilot
        for side in sides:
            neighbor = side_neighbor(pilot, ratio, side_turn(count, side),
                                     GRID_LIMIT / GRID_SCALE, share)
            values[k] += ratio * neighbor
            values[k - 1 if side == "plus" else k + 1] = neighbor
    return quantize_grid(values)


def edge_grid(grid, table, tuser, spacing, offset):
    """J+1 of pass one with its real part exactly at the clearing limit of
    2048, which is kept. The ratio is stepped until the fit lands there."""
    for ratio in np.linspace(0.160, 0.170, 4001):
        candidate = tap_grid(grid, table, tuser, spacing, offset, 0.76, ratio)
        fit = model.fit_pass_one(candidate, table, [int(value) for value in tuser], spacing, offset)
        taps, identity, cleared = model.solve_pass_one(fit)
        if not identity and cleared == 0 and taps[1][0] == model.SIDE_TAP_LIMIT:
            return candidate
    raise ValueError("no grid puts J+1 at the clearing limit")


def round_half(values, shift):
    half = 1 << (shift - 1)
    return np.sign(values) * ((np.abs(values) + half) >> shift)


def reverse_sweep(y, factor_set, stop):
    """w of RE stop of one RB, from the reverse sweep of REs 11 down to stop."""
    m, g, _ = factor_set
    w = (0, 0)
    for i in range(model.RB_SIZE - 1, stop - 1, -1):
        p = model.cmul(m[i], y[i], 13, 16)
        t = model.cmul(g[i], w, 16, 32)
        w = (model.sat(p[0] - t[0], 16), model.sat(p[1] - t[1], 16))
    return w


def forward_step_one(y, factor_set, part):
    """Product of step 1 of the forward sweep of one RB, negated, in the real
    (0) or imaginary (1) part. Its rounding divides it by 2^16."""
    return -model.mul(factor_set[2][1], reverse_sweep(y, factor_set, 0))[part]


def tie_grid(grid, table, tuser, mod, spacing, offset):
    """Each RB without PTRS gets a first RE that leaves an exact positive tie
    (a remainder of half an LSB) to the rounding of step 1 of its pass-two
    forward sweep, alternately in the real and the imaginary part. The RE is
    moved to the nearest value that does it. PTRS RBs are left alone, so the
    taps of both passes are those of the received grid."""
    beats = [model.pack_grid_beat((grid[2 * n], int(tuser[2 * n])),
                                  (grid[2 * n + 1], int(tuser[2 * n + 1])))
             for n in range(model.GRID_BEATS)]
    factor_set = model.factors(model.process_symbol(beats, table, mod, spacing, offset)["taps_refit"])
    m, g, l = factor_set

    # m0 y of every first RE, before the reverse sweep's term g0 w1
    levels = np.arange(-GRID_LIMIT - 1, GRID_LIMIT + 1, dtype=np.int64)
    real = np.repeat(levels, levels.size)
    imag = np.tile(levels, levels.size)
    p_real = np.clip(round_half(m[0][0] * real - m[0][1] * imag, 13), -32768, 32767)
    p_imag = np.clip(round_half(m[0][0] * imag + m[0][1] * real, 13), -32768, 32767)

    # Remainders of -l1 x0 with x0 = p, sorted by their value modulo 2^16,
    # for the real and the imaginary part
    remainders = (l[1][1] * p_imag - l[1][0] * p_real, -l[1][0] * p_imag - l[1][1] * p_real)
    orders = [np.argsort(remainder & 0xFFFF, kind="stable") for remainder in remainders]
    sorted_low = [(remainder & 0xFFFF)[order] for remainder, order in zip(remainders, orders)]

    values = list(grid)
    pilots = set(model.ptrs_blocks(spacing))
    blocks = [block for block in range(model.RB_COUNT) if block not in pilots]
    for count, block in enumerate(blocks):
        base = block * model.RB_SIZE
        part = count % 2
        y = values[base:base + model.RB_SIZE]

        # x0 = p - g0 w1 shifts every remainder by the same amount
        t = model.cmul(g[0], reverse_sweep(y, factor_set, 1), 16, 32)
        shift = -model.mul(l[1], (-t[0], -t[1]))[part]

        target = (32768 - shift) & 0xFFFF
        first, last = np.searchsorted(sorted_low[part], [target, target + 1])
        candidates = orders[part][first:last]
        candidates = candidates[remainders[part][candidates] + shift > 0]
        distance = (real[candidates] - y[0][0]) ** 2 + (imag[candidates] - y[0][1]) ** 2

        # x0 saturates for a few first REs, so each is checked exactly
        for index in candidates[np.argsort(distance, kind="stable")]:
            y[0] = (int(real[index]), int(imag[index]))
            product = forward_step_one(y, factor_set, part)
            if product > 0 and product % 65536 == 32768:
                values[base] = y[0]
                break
    return values


# ============================================================================
# Cases
# ============================================================================
def symbol(mod, spacing, offset, table=0, channel=None, grid="normal"):
    return {"mod": mod, "spacing": spacing, "offset": offset, "table": table,
            "channel": table if channel is None else channel, "grid": grid}


CASES = [
    {"name": "smoke", "seed": 1001, "tables": ["smooth"],
     "symbols": [symbol(0, 2, 5), symbol(0, 2, 5)],
     "note": "Two QPSK symbols."},

    {"name": "workload", "seed": 1002, "tables": ["smooth"],
     "symbols": [symbol(2, 2, 5) for _ in range(14)],
     "note": "One slot of 14 64-QAM symbols with one table."},

    {"name": "orders", "seed": 1003, "tables": ["smooth"],
     "symbols": [symbol(mod, 2, 5) for mod in range(4)],
     "note": "One symbol of each modulation order."},

    {"name": "ptrs", "seed": 1004, "tables": ["smooth"],
     "symbols": [symbol(1, spacing, offset)
                 for spacing in (2, 4) for offset in (0, 3, 7, 11)],
     "note": "PTRS every 2 and every 4 RBs at offsets 0, 3, 7 and 11."},

    {"name": "qam256", "seed": 1011, "tables": ["smooth"],
     "symbols": [symbol(3, 2, 1), symbol(3, 2, 10), symbol(3, 4, 5), symbol(3, 4, 11)],
     "note": "Four 256-QAM symbols, PTRS every 2 RBs at offsets 1 and 10 and every 4 RBs at 5 and 11."},

    {"name": "config_change", "seed": 1005, "tables": ["smooth"],
     "symbols": [symbol(1, 2, 3), symbol(2, 2, 7), symbol(1, 2, 3),
                 symbol(3, 4, 0), symbol(0, 2, 11), symbol(2, 4, 7)],
     "note": "Modulation order and PTRS position change on every symbol."},

    {"name": "random_pilots", "seed": 1006, "tables": ["smooth"],
     "symbols": [symbol(2, 2, 4), symbol(2, 4, 9), symbol(1, 2, 1), symbol(3, 4, 6)],
     "note": "Random PTRS values on several symbols."},

    {"name": "fallback", "seed": 1007, "tables": ["zero", "smooth"],
     "symbols": [symbol(2, 2, 5, table=0, channel=1),
                 symbol(2, 2, 5, table=1, grid="zero"),
                 symbol(1, 4, 6, table=1, grid="wide_sides")],
     "note": ("A zero table (H = W = 0), an all-zero grid (|J0| below 0.75) "
              "and a grid whose PTRS REs carry a quarter of both neighbors, which clears "
              "both side taps of pass one but not of the refit.")},

    {"name": "two_tables", "seed": 1008, "tables": ["smooth", "random"],
     "symbols": [symbol(2, 2, 5, table=index % 2) for index in range(4)],
     "note": "Two tables, symbols alternate between them."},

    {"name": "back_to_back", "seed": 1009, "tables": ["smooth"],
     "symbols": [symbol(2, 4, 2) for _ in range(6)],
     "note": "Six symbols for back-to-back input."},

    {"name": "saturation", "seed": 1010, "tables": ["hot_weight"],
     "symbols": [symbol(3, 2, 5), symbol(2, 2, 8),
                 symbol(2, 2, 5, grid="hot_plus"), symbol(2, 2, 6, grid="hot_minus"),
                 symbol(2, 2, 5, grid="edge_plus"), symbol(2, 2, 5, grid="wrap_plus")],
     "note": ("Weights four times too large, so soft outputs saturate and the slicer clamps. "
              "Two grids are full scale and drive the forward (J+1) and "
              "reverse (J-1) sweeps into saturation. The last two set the pass-one J+1 "
              "exactly at the clearing limit of 2048, and beyond +2 where its product saturates.")},
    {"name": "round_ties", "seed": 1012, "tables": ["smooth"],
     "symbols": [symbol(3, 4, 6, grid="ties")],
     "note": ("One 256-QAM symbol whose RBs without PTRS each carry an exact tie in the "
              "rounding of step 1 of the pass-two forward sweep, alternately in the real "
              "and the imaginary part.")},
]


def symbol_flags(result):
    cleared = result["side_taps_cleared"] > 0
    return (int(result["fallback_pass_one"] or cleared)
            | (int(result["fallback_refit"]) << 1) | (int(cleared) << 2))


def hex_line(value, digits):
    return format(value, f"0{digits}x")


def build_case(case, linewidth_hz=LINEWIDTH_HZ, snr_db=SNR_DB):
    rng = np.random.default_rng(case["seed"])
    tables = [make_table(rng, kind) for kind in case["tables"]]
    phase_state = rng.uniform(0, 2 * np.pi)
    symbols = []

    for spec in case["symbols"]:
        codes, points, tuser = transmitted_symbol(rng, spec["mod"], spec["spacing"], spec["offset"])
        phase, phase_state = phase_noise(rng, phase_state, linewidth_hz)
        received = receive(rng, points, table_channel(tables[spec["channel"]]), phase, snr_db)
        grid = quantize_grid(received)
        if spec["grid"] == "zero":
            grid = [(0, 0)] * model.SUBCARRIERS
        elif spec["grid"] == "wide_sides":
            grid = tap_grid(grid, tables[spec["table"]], tuser, spec["spacing"], spec["offset"],
                            1.0, 0.25, ("plus", "minus"), 0.25)
        elif spec["grid"] == "edge_plus":
            grid = edge_grid(grid, tables[spec["table"]], tuser, spec["spacing"], spec["offset"])
        elif spec["grid"] == "wrap_plus":
            grid = tap_grid(grid, tables[spec["table"]], tuser, spec["spacing"], spec["offset"], 2.2, 2.2)
        elif spec["grid"] == "ties":
            grid = tie_grid(grid, tables[spec["table"]], tuser, spec["mod"], spec["spacing"],
                            spec["offset"])
        elif spec["grid"].startswith("hot_"):
            grid = hot_grid(tables[spec["table"]], tuser, spec["spacing"], spec["offset"],
                            spec["grid"][4:])

        beats = [model.pack_grid_beat((grid[2 * n], int(tuser[2 * n])),
                                      (grid[2 * n + 1], int(tuser[2 * n + 1])))
                 for n in range(model.GRID_BEATS)]
        result = model.process_symbol(beats, tables[spec["table"]], spec["mod"],
                                      spec["spacing"], spec["offset"])
        symbols.append({"spec": spec, "codes": codes, "beats": beats, "result": result})

    return tables, symbols


# Case folder, lowercase hex, one value a line
#   tables.hex     132 x 96-bit table beats per table, tables back to back
#   symbols.hex    {table index[31:0], CONFIG[31:0]} per symbol
#   grid.hex       1584 x {tuser[3:0], tdata[47:0]} per symbol
#   expect.hex     1584 x 56-bit output beats per symbol
#   taps.hex       pass-one J0, J+1, J-1, refit J0, J+1, J-1 as {Q, I}, first tap leftmost
#   flags.hex      bit 0 pass-one fallback or side tap cleared, bit 1 refit fallback,
#                  bit 2 side tap cleared
#   decisions.hex  3168 pass-one decision codes per symbol
#   tx.hex         3168 transmitted codes per symbol, the pilot value at PTRS REs
def write_case(folder, case, tables, symbols, linewidth_hz, snr_db):
    os.makedirs(folder, exist_ok=True)

    with open(os.path.join(folder, "tables.hex"), "w") as handle:
        for table in tables:
            for n in range(model.TABLE_BEATS):
                beat = model.pack_table_beat(table[2 * n], table[2 * n + 1])
                handle.write(hex_line(beat, 24) + "\n")

    files = {name: open(os.path.join(folder, name), "w")
             for name in ("symbols.hex", "grid.hex", "expect.hex", "taps.hex",
                          "flags.hex", "decisions.hex", "tx.hex")}
    for item in symbols:
        spec = item["spec"]
        result = item["result"]
        config = model.encode_config(spec["mod"], spec["spacing"], spec["offset"])
        files["symbols.hex"].write(hex_line((spec["table"] << 32) | config, 16) + "\n")

        for tdata, tuser in item["beats"]:
            files["grid.hex"].write(hex_line((tuser << 48) | tdata, 13) + "\n")
        for beat in result["beats"]:
            files["expect.hex"].write(hex_line(beat, 14) + "\n")

        taps = list(result["taps_pass_one"]) + list(result["taps_refit"])
        files["taps.hex"].write("".join(hex_line(model.pack_tap(tap), 8) for tap in taps) + "\n")
        files["flags.hex"].write(hex_line(symbol_flags(result), 1) + "\n")

        for code in result["decisions"]:
            files["decisions.hex"].write(hex_line(code, 2) + "\n")
        for code in item["codes"]:
            files["tx.hex"].write(hex_line(int(code), 2) + "\n")
    for handle in files.values():
        handle.close()

    lines = [
        f"Case {case['name']}: {case['note']}",
        "Generated by: python3 model/gen_cases.py --out tests/cases",
        f"Seed {case['seed']}, Wiener phase noise with a 3 dB linewidth of {linewidth_hz:.0f} Hz "
        f"over {FFT_SIZE}-sample symbols at {SAMPLE_RATE_HZ / 1e6:.2f} MHz "
        f"(cyclic prefix {CYCLIC_PREFIX}), AWGN at {snr_db:.0f} dB SNR per RE.",
        "The phase starts at a random value, so J0 also carries a common rotation.",
        "tuser is random at REs that are not PTRS REs and must be ignored there.",
        f"Tables: {', '.join(case['tables'])}.",
        "",
        "Symbol  Table  Order    Spacing  Offset  Grid       Pass-one J0       Flags",
    ]
    for index, item in enumerate(symbols):
        spec = item["spec"]
        j0 = item["result"]["taps_pass_one"][0]
        flags = symbol_flags(item["result"])
        lines.append(f"{index:<7d} {spec['table']:<6d} {MOD_NAMES[spec['mod']]:<8s} "
                     f"{spec['spacing']:<8d} {spec['offset']:<7d} {spec['grid']:<10s} "
                     f"({j0[0]:6d}, {j0[1]:6d})  {flags}")
    with open(os.path.join(folder, "case.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", action="append")
    args = parser.parse_args()

    for case in CASES:
        if args.case and case["name"] not in args.case:
            continue
        tables, symbols = build_case(case)
        write_case(os.path.join(args.out, case["name"]), case, tables, symbols,
                   LINEWIDTH_HZ, SNR_DB)
        print(f"{case['name']}: {len(symbols)} symbols")


if __name__ == "__main__":
    main()
