===================================
Buttercup-PNC integration datasheet
===================================

1 Design
========

``pnc_top`` is the phase-noise ICI equalizer of one uplink layer of one 400
MHz FR2 carrier. The SoC carries it as a hard block, hardened flat on ASAP7 at
1.0 GHz with eight ``fakeram_256x128`` macros inside. Its three streams face
the abutting channel-estimation partition on the south edge, and the APB4
slave and the test ports leave from the north edge. The function, ports and
registers are specified in the Buttercup-PNC specification and the
Buttercup-PNC interface specification.

The block is signed off. The whole sign-off of run |run| ended in
``SIGNOFF PASS pnc_top: 29 passed; not applicable: frozen, antenna, levels,
faults, record``. Every measured figure below comes from that run, the layout
of the committed views. It took the detailed route of run real_route_12
through the routed ECO, finish and views again, in the clone of run
real_route_13 (its run record gives the details). Each figure stands once, in
a table whose introduction names the run. Figures on paths through the SRAMs,
and the power and drop of the SRAMs, rest on the macro's typical-only Liberty
view and are estimates. The items that remain open are listed in section 10.

2 Outline and layers
====================

2.1 Outline
-----------

The outline follows from the frozen netlist at 54% starting utilization and
1.6:1 (Buttercup-PNC specification, section 12.4). Its sizes are given in the
following table, in um, with the origin at the south-west corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Die
     - 282.096 x 179.280 (50,574.2 um2)
   * - Core
     - 273.456 x 170.640, from (4.320, 4.320) to (277.776, 174.960)
   * - Standard-cell rows
     - 632 rows of 0.270, site 0.054
   * - Macro row
     - y = 90.720 to 174.720, x = 46.170 to 236.014, against the north core
       edge

The block must be placed unrotated and unmirrored (R0). Any other orientation
takes the streams off the edge that faces the partition or reverses their
order. Every position below is given from the die origin, which the SoC sets
so that the M5 pins fall on its M5 tracks and the M9 straps on its mesh.

The eight macros (16.72 um x 84 um each) stand in four facing pairs, the west
macro of each pair mirrored (MY) and the east one unmirrored (R0), so that
their M4 pins face a 14.006 um channel. The pairs are listed in the following
table from west to east, with the lower-left x of each macro in um.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - West macro (MY)
     - x
     - East macro (R0)
     - x
   * - ``u_sram_dec``
     - 46.170
     - ``u_sram_table``
     - 76.896
   * - ``u_sram_grid_a0``
     - 93.636
     - ``u_sram_grid_b0``
     - 124.362
   * - ``u_sram_grid_a1``
     - 141.102
     - ``u_sram_grid_b1``
     - 171.828
   * - ``u_sram_grid_a2``
     - 188.568
     - ``u_sram_grid_b2``
     - 219.294

2.2 Layers
----------

Signals use M1 to M7 and power alone uses M8 and M9. The use of each layer
inside the block is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Layer
     - Direction
     - Use inside the block
   * - M1, M2
     - V, H
     - Cell pins and the VDD and VSS rails (M1 and M2 on every row)
   * - M2 to M4
     - H, V, H
     - Signal routing. The macros block M1 to M4 over their own area, and
       their pins are on M4.
   * - M5
     - V
     - Signal routing, clock nets, every signal pin of the block, and power
       straps at a pitch of 5.4 um
   * - M6
     - H
     - Signal routing, clock nets, and power straps at a pitch of 5.4 um
   * - M7
     - V
     - Signal routing, clock nets, and sparse power straps (0.544 um at a
       pitch of 21.6 um) that carry M6 up to M8
   * - M8
     - H
     - Power mesh only
   * - M9
     - V
     - Power mesh only, and the supply pins of the block

No SoC signal may cross the block. M1 to M7 belong to the block's own wiring,
and M8 and M9 over the block belong to its power mesh, which the SoC extends
(section 4). Clock nets are routed on M5 to M7, and the nets of the ungated
trunk carry a rule of twice the spacing (Buttercup-PNC specification, section
11.2).

The routed wire of run |run| is given by layer in the following table, in mm,
as sign-off's routing check measured it.

