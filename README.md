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

<img src="runs/real_route_9.png" width="480" alt="Routed layout of pnc_top, run real_route_9">

The picture shows the routed layout of run real_route_9 (`make route-image`
on its `6_final.def`, wires on M2 to M7 by layer, the power mesh left out):
the eight macros in four facing pairs along the north edge and the logic in
the south band and the corners.

## Status

**The block is not signed off, and the RTL at the head has no layout yet.**
Two faults of release 1.1 are mended in the RTL, the reference model and the
specification. The pass-one side taps now regress each PTRS RE, less the
pilot's own term, on its neighbour (specification, sections 4.2 and 4.3),
which takes the workload's EVM after pass two from -21.1 dB to -24.1 dB.
The SRAM wrappers now hold every macro's `ce_in` and `we_in` at 0 at the
macro pins while `test_mode` is 1. The bench passes bit for bit on the
mended RTL with a latency of 4,400 cycles, the model tests check that no
64-QAM or 256-QAM symbol of pass two is more than 1 dB worse than the
common phase alone, and the mutants check catches 26 of 30 (runs/mutants_7.rst).

The layout of the mended RTL (run real_route_11, runs/real_route_11.rst)
synthesizes to 96,941 cells and places with -0.9 ps of setup at SS after
repair, but its clock tree stage ends with -52.9 ps of setup and hold misses
at the grid writer's input registers, and the hold repair stops with
RSZ-3009. Sign-off of the mended design is therefore open. The figures in
the rest of this section and in the targets table are those of release 1.1,
whose layout still has both faults, unless a row names a later commit.

Release 1.1 is commit `fd5a242`. Its figures
come from run real_route_9 and are repeated exactly by run real_route_10, a
`make signoff` in a clean clone with an empty build folder that ran without
a stop. The whole sign-off of real_route_10 ended in `SIGNOFF OPEN pnc_top (not signed off): 28 passed; open: mutants`: every check
passed but the mutant score, which stays open as a fault of the tool
(below). `signoff run --release` on that build at release 1.1 (run
release_3) ended in `SIGNOFF FAIL pnc_top (not signed off): 29 passed; failed: mutants`, since a release allows no open item.

The two builds wrote byte-identical databases at every stage, from
synthesis through the detailed route, the ECO round and the final
database, and the same netlist, DEF, LEF, pin list and Liberty files. The
final SPEF differs only in its date line and the GDS only in its time
stamps, with equal geometry (runs/repeat_2.rst). The flow therefore
repeats from a clean checkout, which release 1.0's did not: the scan
reorder and the mirroring pass ordered their work by memory addresses
before commits `3b1db41` and `839734b` (runs/repeat_1.rst,
runs/real_route_8.rst). real_route_9 was stopped once in the global route
and went on from its content stamps. Its own sign-off failed the rebuilt
check only because the views committed at `1b4e0fd` were still release
1.0's; its views were committed at `b348b46`, and real_route_10's sign-off
held its own build equal to them.

Release 1.0 is commit `58891d7`, built by run real_route_7. A clean
`make signoff` of its content (run real_route_8) gave other views than
the committed ones, so release 1.0 does not repeat.

