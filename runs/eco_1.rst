=====================================================================
eco_1: ECO rounds on sign-off's parasitics, and DRT-1231 at its cause
=====================================================================

1 Run
=====

The ECO stage now runs in rounds (``flow/eco_round.sh``, at most
``ECO_ROUNDS`` of them from ``flow/backend.mk``). A round takes a routed
database, times it with ``signoff run signoff/pnc_top.toml --only slack -D
flow=DIR -D stage=STAGE -j 3`` in a folder of its own, repairs it on
sign-off's SPEF of each corner (``flow/eco.tcl``) and routes the changes in a
second session (``flow/eco_route.tcl``). The loop ends when sign-off's slack
items all pass on a round's input, when a round changes no cell, or after
the last round.

The runs were made in a build folder of their own that held copies of
``5_2_route.odb`` and ``5_3_eco.odb`` of ``real_route_4``. Round 1 is the ECO
stage of ``real_route_4`` itself (``5_3_eco.odb``, made by the stage before
this change from ``5_2_route.odb``). Round 2 ran ``eco.tcl`` and
``eco_route.tcl`` of commit ``b23296c`` with 8 threads on that database, as
``eco_round.sh 5_3_eco_1 5_3_eco_2`` does after its sign-off step; the
sign-off run that it read was made before with the same command line (the
slack check of ``5_3_eco_1``, section 3). Round 3 ran through
``eco_round.sh`` up to its route, which was stopped for want of time.
Round 1 from ``5_2_route.odb`` under the new stage, as a clean ``make``
would run it, was not run.

2 DRT-1231
==========

2.1 What the router did
-----------------------

In ``real_route_4`` the router's first iteration of the ECO stage stopped
on two cells that the ECO had not changed::

   [ERROR DRT-1231] Pin u_lane0.u_reverse_imag.g_level\[0\].g_group\[4\].g_bit\[21\].g_adder.u_adder/CON does not have access point
   [ERROR DRT-1231] Pin u_out_reorder.store\[0\]\[2297\]$_DFFE_PP_/SE does not have access point

The same two lines came from ``detailed_route -no_pin_access
-droute_end_iter 1`` on ``5_2_route.odb`` of ``real_route_4`` as it is,
with no cell added, moved or refilled, so the ECO's repairs, fill, decap
and legalization are not the cause. ``detailed_route`` on the database just
before the first start of the old stage (same repairs, 1,585 changed sites)
stopped on the same two pins. Around both cells the fill and decap cells
were the same in master, place and orientation before and after the ECO,
and both pins had a preferred access point after ``pin_access`` on that
database: CON at (207, 189) on M1, SE at (1215, 81) on M1, as in
``5_2_route.odb``.

2.2 Cause
---------

Both pins have a strap on M2 in the cell (FAx1 CON from 0.128 to 0.543 um,
SDFHx1 SE from 0.211 to 1.229 um), and both nets kept their wires from the
detailed route, which reach the strap on M2 without a via. The router cuts
its wires at gcell lines (570 nm pitch), and both wires are cut inside the
strap::

   CON  PATH M2 POINT_EXT [39897, 97659] POINT [39900, 97659]
        PATH M2 POINT_EXT [39900, 97659] POINT [40545, 97659]    strap x 39494 to 39909
   SE   PATH M2 POINT [107577, 39915] POINT_EXT [107730, 39915]
        PATH M2 POINT [107730, 39915] POINT_EXT [107757, 39915]  strap x 107725 to 108743

x = 39,900 and 107,730 nm are multiples of seven gcells (3,990 nm), the
width of the first iteration's worker boxes. The worker beyond the line
takes the pin because the kept wire meets it there, and none of the pin's
access points lies in its box, so the router stops. This reading of the
router is inferred from the layout and the runs; its source was not read.
The old stage's restarts routed once these two nets had lost their wires
along with thousands of others.

In ``5_2_route.odb`` 104 nets have a wire cut on a gcell line inside one of
their own pin shapes on the same layer, at 111 pins: D, SI and SE of scan
flops (80), macro pins (24) and FAx1 pins (7). Thirteen of those lie on a
line of the first iteration's worker boxes, the two named pins, three more
SE pins and eight macro pins.

2.3 Fix
-------

Before the detailed route, ``eco.tcl`` takes the wires off those nets as
well as off the nets of changed cells, and the router routes them again on
their guides. The neighbourhood restarts are gone, and a round reroutes
the nets of the cells that it changed and the cut nets only. The check
reads every kept wire and takes 34 s.

With the 104 nets unwired, the router on the database of the old stage's
first start passed 40% of its first iteration without the error before it
was stopped to free the machine. Round 2 (section 4) routed in one start.

