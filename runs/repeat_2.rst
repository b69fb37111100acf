======================================================================
repeat_2: the global route's database, and two builds through sign-off
======================================================================

1 The global route's two databases
==================================

Two runs of ``5_1_grt`` from one ``4_2_cts_repair`` database, side by side
at three threads (runs/repeat_1.rst, section 3), gave the same DEF, route
guides and logs but files that differ by 8 bytes in length. Both files
were decoded and dumped in a stable order with a one-thread openroad
session: 27,089 access points with their point, layer, master and pin,
every instance with its place, orientation, status and preferred access
points, every net with its rule, wires and properties, the 1,159,459
route guides and the GCell grid. The dumps are equal.

The files differ in two access points only, both of ``BUFx2_ASAP7_75t_R``
(pin A, point 12825, and pin Y, point 12883). Each access point keeps a
list of the instance terminals that were ever given it. The database
appends to that list each time the router's pin access rewrites an
instance, and never removes an entry. One run rewrote ``hold14564`` once
more than the other during the stage's hold repair, so its two lists hold
706 entries against 705. The extra entry repeats one that both lists
already hold, and both runs give ``hold14564`` the same preferred access
points (12831 and 12889), so the lists are stale in both. Both files hold
about 142,000 such stale entries and 60,000 repeated ones.

============================================  ============  ============
Access-point back-references                  First run     Second run
============================================  ============  ============
Entries                                       580,227       580,225
Terminals with a preferred access point       378,076       378,076
Stale entries                                 142,321       142,319
Repeated entries                              59,973        59,971
============================================  ============  ============

The database offers no way to read these lists, and the detailed router
reads only each pin's access points and each terminal's preferred ones,
which are equal. It then runs its own pin access over the whole design
(DRT-0165 and DRT-0166 in every ``5_2_route`` log). The difference can
therefore not reach the routed database. Removing every access point
before the database is written made the two files byte-identical, in a
trial on copies, but the flow was not changed, because the router then
starts without stored access points and that was not tried through a
detailed route.

2 Two builds of the head
========================

The head's flow (``1b4e0fd``) was built twice into separate build folders:
run ``real_route_9``, which was stopped after the tree repair and went on
from its content stamps (runs/real_route_9.rst), and the clean run
``real_route_10``, started later in another clone with an empty build
folder. Each stage's output was compared by MD5 as it was written.
``real_route_10`` ran every stage at 7 threads, ``real_route_9`` its
stages through ``4_2_cts_repair`` at 8. The outputs compare as follows.

==========================  ==================================  ==========
Output                      MD5 (first 8 digits), both runs     Result
==========================  ==================================  ==========
``1_synth.v``               ``6b8ce411``                        equal
``1_synth.odb``             ``81cf3f37``                        equal
``2_1`` to ``2_3``          ``3b200ecd``, ``ff735ec1``,         equal
                            ``02416191``
``3_1_global``              ``7bb85131``                        equal
``3_1_stitch``              ``f67ca5c2``                        equal
``3_2_detail``              ``94f09ef6``                        equal
``3_3_repair``              ``8407cdd2``                        equal
``4_1_cts``                 ``33845814``                        equal
``4_2_cts_repair``          ``12293b22``                        equal
``5_1_grt``                 ``a4529c7d``                        equal
``5_2_route``               ``02df97a7``                        equal
``5_3_eco_1_unrouted``      ``0888072f``                        equal
``5_3_eco_1`` to ``_3``     ``ec9c1d63``                        equal
``6_final.odb``             ``14aae46d``                        equal
``6_final.def``             ``1b27f797``                        equal
``6_final.v``               ``fcb2db8d``                        equal
``6_final.spef``            ``06e8bca8``, ``dd463640``          date line
``6_final.gds``             ``244db05c``, ``9987c1c2``          time stamps
``pnc_top.lef``             ``91157171``                        equal
``pnc_top_pins.txt``        ``2155c087``                        equal
``pnc_top_ss.lib``          ``42a429a9``                        equal
``pnc_top_ff.lib``          ``27302385``                        equal
``pnc_top_func.sdc``        ``8f8435e1``                        equal
``pnc_top_shift.sdc``       ``682acebf``                        equal
==========================  ==================================  ==========

The two SPEF files differ only in their ``*DATE`` line (compared with that
line left out). The two GDS files differ in 1,194 bytes, all in the
structures' time stamps, and KLayout's layout comparison found their
geometry equal. The global route's databases were equal this time, unlike
those of section 1, since the stale entries depend on how often the
repair rewrote an instance.

Both builds ran from the same commit, so this shows that the flow repeats
at a fixed commit from synthesis to the views, across a stop and a change
of thread count before the global route. It does not show that the
detailed route repeats at another thread count, since both routed at 7.