| Run | What ran | Verdict |
|---|---|---|
| real_route_9 | `make signoff` at `1b4e0fd` in a clean clone with a build folder that began empty, stopped once in the global route and resumed from its content stamps at 7 threads | `SIGNOFF FAIL pnc_top (not signed off): 27 passed; failed: rebuilt; open: mutants`. The rebuilt check compared with release 1.0's views; the project's own final checks and the views check passed (runs/real_route_9.rst) |
| real_route_10 | `make signoff FLOW_CORES=7` in a clean clone of `1b4e0fd` with an empty build folder, without a stop; the views committed at `b348b46` were pulled into the clone during its ECO stage, a change that no flow stage reads | `SIGNOFF OPEN pnc_top (not signed off): 28 passed; open: mutants`, the rebuilt check passing against the committed views; every database and view equal to real_route_9's (runs/real_route_10.rst, runs/repeat_2.rst) |
| release_3 | `signoff run --release` at `fd5a242` (release 1.1) on real_route_10's build, every content stamp matching | `SIGNOFF FAIL pnc_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults` (runs/real_route_10.rst) |
| real_route_7 | `make signoff` of release 1.0 in a clean clone with a build folder that began empty (commit `451395d`, restarted at the tree stage at `348de22`, sign-off step at `ee84bc0`) | `SIGNOFF OPEN pnc_top (not signed off): 28 passed; open: mutants` (runs/real_route_7.rst) |
| release_2 | `signoff run --release` at `58891d7` (release 1.0) on that build | `SIGNOFF FAIL pnc_top (not signed off): 29 passed; failed: mutants` (runs/release_1.rst) |
| real_route_8 | `make signoff` at `8037a14` (release 1.0's content) in a clean clone with an empty build folder | `SIGNOFF FAIL pnc_top (not signed off): 27 passed; failed: rebuilt; open: mutants`: its views differ from release 1.0's (runs/real_route_8.rst) |

Closed, each at its cause and passing in real_route_9 and real_route_10:
setup and hold in both modes at SS, TT and FF (+0.45 ps setup at SS, +1.6
ps hold at FF), the clock tree's slew and port-register skew (36.5 ps at
TT, 21.5 ps at SS), the rtl and equivalence proofs, crossings, IR drop
(worst rail 1.85%), routing, DRC, LVS, electrical rules, power, coverage,
gate-level simulation, the views check, the committed views (rebuilt
check, in real_route_10) and the project's own checks (reset simulation,
scan shift, floorplan, SLVT share, stage use, fanout). The ECO stage's
router no longer stops on DRT-1231 (runs/eco_1.rst).

In release 1.1 the mutants check caught 25 of 30 and stood in
signoff/pending as a tool row. On the mended RTL a case of exact rounding
ties catches one more, 26 of 30, so the row is removed (runs/mutants_7.rst).

The whole sign-off before it, run real_route_6 at `d99b24e`, ended in
SIGNOFF FAIL with 25 checks passed. Crossings failed because the
configuration named the handshake registers by their RTL names, IR drop
failed at 4.19% on a VSS rail that the macro grid's halo left without via
stacks, and the port registers' clock skew (75.7 ps at SS) was open
(runs/real_route_6.rst, runs/ir_1.rst). All three were fixed at their cause
before real_route_7. The closures before that, from the sign-off of
real_route_4, are recorded in runs/rtl_check_1.rst, runs/rtl_check_2.rst,
runs/clock_tree_1.rst, runs/clock_tree_2.rst, runs/eco_1.rst and
runs/eco_2.rst.

**RTL freeze.** The RTL is frozen at commit `4d71576` (specification,
section 13). Two changes have been made since, each for a failing sign-off
check and without a change of function: the slicer reads its thresholds
from a table built at elaboration, and the factor unit selects its
reciprocal operand with `issue_round_scale`. The die outline is frozen at
282.096 um x 179.280 um, 50,574.2 um2 (specification, section 12.4). The
RTL, the reference model, the testbench and the constraints are complete
at full size with `LANES` = 1, which comes nearest the cell estimate; the
planned size is corrected to the measured count in the specification
(section 12).