3 Parasitics
============

The stage reads ``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef`` of the
sign-off run into the scenes slow, typical and fast. The typical scene is
defined in ``eco.tcl`` after the slow and fast ones of ``setup.tcl`` and
holds the TT libraries. On ``5_3_eco.odb`` of ``real_route_4`` the session
gives sign-off's own worst slacks to the hundredth of a picosecond: setup
-9.00 ps at SS, hold +1.45 ps at SS, -7.49 ps at TT and -14.68 ps at FF.

Sign-off's slack check makes ``layout/``, ``parasitics/`` (one extraction,
copied to the three corners) and ``timing/MODE/CORNER/``. It needs no GDS.
At ``-j 3`` it took 19.6 min: the export and extraction 2 min, the six
timing sessions the rest.

A net that a repair creates or changes has no parasitics in the session
(EST-0027) until the next round's sign-off extracts it. A placement
estimate read under the SPEF would give those nets one, but
``insert_buffer`` then stops (EST-0104), so the stage does without.

4 Round 2
=========

The input was ``5_3_eco_1``, on which sign-off had found setup -9.0 ps at
SS (23 endpoints) and hold -7.49 ps at TT (2) and -14.68 ps at FF (9). The
repair session took 12 min, most of it reading the three SPEFs, and made
the following changes in this order:

===================================  =======================================
Repair                               Result
===================================  =======================================
Clock sinks over 55 ps of slew       5 nets, 24 sinks, one BUFx16f each
Slew and capacitance                 nothing to mend
Setup, ``repair_timing``             22 endpoints found (the clock-gate
                                     enable check is not one of them), 3 Vt
                                     swaps and 1 buffer, -9.0 ps left on 18
Useful skew                          18 flops on 8 leaf nets, one BUFx16f
                                     each net
Weak buffers on missing paths        not run: the session's worst setup
                                     slack was no longer negative
                                     (section 5)
Hold, 5 ps margin at every corner    53 endpoints, 53 hold buffers
===================================  =======================================

69 cells were added or resized and legalized with every other cell locked
(largest move 16.9 um). 139 nets lost their wires with them, and 104 more
for the cut on a gcell line (section 2.3). On sign-off's parasitics, with
no wire yet on the new nets, the session then read setup +0.1 ps (on a
path in the divider of the factor unit that the repairs did not touch) and
hold +5.0 ps, with a design area of 28,348 um2 (28,340 before).

The route session (``eco_route.tcl``, 8 threads) routed in one start, with
no DRT-1231. Pin access took 10.8 min and track assignment 1 min, and the
detailed router ran four iterations in 49.8 min (peak 21.2 GB):

=========  ==========  ========
Iteration  Violations  Time
=========  ==========  ========
0          1,027       29.2 min
1          66          19.7 min
2          30          0.5 min
3          0           0.3 min
=========  ==========  ========

No net is left open and antenna check finds no violation.

5 Sign-off before and after
===========================

Sign-off's slack check was run on the result of round 2 by
``eco_round.sh 5_3_eco_2 5_3_eco_3``, as round 3's first step (16 min at
``-j 3``). The setup and hold slack by mode and corner are given in the
following tables, before (``5_3_eco_1``, the ECO result of
``real_route_4``) and after round 2 (``5_3_eco_2``). WNS and TNS are in ps;
TNS and the count take the failing endpoints of both the register and the
output checks.

Setup:

=====  ======  ========  =======  =========  ========  =======  =========
Mode   Corner  WNS       TNS      Endpoints  WNS       TNS      Endpoints
               before    before   before     after     after    after
=====  ======  ========  =======  =========  ========  =======  =========
func   SS      -9.0      -85.3    23         -2.9      -2.9     2
func   TT      +124.1    0        0          +124.1    0        0
func   FF      +159.0    0        0          +159.0    0        0
shift  SS      +1,757.0  0        0          +1,757.0  0        0
shift  TT      +1,820.6  0        0          +1,820.6  0        0
shift  FF      +1,856.3  0        0          +1,856.3  0        0
=====  ======  ========  =======  =========  ========  =======  =========

Hold:

=====  ======  ========  =======  =========  ========  =======  =========
Mode   Corner  WNS       TNS      Endpoints  WNS       TNS      Endpoints
               before    before   before     after     after    after
=====  ======  ========  =======  =========  ========  =======  =========
func   SS      +1.5      0        0          +5.1      0        0
func   TT      -7.5      -10.2    2          +5.8      0        0
func   FF      -14.7     -46.9    9          -0.4      -0.7     2
shift  SS      +1.5      0        0          +5.1      0        0
shift  TT      -7.5      -10.2    2          +5.8      0        0
shift  FF      -14.7     -46.9    9          -0.4      -0.7     2
=====  ======  ========  =======  =========  ========  =======  =========