=====  =====  =====  =====  =====  =====  ======  ======  =========
M2     M3     M4     M5     M6     M7     M8, M9  Total   Vias
=====  =====  =====  =====  =====  =====  ======  ======  =========
147.6  243.4  227.1  116.7  116.2  8.3    0       859.3   1,212,498
=====  =====  =====  =====  =====  =====  ======  ======  =========

3 Pins
======

3.1 Edges and order
-------------------

Every signal pin sits on the south or the north edge, in the order of
``flow/pin_order.cfg``. The three streams take the south edge in the pin order
of the abutting channel-estimation partition, from west to east ``s_chan_*``,
``s_grid_*`` and ``m_sym_*``, each bus in ascending bit order and each group
led by its handshake. ``clk`` and ``rst_n`` sit between the grid input and the
soft-symbol output. The test ports take the west part of the north edge and
the APB4 ports its east part, above the register bank.

The pins of run |run| are given by group in the following table, with the x of
the first and the last pin centre and the mean pitch in um.

.. list-table::
   :header-rows: 1
   :widths: 9 43 9 13 13 13

   * - Edge
     - Ports, west to east
     - Pins
     - First x
     - Last x
     - Pitch
   * - south
     - ``s_chan_tvalid``, ``s_chan_tready``, ``s_chan_tdata[0:95]``,
       ``s_chan_tlast``
     - 99
     - 5.628
     - 84.636
     - 0.806
   * - south
     - ``s_grid_tvalid``, ``s_grid_tready``, ``s_grid_tdata[0:47]``,
       ``s_grid_tuser[0:3]``, ``s_grid_tlast``
     - 55
     - 87.468
     - 135.420
     - 0.888
   * - south
     - ``clk``, ``rst_n``
     - 2
     - 139.644
     - 142.476
     - 2.832
   * - south
     - ``m_sym_tvalid``, ``m_sym_tdata[0:55]``, ``m_sym_tlast``
     - 58
     - 146.700
     - 276.444
     - 2.276
   * - north
     - ``test_mode``, ``scan_en``, ``scan_in[0:15]``, ``scan_out[0:15]``
     - 34
     - 14.124
     - 112.860
     - 2.992
   * - north
     - ``pclk``, ``presetn``, ``paddr[0:11]``, ``psel``, ``penable``,
       ``pwrite``, ``pwdata[0:31]``, ``pstrb[0:3]``, ``pprot[0:2]``,
       ``prdata[0:31]``, ``pready``, ``pslverr``
     - 90
     - 126.924
     - 267.996
     - 1.585

The placed pin list of the hand-off (section 9) gives every pin's position.

3.2 Pin shapes
--------------

Every signal pin is a rectangle of 0.024 um x 0.480 um on M5, on an M5 track
(pitch 0.048 um, first track at 0.012 um), reaching the die edge. The centre
of a south pin lies at y = 0.240 um and that of a north pin at y = 179.040 um.
No two pins share a track.

4 Power
=======

4.1 Grid and feed
-----------------

The grid runs from the M1 and M2 rails through straps on M5, M6 and M7 to a
mesh on M8 and M9 (Buttercup-PNC specification, section 11.1). The mesh is the
block's supply connection to the SoC, and the grid has no ring. Its straps are
given in the following table, in um from the die origin. ``n`` counts the
straps of one rail.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 40 28

   * - Layer
     - Rail
     - Width
     - Centres
     - Extent
   * - M9
     - VDD
     - 1.6
     - x = 5.32 + 10.8 n, n = 0 to 25
     - y = 4.311 to 174.969
   * - M9
     - VSS
     - 1.6
     - x = 10.72 + 10.8 n, n = 0 to 24
     - y = 4.311 to 174.969
   * - M8
     - VDD
     - 1.6
     - y = 5.32 + 10.8 n, n = 0 to 15
     - x = 4.52 to 276.12
   * - M8
     - VSS
     - 1.6
     - y = 10.72 + 10.8 n, n = 0 to 15
     - x = 7.104 to 270.720

The M9 straps are the block's supply pins. The SoC feeds them from its
flip-chip bumps, either by placing bump pads on them or by an M9 mesh of its
own at the same pitch and offsets. Any other feed changes the current paths
and needs a new drop analysis.

