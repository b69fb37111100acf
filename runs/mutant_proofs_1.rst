=======================================================
mutant_proofs_1: equivalence proofs of mutants 9 and 24
=======================================================

1 Check
=======

Two survivors of the mutants check's draw over all modules are equivalent
by the argument of the record mutants_3 (section 3), but the check's own
proof stops at its processor limit of 20 s before it decides them, and
``patience`` does not change that limit (mutants_5).
``make mutant-proofs`` proves both with the project's own formal check,
``tests/formal/mutant_proofs.py``. The mutants are given in the following
table, numbered as in the draw of mutants_4.

======  ==================  ==========================================  =========================
Mutant  Module              Change                                      Parameters
======  ==================  ==========================================  =========================
9       ``pnc_divider``     Bit 3 of ``steps_left - 1`` stuck at 0 in   50, 37, 18 (``u_factor``)
                            the ``busy`` branch (line 66)
24      ``pnc_tap_solver``  Select of ``return 16'sh7fff`` inverted in  none
                            ``saturate_16``, at the ``jp_re`` call
                            site only (line 90)
======  ==================  ==========================================  =========================

The parameters are the dividend, divisor and quotient widths of the
factor unit's divider, which holds mutant 9. The script makes each mutant
at run time from the RTL by exact text edits, each of which must match
exactly once, and renames the mutated module. Mutant 9 masks bit 3 of the
decrement. Mutant 24 adds a copy of ``saturate_16`` for the ``jp_re``
call, in which the two saturated values are swapped. Yosys elaborates the
early returns as a select of the saturated value on ``value > 32767`` and
a separate flag that bypasses it for values in range. Once the undefined
arm is removed, the select chooses between ``16'sh7fff`` and
``16'sh8000``, so inverting it alone swaps them.

A miter module holds the original and the mutated module with the same
inputs, and the script writes it from a Yosys dump of the original's ports
and registers. The start assumption is that, in the first cycle, every
register of one copy holds the same value as the same register of the
other, whatever that value is. Every input is free in every cycle, except
``rst_n``, which is low in the first. Every output of the two copies must
be equal in every cycle. The RTL's own assertions, which state the
protocol of the surrounding block, are removed. Array reads past the
declared size, which the RTL leaves undefined, are read as zero in both
copies.

The divider is proved by ``abc pdr`` on the whole miter. On the tap
solver, ``abc pdr`` had proved none of the properties after 177 s and 77
frames (on a first form of the miter, which left undefined values free),
and was stopped. That proof is therefore 1-induction with ``smtbmc
yices`` on lemmas over the 91 register nets that Yosys names in the tap
solver and its two dividers. Each pair is equal, except ``jp_re``, where
the two copies may differ while both lie beyond the side tap bound of
2,048. ``jp_re`` feeds only the side tap test and ``tap_jp``, so the taps
and ``fallback`` stay equal. The base case checks the lemmas in the first
cycle, and the induction step shows that every cycle in which they hold is
followed by one in which they hold, so the outputs of the whole tap solver
are equal in every reachable cycle. Both proofs are unbounded.

The mutation reaches the proof's model. In a copy of the generated miter
whose ``jp_re`` pair must be equal like the others, the induction failed
in 37 s. In its trace the accumulator lies below -32,768 at step 29 of
pass one, and the original stores ``16'sh8000`` where the mutant stores
``16'sh7fff``.

2 Runs
======

``make mutant-proofs`` was run on ``c12081f``, one proof after the other at
one thread each, while other long runs shared the machine. The results are
given in the following table.

==============  ============  ================================  ========  ========
Mutant          Module        Result                            Wall (s)  CPU (s)
==============  ============  ================================  ========  ========
divider_bit3    divider       proved (abc pdr)                  21.7      19
solver_jp_re    tap solver    proved (basecase and induction)   89.3      88
==============  ============  ================================  ========  ========

The lines of sby are::

   engine_0 (abc pdr) returned PASS
   engine_0 (smtbmc yices) returned pass for basecase
   engine_0 (smtbmc yices) returned pass for induction
   successful proof by k-induction.

The target took 112.8 s of wall time, with a peak of 70 MB resident in its
largest process. In four runs of the same proofs on the shared machine,
the divider took 19 s to 22 s and the tap solver 70 s to 111 s.

The check was run once on each of two mutants that are not equivalent, on
``4fe75fd``. ``mutant_proofs.py --mutant divider_bit2`` masks bit 2 of the
decrement instead of bit 3. ``abc pdr`` returned FAIL in 2 s with a counterexample,
and the script exited with status 1::

   divider_bit2           different       2.2 s  9 registers
       failed assertion mutant_miter._witness_.check_155 at mutant_miter.sv:51.5-51.43 step 7
         assert (original_done == mutant_done);

The counterexample is given in the following table, with each register
pair as original, mutant. Cycle 0 holds the free start state.

=====  =====  =====  ==========  =======
Cycle  rst_n  start  steps_left  done
=====  =====  =====  ==========  =======
0      0      0      5, 5        1, 1
1      1      1      0, 0        0, 0
2      1      0      9, 9        0, 0
3      1      0      8, 8        0, 0
4      1      0      7, 3        0, 0
5      1      0      6, 2        0, 0
6      1      0      5, 1        0, 0
7      0      0      4, 0        0, 1
=====  =====  =====  ==========  =======

From 8 the original counts to 7, the mutant to 3, so the mutant's ``done``
rises in cycle 7, four cycles early.

``--mutant solver_jp_re_branch`` inverts the condition in the source, as
``if (!(value > 56'sd32767))``, which returns ``16'sh7fff`` for every
value in range. The induction failed on the ``jp_re`` lemma in 5 s, so the
proof was not decided and the script exited with status 1::

   solver_jp_re_branch    undecided       5.2 s  91 registers
       failed assertion mutant_miter._witness_.check_3440 at mutant_miter.sv:226.5-226.191

A search for a trace from the start state (``--bmc 42``, ``abc bmc3``) had
not solved frame 39, the first in which pass one's result reaches the
ports, after 23 minutes, and was stopped. The tap solver's unit test
(``tests/unit/solver/run.py tap_solver``) was therefore run on a scratch
copy of the RTL with this edit. It failed with 441 errors, for example in
pass-one case 8, where ``tap_jp`` is 0 and ``fallback`` 1 against the
expected ``00000800`` and 0. The same test passes on a copy with mutant 24
as proved here. The source-level reading of mutant 24 therefore changes
the outputs, and the select reading is the one proved equivalent above.

3 Open
======

* The mutants check's score is unchanged at 25 of 30. Its proof still runs
  under 20 s of processor time, and this check stands beside it.
* Mutant 24 is proved as the select inverted after Yosys removes the
  undefined arm. If the check's mutant kept that arm undefined, ``jp_re``
  above 32,767 would take a free value there, and that mutant was not
  proved.
* The check shows no trace of its own for the source-level reading of
  mutant 24. The difference was found by the unit test.
* The inputs are free in every cycle, which is more than the block allows,
  so no protocol of the surrounding units is assumed. Mutant 9 is proved
  at the factor unit's parameters only, the instance that holds it.
