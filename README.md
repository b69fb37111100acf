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

<img src="runs/real_route_7.png" width="480" alt="Routed layout of pnc_top, run real_route_7">

The picture shows the routed layout of run real_route_7 (`make route-image`
on its `6_final.def`, wires on M2 to M7 by layer, the power mesh left out):
the eight macros in four facing pairs along the north edge and the logic in
the south band and the corners.

## Status

**The block is not signed off, and release 1.0 does not repeat from a
clean checkout.** Release 1.0 is commit `58891d7`. The figures below come
from run real_route_7, a `make signoff` in a clean clone whose build folder
began empty and which was restarted once at the tree stage. `signoff run
--release` on that build at release 1.0 (run release_2) failed only on the
mutant score, which is a fault of the tool.

A second `make signoff` of release 1.0's content, in a clean clone with an
empty build folder and without a restart (run real_route_8 at `8037a14`,
which adds documents only), built the same databases through placement and
other ones from the tree stage on. The scan reorder and the mirroring pass
ordered their work by memory addresses, which differ from run to run
(runs/repeat_1.rst). That run's timing closed after one ECO round (setup
+0.7 ps at SS, hold +0.6 ps), but its views differ from the committed ones,
which come from real_route_7. Sign-off's rebuilt check fails on the LEF,
whose obstructions follow the wires at the edges, and on both Liberty
files (the `clk` insertion delay is 542.9 ps committed against 532.2 ps
built, at SS). Its whole sign-off ended in `SIGNOFF FAIL` with 27 checks
passed, rebuilt failed and mutants open. The committed views and runs/signoff.csv
therefore hold for real_route_7's build only.

The head fixes both orders (commits `3b1db41` and `839734b`). Stages 3_2
to 4_2, each run twice side by side, gave byte-identical databases. The
global route's two databases have the same DEF and route guides but differ
as files, which was not traced, and the detailed route and the ECO stage
were not run twice. The head's flow has not yet run through routing and
sign-off, so it has no figures or views of its own.

