#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py
# Gate-level shift through every scan chain
# ============================================================================

import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBERTY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
CHAIN_COUNT = 16
MACRO = "fakeram_256x128"
MACRO_COUNT = 8
MACRO_ENABLES = ("ce_in", "we_in")
BACKSLASH = "\\"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}

ICG_MODEL = """
module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @*
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def fail(message):
    print(f"{os.path.basename(sys.argv[0]).removesuffix('.py')}: FAIL {message}")
    sys.exit(1)


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log_path}")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {result.returncode}, see {log_path}")


# ============================================================================
# Chain report
# ============================================================================

def read_chains(path):
    if not os.path.isfile(path):
        fail(f"no chain report {path}")
    chains = {}
    elements = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] == "chain":
                    chain = int(fields[1])
                    chains[chain] = {"flops": int(fields[2]), "lockups": int(fields[3]),
                                     "inversions": int(fields[4])}
                    continue
                if fields[0] == "element":
                    chain, order = int(fields[1]), int(fields[2])
                    kind, clock, parity, name = fields[3], fields[4], int(fields[5]), fields[6]
                    if kind not in ("flop", "lockup"):
                        raise ValueError(kind)
                    elements.setdefault(chain, []).append((order, kind, clock, parity, name))
                    continue
                if fields[0] == "unscanned" and len(fields) == 4:
                    continue
            except (IndexError, ValueError):
                pass
            fail(f"{path}:{number}: unparsed line: {line.strip()}")

    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    for chain, summary in chains.items():
        rows = sorted(elements.get(chain, []))
        flops = sum(1 for row in rows if row[1] == "flop")
        lockups = len(rows) - flops
        if (flops, lockups) != (summary["flops"], summary["lockups"]):
            fail(f"chain {chain}: summary gives {summary['flops']} flops and {summary['lockups']} "
                 f"lockups, the map {flops} and {lockups}")
        if not rows or rows[0][1] != "flop":
            fail(f"chain {chain} does not start on a flop")
        if rows[-1][3] != summary["inversions"] % 2:
            fail(f"chain {chain}: parity of the last element disagrees with {summary['inversions']} inversions")
        summary["ends_on_lockup"] = rows[-1][1] == "lockup"
    return chains


# ============================================================================
# Netlist and cell models
# ============================================================================

def write_netlist(odb, work, timeout):
    netlist = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {os.path.abspath(odb)}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_splash", "-exit", "-threads", "1", script],
        os.path.join(work, "write_netlist.log"), timeout)
    return netlist


def netlist_masters(netlist):
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)")
    with open(netlist) as source:
        for line in source:
            match = pattern.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            empty = match.group(3).strip().startswith(");")
            masters[match.group(1)] = masters.get(match.group(1), True) and empty
    return masters


def netlist_macros(netlist):
    with open(netlist) as source:
        text = source.read()
    pattern = re.compile(rf"^\s*{MACRO}\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    macros = []
    for match in pattern.finditer(text):
        name = match.group(1)
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(2)))
        for pin in MACRO_ENABLES:
            if not pins.get(pin):
                fail(f"{name.lstrip(BACKSLASH)}: no net on {pin}")
        macros.append(name)
    if len(macros) != MACRO_COUNT:
        fail(f"{netlist} holds {len(macros)} {MACRO} instances, not {MACRO_COUNT}")
    return macros


def write_models(masters, work, timeout):
    models = os.path.join(work, "cells.v")
    liberty_dir = os.path.join(work, "liberty")
    os.makedirs(liberty_dir, exist_ok=True)

    # Typical views of every threshold voltage
    sources = []
    for path in sorted(glob.glob(os.path.join(LIBERTY_DIR, "asap7sc7p5t_*_TT_*.lib*"))):
        if "SRAM" in path or "FAKE" in path:
            continue
        target = os.path.join(liberty_dir, os.path.basename(path).removesuffix(".gz"))
        if not os.path.exists(target):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rb") as source, open(target, "wb") as copy:
                shutil.copyfileobj(source, copy)
        sources.append(target)
    if not sources:
        fail(f"no Liberty files in {LIBERTY_DIR}")

    kit_cells = sorted(m for m in masters if m.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL"))
                       and not m.startswith("ICG"))
    script = os.path.join(work, "models.ys")
    with open(script, "w") as ys:
        for path in sources:
            ys.write(f"read_liberty -ignore_miss_func {path}\n")
        ys.write(f"select {' '.join(kit_cells)}\n")
        ys.write(f"write_verilog -noattr -selected {models}\n")
    run(["yosys", "-q", "-s", script], os.path.join(work, "models.log"), timeout)

    with open(models) as generated:
        defined = set(re.findall(r"^module\s+(\w+)", generated.read(), re.MULTILINE))
    with open(models, "a") as output:
        for master, empty in sorted(masters.items()):
            if master in defined or master == MACRO:
                continue
            if master.startswith("ICG"):
                output.write(ICG_MODEL.format(name=master))
            elif empty:
                output.write(f"\nmodule {master} ();\nendmodule\n")
            else:
                fail(f"no Liberty function for {master}")
    return models


# ============================================================================
# Shift run
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain.")
    parser.add_argument("--chains", required=True, help="chain report of the stitch stage")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="Verilog netlist of pnc_top")
    source.add_argument("--odb", help="database to write the netlist from")
    parser.add_argument("--work", default="build/dft/scan_shift", help="work folder")
    parser.add_argument("--extra", type=int, default=48, help="bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per tool run")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    if arguments.odb:
        if not os.path.isfile(arguments.odb):
            fail(f"no database {arguments.odb}")
        netlist = write_netlist(arguments.odb, work, arguments.timeout)
    else:
        if not os.path.isfile(arguments.netlist):
            fail(f"no netlist {arguments.netlist}")
        netlist = os.path.abspath(arguments.netlist)
    with open(netlist) as source:
        if not re.search(r"^\s*module\s+pnc_top\b", source.read(), re.MULTILINE):
            fail(f"{netlist} defines no module pnc_top")
    masters = netlist_masters(netlist)
    models = write_models(masters, work, arguments.timeout)
    macros = netlist_macros(netlist)

    # A bit taken at one rising edge reaches scan_out at the edge on which the
    # chain's last flop takes it, flops - 1 edges later. A lockup latch between
    # flops passes it in the low phase and adds no edge. One at the chain's end
    # would add a half cycle, which the bench's read time turns into an edge.
    lags = {k: c["flops"] - 1 + c["ends_on_lockup"] for k, c in chains.items()}
    cycles = max(lags.values()) + 1 + arguments.extra

    # Each chain gets 0011 0101 and then random bits
    generator = random.Random(arguments.seed)
    head = [0, 0, 1, 1, 0, 1, 0, 1]
    streams = {k: head + [generator.randint(0, 1) for _ in range(cycles - len(head))]
               for k in chains}
    vectors = os.path.join(work, "vectors.txt")
    with open(vectors, "w") as output:
        for cycle in range(cycles):
            output.write("".join(str(streams[k][cycle]) for k in reversed(range(CHAIN_COUNT))) + "\n")

    # Enable pins of every macro, bit j of the bench's enables vector
    enables = [(name, pin) for name in macros for pin in MACRO_ENABLES]
    references = "\n".join(f"  assign enables[{j}] = dut.{name}{' ' if name.startswith(BACKSLASH) else ''}.{pin};"
                           for j, (name, pin) in enumerate(enables))

    with open(os.path.join(ROOT, "scripts/scan_shift_tb.sv.in")) as template:
        bench = template.read()
    for key, value in (("@CYCLES@", str(cycles)), ("@VECTORS@", vectors),
                       ("@ENABLE_COUNT@", str(len(enables))), ("@ENABLE_PINS@", references)):
        bench = bench.replace(key, value)
    bench_path = os.path.join(work, "scan_shift_tb.sv")
    with open(bench_path, "w") as output:
        output.write(bench)

    image = os.path.join(work, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench_path, models,
         os.path.join(ROOT, "sim/fakeram_256x128.sv"), netlist],
        os.path.join(work, "compile.log"), arguments.timeout)
    run(["vvp", "-n", image], os.path.join(work, "shift.log"), arguments.timeout)

    # scan_out after each rising edge, macro enables ahead of it
    observed = {}
    sampled = {}
    with open(os.path.join(work, "shift.log")) as log:
        for line in log:
            match = re.match(r"(shift|enables) (\d+) ([01xzXZ]+)$", line.strip())
            if match:
                table = observed if match.group(1) == "shift" else sampled
                table[int(match.group(2))] = match.group(3).lower()[::-1]
    if len(observed) != cycles or any(len(bits) != CHAIN_COUNT for bits in observed.values()):
        fail(f"the bench printed {len(observed)} of {cycles} cycles, see {work}/shift.log")
    if len(sampled) != cycles or any(len(bits) != len(enables) for bits in sampled.values()):
        fail(f"the bench printed the macro enables in {len(sampled)} of {cycles} cycles, see {work}/shift.log")

    failures = 0
    print(f"{'chain':>5} {'flops':>6} {'lockups':>8} {'inversions':>11}  result")
    for k in range(CHAIN_COUNT):
        chain = chains[k]
        parity = chain["inversions"] % 2
        verdict = "PASS"
        for cycle in range(lags[k], cycles):
            bit = observed[cycle][k]
            expected = str(streams[k][cycle - lags[k]] ^ parity)
            if bit != expected:
                verdict = (f"FAIL scan_out[{k}] is {bit} at cycle {cycle}, expected {expected} "
                           f"(bit {cycle - lags[k]} after {chain['flops']} flops)")
                failures += 1
                break
        print(f"{k:5d} {chain['flops']:6d} {chain['lockups']:8d} {chain['inversions']:11d}  {verdict}")

    # Every macro enable at 0 in every cycle, test_mode being 1 throughout
    enable_failures = []
    print(f"\n{'macro':<28} {'pin':<6} {'ones':>5} {'unknown':>8}  result")
    for j, (name, pin) in enumerate(enables):
        values = [sampled[cycle][j] for cycle in range(cycles)]
        verdict = "PASS"
        wrong = [cycle for cycle, value in enumerate(values) if value != "0"]
        if wrong:
            finding = f"{pin} of {name.lstrip(BACKSLASH)} is {values[wrong[0]]} at cycle {wrong[0]}"
            if "1" in values and values[wrong[0]] != "1":
                finding += f" and first 1 at cycle {values.index('1')}"
            verdict = f"FAIL {finding}"
            enable_failures.append(finding)
        unknown = sum(value not in "01" for value in values)
        print(f"{name.lstrip(BACKSLASH):<28} {pin:<6} {values.count('1'):5d} {unknown:8d}  {verdict}")

    problems = []
    if failures:
        problems.append(f"{failures} of {CHAIN_COUNT} chains do not shift as the chain report says")
    if enable_failures:
        problems.append(f"{len(enable_failures)} of {len(enables)} macro enables leave 0 in shift, "
                        f"first {enable_failures[0]}")
    if problems:
        fail(", and ".join(problems))
    print(f"scan_shift_sim: PASS, {CHAIN_COUNT} chains shift {cycles} bits and "
          f"{len(macros)} macros hold {' and '.join(MACRO_ENABLES)} at 0")


if __name__ == "__main__":
    main()
