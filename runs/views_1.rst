==================================================================
views_1: hand-off views of real_route_4's final database
==================================================================

1 Run
=====

The final database of ``real_route_4`` (6_final.odb, .def, .v, .spef and
.gds, with the databases of every earlier stage, the content stamps and
power_sources.toml) was copied from that run's build folder into this
worktree's build/flow. The stamps matched the worktree's inputs, so make
took 6_final.gds as built and rebuilt no stage. ``make views FLOW_CORES=2``
then wrote every view into an empty build/views in 15 minutes, one
openroad session at a time: the func SDC took 4.3 min (3.3 GB), the shift
SDC 3.9 min (2.6 GB), the LEF 0.9 min, and each Liberty model 3 min (about
2 GB). The views check ran as ``make check-views FLOW_CORES=4`` in 4.2 min.

The RTL and the synthesis naming will change before the final run, so the
committed LEF, pin list and Liberty files are those of ``real_route_4`` and
are regenerated from the final run by ``make views-update``.

2 Views
=======

Each view, its source and its size on ``real_route_4`` are given in the
following table. Files marked as committed are kept under views/; the
others stay in build/views.

=====================  ===================================================  ==========  =========
File                   Made from                                            Size        Committed
=====================  ===================================================  ==========  =========
pnc_top.gds            6_final.gds of flow/gds.sh, copied                   152 MB      no
pnc_top.v              6_final.v of the finish stage, copied                14 MB       no
pnc_top_{SS,TT,FF}     6_final.spef of the finish stage (OpenRCX), one      182 MB      no
.spef                  file under three names
pnc_top_func.sdc       constraints/func.sdc read on 6_final.odb with both   148 kB      no
                       corners' SPEF, written by write_sdc
pnc_top_shift.sdc      constraints/shift.sdc, likewise                      1,436 kB    no
pnc_top.lef            6_final.odb and power_sources.toml                   68 kB       yes
pnc_top_pins.txt       6_final.odb                                          16 kB       yes
pnc_top_ss.lib         6_final.odb, SS SPEF, flow/views.sdc, SS cells only  236 kB      yes
pnc_top_ff.lib         6_final.odb, FF SPEF, flow/views.sdc, FF cells only  236 kB      yes
=====================  ===================================================  ==========  =========

The shift SDC is large because its hold exception names the D pin of each
of clk's 20,154 registers. The written func SDC was read again in sta on
the view netlist and the SS SPEF. It gave a worst setup slack of -9.00 ps
on ``u_refit.rhs_re[2][34]`` and a worst hold slack of +1.45 ps, as sign-off
gave them for ``real_route_4`` at SS (-9.0 ps on the same endpoint,
+1.5 ps).

2.1 Parasitics
--------------

The views carry the flow's own extraction, under the names of the three
corners. The kit has one RC rule set (rcx_patterns.rules, one model), so
the corners have no parasitics of their own. Sign-off's SS, TT and FF
files of ``real_route_4`` are equal to one another, and ``cmp`` finds them
equal to the flow's 6_final.spef except for 5 bytes of the ``*DATE`` line.
The flow's file exists before sign-off runs, so make views needs no
sign-off output.

2.2 Abstract
------------

The LEF gives the outline (282.096 um x 179.280 um, class BLOCK), the 338
signal pins on M5 at the north and south edges as the database placed
them, and VDD and VSS as pins. Each rail has one port with its 16 M8
straps and its M9 straps (26 for VDD, 25 for VSS), and 40 ports of class
BUMP, one for each bump landing: the piece of the rail's M9 strap under a
16 um pad at a feed point of power_sources.toml. M1 to M7 are blocked by one
rectangle each over the core and over the block's wiring outside it. On M5
that rectangle stops 0.528 um from the north and south edges (the pin depth
of 0.48 um and one M5 pitch), so that the pins are open from outside the
die, and the 64 shapes of the block's own wiring in those strips that touch
no pin are blocked one by one. M8 and M9 carry nothing but the supply pins.
Read back by OpenROAD, the LEF gave one block of that size, 338 signal pins on M5, VDD with 16 M8 and 66 M9 shapes
(straps and landings) in 41 ports, VSS with 16 and 65, and obstructions on
M1 to M7.

The pin list gives each port with its edge, the offset of its centre from
the west end of that edge and its layer, in edge order. It is the result
of the order that flow/pin_order.cfg gives, and the floorplan check of
``make signoff`` (scripts/check_floorplan.tcl) holds the same database's
ports to that file's edges and order (passed on ``real_route_4``).

3 Timing models
===============

Each model is written by ``write_timing_model`` in an openroad session
that loads one corner's cells, the final database, that corner's SPEF and
flow/views.sdc. That SDC has the clocks, mode, derates and loads of
constraints/func.sdc, and no driving cell, port budget or uncertainty.
Read as is, constraints/func.sdc puts a BUFx4 driver on clk, and a scratch
model written from it gave ``m_sym_tdata[0]`` a clock-to-output of
694.2 ps at SS and 1.44 fF, against 676.6 ps from flow/views.sdc (nominal,
see below).

