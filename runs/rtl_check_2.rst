=====================================================
rtl_check_2: the factor unit's carry-save registers
=====================================================

1 Runs
======

``signoff run signoff/pnc_top.toml --only rtl -D flow=... -D stage=1_synth
-j 4`` was run twice on the synthesized netlist (``1_synth.odb``, from
``make synth`` at 4 threads). The first run checked the synthesis of
``b0f2fcc``, which maps register arrays to flops before the memory passes
and names every flop after its RTL bit. The second run, ``rtl_check_2``,
checked the synthesis of the RTL with the change described in section 3.

The first run ended in 1,644 s, or 27.9 minutes of wall time. Its memory
was not recorded::

   OPEN  rtl          5 of 6 items passed, 1644 s
           fail registers: 134 of 21004 registers' next states differ from
           the RTL: u_factor.partial_carry[10], u_factor.partial_carry[11],
           u_factor.partial_carry[12], u_factor.partial_carry[13],
           u_factor.partial_carry[14] and 129 more

``rtl_check_2`` ended in 576 s, or 10.0 minutes of wall time, with a peak
of 6.2 GB resident in its largest process. Every register was proved, and
the check failed only on the pending row that it no longer needs::

   FAIL  rtl          6 of 7 items passed, 576 s
           fail pending/*: nothing fails under the pending row pnc_top:rtl:
           remove the row

Its report gives 21,007 of 21,007 registers' next states, clocks and resets
(20,883 registers) and 1,112 of 1,112 macro inputs proved equal to the RTL,
and 94 of 94 outputs. Its list of points that are not proved is empty. The
row is removed from signoff/pending.

2 Cause
=======

``partial_sum`` and ``partial_carry`` are the registered carry-save pair of
the factor unit's two Booth multipliers (``logic [37:0] partial_sum [2]``).
The Yosys reader flattens the unpacked array with element 0 in bits 75 to
38, and the RTL read of the check and the synthesis agree on this order.
The four bits that passed (sum bits 36 and 74, carry bits 37 and 75) lie
above bit 35, the top of the Booth rows.

The following experiments were run with Yosys on ``pnc_factor`` alone,
read with ``read_slang`` as the flow reads it and synthesized with the
flow's steps up to the flop naming.

* A testbench compared the synthesized registers with the RTL's over 40
  factorizations (12,000 cycles) with random taps. Every bit of both
  registers matched in every cycle, apart from ``partial_sum[37]`` and
  ``partial_sum[75]``, which are constant and have no flop. The names and
  the element order are therefore carried correctly, and the pair is not
  swapped.
* The synthesized module was compared with the RTL by ``equiv_make`` and
  ``equiv_simple -seq 1``, with registers paired by name only. Exactly the
  134 points of the check were not proved, and the four bits above were.
* In the synthesized module, the RTL register ``issue_x_select[4]`` (the
  reciprocal's operand select) has no flop. Its next state is that of
  ``issue_round_scale``, since both are set for the scale issue alone and
  both reset to 0, and ``opt_merge`` kept one flop for the two. The netlist
  of ``b0f2fcc`` has no ``u_factor.issue_x_select[4]`` either.

The check compares each register's next state from matching register
states. Within that comparison, the RTL's ``issue_x_select[4]`` and
``issue_round_scale`` can take different values, while in the netlist one
flop drives both selects. The reciprocal is then added into the
multiplicand in states that the design never reaches, and the carry-save
pair's next state differs there. The netlist is
correct, the names are correct, and the pairing of sum and carry is not
involved.

3 Fix
=====

The RTL itself holds two registers with the same next state, so the change
is made there. The operand multiplexers select the reciprocal with
``issue_round_scale``, and the select vector has four bits. Synthesis had
already merged the two registers, so no register is added or removed.
flow/synth.tcl is unchanged, and no ``[[retimed]]`` entry is needed,
because no register was moved.

With the reciprocal selected by ``issue_round_scale`` in the reference RTL,
the same comparison on the 138 points against the synthesized module of
``b0f2fcc`` proved 57 of them (``partial_carry`` bits 5, 7 to 37, 43 and 45
to 68) and failed none before its 25-minute limit stopped it. The same run
on the unchanged RTL failed the 134 points and proved the other 4 in 77 s.
The sum bits were not reached, and the check's result in section 1 is the
proof for all of them.

``signoff run signoff/pnc_top.toml --only lock,design,bench -j 3`` passed
on the changed RTL in 79 s (392 MB), with latency 4,400 and spacing 7,024
cycles.

4 Synthesis
===========

Synthesis of the changed RTL (``make synth FLOW_CORES=4``) took 14.5
minutes wall time and 4.9 GB of resident memory. It has the same 20,684
sequential cells as the synthesis of ``b0f2fcc``, but ABC maps the
combinational logic differently, as it did for the slicer change:

=========================  ==================  ==================
Figure                     ``b0f2fcc``         changed RTL
=========================  ==================  ==================
Cells                      91,867              92,857
Area (um2)                 24,754.5            24,852.8
Sequential cells           20,684              20,684
=========================  ==================  ==================

The netlist therefore changes beyond names, by 990 cells and 98.3 um2
(0.4%). The change to the RTL removes a register that synthesis removed
anyway, so the difference comes from the mapping's order and not from the
logic.

5 Points
========

The points that are not proved are given below, by register and kind, for
the first run and for ``rtl_check_2``.

==========================================  ==========  ======  ===============
Register                                    Kind        Before  ``rtl_check_2``
==========================================  ==========  ======  ===============
``u_factor.partial_sum``                    differs     72      0
``u_factor.partial_carry``                  differs     62      0
``feed_y``                                  undecided   19      0
``pilot_value``                             undecided   2       0
``u_grid_writer.product_1_middle``          undecided   1       0
``u_grid_writer.product_2_high``            undecided   9       0
``u_grid_writer.product_2_low``             undecided   1       0
``u_grid_writer.product_2_middle``          undecided   2       0
``u_lane0.l4_reverse_imag_a``               undecided   2       0
``u_lane0.l4_reverse_imag_b``               undecided   2       0
``u_lane0.l6_forward_imag_b``               undecided   1       0
``u_lane0.u_prescale_imag`` adder tree      undecided   4       0
``u_lane0.u_prescale_real`` adder tree      undecided   1       0
``u_refit.stage1_y[1]``                     undecided   2       0
Total                                                   180     0
==========================================  ==========  ======  ===============

The undecided points of the first run rested on the check's random runs.
None is left in ``rtl_check_2``, whose netlist ABC mapped differently
(section 4).

6 Not checked
=============

The changed netlist was not placed, so its placed timing is not known. The
slicer change showed that a different ABC mapping can move placed WNS by
more than 100 ps (run ``rtl_check_1``), and the flow must be run through
placement on this RTL before it replaces the layout of ``real_route_4``.
Coverage, mutants and the gate-level simulation were not run on the
changed RTL. The bench ran at 3 threads (``-j 3``), beside the synthesis,
to stay within 4 threads in all.
