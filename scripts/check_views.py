#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Liberty models against the block's own timing
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.05

# Columns of scripts/port_timing.tcl's table, and whether each is judged.
# The model has one clock-to-output arc, from the latest path, so the
# earliest is only shown.
FIGURES = {"setup": (3, True), "hold": (4, True), "clock_to_output": (5, True),
           "clock_to_output_min": (6, False)}


def wrapper_verilog(liberty_text, cell):
    """A top module that holds one instance of the model cell, port for port."""
    widths = {}
    for name, body in re.findall(r'type\s*\("?(\w+)"?\)\s*\{(.*?)\}', liberty_text, re.S):
        bit_from = re.search(r"bit_from\s*:\s*(\d+)", body)
        bit_to = re.search(r"bit_to\s*:\s*(\d+)", body)
        if bit_from and bit_to:
            widths[name] = (int(bit_from.group(1)), int(bit_to.group(1)))
    ports = []
    for name, bus_type, direction in re.findall(
            r'bus\s*\("?(\w+)"?\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?\s*;\s*direction\s*:\s*(\w+)', liberty_text):
        if bus_type not in widths:
            raise ValueError(f"bus {name} has no type {bus_type}")
        ports.append((name, direction, "[%d:%d] " % widths[bus_type]))
    for name, direction in re.findall(r'pin\s*\("?(\w+)"?\)\s*\{\s*direction\s*:\s*(\w+)', liberty_text):
        ports.append((name, direction, ""))
    if not ports:
        raise ValueError("no ports in the model")
    lines = ["module pnc_top_model (%s);" % ", ".join(name for name, _, _ in ports)]
    lines += [f"  {direction} {width}{name};" for name, direction, width in ports]
    lines.append(f"  {cell} u_block (%s);" % ", ".join(f".{name}({name})" for name, _, _ in ports))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run_port_timing(corner, table, log, threads, environment):
    env = dict(os.environ, PORT_CORNER=corner, PORT_TABLE=table, **environment)
    with open(log, "w") as out:
        result = subprocess.run(["sta", "-no_splash", "-threads", str(threads), "-exit", "scripts/port_timing.tcl"],
                                env=env, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(table):
        raise RuntimeError(f"sta failed at {corner}, see {log}")


def read_table(path):
    rows = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 7:
                raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
            rows[(words[0], words[2])] = words
    if not rows:
        raise ValueError(f"{path}: no ports")
    return rows


def compare(corner, layout, model):
    """Rows of (port, edge, figure, layout, model, difference, passed)."""
    results = []
    if set(layout) != set(model):
        missing = sorted(set(layout) ^ set(model))
        raise ValueError(f"{corner}: ports differ between layout and model: {missing[:5]}")
    for key in sorted(layout):
        for figure, (column, _) in FIGURES.items():
            timed, modelled = layout[key][column], model[key][column]
            if timed == "-" and modelled == "-":
                continue
            if "-" in (timed, modelled):
                results.append((*key, figure, timed, modelled, None, False))
                continue
            timed, modelled = float(timed), float(modelled)
            difference = modelled - timed
            bound = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(timed))
            results.append((*key, figure, timed, modelled, difference, abs(difference) <= bound))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views", help="folder with pnc_top_CORNER.lib and .spef")
    parser.add_argument("--netlist", default="build/views/pnc_top.v")
    parser.add_argument("--sdc", default="flow/views.sdc")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--liberty", nargs="*", default=[], help="model of each corner, in order, in place of the views'")
    parser.add_argument("--load", type=float, default=2.0, help="fF on the stream outputs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", default="build/checks/views")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    if args.liberty and len(args.liberty) != len(args.corners):
        sys.exit("check_views: give one Liberty file for each corner")

    failed = []
    for index, corner in enumerate(args.corners):
        liberty = args.liberty[index] if args.liberty else f"{args.views}/pnc_top_{corner.lower()}.lib"
        spef = f"{args.views}/pnc_top_{corner}.spef"
        for path in (liberty, spef, args.netlist, args.sdc):
            if not os.path.exists(path):
                sys.exit(f"check_views: FAIL, missing {path}")

        # Layout, then model, under the same constraints
        layout_table = f"{args.work}/{corner}.layout.txt"
        run_port_timing(corner, layout_table, f"{args.work}/{corner}.layout.log", args.threads,
                        {"PORT_NETLIST": args.netlist, "PORT_SPEF": spef, "PORT_SDC": args.sdc,
                         "PORT_LOAD": str(args.load)})
        with open(liberty) as model_file:
            liberty_text = model_file.read()
        cell = re.search(r'cell\s*\("?(\w+)"?\)', liberty_text)
        if not cell:
            sys.exit(f"check_views: FAIL, no cell in {liberty}")
        wrapper = f"{args.work}/{corner}.model.v"
        with open(wrapper, "w") as out:
            out.write(wrapper_verilog(liberty_text, cell.group(1)))
        model_table = f"{args.work}/{corner}.model.txt"
        run_port_timing(corner, model_table, f"{args.work}/{corner}.model.log", args.threads,
                        {"PORT_MODEL": liberty, "PORT_WRAPPER": wrapper, "PORT_SDC": args.sdc,
                         "PORT_LOAD": str(args.load)})

        # Worst difference of each figure, then every miss
        results = compare(corner, read_table(layout_table), read_table(model_table))
        report = f"{args.work}/{corner}.compare.txt"
        with open(report, "w") as out:
            out.write(f"# port edge figure layout model difference (ps, {corner}, {liberty})\n")
            for port, edge, figure, timed, modelled, difference, passed in results:
                shown = "-" if difference is None else f"{difference:+.2f}"
                out.write(f"{port} {edge} {figure} {timed} {modelled} {shown} {'pass' if passed else 'FAIL'}\n")
        print(f"{corner}: {liberty}")
        print(f"  {'figure':26} {'arcs':>5} {'worst difference':>17} {'misses':>7}")
        for figure, (_, judged) in FIGURES.items():
            rows = [row for row in results if row[2] == figure]
            if not rows and judged:
                failed.append(f"{corner} {figure}: no arc")
                print(f"  {figure:16} {0:5d} {'-':>17} {'-':>7}")
                continue
            measured = [row for row in rows if row[5] is not None]
            worst = max(measured, key=lambda row: abs(row[5])) if measured else None
            misses = [row for row in rows if not row[6]]
            shown = f"{worst[5]:+.2f} ps" if worst else "-"
            label = figure if judged else f"{figure} (shown)"
            print(f"  {label:26} {len(rows):5d} {shown:>17} {len(misses):7d}")
            if worst:
                print(f"  {'':26} worst at {worst[0]} {worst[1]}: layout {worst[3]:.2f}, model {worst[4]:.2f}")
            for port, edge, _, timed, modelled, difference, _ in misses[:5]:
                print(f"    {'miss' if judged else 'over'} {port} {edge}: layout {timed}, model {modelled}")
            if misses and judged:
                failed.append(f"{corner} {figure}: {len(misses)} of {len(rows)} arcs off by more than "
                              f"{TOLERANCE_PS:g} ps and {100 * TOLERANCE_SHARE:g}%")

    if failed:
        print("check_views: FAIL, " + "; ".join(failed))
        return 1
    print(f"check_views: every arc within {TOLERANCE_PS:g} ps or {100 * TOLERANCE_SHARE:g}% at "
          + " and ".join(args.corners))
    return 0


if __name__ == "__main__":
    sys.exit(main())
