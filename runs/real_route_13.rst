=====================================================================
real_route_13: the mended RTL's layout with the tree-driver ECO
=====================================================================

1 Run
=====

``real_route_12``'s build folder was copied into a new clean clone of
``f563bff``, and ``make final views FLOW_CORES=13 ECO_SIGNOFF_CORES=13`` ran
in it. Every stage through the detailed route kept its content stamp, so
the run began at the first ECO round, whose scripts had changed: the round
judges sign-off's electrical check beside its slack check, and gives a
clock-tree gate or buffer whose loads see more than 300 ps at SS the
strongest cell of its kind (flow/eco.tcl, flow/eco_round.sh).

The first try stopped after the round's repair. The new step had named a
variable ``output``, which is also the round's stage name, so the repaired
database was saved as ``Y_unrouted.odb`` and the reroute found none.
``c70e691`` renamed the step's variables, and the run started again from
the same round.

2 ECO
=====

Sign-off's two checks of the detailed route gave::

   FAIL  electrical   9 of 13 items passed, 510 s
           fail slew/func/SS: 22 pins over; worst clkbuf_split_464/A 0.4316 ns (at most 0.32), clkbuf_4_2__f__087206_/A 0.4315 ns (at most 0.32)
           fail slew/func/FF: 19 pins over; worst _120318_/A 0.333 ns (at most 0.32), _120316_/A 0.333 ns (at most 0.32)
   FAIL  slack        42 of 48 items passed, 511 s

The round made the fine clock gate ``_161774_`` an ICGx5, inserted 5
buffers on 3 nets for slew and 60 hold buffers (66 cells added or
resized), and routed the changes from 1,014 violations to 0 in seven
iterations::

   Worst setup slack 12.9 ps, worst hold slack -7.4 ps, clock nets with sinks over 55 ps: 0, repairs: clock design setup skew hold
     _161774_ ICGx3_ASAP7_75t_R to ICGx5_ASAP7_75t_R, loads at 431.6 ps
   Tree drivers sized up for slew: 1

The second round's checks passed and ended the loop::

   PASS  electrical   13 of 13 items passed, 485 s
   PASS  slack        48 of 48 items passed, 487 s
   figures: period_ns=1 setup_slack_ns=0.01277 hold_slack_ns=0.003502

3 Views and sign-off
====================

Finish, GDS and ``make views`` followed. ``make views-update`` on the new
views gave the four committed files of ``5eb7efb`` byte for byte, so
nothing was committed. ``make signoff FLOW_CORES=13 SIGNOFF_CORES=13
SIGNOFF_ARGS=--record`` then ran at ``c70e691``. A second ``make signoff``
was started in the same clone at the same time by mistake. Its sign-off
stopped at once (``SIGNOFF ERROR: another run is using ...``), but the two
runs' final checks overlapped in build/checks, and one of them failed its
scan shift simulation on a half-written simulation file. The other's
final checks all passed, and ``scripts/final_checks.sh`` was then run
again on its own (section 4). The sign-off ended as follows::

   PASS  electrical   13 of 13 items passed, 451 s
   PASS  slack        48 of 48 items passed, 456 s
   FAIL  clocks       14 of 16 items passed, 926 s
           fail port_skew/func/SS/clk: 0.06714 ns (at most 0.05), u_grid_writer.beat_data[32]$_DFF_P_/CLK at 0.4564, mean 0.5235; 25 of 971 port registers over
           fail port_skew/func/TT/clk: 0.058757 ns (at most 0.05), u_grid_writer.beat_data[32]$_DFF_P_/CLK at 0.3353, mean 0.3941; 5 of 971 port registers over
   PASS  mutants      2 of 2 items passed, 1067 s
   SIGNOFF FAIL pnc_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

The registers over the limit are the grid writer's stream input registers
below ``_161774_``. As an ICGx5 the gate clocks them earlier: the earliest
register arrival at SS fell from 530.8 ps to 487.1 ps (the final checks'
clock report of ``real_route_12`` and of this run), and on
``real_route_12``'s final database the mean arrival at its loads' outputs
moved 68.9 ps earlier. The ECO now puts BUFx16f ahead of a gate or buffer
that it sizes up, until its loads are again within 10 ps of their old
arrival (``fdb77c1``). On ``real_route_12``'s final database with its
sign-off SPEF, four buffers took the subtree from 68.9 ps early to 13.5 ps
early before the last of them, with the loads' slew at 298.1 ps.

=================================  ==================  ==================
Figure                             ``real_route_12``   ``real_route_13``
=================================  ==================  ==================
Slew at SS, worst tree pin         431.5 ps (fail)     within 320 ps
Port-register skew, SS and TT      36.1 and 24.4 ps    67.1 and 58.8 ps
                                                       (fail)
Setup at SS, hold at FF            +12.8, +3.5 ps      +12.8, +3.5 ps
Clock skew at SS (clock report)    94.2 ps             137.9 ps
Power at TT                        66.48 mW            66.48 mW
Verdict                            failed: electrical  failed: clocks
=================================  ==================  ==================

runs/signoff.csv is the ``--record`` output of this sign-off.

4 Final checks on their own
===========================

``FLOW_BUILD=build/flow FLOW_CORES=8 scripts/final_checks.sh`` was run
again on this run's final database after the sign-off, with nothing else
writing to build/checks. Every check passed (fanout, floorplan,
utilization, SLVT share, stage use, clock report, reset paths, reset
simulation and scan shift), and the scan shift simulation held every
macro's ``ce_in`` and ``we_in`` at 0::

   scan_shift_sim: PASS, 16 chains shift 1351 bits and 8 macros hold ce_in and we_in at 0
   final_checks: every check passed
