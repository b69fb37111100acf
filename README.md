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

![Routed layout of pnc_top, run real_route_6](runs/real_route_6.png)

The picture shows the routed layout of run real_route_6 (`make route-image`
on its `6_final.def`, wires on M2 to M7 by layer, the power mesh left out):
the eight macros in four facing pairs along the north edge, M6 across them,
and the logic in the south band and the corners.

## Status

The block is not signed off. The RTL, the reference model, the testbench and the
constraints are complete at full size with `LANES` = 1, chosen after the trial
syntheses because one lane comes nearer the 50,000-cell estimate; the planned
size is corrected to the measured count in the specification (section 12).

**RTL freeze.** The RTL is frozen at commit `4d71576` (specification,
section 13), and two changes have been made since, each for a failing
sign-off check and without a change of function: the lane's slicer reads
its thresholds from a table built at elaboration, and the factor unit
selects its reciprocal operand with `issue_round_scale`. From the freeze on
a change to rtl/ names in its commit message the report or failing test
that calls for it. The die outline is frozen at 282.096 um x 179.280 um,
50,574.2 um2 (specification, section 12.4), and the floorplan stage sets it.

**Last whole sign-off.** The last layout that the whole `signoff run` has
judged is run real_route_4 (runs/real_route_4.rst), which `make signoff`
built from a clean clone at `a706886`. Sign-off ended in SIGNOFF FAIL with
21 checks passed: routing, drc, lvs and electrical pass, and slack (setup
-9.0 ps at SS on 23 endpoints, hold -14.7 ps at FF on 9), clocks
(clock-pin slew 70.9 ps at TT on 14 pins), mutants and rtl were open. The
table below gives its figures. That layout is older than the RTL changes
above and than the flow changes below, so no whole sign-off has yet judged
the current repository.

**Current run.** `make signoff` of the current RTL from an empty build
folder (run real_route_6, runs/real_route_6.rst) has built the tree, the
global route (no overflow), the detailed route (no violation) and three ECO
rounds. Sign-off's slack check of the ECO result passes every setup and
hold item of both modes at SS, TT and FF (worst setup +0.6 ps, worst hold
+5.0 ps), so the slack row is off the pending list. The four-state reset
simulation passes on its final netlist, so that row is off too. The views
check and the whole sign-off of that layout have not run yet.

**Since real_route_4.** Each part of the flow was changed at the cause of a
miss and tried on its own, as the records give:

* Synthesis maps register arrays to flops before Yosys's memory passes and
  names every flop after its RTL bit. The rtl check proves all 21,007
  registers, 94 outputs and 1,112 macro inputs of the synthesis of the
  current RTL in 10 minutes (run rtl_check_2), where it had been killed for
  memory.
* Placement at the frozen outline: the current RTL, placed from an empty
  build folder, is at +8.9 ps after global placement and +0.1 ps after
  repair (runs/real_place_8.rst).
* Every scan chain ends on a valid, active or busy flag that reset defines,
  and the four-state reset simulation passes on the placed netlist
  (real_place_7). The lockup latch stays DLLx1 through placement repair,
  and the floorplan check passes on `3_3_repair.odb`.
* The clock tree keeps leaves of at most 16 registers within 40 um, puts no
  register on an upper net and halves trunk nets over 45 ps at SS. On the
  placement of real_route_4 no clock pin was over 60 ps at TT and skew fell
  from 140.9 to 79.1 ps at SS when the tree was built (run clock_tree_1a);
  on the placement of real_place_7 no clock pin was over 60 ps at TT on
  the global route's parasitics either, but skew was 139.8 ps at SS, from a
  late tail behind leaf cuts and one factor clock gate, and the repair added
  8,865 hold buffers (runs/clock_tree_1.rst, runs/real_route_5_tree.rst).
* The ECO stage runs in rounds on sign-off's own parasitics and timing, and
  the router's DRT-1231 was traced to wires cut on a gcell line inside a
  pin's M2 strap. One round on real_route_4's ECO result took sign-off to
  setup -2.9 ps at SS (2 endpoints) and hold -0.4 ps at FF (2 endpoints)
  (runs/eco_1.rst). The ECO session now reads its SDC after sign-off's
  SPEFs, so that its port budgets count from the register that sign-off
  uses, and it sees and mends the clock-gate enable miss (runs/eco_2.rst).
