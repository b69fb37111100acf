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

![Routed layout of pnc_top, run real_route_4](runs/real_route_4.png)

The picture shows the layout that `make signoff` built (run real_route_4,
wires on M2 to M7 by layer, the power mesh left out): the eight macros in
four facing pairs along the north edge, M6 across them, and the logic in
the south band and the corners.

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

The frozen RTL has been built to GDS by `make signoff` in a clean clone of
the repository, with the flow's defaults, and the whole `signoff run` has
judged it (run real_route_4, runs/real_route_4.rst). The build folder held
the databases of run real_route_3 through the repaired clock tree, whose
content stamps matched the clone's inputs, so make started at the global
route. The global route repaired slew and hold on its own parasitics, the
detailed router ran to no violation in seven iterations (28,833 after the
first), and the ECO stage gave the slow sinks of 31 clock nets buffers of their
own, mended 4 slew nets, resized 27 cells for setup, added 379 hold
buffers and routed the changes to no violation. Sign-off ended in SIGNOFF
FAIL with 21 checks passed. Routing (0
violations, 0 shorts), drc (0 violations on the windows that the deck ran
on), lvs (0 shorts, 0 opens) and electrical now pass, and failed only on
their stale pending rows, which are removed. Slack (setup -9.0 ps at SS on
23 endpoints, hold -14.7 ps at FF on 9), clocks (clock-pin slew 70.9 ps at
TT on 14 pins) and mutants stay open in signoff/pending.

In scan shift the functional crossings from `pclk` to `clk` end on D pins
of scan flops that sample their scan input, so shift no longer checks their
hold (specification, section 8.1); on real_route_3 they had failed it by
293.5 ps at SS. The four-state reset simulation fails because `scan_out`
is unknown after reset. The rtl check proves every register of the
synthesis of the current RTL (run rtl_check_2). The layout of real_route_4
is older than the two changes to the RTL after the freeze (specification,
section 13), and the rtl check was not run on it. In the ECO stage of real_route_4 the router stopped
twice on a pin without an access point (DRT-1231) on two cells that had not
changed. It stops so on the unchanged routed database too: both nets keep a
wire that is cut on a gcell line inside the pin's M2 strap. The ECO stage
now routes such nets again with the ones that it changed, and it runs in
rounds on sign-off's own parasitics at SS, TT and FF. One such round on
the ECO result of real_route_4 took sign-off from setup -9.0 ps (23
endpoints) and hold -14.7 ps (9) to setup -2.9 ps at SS (2 endpoints, a clock
gate's enable from `s_grid_tvalid`) and hold -0.4 ps at FF (2 endpoints,
on scan links) (runs/eco_1.rst).

The targets against measured results are given in the following table.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, last input RE to first output RE | constant, at most 4,568 cycles at one lane | 4,400 in every symbol of every run | bench, `4d71576` |
| Symbol spacing, input back to back | at most 8,928 cycles | 7,024 | bench `back_to_back`, `4d71576` |
| Output against the reference model | bit for bit | every beat of 12 runs; gate level 24 of 24 items | bench and gatesim, real_route_4 |
| Synthesized cells (estimate about 50,000) | size check: 150,000 | 93,848 at one lane; 103,519 placed | real_route_4, `4d71576` |
| SLVT share | at most 28% of cells | 6.72% of 103,519 | real_route_4 |
| Lane and tap-solver register fanout after placement | at most 24 sinks | 19 | real_place_5, real_route_4 |
| Lane stage use after routing | 60% to 100% of the period | 75.5% to 93.4% at SS, extracted | real_route_4 |
| Placed setup slack at SS, `func` | WNS at least -50 ps at placement | -0.06 ps (TNS -0.06 ps) after repair | real_place_5, `a21f70e` |
| Setup slack, `func` | at least 0 at every corner | -9.0 ps at SS (23 endpoints, TNS -85.3 ps); +124.1 ps at TT, +159.0 ps at FF | signoff, real_route_4 |
| Hold slack, `func` | at least 0 at every corner | +1.5 ps at SS, -7.5 ps at TT (2 endpoints), -14.7 ps at FF (9 endpoints, TNS -46.9 ps) | signoff, real_route_4 |
| Setup and hold slack, `shift` | at least 0 | setup +1,757 ps at SS; hold +1.5 ps at SS, -14.7 ps at FF (the same scan link as in `func`) | signoff, real_route_4 |
| Global route overflow | none before detailed route | 0 after 4 extra rounds | real_route_4 |
| Detailed route violations | none | 0 after 7 iterations (28,833 after the first), and 0 after the ECO; sign-off's routing check: 0 violations, 0 shorts, 0 of 106,275 nets open | real_route_4 |
| DRC and LVS of the GDS | clean | DRC 0 violations on the 105 of 522 windows that the deck ran on, every database shape in the GDS; LVS 0 shorts, 0 opens | signoff, real_route_4 |
| Static IR drop | at most 3% on each rail | VSS 2.86%, VDD 1.88%, 40 bump feed points a rail | signoff, real_route_4 |
| Power on the workload | not specified | 65.5 mW (macros 46.6 mW) | signoff, real_route_4 |
| Clock-pin slew at TT | at most 60 ps | 70.9 ps on 14 of 20,365 pins | signoff, real_route_4 |
| Outline | 1.6:1 at 54% starting utilization | core 273.456 x 170.640 um (1.60:1), 54.00%; die 282.096 x 179.280 um, 50,574.2 um2 | real_route_4, `4d71576` |
| Line and branch coverage | 90% | 99.6% lines, 99.5% branches | signoff coverage, real_route_4 |
| Mutants caught | 85% of 30, 70% of 20 in control | 83.3% and 85% | signoff mutants, real_route_4; survivors in runs/mutants_2.rst |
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
`make clock-corners` (insertion delay and skew of the final layout at SS, TT
and FF, one openroad session a corner, on sign-off's parasitics) and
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
views come from run real_route_4 (runs/views_1.rst).
