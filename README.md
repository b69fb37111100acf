# Buttercup-PNC

Buttercup-PNC is a phase-noise ICI equalizer for one layer of one 400 MHz FR2
uplink carrier (3,168 subcarriers, 120 kHz spacing, a symbol every 8,928 cycles).
It fits three ICI taps to the PTRS, solves the tridiagonal system of every
resource block in a deconvolution lane, slices, refits the taps from virtual
pilots and equalizes a second time. The block `pnc_top` is hardened flat on
ASAP7 at 1.0 GHz with eight `fakeram_256x128` macros. The design is described in
doc/specification.rst, its ports and registers in doc/interface.rst, and the
review of the plan in doc/design_review.rst.

![Placement of pnc_top, run real_place_1](runs/real_place_1.png)

The picture shows the placed block of run real_place_1: the eight macros in
four facing pairs along the north edge and the logic in the south band.

## Status

The block is not signed off. The RTL, the reference model, the testbench and the
constraints are complete at full size with `LANES` = 1, chosen after the trial
syntheses because one lane comes nearer the 50,000-cell estimate; the planned
size is corrected to the measured count in the specification (section 12). The
physical flow runs through placement. Placed timing misses the -50 ps target
in the refit's accumulators (run record runs/real_place_1.rst), and the bench
catches too few mutants (signoff/pending). Scan stitching, clock tree,
routing, GDS and a whole `signoff run` have not been run on the real design.

The targets against measured results are given in the following table.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, last input RE to first output RE | constant, at most 4,568 cycles at one lane | 4,400 in every symbol of every run | bench, `c2baa5c` |
| Symbol spacing, input back to back | at most 8,928 cycles | 7,024 | bench `back_to_back`, `c2baa5c` |
| Output against the reference model | bit for bit | every beat of 12 runs | bench, `c2baa5c` |
| Synthesized cells (estimate about 50,000) | size check: 150,000 | 96,589 at one lane, 130,043 at two | real_synth_2, real_synth_1 |
| SLVT share | at most 28% of cells | 10.1% after placement | real_place_1 |
| Lane and tap-solver register fanout after placement | at most 24 sinks | 19 | real_place_1 |
| Placed setup slack at SS, `func` | WNS at least -50 ps at placement | -187.0 ps (TNS -320.3 ns) after repair, all in the refit | real_place_1, `c2baa5c` |
| Outline | 1.6:1 at 54% starting utilization | core 274.8 x 170.6 um (1.61:1), 54.02% | real_place_1, `c2baa5c` |
| Mutants caught | 85% of 30, 70% of 20 in control | 63% and 85% | signoff mutants, `0e5c6d8` |
| EVM after pass two (model, workload case) | not specified | -21.1 dB (pass one -16.8 dB, uncorrected +4.6 dB) | `python3 model/pnc_model.py --evm tests/cases/workload` |

Open items are listed in signoff/pending and in the run records under runs/.

## Use

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog and Python 3 with NumPy. The test command, which CI runs through
`.ci/run`, is

    make ci

It runs the model's tests, `signoff run signoff/pnc_top.toml --only
lock,design,bench,mutants`, the flow through global placement with its gate and
floorplan checks, and `signoff run --early` on the placed database. Other
targets are `make bench`, `make vectors` (regenerates tests/cases from
model/gen_cases.py), `make synth`, `make floorplan` and `make place`.
