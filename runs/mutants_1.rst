=====================================
mutants_1: mutant score of the bench
=====================================

1 Runs
======

``signoff run signoff/pnc_top.toml --only lock,design,bench,mutants`` was run
twice on the same draw. The first run, at commit ``0e5c6d8``, caught 19 of 30
mutants over all modules and 17 of 20 in control logic. The bench then gained
three tests and the second run caught 22 of 30 and 17 of 20 (778 s with
``-j 4``). The bar over all modules is 85% (26 of 30), so the check still fails
and stands in signoff/pending.

Before these runs the check could not start at all. With no mutant on, the bench
failed on the RTL as Yosys reads it, because Yosys writes a variable-offset
part-select write as a negative-index part-select that Verilator 5.046
simulates wrongly. The two writers now use constant slot selects.

2 Tests added
=============

The tests added for survivors are listed in the following table.

==========================================  ===========================================
Survivor                                    Test
==========================================  ===========================================
ERRORS[31:24] fallback counter, bit 4       ``fallback`` repeats its case to 20 fallbacks
APB reset synchronizer second stage         ``apb``: presetn falls in an access phase
Pass-one side-tap bound at exactly 2048     ``orders``: saturation case symbol at 2048
==========================================  ===========================================

3 Survivors
===========

Eight mutants of the all-modules draw survive. Each is given below with the
reasoning so far. None was proved equivalent by the check itself.

* ``pnc_regs.sv:252``, the value after ``config_load`` stuck at 0: that branch
  already assigns 0, so the mutant looks equivalent.
* ``pnc_handshake_send.sv:45``, configuration ``data_hold[3]`` stuck at 1: a
  stale load after a core reset is always followed by the forced reload before
  any table and symbol can be accepted. Two tests aimed at it caught nothing.
* ``pnc_divider.sv:66``, step counter bit 3 of the factor unit's divider: the
  count reaches 1 in the same cycle, so it looks equivalent.
* ``pnc_sram.sv:30``, the decision macro's read flag also set on writes: the
  stray output-register load falls before the refit's fixed read slots.
* ``pnc_factor.sv:60``, a saturation constant: the tap bounds keep the factor
  products far from saturation, so it looks unreachable.
* ``pnc_table_writer.sv:112``, a fill-limit bit: it changes only the pacing of
  ``s_chan_tready``, which the interface leaves free.
* ``pnc_clock_gate.sv:13``, the SE pin of the refit gate inverted: it changes
  only when the refit's clock runs, and the refit's flops hold on their own
  enables. No run with ``scan_en`` high was made.
* ``pnc_tap_solver.sv:89``, a saturation compare inverted: not yet understood;
  it survives a symbol built to saturate that product.

These are weaknesses of the bench, listed here until better tests or the
check's own proof settle them.
