# Buttercup-PNC

Buttercup-PNC is a phase-noise ICI equalizer for one layer of one 400 MHz FR2
uplink carrier (3,168 subcarriers, 120 kHz spacing, a symbol every 8,928 cycles).
It fits three ICI taps to the PTRS, solves the tridiagonal system of every
resource block in a deconvolution lane, slices, refits the taps from virtual
pilots and equalizes a second time. The block `pnc_top` is hardened flat on
ASAP7 at 1.0 GHz with eight `fakeram_256x128` macros. The design is described in
doc/specification.rst, its ports and registers in doc/interface.rst, and the
review of the plan in doc/design_review.rst.

![Placement of pnc_top, run real_place_4](runs/real_place_4.png)

The picture shows the placed block of run real_place_4: the eight macros in
four facing pairs along the north edge, their wrapper registers in the pin
channels, and the logic in the south band.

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

Placed timing of the frozen RTL at SS is -1.1 ps (TNS -2.4 ps) after
repair, within the -50 ps target (run real_place_4). The flow runs on with
scan stitching, clock tree, global and detailed routing, a scripted ECO
stage, fill and streaming (flow/backend.mk), and `make signoff` runs the
project's own checks and the whole `signoff run`. No run has yet reached a
routed database, so there is no GDS or whole sign-off run: on the global
route of the pre-freeze layout the detailed router's first iteration took 72
minutes and left 71,162 violations, mostly
`Rect Only` on M5 under the clock rule of twice the width, and end-of-line
keep-out and shorts on M2 where placement packs the logic at 70% density
(run real_route_2). After the clock tree of the frozen RTL, setup at SS is
-46.4 ps and hold -91.6 ps on placement parasitics. The bench catches 25 of
30 mutants against a bar of 26. The rtl check's read of the RTL builds 104
64-bit dividers from the slicer's threshold function and was stopped by the
kernel at 42.5 GB; a trial change that computes the thresholds at
elaboration let the check end, but its netlist placed at -102.3 ps, so it
is not in (signoff/pending, run rtl_check_1).

The targets against measured results are given in the following table.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, last input RE to first output RE | constant, at most 4,568 cycles at one lane | 4,400 in every symbol of every run | bench, `4d71576` |
| Symbol spacing, input back to back | at most 8,928 cycles | 7,024 | bench `back_to_back`, `4d71576` |
| Output against the reference model | bit for bit | every beat of 12 runs | bench, `4d71576` |
| Synthesized cells (estimate about 50,000) | size check: 150,000 | 93,856 at one lane | real_place_4, `4d71576` |
| SLVT share | at most 28% of cells | 6.96% of 94,086 after placement | real_place_4 |
| Lane and tap-solver register fanout after placement | at most 24 sinks | 21 | real_place_4 |
| Lane stage use at placement | 60% to 100% of the period | 77.4% to 94.3% | real_place_4 |
| Placed setup slack at SS, `func` | WNS at least -50 ps at placement | -1.1 ps (TNS -2.4 ps) after repair | real_place_4, `4d71576` |
| Setup slack at SS after the clock tree | at least 0 at sign-off | -46.4 ps (TNS -1.08 ns), hold -91.6 ps, on placement parasitics | real_route_2 (tree of real_place_4), `4d71576` |
| Global route overflow | none before detailed route | 0 on the pre-freeze tree (real_route_1); not cleared after 45 extra rounds on the frozen RTL's tree | real_route_1, real_route_2 |
| Detailed route violations | none | 71,162 after the first iteration, pre-freeze layout; no routed database yet | real_route_2, `b6b31c2` |
| Outline | 1.6:1 at 54% starting utilization | core 273.456 x 170.640 um (1.60:1), 54.00%; die 282.096 x 179.280 um, 50,574.2 um2 | real_place_4, `4d71576` |
| Line and branch coverage | 90% | 99.6% lines, 99.5% branches | signoff coverage, `4d71576` |
| Mutants caught | 85% of 30, 70% of 20 in control | 83.3% and 85% | signoff mutants, `4d71576`; survivors in runs/mutants_2.rst |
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
`make route`, `make final` (through 6_final.gds), `make final-checks` (the
project's own checks on the final layout, scripts/final_checks.sh) and
`make signoff`, which rebuilds everything to GDS, runs those checks and the
whole `signoff run signoff/pnc_top.toml`, and fails if either fails.
