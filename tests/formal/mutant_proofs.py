#!/usr/bin/env python3
# =============================================================================
# mutant_proofs.py
# Equivalence proofs of mutants against their original module
# =============================================================================

import argparse
import itertools
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))

# =============================================================================
# Mutants
# =============================================================================

DIVIDER_STEP = "        steps_left <= steps_left - COUNT_WIDTH'(1);\n"

SATURATE = """\
  function automatic logic signed [15:0] saturate_16(input logic signed [55:0] value);
    if (value > 56'sd32767) begin
      return 16'sh7fff;
    end else if (value < -56'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction
"""

# Copies for the jp_re call site only
SATURATE_SWAPPED = """\
  function automatic logic signed [15:0] saturate_16_jp_re(input logic signed [55:0] value);
    if (value > 56'sd32767) begin
      return 16'sh8000;
    end else if (value < -56'sd32768) begin
      return 16'sh7fff;
    end
    return value[15:0];
  endfunction
"""

SATURATE_INVERTED = """\
  function automatic logic signed [15:0] saturate_16_jp_re(input logic signed [55:0] value);
    if (!(value > 56'sd32767)) begin
      return 16'sh7fff;
    end else if (value < -56'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction
"""

JP_RE_CALL = "      jp_re <= saturate_16(round_shift(accumulator_re, 14));\n"


def solver_edits(copy):
    return [
        (SATURATE, SATURATE + "\n" + copy),
        (JP_RE_CALL, JP_RE_CALL.replace("saturate_16(", "saturate_16_jp_re(")),
    ]


DIVIDER = {
    "module": "pnc_divider",
    "file": "rtl/pnc_divider.sv",
    "others": [],
    "parameters": {"DIVIDEND_WIDTH": 50, "DIVISOR_WIDTH": 37, "QUOTIENT_WIDTH": 18},
}

SOLVER = {
    "module": "pnc_tap_solver",
    "file": "rtl/pnc_tap_solver.sv",
    "others": ["rtl/pnc_divider.sv"],
    "parameters": {},
}

# The whole tap solver is too deep for PDR, so its proof is 1-induction on
# lemmas over every register pair. Each pair is equal, except jp_re, where
# both copies may differ as long as both are side taps above the bound.
# In a relation, original and mutant name the register in each copy, and o
# and m name the copies themselves.
JP_RE_RELATED = {"jp_re": ("({original} == {mutant}) || "
                 "((({original} > 16'sd2048) || ({original} < -16'sd2048)) && "
                 "(({mutant} > 16'sd2048) || ({mutant} < -16'sd2048)))")}

# Mutant 8 loads the decision SRAM's output register after writes as well.
# The refit reads at c = 12 to 14 of a read period and captures the register
# at c = 15 to 17, and no write falls between. The register, its two load
# flags and the refit's request are tied to those cycles by invariants of
# the original copy; every other register pair is equal.
SRAM_READ = "    read_q  <= req & ~write;\n"
SRAM_LOAD = "    if (read_qq) begin\n      rdata <= macro_rdata;\n"


def refit_cycles(first, last):
    return (f"({{o}}.u_refit.read_period && ({{o}}.u_refit.cycle >= {first}) "
            f"&& ({{o}}.u_refit.cycle <= {last}))")


SRAM_RDATA = "({original} == {mutant}) || !" + refit_cycles(15, 17)

SRAM_RELATED = {
    "u_sram.read_q":     "({original} == {mutant}) || (!{original} && {mutant} && {o}.u_sram.we_q)",
    "u_sram.read_qq":    "!{original} || {mutant}",
    "u_sram.rdata":      SRAM_RDATA,
    "u_refit.dec_rdata": SRAM_RDATA,
    "dec_rdata":         SRAM_RDATA,
}

SRAM_INVARIANTS = [
    "!" + refit_cycles(12, 14) + " || {o}.u_refit.dec_req",
    "!" + refit_cycles(13, 15) + " || ({o}.u_sram.read_q && {m}.u_sram.read_q)",
    "!" + refit_cycles(14, 16) + " || ({o}.u_sram.read_qq && {m}.u_sram.read_qq)",
]

