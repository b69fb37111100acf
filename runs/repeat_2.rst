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
