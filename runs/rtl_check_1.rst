===================================================
rtl_check_1: the rtl check's memory and its result
===================================================

1 Runs
======

``signoff run signoff/pnc_top.toml --only rtl -D flow=... -D
stage=4_2_cts_repair`` was run with ``-j 4`` on the repaired clock tree of
real_place_4 (``4_2_cts_repair.odb``), first on the RTL of ``4d71576`` and
then on a trial change of that RTL with the slicer thresholds evaluated at
elaboration.
A global route (3.7 GB) ran beside both.

2 Memory
========

The first run's RTL read was killed by the kernel after 15.5 minutes, at
42.5 GB of resident memory::

   error run: read_slang: yosys exited with -9: no output

Its fallback reader then stopped on SystemVerilog syntax
(``rtl/pnc_cmul_round.sv:64: ERROR: syntax error, unexpected TOK_ID``).

The check's own Yosys script was run again in steps. Reading and ``proc``
took 10 s and 325 MB. After flattening, ``opt_expr -keepdc``, ``wreduce``
and ``alumacc`` the netlist held 26,942 cells, among them 104 ``$div`` of
64 bits; ``memory_map`` took it to 764,752 cells, and the gate mapping of
the dividers is where the memory went. Every one of them comes from the
lane's slicer::

   60   attribute \src "rtl/pnc_top.sv:534.12|rtl/pnc_lane.sv:987.18-987.49"
   44   attribute \src "rtl/pnc_top.sv:534.12|rtl/pnc_lane.sv:989.18-989.38"

``slice_threshold`` divides a 64-bit numerator by the modulation's scale.
It is called with constant arguments, so synthesis folds every call, but
the check reads the RTL to gates without that folding. In a trial change
the thresholds were computed once, by a constant function, into a
localparam vector that the slicer indexes with constants; the values are
the same, the bench passed (``--only lock,design,bench``: latency 4,400,
spacing 7,024), coverage stayed at 99.6% of lines and 99.5% of branches,
and the mutants check again caught 25 of 30. With it the check's read
holds no divider.

3 Result
========

The second run ended in 1,333 s::

   OPEN  rtl          5 of 6 items passed, 1333 s
           fail registers: 230 of 21007 registers' next states differ from the RTL

``ports``, ``outputs`` (94 of 94 outputs proved equal), ``clocks`` and
``resets`` (20,883 registers each) and ``macros`` (1,112 macro inputs)
passed. The points that are not proved are, by register:

====  ==========  =========================================================
Bits  Kind        Registers
====  ==========  =========================================================
72    differs     ``u_factor.partial_sum``
62    differs     ``u_factor.partial_carry``
64    differs     ``u_lane0.sweep_buf_slot0``
32    unmatched   ``u_lane0.l5_sweep``
60    undecided   group stager, refit, grid writer products and six lane
                  registers
135   no partner  registers of the netlist, among them the lockup latch
====  ==========  =========================================================

The differing registers are carry-save pairs and the lane's sweep buffer,
whose netlist registers take the name of one of the RTL signals that they
drive, so the check may pair them with a register other than their own.
This is a reading of the names only; the cause is not established. The
netlist compared was synthesized from ``4d71576``, without the trial
change. The check stays in signoff/pending.

4 Synthesis of the trial change
===============================

The trial change was synthesized (``make synth`` in a separate build folder,
4 threads, 16 min) and taken through the floorplan, scan swap, power grid
and global placement with 10 threads. Synthesis gave 92,936 cells and
24,881.4 um2 (93,856 and 24,968.9 um2 for ``4d71576``), and the floorplan
stage::

   standard cells        13873.9 um2
   macros                11235.8 um2
   core at 54%           46499.5 um2
   core               272.592 x 170.640 um (1.597:1)
   die                281.232 x 179.280 um
   utilization             53.98 %

The CI gate, the floorplan targets and ``signoff run --early`` passed on the
globally placed database, but timing did not hold:

==============================  ======================  ======================
Figure                          real_place_4            trial change
==============================  ======================  ======================
Synthesized cells               93,856                  92,936
WNS, TNS at global placement    -37.0 ps, -917 ps       -174.4 ps, -38,666 ps
WNS, TNS at detailed placement  -48.7 ps, -1,553 ps     -198.0 ps, -52,278 ps
WNS, TNS after timing repair    -1.1 ps, -2.4 ps        -102.3 ps, -1,929 ps
Design area after repair        26,978 um2              27,089 um2
==============================  ======================  ======================

The worst path at global placement runs from ``u_lane0.l1_prescale_real``
to ``u_lane0.l2_prescaled_real``. The change alters no function, but ABC
maps the flat netlist differently, and the placed timing misses the -50 ps
target. The trial change is therefore not in the RTL, which stays at
``4d71576``; it needs a synthesis that holds the lane's second stage first.
