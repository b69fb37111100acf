=====================================================================
eco_2: the ECO session's port budgets, and the clock-gate enable miss
=====================================================================

1 Cause
=======

After round 2 of eco_1, sign-off found setup -2.9 ps at SS at the clock
gate ``_156293_`` from ``s_grid_tvalid`` (``timing/func/SS/setup.rpt`` of the
slack run of ``5_3_eco_2``), and the ECO session did not see it. The two
timings of that path were compared on the same database and the same SPEFs
(``5_3_eco_2.odb`` of eco_1, sign-off's ``SS.spef`` and ``FF.spef``):

==================================  ================================================  ==========  ==========
Timing                              Reference register of the input budget            Ref. (ps)   Slack (ps)
==================================  ================================================  ==========  ==========
sign-off, func SS                   ``u_group_stage.feed_pass_two$_DFFE_PP_``         511.8       -2.9
SDC read with the database          ``u_factor.g_multiplier[1].negate$_SDFF_PN0_``    492.6       +16.2
SDC read after the SPEFs            ``u_sram_table.rdata[40]$_DFFE_PP_``              512.0       -3.1
==================================  ================================================  ==========  ==========

The SDC counts every port budget from the register nearest the mean clock
arrival (``at_mean_arrival``, 'signoff help timing'). It picks that
register when the SDC is read. The stage loader reads the SDC with the
database, before any parasitics, so the ECO session chose a register that
is 19 ps earlier than the mean on the extracted wires, and every input
budget in the session was 19 ps easier than sign-off's. With the SPEFs read
first, the session sees worst setup -3.0 ps and worst hold -0.4 ps, against
sign-off's -2.9 and -0.35 ps.

2 Change
========

``flow/eco.tcl`` loads the stage with an empty SDC, reads sign-off's three
SPEFs and then reads the flow's SDC (commit ``bb8100f``).

3 Trial
=======

``flow/eco.tcl`` of that commit was run with 4 threads on ``5_3_eco_2.odb``
of eco_1 and the slack run of it (as round 3 of eco_1). The routing
session was not run. The session found:

================================  ==========================================
Repair                            Result
================================  ==========================================
Setup before repair               -3.0 ps, 2 endpoints (``_156293_/ENA`` and
                                  a divider path at -0.013 ps)
``repair_timing -setup``          2 cells resized (1 up, 1 Vt), +0.3 ps
Hold, 5 ps margin                 11 endpoints, 11 hold buffers
After repair                      setup +0.3 ps, hold +5.0 ps
Changed cells, rerouted nets      13, 26 (and 54 cut on a gcell line)
================================  ==========================================

``repair_timing`` took the gate enable as an endpoint once the session saw
it miss. In eco_1 it had been left out because it met in the session, not
because the command skips clock-gate checks.

4 Open
======

Every stage of the flow loads its SDC the same way (``load_stage`` in
``flow/setup.tcl``), so placement repair, the tree's repair and the global
route also count the port budgets from a register chosen before their
parasitics are estimated. Their port paths may be up to about 20 ps off
sign-off's. Only the ECO stage, which sign-off's timing drives, was
changed. Changing the loader would make every stage run again.
