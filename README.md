# Buttercup-PNC

Buttercup-PNC is a phase-noise ICI equalizer for one layer of one 400 MHz FR2
uplink carrier (3,168 subcarriers, 120 kHz spacing, a symbol every 8,928 cycles).
It fits three ICI taps to the PTRS, solves the tridiagonal system of every
resource block in a deconvolution lane, slices, refits the taps from virtual
pilots and equalizes a second time. The block `pnc_top` is hardened flat on
ASAP7 at 1.0 GHz with eight `fakeram_256x128` macros. The design is described in
doc/specification.rst, its ports and registers in doc/interface.rst, and the
review of the plan in doc/design_review.rst.

![Routed layout of pnc_top, run real_route_3](runs/real_route_3.png)

The picture shows the first routed layout (run real_route_3, wires on M2 to
M7 by layer, the power mesh left out): the eight macros in four facing pairs
along the north edge, M6 across them, and the logic in the south band and
the corners.

## Status

The block is not signed off. The RTL, the reference model, the testbench and the
constraints are complete at full size with `LANES` = 1, chosen after the trial
syntheses because one lane comes nearer the 50,000-cell estimate; the planned
size is corrected to the measured count in the specification (section 12).

**RTL freeze.** The RTL is frozen at commit `4d71576` (specification,
section 13). From then on a change to rtl/ names in its commit message the
report, review finding or failing test that calls for it. The die outline
that 54% starting utilization gives for the frozen netlist at 1.6:1 is
282.096 um x 179.280 um, 50,574.2 um2 (specification, section 12.4).

The frozen RTL has been taken through every stage to GDS once, and a whole
`signoff run` has judged it (run real_route_3, runs/real_route_3.rst). This
was a first pass: global route without repair on its parasitics
(`GRT_QUICK = 1`), the detailed router's first iteration only
(`ROUTE_ITERATIONS = 0`, `ROUTE_ALLOW_DRC = 1`), no ECO repair
(`ECO_REPAIR = none`), and a GDS streamed with a KLayout warning let
through that `flow/gds.sh` now fails on. The ECO stage's extraction also
dropped the router's patches (347 of 210,497 were left in the final views),
which `flow/eco.tcl` no longer does: with the corrected stage on a copy of
the same route (run real_route_3_eco) the GDS streams without warning, lvs
finds every shape of the database in it, and the DRC deck finds 626
violations instead of 30,029. `make signoff` from a clean
checkout, with the flow's defaults, has not been run. The sign-off ended
in SIGNOFF FAIL with 20 checks passed; routing, drc, lvs, slack, clocks,
electrical and sdc fail, mutants and rtl stay open, and each is listed with
its figure in signoff/pending but sdc, which passes on the same layout
since the configuration gives the scan ports their functional-mode budget. The route's 37,224 router violations
(72,384 in sign-off's routing check, 30,029 in the DRC deck) lie mostly on
M2 and M3, which carry 60% of the wire; a global route with more capacity
kept on M2 and M3 moved a third of M2's wire upward (runs/real_route_3.rst,
section 10). The four-state reset simulation fails because `scan_out` is
unknown after reset. The rtl check's read of the RTL builds 104 64-bit
dividers from the slicer's threshold function and is stopped by the kernel
(signoff/pending, run rtl_check_1).

The targets against measured results are given in the following table.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, last input RE to first output RE | constant, at most 4,568 cycles at one lane | 4,400 in every symbol of every run | bench, `4d71576` |
| Symbol spacing, input back to back | at most 8,928 cycles | 7,024 | bench `back_to_back`, `4d71576` |
| Output against the reference model | bit for bit | every beat of 12 runs; gate level 24 of 24 items | bench and gatesim, real_route_3 |
| Synthesized cells (estimate about 50,000) | size check: 150,000 | 93,848 at one lane; 102,556 placed | real_route_3, `4d71576` |
| SLVT share | at most 28% of cells | 6.77% of 102,556 | real_route_3 |
| Lane and tap-solver register fanout after placement | at most 24 sinks | 19 | real_place_5 |
| Lane stage use after routing | 60% to 100% of the period | 75.1% to 96.5% at SS, extracted | real_route_3 |
| Placed setup slack at SS, `func` | WNS at least -50 ps at placement | -0.06 ps (TNS -0.06 ps) after repair | real_place_5, `a21f70e` |
| Setup slack, `func` | at least 0 at every corner | -38.7 ps at SS (187 endpoints, TNS -1.61 ns); +116.8 ps at TT, +152.9 ps at FF | signoff, real_route_3 |
| Hold slack, `func` | at least 0 at every corner | -38.9 ps at SS, -43.6 ps at TT, -55.4 ps at FF | signoff, real_route_3 |
| Setup and hold slack, `shift` | at least 0 | setup +1,748 ps at SS; hold -293.5 ps at SS, -203.4 ps at FF | signoff, real_route_3 |
| Global route overflow | none before detailed route | 0 after 4 extra rounds | real_route_3 |
| Detailed route violations | none | 37,224 after the router's first iteration; 72,384 in sign-off's routing check, 0 nets open | real_route_3 |
| DRC and LVS of the GDS | clean | 30,029 DRC violations; 2,162 shorts, 63 M2 shapes lost in the stream (real_route_3). With the router's patches kept: 626 DRC violations, 2,334 shorts, no shape lost (real_route_3_eco, `--only drc` and `--only routing,lvs`) | signoff |
| Static IR drop | at most 3% on each rail | VSS 2.69%, VDD 1.88%, 40 bump feed points a rail | signoff, real_route_3 |
| Power on the workload | not specified | 65.6 mW (macros 46.6 mW) | signoff, real_route_3 |
| Clock-pin slew at TT | at most 60 ps | 149.1 ps on 34 of 20,365 pins | signoff, real_route_3 |
| Outline | 1.6:1 at 54% starting utilization | core 273.456 x 170.640 um (1.60:1), 54.00%; die 282.096 x 179.280 um, 50,574.2 um2 | real_route_3, `4d71576` |
| Line and branch coverage | 90% | 99.6% lines, 99.5% branches | signoff coverage, real_route_3 |
| Mutants caught | 85% of 30, 70% of 20 in control | 83.3% and 85% | signoff mutants, real_route_3; survivors in runs/mutants_2.rst |
| EVM after pass two (model, workload case) | not specified | -21.1 dB (pass one -16.8 dB, uncorrected +4.6 dB) | `python3 model/pnc_model.py --evm tests/cases/workload` |

Open items are listed in signoff/pending and in the run records under runs/.

## Use

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog and Python 3 with NumPy. The test command, which CI runs through
`.ci/run`, is

    make ci

It runs the model's tests, `signoff run signoff/pnc_top.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with its gate and
floorplan checks, and `signoff run --early` on the placed database. Other
targets are `make bench`, `make vectors` (regenerates tests/cases from
model/gen_cases.py), `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final` (through 6_final.gds), `make route-image` (the
routed-layout picture), `make final-checks` (the
project's own checks on the final layout, scripts/final_checks.sh) and
`make signoff`, which rebuilds everything to GDS, runs those checks and the
whole `signoff run signoff/pnc_top.toml`, and fails if either fails.
