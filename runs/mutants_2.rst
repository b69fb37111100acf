=====================================
mutants_2: survivors of the first draw
=====================================

1 Run
=====

``signoff run signoff/pnc_top.toml --only lock,design,bench,mutants`` was run
with ``-j 4`` on the RTL of commit ``3888fde`` and the bench of this record
(715 s). It caught 24 of 30 mutants over all modules (80%, bar 85%) and 17 of
20 in control logic (85%, bar 70%). The bench passed 16 of 16 items, and the
12 runs took 30.3 s together (``rtl_simulation_s``).

The mutated netlist that the check writes showed that two survivors of
mutants_1 act on a different point than was recorded there. The
``pnc_regs.sv`` survivor clears ``config_need`` in every cycle outside reset,
and the ``pnc_handshake_send.sv`` survivor acts on the held data, not on a
constant.

2 Tests added
=============

The following table gives the two survivors that the bench now catches.

==============================  ===========================================  ==========================
Survivor                        Test                                         Run
==============================  ===========================================  ==========================
``config_need`` cleared         Neither tready rises after a core reset      ``resets``, ``reset_sweep``
                                that began during an APB reset until
                                ``presetn`` rises (interface 6.1)
``data_hold[3]`` stuck at 1     A 120-cycle core reset, then an APB reset    ``resets``
                                as soon as ``s_chan_tready`` rises, which
                                cuts the repeated transfer; the next
                                symbol must match the reloaded CONFIG
==============================  ===========================================  ==========================

Each test was seen to fail on the mutation applied by hand to a scratch copy
of the RTL.

3 Survivors
===========

Six mutants survive. Each was examined against the specification.

* ``pnc_divider.sv``, step counter bit 3 of the factor unit's divider:
  equivalent. The divider takes 9 steps, and the count is compared only with
  1, so the sequence 9, 0, 7, ... 1 has the same length and every output is
  unchanged.
* ``pnc_sram.sv``, the decision macro's read flag also set on writes:
  equivalent at the ports. The stray output-register load falls at
  ``c = 3`` to ``5``, and the refit captures that register only at
  ``c = 15`` to ``17``, after its own read has reloaded it.
* ``pnc_factor.sv``, the negative saturation value of the factor product:
  unreachable. Taps that reach the factor unit are the identity or have
  ``|J0|`` at least 0.75 and side taps of at most 2048 (specification 4.3 and
  4.7), which bounds ``|g|`` and ``|l|`` by 0.25, below the 0.5 limit.
* ``pnc_table_writer.sv``, a fill-limit bit: free by the specification. It
  lowers ``s_chan_tready`` for more beats after lost write slots, which
  interface 4.3 allows. The wording of interface 4.3 was corrected, because
  the RTL also lowers tready in the beat after a lost slot.
* ``pnc_clock_gate.sv``, the SE pin of the refit gate inverted: the refit's
  clock then runs all the time, but its flops hold on their own enables, so
  no port changes. The check forbids the top-level bench to observe internal
  signals, so the unit test ``tests/unit/control/tb_top.sv`` now requires
  every coarse gated clock to stop while the block is idle and the refit
  clock to stop through pass-two groups 2 to 59. It fails on the mutation.
  The mutants check does not count unit tests.
* ``pnc_tap_solver.sv``, a saturation compare inverted: equivalent. It swaps
  the two saturated values of ``jp_re``, which feeds only the side-tap bound
  (true for both) and a tap that is then zeroed.

With four equivalent or unreachable mutants, one that is free by the
specification and one that no port shows, 24 of 30 is the most that a
port-level bench can reach on this draw, below the bar of 26. The check stays open in signoff/pending.

4 Run on the re-timed RTL
=========================

The same check was run again (692 s, ``-j 4``) after the timing changes of
the refit, tap solver, factor, lane, writers, output reorder and sequencer
(commit ``b6b31c2``). The draw moved slightly with the new expressions. It
caught 25 of 30 over all modules (83.3%, bar 85%), one more having been proved
equivalent by the check itself, and 17 of 20 in control logic. The survivors
over all modules are the divider's step counter, the decision macro's read
flag, the refit gate's SE pin, the tap solver's saturation compare (all as
above) and a bit of the factor unit's positive saturation value, which is as
unreachable as the negative one. The control survivors (``read_select`` of the
grid writer, the refit's ``pilot_b`` capture cycle and the APB response data
in the setup phase) were not examined, because that bar is met.
