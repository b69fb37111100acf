# Buttercup-PNC

Buttercup-PNC is a phase-noise ICI equalizer for one layer of one 400 MHz FR2
uplink carrier (3,168 subcarriers, 120 kHz spacing, a symbol every 8,928 cycles).
It fits three ICI taps to the PTRS, solves the tridiagonal system of every
resource block in a deconvolution lane, slices, refits the taps from virtual
pilots and equalizes a second time. The block `pnc_top` is hardened flat on
ASAP7 at 1.0 GHz with eight `fakeram_256x128` macros. The design is described in
doc/specification.rst, its ports and registers in doc/interface.rst, the
review of the plan in doc/design_review.rst, and what chip integration needs
(outline, pins, power feed, clocks, resets, port budgets, scan and hand-off
views) in the Buttercup-PNC integration datasheet, doc/integration.rst.

<img src="runs/real_route_14.png" width="480" alt="Routed layout of pnc_top, run real_route_14">

The picture shows the routed layout of run real_route_14 (`make route-image`
on its `6_final.def`, wires on M2 to M7 by layer, the power mesh left out):
the eight macros in four facing pairs along the north edge and the logic in
the south band and the corners.

## Status

**The block is signed off.** The whole sign-off of run real_route_14, the
layout of the RTL at the head, ended in `SIGNOFF PASS pnc_top: 29 passed;
not applicable: frozen, antenna, levels, faults, record`, after the
project's own final checks and the views check had passed.

The RTL at the head mends two faults of release 1.1. The pass-one side taps
now regress each PTRS RE, less the pilot's own term, on its neighbour
(specification, sections 4.2 and 4.3), which takes the workload's EVM after
pass two from -21.1 dB to -24.1 dB. The SRAM wrappers hold every macro's
`ce_in` and `we_in` at 0 at the macro pins while `test_mode` is 1. The bench
passes bit for bit on the mended RTL with a latency of 4,400 cycles, and the
model tests check that no 64-QAM or 256-QAM symbol of pass two is more than
1 dB worse than the common phase alone.

The layout is run real_route_14 (runs/real_route_14.rst), made with `make`
in clean clones of the flow's commits. Synthesis, the floorplan and the
power grid come from run real_route_11 (96,941 cells), placement through
detailed route from run real_route_12 (runs/real_route_12.rst), and the
routed ECO, finish, GDS and views from real_route_14 itself, each stage
taken from its content stamp. Placement and the tree ran at 6 threads and
every later stage at 13. Three flow changes were made for this layout:
global placement stops at an overflow of 0.15, the global route stage
repairs setup and clocks late capture flops later, and the routed ECO also
judges sign-off's electrical check, sizes up a clock-tree driver whose
loads are over the slew limit and restores that subtree's latency with
buffers ahead of it (runs/real_route_13.rst gives the skew miss that the
last step mends). No build of this content from an empty build folder has
been made, so its repeat is not shown, and the stages from placement on
are not known to give the same databases at other thread counts. The
committed views come from real_route_14 (`5006ed4`).

The figures in the rest of this section and in the targets table are
real_route_14's unless a row names another run. Release 1.1 is commit
`fd5a242`, built by runs real_route_9 and real_route_10; its layout has
both faults above. Release 1.0 is commit `58891d7`, built by run
real_route_7. No release has been made of the head.

| Run | What ran | Verdict |
|---|---|---|
| real_route_14 | real_route_13's clone and build; the routed ECO (three rounds), finish, GDS and views at `fdb77c1`, then `make signoff FLOW_CORES=13 SIGNOFF_CORES=13 SIGNOFF_ARGS=--record` at `5006ed4` | `SIGNOFF PASS pnc_top: 29 passed; not applicable: frozen, antenna, levels, faults, record` (runs/real_route_14.rst) |
| real_route_13 | real_route_12's build copied; the routed ECO (two rounds), finish, GDS and views at `c70e691`, then `make signoff FLOW_CORES=13 SIGNOFF_CORES=13 SIGNOFF_ARGS=--record` at `c70e691` | `SIGNOFF FAIL pnc_top (not signed off): 28 passed; failed: clocks`: port-register skew 67.1 ps at SS and 58.8 ps at TT (runs/real_route_13.rst) |
| real_route_12 | `make cts FLOW_CORES=6` at `f7a83bd` and `make final views FLOW_CORES=13` at `d5e8815` in real_route_11's clone and build, then `make signoff` at `5eb7efb` | `SIGNOFF FAIL pnc_top (not signed off): 28 passed; failed: electrical`: 12 clock pins at up to 431.5 ps at SS (runs/real_route_12.rst) |
| real_route_11 | `make signoff FLOW_CORES=13` at `320e1a1` and `da1d09c` in a clean clone with an empty build folder | stopped in the tree repair on RSZ-3009 (runs/real_route_11.rst) |
| real_route_10 | `make signoff FLOW_CORES=7` of release 1.1's content in a clean clone with an empty build folder | `SIGNOFF OPEN pnc_top (not signed off): 28 passed; open: mutants`; every database and view equal to real_route_9's (runs/real_route_10.rst, runs/repeat_2.rst) |
| release_3 | `signoff run --release` at `fd5a242` (release 1.1) on real_route_10's build | `SIGNOFF FAIL pnc_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults` (runs/real_route_10.rst) |

