#!/usr/bin/env python3
# =============================================================================
# run.py
# Unit tests of the tap solver, factor and refit units
# =============================================================================

import argparse
import cmath
import math
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit", "solver")

sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "model"))
import pnc_model as model  # noqa: E402

DMIN = model.DMIN

RTL = {
    "tap_solver": ["rtl/pnc_divider.sv", "rtl/pnc_tap_solver.sv"],
    "factor": ["rtl/pnc_divider.sv", "rtl/pnc_factor.sv"],
    "refit": ["rtl/pnc_refit.sv", "rtl/pnc_sram.sv", "sim/fakeram_256x128.sv"],
}


# -----------------------------------------------------------------------------
# Random helpers
# -----------------------------------------------------------------------------

def log_uniform(rng, low, high):
    return int(round(math.exp(rng.uniform(math.log(low), math.log(high)))))


def clip_signed(value, width):
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, int(round(value))))


def polar(rng, low, high):
    return cmath.rect(rng.uniform(low, high), rng.uniform(-math.pi, math.pi))


# -----------------------------------------------------------------------------
# Tap solver cases
# -----------------------------------------------------------------------------

def n0_for(j0, a0):
    """Fit sum N0 that gives roughly the tap j0 (complex, scale 1)."""
    n0s = j0 * a0
    scale = 46341 / 32768
    return (clip_signed(n0s.real / scale, 33), clip_signed(n0s.imag / scale, 33))


def side_for(q, a):
    n = q * a
    return (clip_signed(n.real, 32), clip_signed(n.imag, 32))


def cross_for(rng, a, a0):
    """Cross sum C of a neighbour and u0, correlated by up to a third."""
    c = polar(rng, 0.0, 0.33) * math.sqrt(a * a0)
    return (clip_signed(c.real, 34), clip_signed(c.imag, 34))


def random_pair(rng, width):
    return (rng.randrange(-(1 << (width - 1)), 1 << (width - 1)),
            rng.randrange(-(1 << (width - 1)), 1 << (width - 1)))