4.2 Bumps
---------

The drop analysis models the SoC's bump array as it is placed over the block.
Each rail's bumps stand 40 um apart in x and y. The two arrays sit a quarter
pitch either side of the die centre, so they are offset from each other by 20
um in both directions. A bump feeds every M9 strap of its rail under its 16 um
pad, at the bump's height. This gives 40 feed points on each rail.
``flow/pdn.tcl`` computes them from the outline and writes them for sign-off,
and ``signoff/power_sources.toml`` holds the committed copy. A bump array on
another pitch, or shifted against the block, needs the same analysis again.

4.3 Drop and its share
----------------------

The static drop limit of 3% on each rail covers the whole path from the bumps
to the cells, and it is shared between the levels, because their drops add.
The block's own drop is measured from ideal sources at the feed points of
section 4.2, so the SoC's share (package, bumps and any SoC grid above the
feed points) is what the block leaves. The shares in run |run| are given in
the following table, as sign-off's ir check measured them on the workload at
0.7 V.

======  =====  ===================  ===================
Rail    Limit  Block (worst cell)   Left for the SoC
======  =====  ===================  ===================
VDD     3%     1.95% (13.6 mV)      1.05% (7.4 mV)
VSS     3%     1.63% (11.4 mV)      1.37% (9.6 mV)
======  =====  ===================  ===================

Both worst points lie at the clock-tree buffer ``delaybuf_90_clk`` in the pin
channel of grid slot 0, at (122.580, 148.770) on VDD and at (122.580,
148.500) on VSS.

4.4 Power
---------

The power of run |run| on the testbench's workload at TT, from sign-off's
power check with the final parasitics, is given in the following table, in mW.

======  ======  ==========  ==========  =============  =======
Total   Macros  Clock tree  Registers   Combinational  Leakage
======  ======  ==========  ==========  =============  =======
66.51   46.56   6.68        6.72        6.54           1.22
======  ======  ==========  ==========  =============  =======

The macros, clock tree, registers and combinational logic add up to the total,
and the leakage is part of them. The macros' figure comes from their
typical-only Liberty view, and the activity from a simulation without cell
delays, so glitch power is left out. Note that the macros' figure, 5.82 mW
for each, is well above the 3 mW that the specification takes for each SRAM
in the drop analysis. Sign-off's ir check took the power check's figures,
so the drops of section 4.3 include the higher SRAM power.

5 Clocks
========

5.1 Clocks and modes
--------------------

The block has two clock inputs with no relation between them (Buttercup-PNC
specification, section 8.1). They are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 48

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - Core clock. Setup uncertainty 30 ps, hold 8 ps. Timed at SS, TT and
       FF.
   * - ``pclk``
     - 100 MHz, asynchronous
     - 100 MHz, from the same shift clock as ``clk``
     - APB clock. The same uncertainties.

The corners are the kit's SS, TT and FF Liberty views, and the core clock's
1.0 GHz is required at SS (0.63 V, 100 C). In ``func`` the clocks cross only
through synchronizers and four-phase handshakes, so the SoC may drive them
from any sources. In ``shift`` the tester drives both from one shift clock,
and the shift constraints time the two ports as if driven at the same instant.
The one scan link from the ``pclk`` tree to the ``clk`` tree passes through a
lockup latch (section 8.2), which gives it half a shift period of hold margin
against skew between the two ports.

5.2 Insertion delay and skew
----------------------------

Clock latency was measured on the final database of run |run| with its
extracted parasitics by ``scripts/clock_report.tcl``, at SS and FF in the
project's final checks (one openroad session for both corners) and at TT in
the TT session of ``make clock-corners``, which loads only that corner's
Liberty and sign-off's SPEF. The SS and FF sessions of ``make clock-corners``,
also run, give the same figures as the final checks. The figure is the late
arrival of the rising edge at each sink from a rising edge at the clock port,
behind the constraints' driving cell (``BUFx4_ASAP7_75t_R``) and with their 5%
late derate, so a nominal figure is about 1/1.05 of it. The results are given
in the following table, in ps.