Passing in real_route_14: every sign-off check, among them setup and hold
in both modes at SS, TT and FF (+12.8 ps setup at SS, +3.7 ps hold at FF),
the port registers' clock skew (47.3 ps at SS), electrical rules, the rtl
and equivalence proofs, crossings, IR drop (worst rail 1.95%), routing,
DRC, LVS, power, coverage, mutants (26 of 30), gate-level simulation and
the committed views (rebuilt check), and the views check and the project's
own checks (reset paths and simulation, scan shift with every SRAM enable
held at 0, floorplan, utilization, SLVT share, stage use, fanout).

**RTL freeze.** The RTL is frozen at commit `4d71576` (specification,
section 13). Four changes have been made since. Two were made for failing
sign-off checks, without a change of function: the slicer reads its
thresholds from a table built at elaboration, and the factor unit selects
its reciprocal operand with `issue_round_scale`. The other two are the
mends of the side-tap fit and the SRAM enables above. The die outline is
frozen at 282.096 um x 179.280 um, 50,574.2 um2 (specification, section
12.4). The
RTL, the reference model, the testbench and the constraints are complete
at full size with `LANES` = 1, which comes nearest the cell estimate; the
planned size is corrected to the measured count in the specification
(section 12).

The targets against measured results are given in the following table.
Each figure names its run and the commit that it built.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, last input RE to first output RE | constant, at most 4,568 cycles at one lane | 4,400 in every symbol of every run | bench, real_route_14, `5006ed4` |
| Symbol spacing, input back to back | at most 8,928 cycles | 7,024 | bench `back_to_back`, real_route_14, `5006ed4` |
| Output against the reference model | bit for bit | every beat of 16 bench items, ports judged in every cycle; gate level 24 of 24 items | bench and gatesim, real_route_14, `5006ed4` |
| Synthesized cells (estimate about 50,000) | size check: 150,000 | 96,941 synthesized | real_route_11, `da1d09c` |
| SLVT share | at most 28% of cells | 6.09% of 110,310 | final checks, real_route_14, `5006ed4` |
| Lane and tap-solver register fanout | at most 24 sinks | 19 | final checks, real_route_14, `5006ed4` |
| Lane stage use after routing | 60% to 100% of the period | 78.8% to 92.3% at SS, extracted | final checks, real_route_14, `5006ed4` |
| Placed setup slack at SS, `func` | WNS at least -50 ps at placement | -0.8 ps (TNS -2.7 ps) after repair, -87.6 ps at global placement | real_route_12, `f7a83bd` |
| Setup slack, `func` | at least 0 at every corner | +12.8 ps at SS; +108.8 ps at TT and +145.0 ps at FF, outputs included | real_route_14, `5006ed4` |
| Hold slack, `func` | at least 0 at every corner | +8.1 ps at SS, +7.6 ps at TT, +3.7 ps at FF | real_route_14, `5006ed4` |
| Setup and hold slack, `shift` | at least 0 | setup +1,730.6 ps at SS, outputs included; hold as in `func` | real_route_14, `5006ed4` |
| Global route overflow | none before detailed route | 0 | real_route_12, `d5e8815` |
| Routing | no violation | 0 after 7 detailed-route iterations and after each of 2 routed ECO rounds; sign-off: 0 violations, 0 shorts, 0 of 113,066 signal nets open | real_route_14, `5006ed4` |
| DRC and LVS of the GDS | clean | DRC 0 violations on 258 rules, every database shape in the GDS; LVS 0 shorts, 0 of 113,068 nets open | real_route_14, `5006ed4` |
| Static IR drop | at most 3% on each rail | worst rail 1.95% (13.6 mV, VDD), VSS 1.63%, 40 bump feed points a rail | real_route_14, `5006ed4` |
| Power on the workload | not specified | 66.51 mW at TT (macros 46.56 mW, clock 6.68 mW) | real_route_14, `5006ed4` |
| Clock-pin slew at TT | at most 60 ps | 26.6 ps | real_route_14, `5006ed4` |
| Port registers against the mean clock arrival | within 50 ps | 47.3 ps at SS, 26.1 ps at TT, 17.2 ps at FF (971 port registers) | real_route_14, `5006ed4` |
| Clock skew and insertion, `clk` | not specified | 94.2 ps at SS (530.8 to 625.1 ps), 75.9 ps at TT (397.5 to 473.4 ps), 70.9 ps at FF (316.9 to 387.9 ps); sign-off's clock skew 88.0 ps | final checks' clock report (SS, FF), scripts/clock_report.tcl on sign-off's TT SPEF as `make clock-corners` runs it, and sign-off, real_route_14, `5006ed4` |
| Outline | frozen at 1.6:1 and 54% for the netlist of the freeze | core 273.456 x 170.640 um (1.60:1), die 282.096 x 179.280 um, 50,574.2 um2; 62.60% of the core used after routing | real_route_14, `5006ed4` |
| Line and branch coverage | 90% | 99.655% lines, 99.564% branches | real_route_14, `5006ed4` |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7% and 90% | sign-off, real_route_14, `5006ed4`; survivors in runs/mutants_7.rst |
| EVM after pass two (model, workload case) | not specified | -24.1 dB (pass one -23.9 dB, J0 alone -20.7 dB, uncorrected +4.6 dB) | `python3 model/pnc_model.py --evm tests/cases/workload` |

