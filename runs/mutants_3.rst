===================================================
mutants_3: every survivor again, and the reset runs
===================================================

1 Runs
======

``signoff run signoff/pnc_top.toml --only lock,design,bench,coverage,mutants
--out build/signoff/mutants -j 4`` was run on the frozen RTL (``4d71576``,
unchanged since) before the bench changes of this record (out folder
``build/signoff/mutants_base``), after them (bench of ``9e7156c``), and again
once the bench stopped judging ``scan_out`` (bench of ``ca546c6``). All three
runs drew the same mutants and ended with the same score and survivors. The
lines of the last run are::

   PASS  bench        16 of 16 items passed, 270 s
   PASS  coverage     3 of 3 items passed, 292 s
           note: lines: 99.6% by the design's own bench alone, which is what binds at a release
           note: branches: 99.5% by the design's own bench alone, which is what binds at a release
   OPEN  mutants      1 of 2 items passed, 886 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Control logic caught 17 of 20 (85%, bar 70%) in every run. The scores are
given in the following table.

==================  ===========  ===========  ==============
Bench               All modules  Control      Mutants check
==================  ===========  ===========  ==============
``c7e2b9c``         25 of 30     17 of 20     899 s
``9e7156c``         25 of 30     17 of 20     1,037 s
``ca546c6``         25 of 30     17 of 20     886 s
==================  ===========  ===========  ==============

In the last run the design's twelve runs took 27.3 s of processor time
(``rtl_simulation_s``) and the three new reset runs 3.9 s, 31.1 s together.

2 Time for the equivalence analysis
===================================

``patience = 4`` multiplies the wall-clock time-outs of the check's tools.
The two analyses that replace an equivalent mutant run under processor limits
of their own, which ``patience`` does not change. The command files of both
runs show them::

   prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof10.blif; ... dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
   prlimit --cpu=32 --core=0 yosys-abc -c 'read_blif spread10.blif; ... pdr'

Their logs are empty for every survivor but two, because ABC was stopped at
its limit before it printed. For 96 the second analysis found a difference
at once, and for 18 the proof did.

The check was run once more with ``patience = 16`` on the bench of this
record (out folder ``build/signoff/mutants_p16``, ``-j 3``, 1,284 s). The
proofs' command files still give ``prlimit --cpu=20`` and ``--cpu=32``, the
same eight survivors remained (the first two numbered 9 and 10 in that
run, since the draw there counts the RTL of the slicer table), and the score was again 25 of 30 (17 of 20
in control). ``patience`` therefore stays at 4.

3 Survivors
===========

The survivors were the same before and after the bench changes. Each was
examined again against the RTL and the interface specification.

* 10, ``pnc_divider.sv:66``, bit 3 of the divider's step count stuck at 0:
  equivalent. The count starts at 9 and is compared only with 1, so the
  sequence 9, 0, 7, 6, ... 1 has the same length as 9, 8, ... 1, and the
  count is loaded again at every start.
* 11, ``pnc_sram.sv:30``, the decision macro's output register also loaded
  after writes: no port shows it. The output reorder writes at ``c`` = 0 to 2
  of a period, so the stray loads fall at ``c`` = 3 to 5. The refit captures
  that register only at ``c`` = 15 to 17, after its own reads at ``c`` = 12
  to 14 have loaded it again. Only pass one writes decisions, and one pass
  one runs at a time.
* 18, ``pnc_clock_gate.sv:13``, the ``SE`` pin of the refit's clock gate
  inverted: no port shows it. The refit's clock then runs in every cycle, and
  the refit's flops hold on their own enables. The unit test
  ``tests/unit/control/tb_top.sv`` catches it from inside the block, which
  the top-level bench may not reach.
* 24, ``pnc_tap_solver.sv:90``, a saturation compare of ``jp_re`` inverted:
  equivalent. It swaps the two saturated values, which feed only the side
  tap bound (true for both) and a tap that is then zeroed.
* 30, ``pnc_factor.sv:72``, bit 1 of the factor product's positive
  saturation value: unreachable. Taps that reach the factor unit are the
  identity or have ``|J0|`` at least 0.75 and side taps of at most 2048
  (specification 4.3 and 4.7), which bounds the products below saturation.
* 90 (control), ``pnc_grid_writer.sv:417``, the grid writer's
  ``read_select`` loaded in every cycle but the push: equivalent. The select
  then follows ``beat_rb[2:1]`` one cycle late until the channel word is
  taken. The read is granted at most two cycles after the push, since the
  fixed slots of the table macro are two cycles long (interface 7), and the
  word is taken three cycles after the grant, so at most five more beats
  arrive. A PTRS sits in an even RB ``r``, and ``r + 1`` has the same bits
  2 and 1. RB ``r + 2``, or the first beat of the next frame after the last
  PTRS, is at least seven beats after the push.