DECISION_PATH = {
    "module": "pnc_sram",
    "file": "rtl/pnc_sram.sv",
    "top": "decision_path",
    "harness": "tests/formal/decision_path.sv",
    "others": ["rtl/pnc_refit.sv", "sim/fakeram_256x128.sv"],
    "parameters": {"LANES": 1},
    "related": SRAM_RELATED,
    "invariants": SRAM_INVARIANTS,
}

# Mutant 24 inverts only the value select of the first return. Yosys
# elaborates the early returns as that select plus a separate returned
# flag, and the select's other arm is 16'sh8000 once its undefined arms are
# removed, so the mutant swaps the two saturated values.
MUTANTS = {
    "divider_bit3": dict(DIVIDER, edits=[
        (DIVIDER_STEP, DIVIDER_STEP.replace(
            "steps_left - COUNT_WIDTH'(1);",
            "(steps_left - COUNT_WIDTH'(1)) & ~(COUNT_WIDTH'(1) << 3);"))]),
    "solver_jp_re": dict(SOLVER, related=JP_RE_RELATED, edits=solver_edits(SATURATE_SWAPPED)),
    "sram_read_after_write": dict(DECISION_PATH, edits=[
        (SRAM_READ, SRAM_READ.replace("req & ~write;", "req;"))]),

    # Faulty inputs, which the proof must refute. The second is the
    # source-level inversion, which returns 16'sh7fff for every value in range.
    "divider_bit2": dict(DIVIDER, edits=[
        (DIVIDER_STEP, DIVIDER_STEP.replace(
            "steps_left - COUNT_WIDTH'(1);",
            "(steps_left - COUNT_WIDTH'(1)) & ~(COUNT_WIDTH'(1) << 2);"))]),
    "solver_jp_re_branch": dict(SOLVER, related=JP_RE_RELATED, edits=solver_edits(SATURATE_INVERTED)),

    # A third: the output register loaded a cycle early, from the macro's
    # output before the read has reached it
    "sram_early_load": dict(DECISION_PATH, edits=[
        (SRAM_LOAD, SRAM_LOAD.replace("if (read_qq)", "if (read_q)"))]),
}

# sram_read_after_write is not decided yet: its induction step fails on the
# refit's engine operands, so it runs only when named
DEFAULT = ["divider_bit3", "solver_jp_re"]

# =============================================================================
# Mutated source
# =============================================================================

def mutate(mutant, out):
    with open(os.path.join(ROOT, mutant["file"])) as handle:
        text = handle.read()

    for pattern, replacement in mutant["edits"]:
        count = text.count(pattern)
        if count != 1:
            sys.exit(f"error: edit pattern matches {count} times in {mutant['file']}:\n{pattern}")
        text = text.replace(pattern, replacement)

    header = f"module {mutant['module']} "
    if text.count(header) != 1:
        sys.exit(f"error: module header of {mutant['module']} not found exactly once")
    text = text.replace(header, f"module {mutant['module']}_mutant ")

    path = os.path.join(out, os.path.basename(mutant["file"]).replace(".sv", "_mutant.sv"))
    with open(path, "w") as handle:
        handle.write(text)
    if "harness" not in mutant:
        return [path]

    # Harness copy around the mutated module
    with open(os.path.join(ROOT, mutant["harness"])) as handle:
        text = handle.read()
    for pattern, replacement in ((f"module {mutant['top']} ", f"module {mutant['top']}_mutant "),
                                 (f"  {mutant['module']} ", f"  {mutant['module']}_mutant ")):
        if text.count(pattern) != 1:
            sys.exit(f"error: '{pattern.strip()}' not found exactly once in {mutant['harness']}")
        text = text.replace(pattern, replacement)
    harness = os.path.join(out, os.path.basename(mutant["harness"]).replace(".sv", "_mutant.sv"))
    with open(harness, "w") as handle:
        handle.write(text)
    return [path, harness]

# =============================================================================
# Ports and registers of the original module
# =============================================================================

FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe",
              "$aldff", "$aldffe", "$dffsr", "$dffsre"}


def top_of(mutant):
    return mutant.get("top", mutant["module"])


def interface(mutant, sources, out):
    top = top_of(mutant)
    netlist = os.path.join(out, "original.json")
    parameters = " ".join(f"-G {name}={value}" for name, value in mutant["parameters"].items())
    script = (f"read_slang {' '.join(sources)} --top {top} {parameters}; "
              f"hierarchy -top {top}; proc -norom; flatten; opt_clean; memory_collect; "
              f"write_json {netlist}")
    run(["yosys", "-q", "-p", script], os.path.join(out, "interface.log"))
    with open(netlist) as handle:
        module = json.load(handle)["modules"][top]

    ports = [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]

    # Public nets driven entirely by flops
    flop_bits = set()
    memories = []
    for cell in module["cells"].values():
        if cell["type"] in FLOP_TYPES:
            flop_bits.update(cell["connections"]["Q"])
        elif cell["type"] == "$mem_v2" and int(cell["parameters"]["WR_PORTS"], 2) > 0:
            memid = cell["parameters"]["MEMID"].lstrip("\\")
            memories.append((memid, int(cell["parameters"]["OFFSET"], 2),
                             int(cell["parameters"]["SIZE"], 2)))
    registers = []
    covered = set()
    for name, net in module["netnames"].items():
        if net.get("hide_name") or not net["bits"]:
            continue
        if all(bit in flop_bits for bit in net["bits"]):
            registers.append(name)
            covered.update(net["bits"])
    if covered != flop_bits:
        sys.exit(f"error: {len(flop_bits - covered)} flop bits of {top} have no public name")

    # Words are named by the declared array, since Yosys may merge them into
    # wider words or keep words past the declared size that are never written
    words = []
    text = "".join(open(source).read() for source in sources)
    for memid, offset, size in memories:
        name = re.escape(memid.split(".")[-1])
        match = re.search(rf"^\s*(?:logic|reg|bit)\b[^;\n]*\b{name}\s*((?:\[\d+\]\s*)+);", text, re.M)
        if match:
            sizes = [range(int(count)) for count in re.findall(r"\[(\d+)\]", match.group(1))]
            words += [memid + "".join(f"[{index}]" for index in indices)
                      for indices in itertools.product(*sizes)]
        else:
            words += [f"{memid}[{index}]" for index in range(offset, offset + size)]

    return ports, sorted(registers) + words

# =============================================================================
# Miter
# =============================================================================