* A latency trim that moves late branches up past shared parents cut the
  skew at SS from 120.3 to 40.3 ps and the hold buffers from 7,677 to 6,147
  on the current placement, but costs a gate enable from `s_grid_tlast`
  17.6 ps. It is kept out of the flow until that has a rule
  (runs/clock_tree_2.rst).
* `make views` writes the hand-off views, and the views check passes at SS
  and FF on real_route_4 (runs/views_1.rst). The integration datasheet is
  doc/integration.rst.
* The bench judges the ports in every cycle and has the reset runs of the
  test plan (specification, section 14), and it holds `prdata` and
  `pslverr` between APB accesses. Mutants stay at 25 of 30 over all
  modules (bar 26) and are 18 of 20 in control (runs/mutants_3.rst,
  runs/mutants_4.rst). Survivors 9 and 24 are proved equivalent by the
  project's own check (`make mutant-proofs`, runs/mutant_proofs_1.rst),
  which the mutants check does not count.

Clocks and mutants stay open in signoff/pending until a whole `make
signoff` judges them.

The targets against measured results are given in the following table.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, last input RE to first output RE | constant, at most 4,568 cycles at one lane | 4,400 in every symbol of every run | bench, `4d71576` |
| Symbol spacing, input back to back | at most 8,928 cycles | 7,024 | bench `back_to_back`, `4d71576` |
| Output against the reference model | bit for bit | every beat of 12 runs and 3 reset runs, ports judged in every cycle; gate level 24 of 24 items | bench, mutants_3; gatesim, real_route_4 |
| Synthesized cells (estimate about 50,000) | size check: 150,000 | 92,857 at one lane for the current RTL; 93,848 and 103,519 placed in real_route_4 | real_place_8; real_route_4 |
| SLVT share | at most 28% of cells | 6.72% of 103,519 | real_route_4 |
| Lane and tap-solver register fanout after placement | at most 24 sinks | 20 | real_place_8 |
| Lane stage use after routing | 60% to 100% of the period | 75.5% to 93.4% at SS, extracted | real_route_4 |
| Placed setup slack at SS, `func` | WNS at least -50 ps at placement | +0.1 ps (TNS 0) after repair, +8.9 ps at global placement | real_place_8 |
| Setup slack, `func` | at least 0 at every corner | +0.6 ps at SS, +163.5 ps at TT, +257.2 ps at FF (sign-off's slack check of the ECO result; whole sign-off not yet run) | real_route_6, flow of `bb8100f` |
| Hold slack, `func` | at least 0 at every corner | +9.0 ps at SS, +7.6 ps at TT, +5.0 ps at FF (the same check) | real_route_6 |
| Setup and hold slack, `shift` | at least 0 | setup +4,920 ps at SS; hold +9.0, +7.6 and +5.0 ps at SS, TT and FF (the same check) | real_route_6 |
| Global route overflow | none before detailed route | 0 after 4 extra rounds | real_route_4 |
| Detailed route violations | none | 0 after 7 iterations (28,833 after the first), and 0 after the ECO; sign-off's routing check: 0 violations, 0 shorts, 0 of 106,275 nets open | real_route_4 |
| DRC and LVS of the GDS | clean | DRC 0 violations on the 105 of 522 windows that the deck ran on, every database shape in the GDS; LVS 0 shorts, 0 opens | signoff, real_route_4 |
| Static IR drop | at most 3% on each rail | VSS 2.86%, VDD 1.88%, 40 bump feed points a rail | signoff, real_route_4 |
| Power on the workload | not specified | 65.5 mW (macros 46.6 mW) | signoff, real_route_4 |
| Clock-pin slew at TT | at most 60 ps | 70.9 ps on 14 of 20,365 pins after routing and ECO; 40.8 ps with the new tree on global-route parasitics | signoff, real_route_4; real_route_5_tree |
| Outline | frozen at 1.6:1 and 54% for the netlist of the freeze | core 273.456 x 170.640 um (1.60:1), die 282.096 x 179.280 um, 50,574.2 um2; 53.75% for the current netlist | real_place_8 |
| Line and branch coverage | 90% | 99.6% lines, 99.5% branches | signoff coverage, real_route_4 |
| Mutants caught | 85% of 30, 70% of 20 in control | 83.3% and 90% | signoff mutants, mutants_4; survivors in runs/mutants_3.rst |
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