def pass_one_fit(rng, kind):
    if kind == "random":
        return (rng.randrange(1 << 33), random_pair(rng, 33),
                rng.randrange(1 << 31), random_pair(rng, 32), random_pair(rng, 34),
                rng.randrange(1 << 31), random_pair(rng, 32), random_pair(rng, 34))
    a0 = log_uniform(rng, DMIN, (1 << 33) - 1)
    ap = log_uniform(rng, DMIN // 4, (1 << 31) - 1)
    am = log_uniform(rng, DMIN // 4, (1 << 31) - 1)
    j0 = polar(rng, 0.6, 1.4)
    qp = polar(rng, 0.001, 0.12)
    qm = polar(rng, 0.001, 0.12)
    if kind == "saturate":
        a0 = log_uniform(rng, DMIN, 1 << 22)
        ap = log_uniform(rng, DMIN, 1 << 22)
        j0 = polar(rng, 2.5, 4000.0)
        qp = polar(rng, 2.5, 4000.0)
    elif kind == "a0_edge":
        a0 = rng.choice([DMIN - 1, DMIN, 0, 1])
    elif kind == "side_small":
        ap = rng.choice([DMIN - 1, 0, DMIN])
        am = rng.choice([DMIN - 1, 1, DMIN])
    elif kind == "side_large":
        qp = polar(rng, 0.1, 0.2)
        qm = polar(rng, 0.1, 0.2)
    elif kind == "zero":
        return (a0, (0, 0), ap, (0, 0), (0, 0), am, (0, 0), (0, 0))
    elif kind == "cross_large":
        cp = (rng.choice([-1, 1]) * ((1 << 33) - 1), rng.choice([-1, 1]) * ((1 << 33) - 1))
        cm = random_pair(rng, 34)
        return (a0, n0_for(j0, a0), ap, side_for(qp, ap), cp, am, side_for(qm, am), cm)
    return (a0, n0_for(j0, a0), ap, side_for(qp, ap), cross_for(rng, ap, a0),
            am, side_for(qm, am), cross_for(rng, am, a0))


def n0_giving(target, a0):
    """Smallest N0 whose pass-one J0 real part is exactly target."""
    guess = int(target * a0 / 16384 * 32768 / 46341)
    for n0 in range(guess - 400, guess + 400):
        if model.divq(model.rnd(n0 * 46341, 15), a0, 14) == target:
            return n0
    raise ValueError("no N0 for %d" % target)


def pass_one_edges():
    """Cases on the |J0| and side-tap thresholds."""
    cases = []
    a0 = 1 << 20
    for target in (12288, 12287):
        n0 = n0_giving(target, a0)
        for n0_pair in ((n0, 0), (-n0, 0), (0, n0), (0, -n0)):
            cases.append((a0, n0_pair, 0, (0, 0), (0, 0), 0, (0, 0), (0, 0)))
    # J0 = 1 exactly, so a side tap equals its quotient
    n0 = n0_giving(16384, a0)
    ap = 1 << 20
    for q in (2048, 2049, -2048, -2049):
        cases.append((a0, (n0, 0), ap, (q * 64, 0), (0, 0), ap, (0, -q * 64), (0, 0)))
        cases.append((a0, (n0, 0), ap, (0, q * 64), (0, 0), ap, (q * 64, 0), (0, 0)))
    return cases


def refit_system(rng, kind, taps):
    if kind == "random":
        diag = [rng.randrange(DMIN, 1 << 36) for _ in range(3)]
        upper = [(rng.randrange(-(1 << 36), 1 << 36), rng.randrange(-(1 << 36), 1 << 36)) for _ in range(3)]
        rhs = [(rng.randrange(-(1 << 34), 1 << 34), rng.randrange(-(1 << 34), 1 << 34)) for _ in range(3)]
    else:
        # Accumulate observations of a channel with known taps
        true = [complex(*taps[0]) / 16384 * polar(rng, 0.9, 1.1),
                polar(rng, 0.0, 0.15), polar(rng, 0.0, 0.15)]
        if kind == "large_side":
            true[1] = polar(rng, 0.2, 0.5)
        a_sum = {key: 0j for key in ((0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2))}
        b_sum = [0j, 0j, 0j]
        count = rng.randint(4, 396)
        amplitude = rng.choice([300, 900, 1500])
        for _ in range(count):
            a = [complex(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(3)]
            y = sum(t * v for t, v in zip(true, a))
            y += complex(rng.gauss(0, 20), rng.gauss(0, 20))
            y = complex(clip_signed(y.real, 12), clip_signed(y.imag, 12))
            for key in a_sum:
                a_sum[key] += a[key[0]].conjugate() * a[key[1]]
            for i in range(3):
                b_sum[i] += a[i].conjugate() * y
        diag = [int(a_sum[(i, i)].real) for i in range(3)]
        upper = [(int(a_sum[key].real), int(a_sum[key].imag)) for key in ((0, 1), (0, 2), (1, 2))]
        rhs = [(int(v.real), int(v.imag)) for v in b_sum]
        if kind == "saturate":
            rhs[0] = (clip_signed(rhs[0][0] * 6, 35), clip_signed(rhs[0][1] * 6, 35))
        if kind == "diagonal_small":
            diag[rng.randrange(3)] = rng.choice([DMIN - 1, 0, 17])
        if kind == "diagonal_edge":
            diag = [DMIN, DMIN, DMIN]
    return diag, upper, rhs


def tap_solver_vectors(rng, count):
    lines = []
    kinds_one = ["typical"] * 6 + ["random", "saturate", "a0_edge", "side_small", "side_large", "zero",
                                   "cross_large"]
    kinds_refit = ["typical"] * 5 + ["random", "large_side", "diagonal_small", "diagonal_edge", "saturate"]
    fits = pass_one_edges()
    fits += [pass_one_fit(rng, kinds_one[k % len(kinds_one)]) for k in range(count)]
    for index, fit in enumerate(fits):
        a0, n0, ap, np_, cp, am, nm, cm = fit
        fit_sums = {"A0": a0, "N0": n0, "Ap": ap, "Np": np_, "Cp": cp, "Am": am, "Nm": nm, "Cm": cm}
        taps, identity, cleared = model.solve_pass_one(fit_sums)
        fall_one = identity or cleared > 0
        diag, upper, rhs = refit_system(rng, kinds_refit[index % len(kinds_refit)], taps)
        system = {(0, 0): (diag[0], 0), (1, 1): (diag[1], 0), (2, 2): (diag[2], 0),
                  (0, 1): upper[0], (0, 2): upper[1], (1, 2): upper[2]}
        refined, fall_refit = model.solve_refit(system, rhs, taps)
        fields = [a0, n0[0], n0[1], ap, np_[0], np_[1], cp[0], cp[1], am, nm[0], nm[1], cm[0], cm[1]]
        fields += diag + [v for pair in upper for v in pair] + [v for pair in rhs for v in pair]
        fields += [v for tap in taps for v in tap] + [int(fall_one)]
        fields += [v for tap in refined for v in tap] + [int(fall_refit)]
        lines.append(" ".join(str(v) for v in fields))
    return lines


# -----------------------------------------------------------------------------
# Factor cases
# -----------------------------------------------------------------------------

def factor_vectors(rng, count):
    taps = [((16384, 0), (0, 0), (0, 0)),
            ((0, 0), (0, 0), (0, 0)),
            ((32767, 32767), (2048, -2048), (-2048, 2048)),
            ((-32768, -32768), (-32768, 32767), (32767, -32768)),
            ((12288, 0), (2048, 2048), (2048, 2048)),
            ((1, 0), (0, 0), (0, 0)),
            ((16384, 0), (32767, 32767), (32767, 32767))]
    for k in range(count):
        if k % 4 == 3:
            taps.append(tuple((rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(3)))
        else:
            j0 = polar(rng, 0.75, 1.3) * 16384
            side = [polar(rng, 0.0, 0.125) * 16384 for _ in range(2)]
            taps.append(tuple((clip_signed(v.real, 16), clip_signed(v.imag, 16)) for v in [j0] + side))
    lines = []
    for index, (j0, jp, jm) in enumerate(taps):
        m, g, l = model.factors((j0, jp, jm))
        fields = [index % 2] + [v for tap in (j0, jp, jm) for v in tap]
        for i in range(12):
            fields += [m[i][0], m[i][1], g[i][0], g[i][1], l[i][0], l[i][1]]
        lines.append(" ".join(str(v) for v in fields))
    return lines


# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

def build_and_run(unit, lines, lanes=None):
    os.makedirs(BUILD, exist_ok=True)
    name = unit if lanes is None else "%s_lanes%d" % (unit, lanes)
    vectors = os.path.join(BUILD, name + "_vectors.txt")
    with open(vectors, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    objects = os.path.join(BUILD, "obj_" + name)
    top = "tb_" + unit
    command = ["verilator", "--binary", "--timing", "-j", "2", "--assert", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", top, "-Mdir", objects, "-o", top]
    if lanes is not None:
        command.append("-GLANES=%d" % lanes)
    command += [os.path.join(HERE, top + ".sv")] + [os.path.join(ROOT, f) for f in RTL[unit]]
    build = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout[-4000:], build.stderr[-4000:])
        print("%s: build failed" % name)
        return False
    run = subprocess.run([os.path.join(objects, top), "+vectors=" + vectors],
                         cwd=ROOT, capture_output=True, text=True, timeout=600)
    output = [line for line in run.stdout.strip().splitlines() if not line.startswith("- ")]
    for line in output[-12:]:
        print("  " + line)
    passed = (run.returncode == 0 and "TEST PASS" in output and
              not any(line.startswith("TEST FAIL") for line in output))
    print("%s: %s" % (name, "passed" if passed else "FAILED"))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("units", nargs="*", default=["tap_solver", "factor", "refit"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--lanes", type=int, nargs="+", choices=[1, 2], default=[2, 1])
    args = parser.parse_args()

    results = []
    for unit in args.units:
        rng = random.Random("%s-%d" % (unit, args.seed))
        if unit == "tap_solver":
            results.append(build_and_run(unit, tap_solver_vectors(rng, args.count)))
        elif unit == "factor":
            results.append(build_and_run(unit, factor_vectors(rng, args.count)))
        elif unit == "refit":
            import refit_cases
            lines = refit_cases.vectors(rng, max(4, args.count // 50))
            for lanes in args.lanes:
                results.append(build_and_run(unit, lines, lanes))
        else:
            print("unknown unit %s" % unit)
            results.append(False)
    passed = sum(results)
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