| Run | What ran | Verdict |
|---|---|---|
| real_route_7 | `make signoff` in a clean clone with a build folder that began empty (commit `451395d`, restarted at the tree stage at `348de22`, sign-off step at `ee84bc0`, which adds only documents, the pending row's removal and the views rebuilt from this layout) | `SIGNOFF OPEN pnc_top (not signed off): 28 passed; open: mutants`, with the project's own final checks and the views check passed (runs/real_route_7.rst) |
| release_2 | `signoff run --release` at `58891d7` (release 1.0) on that build, every content stamp matching | `SIGNOFF FAIL pnc_top (not signed off): 29 passed; failed: mutants`, the record check finding all 20 figures of runs/signoff.csv again (runs/release_1.rst; release_1 at `d5155f7` gave the same) |
| real_route_8 | `make signoff` at `8037a14` (release 1.0's content) in a clean clone with an empty build folder, without a restart | `SIGNOFF FAIL pnc_top (not signed off): 27 passed; failed: rebuilt; open: mutants`: the LEF and both Liberty files differ from the committed views; slack, clocks, IR, DRC, LVS, routing and gate-level simulation passed; own final checks and views check passed (runs/real_route_8.rst) |

Closed, each at its cause and passing in real_route_7: setup and hold in
both modes at SS, TT and FF (+1.0 ps setup at SS, +5.1 ps hold at FF), the
clock tree's slew and port-register skew (29.7 ps at TT, 22.8 ps at SS),
the rtl and equivalence proofs, crossings, IR drop (worst rail 1.86%),
routing, DRC, LVS, electrical rules, power, coverage, gate-level
simulation, the committed views (rebuilt check, on real_route_7's build) and the project's own
checks (reset simulation, scan shift, floorplan, SLVT share, stage use,
fanout). The ECO stage's router no longer stops on DRT-1231 (runs/eco_1.rst).

Open: the mutants check catches 25 of 30 (bar 26) and 18 of 20 in control
(bar 14). Its equivalence proof stops at 20 s of processor time whatever
`patience` is (runs/mutants_5.rst, tried again in runs/mutants_6.rst), so
mutants 9 and 24, which `make mutant-proofs` proves to change no output of
their modules (runs/mutant_proofs_1.rst), count as missed. The other three
survivors change no port (runs/mutants_3.rst). The item stands in
signoff/pending as a tool row. A release cannot pass with it, and the
design and the draw are not changed to remove it.

Open as well: release 1.0 does not repeat from a clean checkout (above).
A release that does needs a whole `make signoff` of the head from an empty
build folder, its views copied in by `make views-update` and committed with
its runs/signoff.csv, and proof that the flow repeats through the detailed
route and the ECO stage.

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
Each figure names its run. `ee84bc0` is the commit at which the sign-off
step of real_route_7 ran (section Status).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, last input RE to first output RE | constant, at most 4,568 cycles at one lane | 4,400 in every symbol of every run | bench, real_route_7, `ee84bc0` |
| Symbol spacing, input back to back | at most 8,928 cycles | 7,024 | bench `back_to_back`, real_route_7, `ee84bc0` |
| Output against the reference model | bit for bit | every beat of 12 runs and 3 reset runs, ports judged in every cycle; gate level 24 of 24 items | bench and gatesim, real_route_7, `ee84bc0` |
| Synthesized cells (estimate about 50,000) | size check: 150,000 | 92,849 synthesized (86,636 without buffers and ties), 102,493 placed | real_route_7, `ee84bc0` |
| SLVT share | at most 28% of cells | 7.14% of 102,493 | final checks, real_route_7, `ee84bc0` |
| Lane and tap-solver register fanout | at most 24 sinks | 20 | final checks, real_route_7, `ee84bc0` |
| Lane stage use after routing | 60% to 100% of the period | 79.3% to 92.8% at SS, extracted | final checks, real_route_7, `ee84bc0` |
| Placed setup slack at SS, `func` | WNS at least -50 ps at placement | +0.1 ps (TNS 0) after repair, +8.9 ps at global placement | real_route_7, `ee84bc0` (as real_place_8, `aa6affe`) |
| Setup slack, `func` | at least 0 at every corner | +1.0 ps at SS; +121.8 ps at TT and +157.2 ps at FF, outputs included | real_route_7, `ee84bc0` |
| Hold slack, `func` | at least 0 at every corner | +6.0 ps at SS, +8.4 ps at TT, +5.1 ps at FF | real_route_7, `ee84bc0` |
| Setup and hold slack, `shift` | at least 0 | setup +1,747.8 ps at SS, outputs included; hold as in `func` | real_route_7, `ee84bc0` |
| Global route overflow | none before detailed route | 0 | real_route_7, `ee84bc0` |
| Routing | no violation | 0 after 7 detailed-route iterations and after 2 routed ECO rounds; sign-off: 0 violations, 0 shorts, 0 of 105,249 signal nets open | real_route_7, `ee84bc0` |
| DRC and LVS of the GDS | clean | DRC 0 violations on the 105 of 522 windows that the deck ran on, every database shape in the GDS; LVS 0 shorts, 0 of 105,251 nets open | real_route_7, `ee84bc0` |
| Static IR drop | at most 3% on each rail | worst rail 1.86% (13.0 mV), 40 bump feed points a rail; VSS was 4.19% in real_route_6 | real_route_7, `ee84bc0` |
| Power on the workload | not specified | 64.96 mW at TT (macros 46.57 mW, clock 5.88 mW) | real_route_7, `ee84bc0` |
| Clock-pin slew at TT | at most 60 ps | 29.7 ps | real_route_7, `ee84bc0` |
| Port registers against the mean clock arrival | within 50 ps | 22.8 ps at SS (75.7 ps in real_route_6) | real_route_7, `ee84bc0` |
| Clock skew and insertion, `clk` | not specified | 76.1 ps at SS (506.6 to 582.7 ps), 62.8 ps at FF (302.8 to 365.6 ps); sign-off's clock skew 67.8 ps | final checks and sign-off, real_route_7, `ee84bc0` |
| Outline | frozen at 1.6:1 and 54% for the netlist of the freeze | core 273.456 x 170.640 um (1.60:1), die 282.096 x 179.280 um, 50,574.2 um2; 60.50% of the core used after routing | real_route_7, `ee84bc0` |
| Line and branch coverage | 90% | 99.64% lines, 99.54% branches | real_route_7, `ee84bc0` |
| Mutants caught | 85% of 30, 70% of 20 in control | **83.3%** and 90% | real_route_7, `ee84bc0`; survivors in runs/mutants_3.rst |
| EVM after pass two (model, workload case) | not specified | -21.1 dB (pass one -16.8 dB, uncorrected +4.6 dB) | `python3 model/pnc_model.py --evm tests/cases/workload` |

The worst paths of real_route_7 at SS and FF in `func`, from sign-off's
slack check on its extracted parasitics, are given in the following table.
`shift` has the same hold paths.

| Check | Corner | Slack | Path |
|---|---|---|---|
| Setup | SS | +1.0 ps | `u_factor.stage2_dest[1]` to `u_factor.d_im[8]` |
| Setup | FF | +256.3 ps | port `s_grid_tvalid` to the enable of clock gate `_154345_` |
| Output setup | SS | +52.7 ps | port `rst_n` to port `s_grid_tready` |
| Output setup | FF | +157.2 ps | port `rst_n` to port `s_chan_tready` |
| Hold | SS | +6.0 ps | `u_grid_writer.read_pipe[2]` to the scan input of `u_refit.column1[1]` |
| Hold | FF | +5.1 ps | `bank_read_data[116]` to the scan input of `dec_read_data[115]` |
| Output hold | FF | +42.2 ps | `u_regs.response_data[24]` to port `prdata[24]` |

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
Those of release 1.0 came from run real_route_7. The check's own
bad-input run is in runs/views_1.rst.