The targets against measured results are given in the following table.
Each figure names its run and the commit that it built. real_route_10
built the same databases (section Status).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, last input RE to first output RE | constant, at most 4,568 cycles at one lane | 4,400 in every symbol of every run | bench, `fa2b592` |
| Symbol spacing, input back to back | at most 8,928 cycles | 7,024 | bench `back_to_back`, real_route_9, `1b4e0fd` |
| Output against the reference model | bit for bit | every beat of 12 runs and 3 reset runs, ports judged in every cycle; gate level 24 of 24 items | bench and gatesim, real_route_9, `1b4e0fd` |
| Synthesized cells (estimate about 50,000) | size check: 150,000 | 96,941 synthesized | real_route_11, `da1d09c` |
| SLVT share | at most 28% of cells | 7.14% of 102,517 | final checks, real_route_9, `1b4e0fd` |
| Lane and tap-solver register fanout | at most 24 sinks | 20 | final checks, real_route_9, `1b4e0fd` |
| Lane stage use after routing | 60% to 100% of the period | 79.6% to 92.8% at SS, extracted | final checks, real_route_9, `1b4e0fd` |
| Placed setup slack at SS, `func` | WNS at least -50 ps at placement | +0.1 ps (TNS 0) after repair, +8.9 ps at global placement | real_route_9, `1b4e0fd` |
| Setup slack, `func` | at least 0 at every corner | +0.45 ps at SS; +120.0 ps at TT and +154.8 ps at FF, outputs included | real_route_9, `1b4e0fd` |
| Hold slack, `func` | at least 0 at every corner | +7.4 ps at SS, +7.9 ps at TT, +1.6 ps at FF | real_route_9, `1b4e0fd` |
| Setup and hold slack, `shift` | at least 0 | setup +1,746.6 ps at SS, outputs included; hold as in `func` | real_route_9, `1b4e0fd` |
| Global route overflow | none before detailed route | 0 | real_route_9, `1b4e0fd` |
| Routing | no violation | 0 after 7 detailed-route iterations and after 1 routed ECO round; sign-off: 0 violations, 0 shorts, 0 of 105,273 signal nets open | real_route_9, `1b4e0fd` |
| DRC and LVS of the GDS | clean | DRC 0 violations on the 105 of 522 windows that the deck ran on, every database shape in the GDS; LVS 0 shorts, 0 of 105,275 nets open | real_route_9, `1b4e0fd` |
| Static IR drop | at most 3% on each rail | worst rail 1.85% (13.0 mV, VDD), VSS 1.61%, 40 bump feed points a rail; VSS was 4.19% in real_route_6 | real_route_9, `1b4e0fd` |
| Power on the workload | not specified | 64.97 mW at TT (macros 46.57 mW, clock 5.88 mW) | real_route_9, `1b4e0fd` |
| Clock-pin slew at TT | at most 60 ps | 36.5 ps | real_route_9, `1b4e0fd` |
| Port registers against the mean clock arrival | within 50 ps | 21.5 ps at SS (75.7 ps in real_route_6) | real_route_9, `1b4e0fd` |
| Clock skew and insertion, `clk` | not specified | 66.3 ps at SS (507.5 to 573.8 ps), 53.4 ps at TT (382.0 to 435.5 ps), 55.8 ps at FF (303.1 to 358.9 ps); sign-off's clock skew 59.2 ps | `make clock-corners` and sign-off, real_route_9, `1b4e0fd` |
| Outline | frozen at 1.6:1 and 54% for the netlist of the freeze | core 273.456 x 170.640 um (1.60:1), die 282.096 x 179.280 um, 50,574.2 um2; 60.50% of the core used after routing | real_route_9, `1b4e0fd` |
| Line and branch coverage | 90% | 99.64% lines, 99.54% branches | real_route_9, `1b4e0fd` |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7% and 90% | `make mutants` at `5353e1c`; survivors in runs/mutants_7.rst |
| EVM after pass two (model, workload case) | not specified | -24.1 dB (pass one -23.9 dB, J0 alone -20.7 dB, uncorrected +4.6 dB) | `python3 model/pnc_model.py --evm tests/cases/workload` |

The worst paths of real_route_9 at SS and FF in `func`, from sign-off's
slack check on its extracted parasitics, are given in the following table.
`shift` has the same hold paths.

| Check | Corner | Slack | Path |
|---|---|---|---|
| Setup | SS | +0.45 ps | `u_tap_solver.accumulator_re[11]` to `u_tap_solver.jp_re[0]` |
| Setup | FF | +245.3 ps | port `s_grid_tvalid` to the enable of clock gate `_154345_` |
| Output setup | SS | +51.5 ps | port `rst_n` to port `s_grid_tready` |
| Output setup | FF | +154.8 ps | port `rst_n` to port `s_chan_tready` |
| Hold | SS | +7.4 ps | port `s_chan_tdata[17]` to `u_table_writer.word_ring[305]` |
| Hold | FF | +1.6 ps | `u_out_reorder.beat_pick[0][5]` to the scan input of `u_out_reorder.store[1][536]` |
| Output hold | FF | +41.5 ps | `u_regs.response_data[24]` to port `prdata[24]` |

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
check (`-j ECO_SIGNOFF_CORES`, 3, about 20 minutes), repairs it on
sign-off's parasitics and routes the changes; a round whose input meets
sign-off's slack, or whose repairs change nothing, ends the loop.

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
views come from run real_route_9 (`make views` on its final database,
copied into views/ as `make views-update` does, runs/real_route_9.rst).
The views check of that run passed at SS and FF, with clock-to-output
within -1.76 ps and -2.23 ps of the layout. Those of release 1.0 came from
run real_route_7. The check's own bad-input run is in runs/views_1.rst.