* 93 (control), ``pnc_refit.sv:334``, ``pilot_b`` loaded in every cycle of a
  read period: equivalent at one lane. The pilot store's index moves to PTRS
  B at ``c`` = 14 and to the next group's PTRS A at ``c`` = 11 of the next
  period, so ``pilot_b`` holds B's value from ``c`` = 17 to ``c`` = 13 of
  the next period. The engines use it from step 3 (``c`` = 19) to step 23
  (``c`` = 39). At two lanes the engine steps wrap into the next period, and
  the mutant would show there.
* 96 (control), ``pnc_regs.sv:165``, the APB response data loaded in every
  cycle, not only in the setup phase: free by the interface. The load at the
  edge that begins the access phase is the same, so ``prdata`` is unchanged
  in every access phase. It differs only in idle and setup cycles, where
  interface 5.1 leaves ``prdata`` free ("valid in the access phase").

No survivor can be shown at a port by a bench that keeps to the interface
specification, so 25 of 30 is the most that this draw gives, below the bar
of 26. The check stays open in signoff/pending.

4 Bench changes
===============

The bench now judges the ports in every cycle where the interface fixes them,
not only in valid beats and access phases. The checks added are listed below.

* ``s_grid_tready`` is high inside a frame (beats 1 to 1582), at a first beat
  while a grid bank is free, and at a last beat once the spacing has been
  reached. The bench counts the beats as the block does, and its view of bank
  releases and spacing leaves two cycles of slack.
* Both ``tready`` outputs rise in the same cycle after a core reset, since
  both wait only for the configuration load.
* ``pready`` is 1 in every ``pclk`` cycle, not only in access phases.

``m_sym_tdata``, ``m_sym_tlast``, ``prdata`` and ``pslverr`` were already
judged wherever the interface fixes them. ``scan_out`` is tied low only in
the RTL, and gatesim runs the same bench on the stitched netlist, so it is
not judged.

Three runs were added for the reset cases that the bench did not cover. They
run as an extra bench of the same top in the sign-off configuration, because
the design's bench already has the twelve runs that sign-off allows. The runs
are given in the following table, and the test plan in the specification
(section 14) lists every reset case with its runs.

===================  ==================================================  ======
Run                  Cases                                               CPU
===================  ==================================================  ======
``reset_access``     Each row of interface 6.3: stream beats, each core  2.1 s
                     register, ID, CONFIG and a CONFIG write in the
                     first cycle after ``rst_n``; a CONFIG write and
                     reads in the first cycle after ``presetn``, which
                     must start no transfer, and the access behind it,
                     which must complete; each reset alone in
                     mid-symbol, mid-table and mid-output
``reset_random``     Both resets at their minimum lengths from time      0.8 s
                     zero, with every register at a random value
                     (``+verilator+rand+reset+2``), then ``rst_n``
                     alone and ``presetn`` alone from random traffic
``reset_crossings``  ``rst_n`` in each of 64 cycles of the status        1.0 s
                     transfer and each of 124 cycles of the reload
                     after a core reset; ``presetn`` and both resets in
                     each ``pclk`` cycle of both
===================  ==================================================  ======

``reset_sweep`` now also puts both resets in the last two ``pclk`` cycles of
a CONFIG transfer (0 to 7, was 0 to 5). Every run passes, so no run is
listed as failing. The workload run and its stimulus are unchanged, and
``back_to_back`` still gives ``symbol_cycles`` (7,024).

The RTL asserts on a random start before the reset has acted, so
``reset_random`` holds both resets low from time zero. A run of the
design's bench from a start of all ones fails on those assertions, and the
mutants check then takes its runs from a start of zeros.

5 Open points
=============

* The extra bench counts in coverage and mutants, but not at a release, and
  the bench and gatesim checks do not run it. The reset runs join the
  design's bench only if design.json gives up another run for them.
* The status transfer and the reload were swept from a start aligned to
  ``pclk``. Their periods (60 cycles and up to 117 cycles after a core reset)
  were measured in a scratch build that watched the handshake inside the
  block.
* ``s_chan_tready`` is judged in reset, at the reload after a core reset and
  against the buffer rules only. The interface bounds its other lows by the
  lost write slots, which the ports do not show.
* This work tree holds no netlist. gatesim was run once on the bench of
  ``ca546c6`` with the netlists of another build of the frozen RTL
  (``--only gatesim -D flow=/var/cache/pnc/b11/flow``), and passed 24 of 24
  items in 2,334 s, so the new checks also hold on the synthesized and
  final netlists from three random starts and from all ones.

6 Current RTL
=============

The check was run once more on the RTL with both changes after the freeze
(slicer table, factor select), the bench of this record and ``patience =
4`` (out folder ``build/signoff/mutants_head``, ``-j 5``, 708 s). Bench (16
of 16) and coverage passed, and mutants again caught 25 of 30 (17 of 20 in
control), with one other proved equivalent.