``write_timing_model`` leaves out ``set_timing_derate``. Its own SS model
of ``real_route_4`` equalled sta's figures with the derates removed
(``s_grid_tdata[0]``: setup -135.19 ps, hold 299.75 ps in both), and
against the derated layout every setup and hold arc was off, by up to
-41.95 ps (setup, ``s_grid_tdata[31]``) and -39.60 ps (hold,
``s_chan_tdata[25]``). A top level derates the model's delay arcs as it
derates every cell, but no constraint arc. The views step therefore keeps
the tool's delay arcs (clock-to-output, the three combinational arcs from
``rst_n`` and the clock-tree arcs) and replaces the value of every setup
and hold arc by the block's derated figure at that corner: with the input
budget at 0 and no uncertainty, setup is the period less the port's setup
slack and hold is its negated hold slack. 772 values of 194 inputs were
replaced at each corner. The header of each Liberty file states this.

4 Views check
=============

``scripts/check_views.py`` times the 152 stream inputs and 60 stream and
symbol outputs twice at each corner in sta, under flow/views.sdc with the
budgets at 0 and 2 fF on the outputs: once through the final netlist and
its SPEF, and once through a one-instance netlist of the Liberty model.
The sta derates apply to the model's delay arcs as they would at a top
level. Setup, hold and clock-to-output must agree within 5 ps or 5%.

The result on the views of this run is given in the following table
(differences are model less layout, the worst of rise and fall).

======  ===============  =====  ================  ===============================
Corner  Figure           Arcs   Worst difference  At
======  ===============  =====  ================  ===============================
SS      setup            304    0.00 ps
SS      hold             304    0.00 ps
SS      clock-to-output  120    -2.08 ps          ``m_sym_tlast`` rise (800.89 ps)
FF      setup            304    0.00 ps
FF      hold             304    0.00 ps
FF      clock-to-output  120    -1.86 ps          ``m_sym_tlast`` fall (486.94 ps)
======  ===============  =====  ================  ===============================

The check passed::

   check_views: every arc within 5 ps or 5% at SS and FF

Setup and hold agree to the last digit, because the model carries the
figures of the same timer on the same parasitics. The check still holds
them against a session that reads the netlist rather than the database,
so a model from another corner, other parasitics or a driver on the
clock shows. It was seen to fail twice at SS:

* on a copy of the SS model under build/checks/views_bad with the setup
  (rise) of ``s_grid_tdata[0]`` shifted from -98.28 ps to -78.28 ps, by
  ``scripts/check_views.py --corners SS --liberty
  build/checks/views_bad/pnc_top_ss_shifted.lib --work
  build/checks/views_bad``::

     setup                        304         +20.00 ps       1
       miss s_grid_tdata[0] rise: layout -98.279, model -78.279
     check_views: FAIL, SS setup: 1 of 304 arcs off by more than 5 ps and 5%

* on write_timing_model's own SS model, before its setup and hold were
  replaced: all 304 setup and 304 hold arcs failed (section 3).

Both runs ended with exit status 1.

5 Rebuilt views
===============

The committed LEF, pin list and Liberty files are those of the last build
of this run. ``signoff run signoff/pnc_top.toml --only rebuilt -D flow=build/flow
-D views=build/views`` passed 5 of 5 items (the four views and
power_sources.toml). The views were built three times from the same
database while their scripts changed. The pin list came out the same byte
for byte in all three builds and the SDC files in both builds that wrote
them. The Liberty files differed only in the header line that changed
between the first two builds, and the last two gave the same Liberty files
byte for byte.

6 Not checked and open
======================

* The model has one clock-to-output arc per output, from the latest path.
  The check shows the earliest too without judging it: it lies within 5%
  except at ``s_chan_tready``, whose earliest path is 201.3 ps shorter at
  SS (710.3 ps against the model's 911.7 ps, derated early) and 101.6 ps
  at FF. At SS its latest path starts at ``u_sequencer.bank_table[0]``
  and passes the table-claim logic (1,007.8 ps at the port), and its
  earliest starts at ``u_table_writer.ready`` (708.1 ps), both through the
  reset gate. A top level that checks hold on ``s_chan_tready`` from these
  models is optimistic by that much. The block's own hold on the port
  (budget 0) is judged by sign-off.
* Setup and hold are single values at the pin with no input slew (the
  views SDC has no driver). The clock-to-output tables were compared at
  2 fF only.
* The APB, scan, reset and clock ports were not compared, nor were the
  models' pin capacitances and output transitions. No TT model was
  written.
* Yosys and sta read both Liberty files. The LEF was read back by
  OpenROAD only. It was not compared with the
  GDS by any tool, and no top level has been placed or routed with it.
* The views of ``real_route_4`` are not signed off: sign-off's own result
  for that layout is in runs/real_route_4.rst.