======  ======  ===========  ======  =====  =====  =====  =====
Corner  Clock   Sinks        Count   Min    Mean   Max    Skew
======  ======  ===========  ======  =====  =====  =====  =====
SS      clk     registers    20,631  530.8  562.5  625.1  94.2
SS      clk     macros       8       449.6  458.9  473.3  23.6
SS      pclk    registers    209     195.4  206.8  227.2  31.8
TT      clk     registers    20,631  397.5  423.0  473.4  75.9
TT      clk     macros       8       344.8  349.7  360.6  15.8
TT      pclk    registers    209     148.3  155.8  172.7  24.4
FF      clk     registers    20,631  316.9  345.0  387.9  70.9
FF      clk     macros       8       283.6  288.3  297.8  14.2
FF      pclk    registers    209     122.4  128.0  143.1  20.7
======  ======  ===========  ======  =====  =====  =====  =====

The macros' clock pins are placed on the register tree about 100 ps early at
SS, on purpose, so that their 50 ps input hold is met without rows of hold
buffers. In ``shift`` the tree is the same. There the sessions time only the
1,971 ``clk`` and 61 ``pclk`` registers that no clock gate feeds, since
OpenSTA passes no edge through a gate whose test pin is held at 1, and their
arrivals lie inside the ``func`` range.

Sign-off's clocks check computes its own mean arrival at the registers, which
is the reference of every port budget (section 7.3). Its means in run |run|
are given in the following table, in ps. They are 2% to 3% below the nominal
means of the table above, and the difference in method was not examined.

======  ======  ======
Corner  clk     pclk
======  ======  ======
SS      524.1   191.4
TT      394.5   144.4
FF      322.1   118.8
======  ======  ======

5.3 Clock-pin slew
------------------

The clock-pin slew must stay within 60 ps at TT. In run |run| sign-off's
clocks check found every one of the 20,841 clock pins that it judges within
it, the worst at 26.6 ps on ``u_group_stage.grid_buffer[1][1069]``.

6 Resets
========

6.1 Reset ports
---------------

Each reset is active low and is asserted and released synchronously to its own
clock at the boundary, from a flop of the SoC's reset controller. Inside the
block each passes through a two-stage reset synchronizer. The reset ports are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 22 34

   * - Reset
     - Clock
     - Input delay (``func``)
     - Minimum low time
     - Release inside the block
   * - ``rst_n``
     - ``clk``
     - 300 ps
     - 32 ``clk`` cycles
     - two ``clk`` edges after ``rst_n`` rises
   * - ``presetn``
     - ``pclk``
     - 4 ns
     - 4 ``pclk`` cycles
     - two ``pclk`` edges after ``presetn`` rises

The minimum lengths are derived in the Buttercup-PNC specification, section
8.3. The length of ``rst_n`` is set by the APB side, which must see a core
reset at any phase of ``pclk``.

``s_grid_tready``, ``s_chan_tready`` and ``m_sym_tvalid`` are gated by the
``rst_n`` port itself, so no beat moves in the cycle in which ``rst_n`` falls.
The path from ``rst_n`` to these three outputs is timed against the 400 ps
output delay. Its setup slack at SS in run |run|, from
``scripts/check_reset_paths.tcl`` on the final layout and its SPEF, is given
in the following table.

==================  ===========
Output              Slack (ps)
==================  ===========
``s_grid_tready``   +35.4
``s_chan_tready``   +44.5
``m_sym_tvalid``    +58.4
==================  ===========

6.2 One domain in reset
-----------------------

Each reset acts on its own domain only, and the other domain keeps running.
While a domain is in reset, no port of that domain accepts a transfer. The
outcome at the ports is given in the following table, and the state that each
reset clears in the Buttercup-PNC specification, section 8.2.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Ports
     - ``rst_n`` alone
     - ``presetn`` alone
   * - Stream inputs
     - Not ready from the cycle in which ``rst_n`` falls until the
       configuration has been loaded again after the release
     - Unaffected
   * - Soft-symbol output
     - Stops at once, and a symbol in progress ends without
       ``m_sym_tlast``
     - Symbols in flight are processed and sent
   * - APB
     - ID and CONFIG complete as usual, and reads of 0x008 to 0x01C end
       with ``pslverr`` while the core is in reset as seen in ``pclk``
     - Every access is refused while ``presetn`` is low, and when the setup
       phase ends at or before the second ``pclk`` edge after ``presetn``
       rises. The next access completes, and CONFIG reads 0 until it is
       written again.
   * - Configuration
     - Reloaded from CONFIG through the handshake after the release
     - The core keeps the configuration that it had

