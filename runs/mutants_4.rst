==============================================
mutants_4: the APB response between accesses
==============================================

1 Change
========

The APB slave loads ``prdata`` and ``pslverr`` only at the edge that begins
an access phase, so both hold their values between accesses. The interface
specification (section 5.1) now states this, and the bench checks it at
every falling edge of ``pclk`` outside an access phase while ``presetn`` is
high. The check compares each sample with the one before, so it also covers
idle cycles after a write, where the address of the write is still on
``paddr``.

Control mutant 96 of the draw (``pnc_regs.sv:165``, the response loaded in
every cycle) had survived, because the interface had left the response free
outside the access phase (runs/mutants_3.rst, section 3). The check now
catches it in the ``apb`` run, since the mutant shows the register read of
the last address in the idle cycles after a write.

2 Run
=====

``signoff run signoff/pnc_top.toml --only
lock,design,bench,coverage,mutants -j 3`` was run on the RTL of this commit
with the new bench (out folder ``/var/cache/pnc/mut4/mutants``, 1,116 s). The
report gives::

   PASS  bench        16 of 16 items passed, 339 s
   PASS  coverage     3 of 3 items passed, 366 s
   OPEN  mutants      1 of 2 items passed, 1112 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The scores before and after the change are given in the following table.

==================  ===========  ===========  ==================
Bench               All modules  Control      Run
==================  ===========  ===========  ==================
before              25 of 30     17 of 20     mutants_3, section 6
with the hold       25 of 30     18 of 20     mutants_4
==================  ===========  ===========  ==================

The design's runs and the extra bench took 30.5 s of processor time
(``rtl_simulation_s``). The bench also passes alone (``--only
lock,design,bench``, 16 of 16 items, 98 s).

3 Open
======

The five survivors of the draw over all modules (mutants 9, 10, 18, 24 and
30 of ``mutants.csv``) are the five that runs/mutants_3.rst examines in
section 3, so that score stays at 25 of 30 against a bar of 26. Two
are equivalent, one is unreachable, and two change state that no port shows
(the decision macro's output register loaded after writes, and the refit's
clock gate held open). The control draw's survivors are 90 and 93, both
equivalent at one lane.