The worst paths of real_route_14 at SS and FF in `func`, from sign-off's
slack check on its extracted parasitics, are given in the following table.
`shift` has the same hold paths.

| Check | Corner | Slack | Path |
|---|---|---|---|
| Setup | SS | +12.8 ps | `u_tap_solver.stage2_base_im` to `u_tap_solver.accumulator_re[55]` |
| Setup | FF | +253.9 ps | port `s_grid_tlast` to the enable of clock gate `_161775_` |
| Output setup | SS | +35.4 ps | port `rst_n` to port `s_grid_tready` |
| Output setup | FF | +145.0 ps | port `rst_n` to port `s_chan_tready` |
| Hold | SS | +8.1 ps | `u_grid_writer.accumulator[3][31]` to the scan input of `refit_b1[28]` |
| Hold | FF | +3.7 ps | `u_grid_writer.held_count[9]` to `u_grid_writer.grid_write_address[7]` |
| Output hold | FF | +43.8 ps | `u_regs.response_data[16]` to port `prdata[16]` |

Open items are listed in signoff/pending and in the run records under
runs/, whose table (runs/runs.rst) lists every run.

## Use

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog and Python 3 with NumPy. The test command, which CI runs through
`.ci/run`, is

    make ci

It runs the model's tests, `signoff run signoff/pnc_top.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with its gate and
floorplan checks, and `signoff run --early` on the placed database.
`.ci/run` calls it as `make -k -j 4 --output-sync=target ci`, so that the
function checks run beside synthesis and placement (runs/ci_time_1.rst). Other
targets are `make bench`, `make vectors` (regenerates tests/cases from
model/gen_cases.py), `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final` (through 6_final.gds), `make route-image` (the
routed-layout picture), `make final-checks` (the
project's own checks on the final layout, scripts/final_checks.sh),
`make mutant-proofs` (formal proofs that mutants 9 and 24 change no
output of their module), `make clock-corners` (insertion delay and skew of
the final layout at SS, TT and FF, one openroad session a corner, on
sign-off's parasitics), `scripts/repeat_stage.sh STAGE` (runs one flow
stage twice side by side on the same input database and fails unless both
databases are byte-identical, runs/repeat_1.rst) and
`make signoff`, which rebuilds everything to GDS and the hand-off views, runs
those checks, the views check and the whole `signoff run
signoff/pnc_top.toml`, and fails if any of them fails. Its sign-off
run takes `-j` from `SIGNOFF_CORES` (7) and more arguments from
`SIGNOFF_ARGS`, such as `--record`. The detailed-route and ECO stages keep a
route that still has violations, so that sign-off counts them;
`ROUTE_STRICT=1` stops them instead. The ECO stage runs in up to
`ECO_ROUNDS` (3) rounds. Each round times its input with sign-off's slack
and electrical checks (`-j ECO_SIGNOFF_CORES`, 3, about 20 minutes),
repairs it on sign-off's parasitics and routes the changes; a round whose
input meets both checks, or whose repairs change nothing, ends the loop.
The project holds no ECO patches outside the flow: every layout, the
present one included, is built by `make` from the committed sources, and
flow/eco.tcl is the flow's own routed-ECO stage.

`make views` writes the hand-off views of the block into build/views from
the final database: the GDS, the final netlist, the extracted SPEF under the
SS, TT and FF names (the kit has one RC rule set), each mode's SDC as read on
the layout, the abstract LEF, the placed pin list and Liberty timing models
at SS and FF in `func`. The views check (`make check-views`, also run by
`make signoff`) times the stream and symbol ports through each Liberty model
and through the extracted layout, and fails if setup, hold or
clock-to-output differ by more than 5 ps and 5%. The LEF, the pin list and
the two Liberty files are committed under views/, and sign-off's rebuilt
check holds them equal to the ones just built. After a new final database,
`make views-update` rebuilds them and copies them there. The committed
views were written from run real_route_14's final database at `5006ed4`
(`make views-update`). The views check of real_route_14 passed at SS and
FF, every arc within 5 ps or 5%. The check's own bad-input run is in
runs/views_1.rst.