After a core reset a stream that resumes mid-frame is dropped up to its next
``tlast`` and counted, and symbols are dropped until a channel table has been
sent again. Software must write CONFIG again after an APB reset. The access in
the first cycle after each reset is specified in the Buttercup-PNC interface
specification, section 6.3.

7 Port timing
=============

7.1 Functional mode
-------------------

The port budgets of ``func`` are the specification's limits, held by
``constraints/func.sdc``, ``signoff/pnc_top.limits.toml`` and
``signoff/pnc_top.toml``. They are given in the following table. The input
delay is the latest arrival after the clock edge and the output delay the time
that the outside path takes after the block's output, and the earliest of each
is 0.

.. list-table::
   :header-rows: 1
   :widths: 36 10 13 13 28

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Driver or load
   * - ``s_grid_*``, ``s_chan_*`` inputs
     - ``clk``
     - 380 ps
     -
     - ``BUFx4_ASAP7_75t_R``
   * - ``s_grid_tready``, ``s_chan_tready``, ``m_sym_*``
     - ``clk``
     -
     - 400 ps
     - 2 fF
   * - ``rst_n``
     - ``clk``
     - 300 ps
     -
     - ``BUFx4_ASAP7_75t_R``
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 400 ps
     - 400 ps
     - ``BUFx4_ASAP7_75t_R``, 4 fF
   * - APB inputs and ``presetn``
     - ``pclk``
     - 4 ns
     -
     - ``BUFx4_ASAP7_75t_R``
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     -
     - 4 ns
     - 4 fF

``pready`` is tied high, since the register bank inserts no wait states.
``test_mode`` and ``scan_en`` are held at 0 in this mode, and ``scan_out``
carries the last flop of each chain, so its value has no functional meaning.

7.2 Scan shift
--------------

In ``shift`` (``constraints/shift.sdc``) both clocks run at 10 ns, every input
has 4 ns of input delay and every output 4 ns of output delay against its own
clock, and every output carries 4 fF. ``test_mode`` and ``scan_en`` are held
at 1.

7.3 Reference of the budgets
----------------------------

Every port budget counts from the mean clock arrival at the block's registers,
at every corner, and not from the clock port (``at_mean_arrival`` in both
constraint files). The SoC's clock tree must therefore deliver ``clk`` to the
block's registers at the same time as to the registers of the
channel-estimation partition, which means feeding the ``clk`` port earlier by
the block's insertion delay (section 5.2). The same holds for ``pclk`` and the
APB master.

The registers on port paths must lie close to that mean. The port-register
skew of run |run|, from sign-off's clocks check, is given in the following
table, in ps, against a limit of 5% of the period (50 ps for ``clk`` and 500
ps for ``pclk``).

======  ===========  ============
Corner  ``clk``      ``pclk``
======  ===========  ============
SS      47.3         9.4
TT      26.1         6.2
FF      17.2         4.6
======  ===========  ============

Every one of the 971 ``clk`` port registers lies within the limit at every
corner. The farthest at every corner is ``u_grid_writer.beat_data[16]``, an
input register of the grid writer below the clock gate ``_161774_``. It is
clocked late (571.4 ps against the mean of 524.1 ps at SS). The 43 ``pclk``
port registers are well within their limit. In ``shift`` the limit is 500 ps
for both clocks, and every port register lies within it.

7.4 Slack
---------

The worst slack of run |run| at sign-off, on extracted parasitics with 5%
on-chip variation, is given in the following table, in ps. Setup includes
the output paths against their output delay.

=====  ======  ========  =======
Mode   Corner  Setup     Hold
=====  ======  ========  =======
func   SS      +12.8     +8.1
func   TT      +108.8    +7.6
func   FF      +145.0    +3.7
shift  SS      +1,730.6  +8.1
shift  TT      +1,805.5  +7.6
shift  FF      +1,842.4  +3.7
=====  ======  ========  =======

