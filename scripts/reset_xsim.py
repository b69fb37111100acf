#!/usr/bin/env python3
# ============================================================================
# reset_xsim.py
# Four-state reset simulation of the pnc_top RTL
# ============================================================================

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import ROOT, fail, run, write_models  # noqa: E402

KIT_CELL = re.compile(r"\b([A-Z][A-Za-z0-9]*_ASAP7_75t_(?:L|R|SL))\b")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def modules_in(path):
    with open(path) as source:
        return set(MODULE.findall(source.read()))


def elaborate(design, sources, libraries, elaborated, script, work, timeout):
    with open(script, "w") as ys:
        ys.write(f"read_verilog -sv -lib {' '.join(libraries)}\n")
        ys.write(f"read_slang --top {design['top']} --keep-hierarchy {' '.join(sources)}\n")
        ys.write(f"hierarchy -top {design['top']}\n")
        ys.write("proc\nbwmuxmap\nopt_clean\n")
        ys.write(f"write_verilog -noattr {elaborated}\n")
    run(["yosys", "-q", "-s", script], os.path.join(work, "elaborate.log"), timeout)


def main():
    parser = argparse.ArgumentParser(description="Reset pnc_top from an unknown state and look for X.")
    parser.add_argument("--work", default="build/dft/reset_xsim", help="work folder")
    parser.add_argument("--replace", nargs="*", default=[],
                        help="files whose modules stand in for the RTL's modules of the same names")
    parser.add_argument("--netlist", help="gate-level netlist of pnc_top to run in place of the RTL")
    parser.add_argument("--timeout", type=int, default=900, help="seconds per tool run")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    design_path = os.path.join(ROOT, "design.json")
    if not os.path.isfile(design_path):
        fail("no design.json")
    with open(design_path) as source:
        design = json.load(source)

    # Sources, with any stand-in modules
    sources = [os.path.join(ROOT, name) for name in design["files"]]
    if arguments.netlist:
        sources = [os.path.abspath(arguments.netlist)]
    for replacement in arguments.replace:
        if not os.path.isfile(replacement):
            fail(f"no file {replacement}")
        names = modules_in(replacement)
        sources = [path for path in sources if not (modules_in(path) & names)]
        sources.append(os.path.abspath(replacement))
    for path in sources:
        if not os.path.isfile(path):
            fail(f"no source {path}")

    # Cell models: project models from sim/, kit cells from Liberty
    sim_models = sorted(glob.glob(os.path.join(ROOT, "sim/*.sv")))
    modelled = set().union(*(modules_in(path) for path in sim_models))
    kit_cells = set()
    for path in sources:
        with open(path) as source:
            kit_cells |= set(KIT_CELL.findall(source.read()))
    kit_cells -= modelled
    models = write_models({name: False for name in kit_cells}, work, arguments.timeout) \
        if kit_cells else None

    # Icarus cannot elaborate this RTL (whole unpacked-array assignments and
    # an internal assertion), so slang elaborates it through Yosys first. A
    # mux from an if statement then gives X on an unknown select, where the
    # RTL would take the else branch, so the run is the more pessimistic one.
    elaborated = os.path.join(work, "pnc_top_elaborated.v")
    script = os.path.join(work, "elaborate.ys")
    libraries = sim_models + ([models] if models else [])
    if arguments.netlist:
        elaborated = sources[0]
    else:
        elaborate(design, sources, libraries, elaborated, script, work, arguments.timeout)

    image = os.path.join(work, "reset_xsim.vvp")
    run(["iverilog", "-g2012", "-o", image, "-s", "reset_xsim_tb",
         os.path.join(ROOT, "scripts/reset_xsim_tb.sv"), elaborated, *libraries],
        os.path.join(work, "compile.log"), arguments.timeout)
    log_path = os.path.join(work, "reset_xsim.log")
    run(["vvp", "-n", image], log_path, arguments.timeout)

    with open(log_path) as log:
        lines = [line.strip() for line in log if line.startswith("XSIM")]
    for line in lines:
        print(line)
    if any(line.startswith("XSIM FAIL") for line in lines):
        fail("a control output is unknown after reset")
    if not any(line.startswith("XSIM PASS") for line in lines):
        fail(f"the bench ended without a verdict, see {log_path}")
    print("reset_xsim: PASS")


if __name__ == "__main__":
    main()
