===================================================
mutants_7: rounding ties and the decision SRAM
===================================================

1 Cause
=======

The pass-one side tap estimator and the gating of the SRAM enables at the
macro pins changed the RTL, so the mutants check drew a new set. On the RTL
and bench of ``320e1a1`` it caught 25 of 30 over all modules and 18 of 20 in
control, one short of the bar of 26. The survivors over all modules were 8,
10, 18, 23 and 24, and those in control were 90 and 94. The two that did not
survive an earlier draw are given in the following table.

======  ========================  ============================================
Mutant  Place                     Change
======  ========================  ============================================
8       ``pnc_sram.sv:30``        ``write`` stuck at 0 in ``req & ~write``, so
                                  ``read_q <= req`` and the decision SRAM's
                                  output register is also loaded after writes
23      ``pnc_cmul_round.sv:36``  Bit 13 of ``low_carry`` inverted in the tie
                                  test ``&(low_sum ^ low_carry)`` of lane 0's
                                  forward sweep, real part
======  ========================  ============================================

Mutant 8 has the effect of the earlier draws' decision SRAM mutant, whose
source line changed with the enable gating. Mutants 10, 18 and 24 are the
earlier 9, 18 and 24, and control mutants 90 and 94 are the earlier 90 and
93. The lines that those depend on (the grid writer's ``read_select`` and
``push``, the refit's pilot captures, the divider and the clock gates) are
unchanged since ``d5155f7``, so the analysis of runs/mutants_3.rst (section
3) still holds for them.

2 Mutant 23
===========

The forward sweep forms ``Y = X + 2^15 - 1`` in carry-save form, where
``X`` is ``-l x`` of the previous RE, and bumps the rounded result by one
for a positive tie (the low 16 bits of ``X`` at ``8000h``). The tie test
reads the low parts of the sum and carry rows. With bit 13 inverted the
test misses every positive tie whose low rows add to ``FFFFh`` without a
carry out, and it passes a false tie when they add to ``DFFFh``. Either
changes ``x`` by one LSB, which reaches the soft output through ``W``.

Such ties are rare in received data. A scratch build of the mutant with a
probe on the tie test found one divergence in all the design's runs
(``random_pilots``, ``sum 7fff carry 8000``), and the output there did not
change. A new case, ``round_ties``, holds one 256-QAM symbol (PTRS every
four RBs at offset 6) in which every RB without PTRS has its first RE moved
to the nearest value that leaves an exact positive tie to the rounding of
step 1 of the pass-two forward sweep. The ties alternate between the real
and the imaginary part (99 each). The PTRS RBs are left as received, so the
taps of both passes are those of the received grid, and the model gives the
expected output as for any other case. ``model/gen_cases.py`` finds each
first RE from the remainders of ``-l1 x0`` over every 12-bit RE, sorted
modulo 2^16, in about 6 s.

The ``orders`` run sends the case after the saturation case, so the bench
keeps its twelve runs. ``test_model`` checks that every such RB of the
committed case carries its tie. The check failed on a copy of the case with
the first RE of RB 1 moved by one LSB::

   AssertionError: 197 of 198 RBs carry a rounding tie

``make vectors`` left every other case unchanged, and the bench passed 16 of
16 items on the unmutated RTL (``rtl_simulation_s`` 12.3 s).

3 Mutant 8
==========

The output register of ``u_sram_dec`` is read only by the refit. The output
reorder writes decision words, and the refit reads words ``3g`` to ``3g + 2``
at ``c`` = 12 to 14 of a read period and captures the register at ``c`` =
15 to 17 (specification, section 5.3). A request reaches the register three
cycles later, and writes never meet a refit read (pnc_top asserts this beside
``u_sram_dec``). The register is therefore loaded from the refit's own read
in each capture cycle, with and without the mutant. The mutant also leaves
the macro's pins and contents unchanged, since ``ce_q`` and ``we_q`` are
untouched. The macro model returns the old word in a write cycle, so a
stray load after a write can change the register, but only in cycles that
the refit does not capture.

A proof of this was tried with ``tests/formal/mutant_proofs.py``
(``--mutant sram_read_after_write``), and it is not decided. It runs on a
harness, ``tests/formal/decision_path.sv``, which holds ``pnc_refit`` (one
lane) and ``pnc_sram`` wired as in pnc_top, with the reorder's writes free
in every cycle but those of a refit request. The miter compares every
output of the refit. The proof is 1-induction with lemmas on every register
pair of the harness, which must be equal, except the following.

* ``read_q`` of the mutant may be 1 where the original's is 0, and only
  after a write.
* ``read_qq`` of the mutant covers the original's.
* The output register (``rdata``, ``dec_rdata``) may differ outside
  ``c`` = 15 to 17 of a read period.

Three invariants of the original's schedule tie the request, both copies'
``read_q`` and both copies' ``read_qq`` to ``c`` = 12 to 14, 13 to 15 and 14
to 16 of a read period. They are checked from the second cycle on, after the
reset of the first.

The base case passes. The induction step failed in 762 s on
``stage1_y[1]`` of the refit's second engine::

   sram_read_after_write  undecided     762.1 s  416 registers
       failed assertion ... at mutant_miter.sv:703.5-703.83
         assert (u_original.u_refit.stage1_y[1][1] == u_mutant.u_refit.stage1_y[1][1]);

In its trace the output register and every lemma hold, but the combinational
``level1`` differs between the copies while ``code_a``, ``pilot_a``,
``mod``, ``index1`` and ``slot_valid`` are equal, so the failure lies in
how the proof models the refit's level look-up and not in the decision
path. Its cause was not found, and the proof is left out of ``make
mutant-proofs``.

Three faults of the script that the refit exposed were mended on the way.
Memory words are now named by the declared array, since Yosys merges the
refit's arrays into wider words and left ``diagonal[1]`` and ``[2]`` without
a start assumption (the base case had failed on ``a11``). The proof reads
with ``proc -norom``, because a case statement made into a ROM is free state
in the induction step. ``prep -memx`` reads an address past an array's
declared size as zero, as the description of the proofs already stated,
where the smt2 model took a free word (``sample_a[3]`` in an earlier trace).
The interface pass no longer merges flops into read ports, so every flop of
the proof's model has a lemma. The divider and tap solver proofs still pass
with these changes, and both faulty inputs of mutant_proofs_1 still fail.

The faulty input ``sram_early_load`` loads the output register from
``read_q`` instead of ``read_qq``, a cycle before the read has reached the
macro's output. Its induction failed on the output register's own lemma in
364 s, and the script exited with status 1::

   sram_early_load        undecided     363.7 s  416 registers
       failed assertion ... at mutant_miter.sv:557.5-557.168
         assert ((u_original.dec_rdata == u_mutant.dec_rdata) || !(u_original.u_refit.read_period && ...

The harness runs the refit and the SRAM on one clock. In pnc_top the refit
runs on ``clk_refit``, whose gate the sequencer opens from pass one to the
second solve. A scratch build of the bench counted every ``clk`` edge at
which the refit was running while ``enable_refit`` was low. In all fifteen
runs there were none, against 662,157 edges with the refit running and its
gate open.

4 Runs
======

``make mutants MUTANTS_CORES=3`` was run on ``5353e1c`` (out folder
``build/signoff/mutants``, 611 s)::

   PASS  bench        16 of 16 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 153 s
   PASS  mutants      2 of 2 items passed, 610 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: nothing fails under the pending row pnc_top:mutants in signoff 1.6d: remove the row if its fault is mended

The draw was the same as on ``320e1a1``, and only mutant 23 changed its
verdict. The orders run caught it at the new symbol::

   FAIL orders at cycle 98339: symbol 10 (case round_ties symbol 0) beat 54: expected 02e86611256f8c, got 02e46611256f8c

The scores before and after are given in the following table.

===============  ===========  ===========  ================================
Commit           All modules  Control      Survivors
===============  ===========  ===========  ================================
``320e1a1``      25 of 30     18 of 20     8, 10, 18, 23, 24; 90, 94
``5353e1c``      26 of 30     18 of 20     8, 10, 18, 24; 90, 94
===============  ===========  ===========  ================================

``make mutant-proofs`` was run on the script of this record, one proof
after the other at one thread each, and gave::

   divider_bit3           equivalent      9.5 s  9 registers
   solver_jp_re           equivalent     47.2 s  94 registers

``divider_bit2`` and ``solver_jp_re_branch`` gave ``different`` (1.2 s)
and ``undecided`` (5.9 s), status 1.

5 Open
======

* The mutants check passes, and its note asks for the pending row to be
  removed. Its own proof still stops at 20 s of processor time, so 8, 10
  and 24 stay survivors there.
* Mutant 8 is not proved. Its analysis is the schedule argument of
  section 3, and the proof on the harness is undecided for the reason given
  there. The gate of the refit's clock was checked in simulation only, and
  the rule that writes never meet a refit read rests on pnc_top's
  assertion, which the bench checks.
* Mutant 18 (the refit's clock gate held open) and control mutants 90 and
  94 were not proved. Their analysis is that of runs/mutants_3.rst.
* The ``round_ties`` case puts ties only into step 1 of the pass-two
  forward sweep. The reverse sweep's and pass one's rounding are reached
  only by the received data.