Every setup and hold check of both modes passes at SS, TT and FF. The paths
that set these figures are given in the following table. Hold is set by the
same paths in both modes.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Check
     - Corners
     - Worst path
   * - Setup, ``func``
     - SS
     - ``u_tap_solver.stage2_base_im`` to ``u_tap_solver.accumulator_re[55]``
   * - Setup, ``func``
     - TT, FF
     - ``rst_n`` to ``s_chan_tready``, the reset gating of section 6.1
   * - Setup, ``shift``
     - SS
     - ``rst_n`` to ``s_grid_tready``
   * - Setup, ``shift``
     - TT, FF
     - ``rst_n`` to ``s_chan_tready``
   * - Hold
     - SS
     - scan link from ``u_grid_writer.accumulator[3][31]`` to
       ``refit_b1[28]``
   * - Hold
     - TT
     - scan link from ``fit_a0[5]`` to ``refit_b2[51]``
   * - Hold
     - FF
     - ``u_grid_writer.held_count[9]`` to
       ``u_grid_writer.grid_write_address[7]``

Apart from the output paths, the worst setup path at TT and FF runs from the
input ``s_grid_tlast`` to the enable of the clock gate ``_161775_``, with
+174.6 ps at TT and +253.9 ps at FF. In ``shift`` it runs from
``u_regs.response_data[23]`` to the lockup latch, with +4,919.8 ps at SS.

8 Test
======

8.1 Test ports
--------------

The block has full scan in 16 chains and two static test controls, whose
settings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Effect
   * - ``func``
     - 0
     - 0
     - Functional operation
   * - ``shift``
     - 1
     - 1
     - Every scan flop takes its scan input, every clock gate is open and
       every SRAM is held disabled

Only these two settings are constrained and signed off. A capture cycle
(``scan_en`` at 0 with ``test_mode`` at 1) is not timed, and at-speed capture
is not covered.

8.2 Chains
----------

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Its flops are
``SDFHx*`` cells, whose ``QN`` output feeds the next scan input, so each flop
inverts the chain and a chain of odd length inverts from input to output. Each
chain is reordered after the clock tree so that the flops of one leaf net
follow each other. Only the four flops of the two reset synchronizers stay
outside the chains. One lockup latch (``DLLx1``) sits in chain 12, where it
passes from ``pclk`` flops to ``clk`` flops.

The chains of run |run|, from the chain report that the reorder after the
clock tree writes (``reports/scan_chains.rpt`` in the build folder), are given
in the following table. The chain report of the final build is the reference
for pattern generation, because the chains follow placement.

==================================  ====================  =========  =========
Chains                              Elements              Clocks     Inverting
==================================  ====================  =========  =========
0 to 2, 5, 6, 8, 10, 11, 13 to 15   1,302 flops each      clk        no
3, 4, 7, 9                          1,303 flops each      clk        yes
12                                  207 ``pclk`` flops,   pclk, clk  no
                                    the lockup latch and
                                    1,095 ``clk`` flops
==================================  ====================  =========  =========

The chains hold 20,836 flops. A gate-level shift of 1,351 bits through each
of the 16 chains, 48 beyond the longest, passed on the final netlist of run
|run| (``scripts/scan_shift_sim.py``), and the same simulation found
``ce_in`` and ``we_in`` at 0 on all eight macros in every shift cycle. After
a functional reset ``scan_out`` is known, because every chain ends on a flop
that reset defines. The four-state reset simulation of the final netlist
(``scripts/reset_xsim.py``) passed in the same run.

9 Hand-off views
================

9.1 Views
---------

