# Buttercup-PNC

Buttercup-PNC is a phase-noise ICI equalizer for one layer of one 400 MHz FR2
uplink carrier (3,168 subcarriers, 120 kHz spacing, a symbol every 8,928 cycles).
It fits three ICI taps to the PTRS, solves the tridiagonal system of every
resource block in a deconvolution lane, slices, refits the taps from virtual
pilots and equalizes a second time. The block `pnc_top` is hardened flat on
ASAP7 at 1.0 GHz with eight `fakeram_256x128` macros. The design is described in
doc/specification.rst, its ports and registers in doc/interface.rst, and the
review of the plan in doc/design_review.rst.

![Placement of pnc_top, run real_place_2](runs/real_place_2.png)

The picture shows the placed block of run real_place_2: the eight macros in
four facing pairs along the north edge, their wrapper registers in the pin
channels, and the logic in the south band.

## Status

The block is not signed off. The RTL, the reference model, the testbench and the
constraints are complete at full size with `LANES` = 1, chosen after the trial
syntheses because one lane comes nearer the 50,000-cell estimate; the planned
size is corrected to the measured count in the specification (section 12).
The long paths of the first placement were cut in the RTL, and placed timing
at SS is now 0.7 ps short of the -50 ps target (run real_place_2). The flow
runs on with scan stitching, clock tree, global and detailed routing, a
scripted ECO stage, fill and streaming (flow/backend.mk), and `make signoff`
runs the project's own checks and the whole `signoff run`. The first pass
(run real_route_1) reached a global route with no overflow, but its detailed
route did not end within the session, so there is no routed database, GDS or
whole sign-off run yet. Setup on global-route parasitics misses by 158.8 ps
in the grid read path to the refit. The bench catches 25 of 30 mutants
against a bar of 26, and the rtl check could not read the RTL
(signoff/pending).

The targets against measured results are given in the following table.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, last input RE to first output RE | constant, at most 4,568 cycles at one lane | 4,400 in every symbol of every run | bench, `b6b31c2` |
| Symbol spacing, input back to back | at most 8,928 cycles | 7,024 | bench `back_to_back`, `b6b31c2` |
| Output against the reference model | bit for bit | every beat of 12 runs | bench, `b6b31c2` |
| Synthesized cells (estimate about 50,000) | size check: 150,000 | 94,124 at one lane | real_place_2, `b6b31c2` |
| SLVT share | at most 28% of cells | 6.5% after placement | real_place_2 |
| Lane and tap-solver register fanout after placement | at most 24 sinks | 19 | real_place_2 |
| Lane stage use at placement | 60% to 100% of the period | 75.4% to 98.2% | real_place_2 |
| Placed setup slack at SS, `func` | WNS at least -50 ps at placement | -50.7 ps (TNS -1.06 ns) after repair | real_place_2, `b6b31c2` |
| Setup slack at SS after the clock tree | at least 0 at sign-off | -72.4 ps (TNS -4.6 ns) on placement parasitics, -158.8 ps (TNS -39.5 ns) on global-route parasitics | real_route_1, `b6b31c2` |
| Global route overflow | none before detailed route | 0 | real_route_1 |
| Outline | 1.6:1 at 54% starting utilization | core 273.7 x 170.6 um (1.60:1), 54.00% | real_place_2 |
| Line and branch coverage | 90% | 99.6% lines, 99.5% branches | signoff coverage, `b6b31c2` |
| Mutants caught | 85% of 30, 70% of 20 in control | 83.3% and 85% | runs/mutants_2.rst, `b6b31c2` |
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