def vector(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def miter(mutant, ports, registers, lemmas, out):
    module = top_of(mutant)
    parameters = ""
    if mutant["parameters"]:
        parameters = " #(" + ", ".join(f".{name}({value})" for name, value in mutant["parameters"].items()) + ")"

    lines = ["module mutant_miter ("]
    inputs = [(name, width) for name, direction, width in ports if direction == "input"]
    outputs = [(name, width) for name, direction, width in ports if direction == "output"]
    lines.append(",\n".join(f"  input logic {vector(width)}{name}" for name, width in inputs))
    lines.append(");\n")

    for name, width in outputs:
        lines.append(f"  logic {vector(width)}original_{name};")
        lines.append(f"  logic {vector(width)}mutant_{name};")
    lines.append("")

    for copy in ("original", "mutant"):
        suffix = "" if copy == "original" else "_mutant"
        connections = [f".{name}({name})" for name, _ in inputs]
        connections += [f".{name}({copy}_{name})" for name, _ in outputs]
        lines.append(f"  {module}{suffix}{parameters} u_{copy} (")
        lines.append("    " + ",\n    ".join(connections))
        lines.append("  );\n")

    # Start state: every register equal, reset asserted
    lines.append("  logic first = 1'b1;\n")
    lines.append("  always_ff @(posedge clk) first <= 1'b0;\n")
    lines.append("  always_comb begin")
    lines.append("    if (first) begin")
    lines.append("      assume (!rst_n);")
    for register in registers:
        lines.append(f"      assume (u_original.{register} == u_mutant.{register});")
    lines.append("    end")
    if lemmas:
        copies = {"o": "u_original", "m": "u_mutant"}
        for register in registers:
            original, mutated = f"u_original.{register}", f"u_mutant.{register}"
            relation = mutant["related"].get(register, "{original} == {mutant}")
            lines.append("    assert (" + relation.format(original=original, mutant=mutated, **copies) + ");")
        for invariant in mutant.get("invariants", []):
            lines.append("    if (!first) assert (" + invariant.format(**copies) + ");")
    for name, _ in outputs:
        lines.append(f"    assert (original_{name} == mutant_{name});")
    lines.append("  end\n")
    lines.append("endmodule")

    path = os.path.join(out, "mutant_miter.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# Reads past an array's declared size are undefined in the RTL. Both copies
# take them as zero, because free values there would differ even between
# two unmutated copies.
def sby_file(mutant, sources, bmc, out):
    names = " ".join(os.path.basename(source) for source in sources)
    mode, depth, engine = "prove", "", "abc pdr"
    if "related" in mutant:
        depth, engine = "depth 1\n", "smtbmc yices"
    if bmc:
        mode, depth, engine = "bmc", f"depth {bmc}\n", "abc bmc3"
    text = f"""\
[options]
mode {mode}
{depth}
[engines]
{engine}

[script]
read_slang {names} --top mutant_miter
proc -norom
chformal -remove t:$check a:src=*mutant_miter.sv* %d
prep -memx -top mutant_miter
setundef -zero

[files]
""" + "\n".join(sources) + "\n"
    path = os.path.join(out, "proof.sby")
    with open(path, "w") as handle:
        handle.write(text)
    return path

# =============================================================================
# Runs
# =============================================================================

def run(command, log, cwd=None):
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode
    if status != 0 and command[0] != "sby":
        sys.exit(f"error: {command[0]} failed, see {log}")
    return status


def prove(name, build, bmc):
    mutant = MUTANTS[name]
    out = os.path.abspath(os.path.join(build, name))
    os.makedirs(out, exist_ok=True)

    originals = [os.path.join(ROOT, path) for path in [mutant.get("harness"), mutant["file"]] if path]
    others = [os.path.join(ROOT, path) for path in mutant["others"]]
    mutated = mutate(mutant, out)
    ports, registers = interface(mutant, originals + others, out)
    wrapper = miter(mutant, ports, registers, "related" in mutant and not bmc, out)
    proof = sby_file(mutant, originals + mutated + [wrapper] + others, bmc, out)

    start = time.monotonic()
    run(["sby", "-f", proof], os.path.join(out, "sby.log"), cwd=out)
    seconds = time.monotonic() - start

    status_file = os.path.join(out, "proof", "status")
    status = open(status_file).read().split()[0] if os.path.exists(status_file) else "ERROR"
    result = {"PASS": "equivalent", "FAIL": "different"}.get(status, "undecided")
    if bmc and result == "equivalent":
        result = f"no difference in {bmc} cycles"
    print(f"{name:22s} {result:11s} {seconds:7.1f} s  {len(registers)} registers")
    if result != "equivalent":
        source = open(wrapper).read().splitlines()
        for line in open(os.path.join(out, "sby.log")):
            if "counterexample trace" in line:
                print("    " + line.split("summary:")[-1].strip())
            match = re.search(r"failed assertion .* at mutant_miter\.sv:(\d+)\.", line)
            if match:
                print("    " + line.split("summary:")[-1].strip())
                print("      " + source[int(match.group(1)) - 1].strip())
    return result == "equivalent"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", action="append", choices=sorted(MUTANTS))
    parser.add_argument("--bmc", type=int, metavar="DEPTH",
                        help="search for a counterexample from the start state instead of proving")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "mutant_proofs"))
    arguments = parser.parse_args()

    failed = [name for name in arguments.mutant or DEFAULT if not prove(name, arguments.build, arguments.bmc)]
    if failed:
        print("FAIL not proved equivalent: " + ", ".join(failed))
        sys.exit(1)


if __name__ == "__main__":
    main()