``make views`` writes the views from the final layout. They are listed in the
following table, with what each rests on.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - View
     - Modes and corners
     - Rests on
   * - Abstract LEF
     - none
     - The final layout's outline, signal pins (section 3) and M8 and M9
       supply straps (section 4.1)
   * - Liberty
     - ``func`` at SS and FF
     - The final netlist, its extracted parasitics and ``func.sdc``. Arcs
       that pass through an SRAM are estimates, because the macro has a
       typical view only, derated by 10% in the constraints. Each output
       arc carries one clock-to-output, that of the latest path (section
       9.2). There is no TT view and no ``shift`` view.
   * - Netlist
     - none
     - The final netlist, with the scan chains and the clock tree
   * - SPEF
     - SS, TT and FF
     - One extraction with the kit's single rule set, so the three files
       carry the same values and only the Liberty differs between corners
       (sign-off's three files of run |run| are identical byte for byte)
   * - SDC
     - ``func``, ``shift``
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` as committed.
       They source the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``) for
       ``at_mean_arrival``, which a top-level session must provide.
   * - GDS
     - none
     - The final layout, streamed with the platform's layer map. DRC was
       run on 105 of 522 windows, and LVS traces metal and vias to the
       cells' pins, because the kit has no device-level deck.
   * - Placed pin list
     - none
     - Each pin's name, edge, layer and position from the final database

9.2 Models against the layout
-----------------------------

The views check that ``make signoff`` runs (``scripts/check_views.py``) times
the stream and symbol ports through each Liberty model and through the
extracted final layout, and fails if a setup, hold or clock-to-output figure
differs by more than 5 ps and 5%. In run |run| it passed at SS and FF, as
given in the following table, where each difference is the model's figure less
the layout's, in ps.

======  ==========  ==========  ==========  ==========  =================
Corner  Setup arcs  Worst       Hold arcs   Worst       Clock-to-output
                    difference              difference  arcs, worst
======  ==========  ==========  ==========  ==========  =================
SS      304         0.00        304         0.00        120, -2.46
FF      304         0.00        304         0.00        120, -2.77
======  ==========  ==========  ==========  ==========  =================

A Liberty model carries one clock-to-output for each arc, that of the latest
path, and a top level that reads the model takes it for the earliest path
too. The check also shows the layout's earliest clock-to-output beside the
model's figure, without judging it. At ``s_chan_tready`` the two differ
widely, as given in the following table, in ps. The port is driven through
shared logic from several registers of the table writer and the sequencer. At
SS its earliest path starts at ``u_table_writer.ready`` and takes 282.0 ps
from the clock pin to the port, and its latest starts at
``u_sequencer.bank_table[0]`` and takes 497.4 ps, two cells deeper and
through slower cells. The two registers are clocked within 2.3 ps of each
other (``sta`` on the views' netlist and SS SPEF of run |run|, with the 5%
derates).

======  ======  ================  =======  ==========
Corner  Edge    Layout, earliest  Model    Difference
======  ======  ================  =======  ==========
SS      rise    766.1             933.4    167.4
SS      fall    759.9             946.2    186.3
FF      rise    460.6             544.4    83.8
FF      fall    463.7             555.0    91.3
======  ======  ================  =======  ==========

A top level that times hold at ``s_chan_tready`` from the models is
therefore optimistic by up to 186 ps at SS and 91 ps at FF. It must time hold
at that port from the layout's figures above. At every other output the
layout's earliest clock-to-output lies 19.8 to 26.9 ps below the model's
figure at SS and 11.3 to 14.8 ps below it at FF. That is within 5% of the
figure, the margin that the check allows on the arcs it judges, but a hold
check from the models is optimistic there by as much. This hazard is listed
in section 10.

10 Open items
=============

The block is signed off. The whole sign-off of run |run| ended in
``SIGNOFF PASS pnc_top: 29 passed; not applicable: frozen, antenna, levels,
faults, record``, and the project's own checks on the final layout and the
views check passed in the same run. What still stands for run |run| is given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - State
   * - Earliest clock-to-output
     - The Liberty models give the latest clock-to-output only. At
       ``s_chan_tready`` the layout's earliest is up to 186 ps (SS) and 91
       ps (FF) below it, so hold at that port must be timed from the
       layout's figures (section 9.2). At the other outputs the difference
       is up to 26.9 ps (SS) and 14.8 ps (FF).
   * - Views
     - Closed. ``make views-update`` on the views of run |run| changed the
       committed LEF (its M5 obstructions) and both Liberty files, and left
       the pin list as it was. Sign-off's rebuilt check found the four
       committed files equal to the views that this build wrote. They go
       with this run's GDS and netlist. No second build of the same sources
       has been compared with them.

Figures on paths through the SRAMs, and the SRAMs' power and drop, remain
estimates, because the macro has a typical-only Liberty view.

.. |run| replace:: real_route_14