Every other slack item (recovery, removal, output checks, pulse width,
minimum period) passes before and after. The refit paths and the scan link
from ``u_sram_grid_b0.rdata[68]`` meet their checks. Two misses are left::

   fail setup/func/SS: -0.002919 ns (at least 0), s_grid_tvalid to _156293_/ENA; 2 of 42200 endpoints miss, by 0.002932 ns in all
   fail hold/func/FF: -0.000352 ns (at least 0), u_lane0.l7_weight_carry_real[27]$_DFF_P_/QN to u_out_reorder.store[0][2724]$_DFFE_PP_/SI; 2 of 42044 endpoints miss, by 0.000669 ns in all

The first is the clock gate's enable check from ``s_grid_tvalid`` (-4.7 ps
before); the second setup endpoint is a divider path at -0.013 ps.
``repair_timing`` does not count a clock-gate check as an endpoint, and
the weak-buffer step did not run, because it waited for a negative worst
slack in the session, which left the check out as well. The path still
holds two BUFx2 of 80.9 and 64.5 ps (``place10923``, ``place10206``). With
that wait removed (commit ``0120f26``) the step still found nothing to size
in round 3 (section 6). The second
is a scan link whose capture flop hangs on one of round 2's new sink
buffers (``eco_clkbuf_21882``). Hold repair had judged it with no wire on
the buffer's net and kept 5 ps, and with the routed net it came out
0.35 ps short.

6 Round 3
=========

``eco_round.sh 5_3_eco_2 5_3_eco_3`` went on from its sign-off step into the
repair session, which stopped in ``repair_timing -setup``::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_factor.u_divider.divisor_1\[2\]$_DFFE_PP_/QN' and net '_000771_' at grid (161025, 166725): found route to 1 pins, expected 3

The session read a worst setup slack of -0.0 ps on that divider path (the
second of sign-off's two setup endpoints, at -0.013 ps) and hold -0.4 ps.
Setup repair now runs without buffering (commit ``e8eceb4``), and a second
repair session on the same sign-off run found:

================================  ==========================================
Repair                            Result
================================  ==========================================
Clock sinks over 55 ps of slew    none
Setup, ``repair_timing``          1 endpoint, 1 cell sized up
Useful skew                       none
Weak buffers on missing paths     none
Hold, 5 ps margin                 11 endpoints, 11 hold buffers
================================  ==========================================

12 cells changed (largest move 0.4 um), 24 nets lost their wires with them
and 54 more for a cut on a gcell line, and the session read setup +0.3 ps
and hold +5.0 ps (design area 28,349 um2). The clock-gate enable check was
not among the misses that the session saw, and no buffer on its path had
a negative slack there. The session times the flow's SDC
(``flow/flow.sdc``, which leaves ``scan_en`` and ``test_mode`` free) and
sign-off the mode SDCs; why the check drops out of the session was not
found. Its route, about 64 minutes, was stopped at its start for want
of time, so round 3 was neither routed nor judged. Its repaired database
is kept as ``5_3_eco_3_unrouted.odb`` in the build folder.

7 Open
======

* Sign-off's slack is not yet met: setup -2.9 ps at SS on the clock-gate
  enable from ``s_grid_tvalid`` and hold -0.4 ps at FF on two scan links,
  after round 2. The ECO session does not see the clock-gate check as
  failing. Driving that repair from sign-off's own failing endpoints
  (``report.json`` and ``setup.rpt`` of the round's sign-off run), or
  timing the session with ``constraints/func.sdc``, is the next step.
* Round 3 was repaired but not routed or judged (section 6). Round 1 from
  ``5_2_route.odb`` under the new stage, which is what a clean ``make``
  runs, was not run, nor were the finish stage, the GDS and a whole
  sign-off on the result of round 2. The clocks check
  (clock-pin slew and port-register skew after the new sink and skew
  buffers), routing, drc and lvs were not run on it.
* A round costs about 100 minutes even when small: 20 for sign-off's
  slack check, 12 for the repairs and 64 for the route session, whose pin
  access (11 min) and first two iterations (49 min) cover the whole die.
* New nets have no wires in the session, so hold repair's 5 ps margin
  can fall short where a new clock buffer's net is long: the scan link to
  ``u_out_reorder.store[0][2724]`` came out 0.35 ps short after round 2.
* After ``repair_timing``, reading a property of a path end from
  ``find_timing_paths`` stopped the session on an assertion, so the skew
  and sizing steps read pin slacks instead.
* The cause of DRT-1231 in section 2.2 is read from the layout and the
  router's behaviour, not from its source.
