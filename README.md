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

**Latest whole sign-off: run real_route_7, SIGNOFF OPEN.** `make signoff`
from an empty build folder (commit `451395d`, restarted at the tree stage at
`348de22`; its sign-off step ran at `ee84bc0`, which adds only documents,
the pending row's removal and the views rebuilt from this layout) ended in
`SIGNOFF OPEN pnc_top (not signed off): 28 passed; open: mutants`. Every
check passed, crossings, IR drop (worst rail 1.86%) and clocks (port
registers within 22.8 ps of the mean at SS, clock-pin slew 29.7 ps at TT)
among them, and so did the project's own final checks and the views check
(runs/real_route_7.rst). The one open item is the mutants row of
signoff/pending, a tool row: the check's equivalence proof stops at 20 s
whatever `patience` is, and `make mutant-proofs` stands in for it. The
block is therefore not signed off, and release 1.0 has not been named: its
`signoff run --release` has not been run. Rows of the table below marked
real_route_7 come from that run; the rest still give real_route_6.

**Previous whole sign-off: run real_route_6, SIGNOFF FAIL.** Run
real_route_6 `make signoff` built at
commit `d99b24e` in a build folder that began empty (runs/real_route_6.rst).
It ended in SIGNOFF FAIL with 25 checks passed. Setup and hold slack in
both modes at SS, TT and FF, routing, DRC, LVS, the rtl and equivalence
proofs, gate-level simulation, electrical rules, power and coverage passed,
and so did every check of the project's own (`make final-checks`) and the
views check. Four checks did not pass:

| Check | Result in real_route_6 | State of the repository |
|---|---|---|
| crossings | failed: 160 crossings unlisted, because the `[[crossing]]` entries named the RTL's registers and the netlist names them after their output nets | entries renamed (`a644a55`); `signoff run --only crossings` on the same layout passes 5 of 5 |
| ir | failed: VSS 4.19% (limit 3%) on the last row below the macros, whose rail the macro grid's halo left without via stacks (runs/ir_1.rst) | halo fixed in flow/pdn.tcl (`451395d`); with those via stacks the same layout reads VSS 1.48%, VDD 1.86% |
| clocks | open: clock-pin slew passes (30.5 ps at TT), but 26 of 969 port registers are up to 75.7 ps from the mean arrival at SS (limit 50 ps), the worst in the grid writer | the latency trim of runs/clock_tree_2.rst is in the flow (`d85cf3b`), and on real_route_7's routed database the clocks check passes every item (port registers within 25.4 ps at SS, clock-pin slew 29.7 ps at TT), so the pending row is removed; bounds on the trim failed (runs/clock_tree_3.rst) |
| mutants | open: 25 of 30 over all modules (bar 26), 18 of 20 in control | open in signoff/pending as a tool row: the check's equivalence proof stops at 20 s whatever `patience` is (runs/mutants_5.rst), and `make mutant-proofs` stands in for it on the two equivalent survivors (runs/mutant_proofs_1.rst) |

The crossings, ir and clocks fixes reached a layout in run real_route_7,
whose whole sign-off passes all three (above).

Closed since the sign-off of real_route_4 (runs/real_route_4.rst), each at
its cause: the rtl check ends and proves all 21,007 registers of the RTL, since the
slicer's thresholds are a table built at elaboration and synthesis keeps
the flops' names (rtl_check_1, rtl_check_2); setup and hold pass at every
corner in both modes after the ECO stage, which now runs in rounds on
sign-off's own parasitics (eco_1, eco_2); the clock tree keeps every clock
pin under 60 ps at TT (clock_tree_1); every scan chain ends on a register
that reset defines, so the four-state reset simulation passes; the lockup
latch stays DLLx1 and the floorplan check passes at every stage; and the
ECO stage's router no longer stops on DRT-1231 (eco_1; none in the two routed ECO rounds of real_route_6).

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
Unless a row says otherwise, a figure comes from the whole sign-off of run
real_route_6 at `d99b24e`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, last input RE to first output RE | constant, at most 4,568 cycles at one lane | 4,400 in every symbol of every run | bench, real_route_6, `d99b24e` |
| Symbol spacing, input back to back | at most 8,928 cycles | 7,024 | bench `back_to_back`, real_route_6, `d99b24e` |
| Output against the reference model | bit for bit | every beat of 12 runs and 3 reset runs, ports judged in every cycle; gate level 24 of 24 items | bench and gatesim, real_route_6, `d99b24e` |
| Synthesized cells (estimate about 50,000) | size check: 150,000 | 92,849 synthesized (86,636 without buffers and ties), 103,831 placed | real_route_6, `d99b24e` |
| SLVT share | at most 28% of cells | 7.04% of 103,831 | final checks, real_route_6, `d99b24e` |
| Lane and tap-solver register fanout | at most 24 sinks | 20 | final checks, real_route_6, `d99b24e` |
| Lane stage use after routing | 60% to 100% of the period | 79.5% to 93.2% at SS, extracted | final checks, real_route_6, `d99b24e` |
| Placed setup slack at SS, `func` | WNS at least -50 ps at placement | +0.1 ps (TNS 0) after repair, +8.9 ps at global placement | real_place_8, `aa6affe` |
| Setup slack, `func` | at least 0 at every corner | +1.0 ps at SS; +121.8 ps at TT and +157.2 ps at FF, outputs included | real_route_7, `ee84bc0` |
| Hold slack, `func` | at least 0 at every corner | +6.0 ps at SS, +8.4 ps at TT, +5.1 ps at FF | real_route_7, `ee84bc0` |
| Setup and hold slack, `shift` | at least 0 | setup +1,747.8 ps at SS, outputs included; hold as in `func` | real_route_7, `ee84bc0` |
| Global route overflow | none before detailed route | 0 | real_route_6, `d99b24e` |
| Routing | no violation | 0 after 7 detailed-route iterations and after 3 ECO rounds; sign-off: 0 violations, 0 shorts, 0 of 106,587 signal nets open | real_route_6, `d99b24e` |
| DRC and LVS of the GDS | clean | DRC 0 violations on the 105 of 522 windows that the deck ran on, every database shape in the GDS; LVS 0 shorts, 0 of 106,589 nets open | real_route_6, `d99b24e` |
| Static IR drop | at most 3% on each rail | worst rail 1.86% (13.0 mV), 40 bump feed points a rail; VSS was 4.19% in real_route_6 | real_route_7, `ee84bc0` |
| Power on the workload | not specified | 64.96 mW at TT (macros 46.57 mW, clock 5.88 mW) | real_route_7, `ee84bc0` |
| Clock-pin slew at TT | at most 60 ps | 29.7 ps | real_route_7, `ee84bc0` |
| Port registers against the mean clock arrival | within 50 ps | 22.8 ps at SS (75.7 ps in real_route_6) | real_route_7, `ee84bc0` |
| Clock skew and insertion, `clk` | not specified | 124.9 ps at SS (508.1 to 633.0 ps), 72.1 ps at FF | final checks, real_route_6, `d99b24e` |
| Outline | frozen at 1.6:1 and 54% for the netlist of the freeze | core 273.456 x 170.640 um (1.60:1), die 282.096 x 179.280 um, 50,574.2 um2; 60.71% of the core used after routing | real_route_6, `d99b24e` |
| Line and branch coverage | 90% | 99.64% lines, 99.54% branches | real_route_6, `d99b24e` |
| Mutants caught | 85% of 30, 70% of 20 in control | **83.3%** and 90% | real_route_6, `d99b24e`; survivors in runs/mutants_3.rst |
| EVM after pass two (model, workload case) | not specified | -21.1 dB (pass one -16.8 dB, uncorrected +4.6 dB) | `python3 model/pnc_model.py --evm tests/cases/workload` |

The worst paths of real_route_6 at SS and FF in `func`, from sign-off's
slack check on its extracted parasitics, are given in the following table.

| Check | Corner | Slack | Path |
|---|---|---|---|
| Setup | SS | +0.6 ps | `u_group_stage.feed_count[5]` to `feed_y[18]` |
| Setup | FF | +257.2 ps | port `s_grid_tlast` to the enable of clock gate `_154345_` |
| Output setup | SS | +26.6 ps | port `rst_n` to port `s_grid_tready` |
| Output setup | FF | +145.9 ps | port `rst_n` to port `s_chan_tready` |
| Hold | SS | +9.0 ps | port `s_chan_tdata[21]` to `u_table_writer.word_ring[309]` |
| Hold | FF | +5.0 ps | `bank_read_data[299]` to `u_group_stage.grid_buffer[1][299]` |
| Output hold | FF | +34.2 ps | `m_sym_tdata[26]` to its port |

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
sign-off's parasitics) and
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
views come from run real_route_6 (`make views` on its final database; the
views check of real_route_4 is in runs/views_1.rst).
