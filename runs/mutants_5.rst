===========================================
mutants_5: the equivalence proof's patience
===========================================

1 Cause
=======

Two of the five survivors over all modules are equivalent by the analysis
of runs/mutants_3.rst (section 3): the divider's step count with bit 3 of
the decrement stuck at 0 (mutant 9 of this draw), and the inverted
saturation compare of the tap solver's ``jp_re`` (mutant 24). The mutants
check replaces a mutant that its proof shows to change no output, and the
configuration's ``patience`` is documented to multiply every tool's
time-out. With both survivors replaced the score would be 25 of 28 (89.3%)
against the bar of 85%.

2 Run
=====

``signoff run signoff/pnc_top.toml --only mutants -j 4`` was run on the
RTL and bench of commit ``d99b24e`` in a scratch checkout whose
configuration had ``patience = 40`` in place of 4 (out folder
``/var/cache/pnc/mut5``, 726 s). The report gives::

   OPEN  mutants      1 of 2 items passed, 726 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The draw and every verdict were the same as in run mutants_4. Each
mutant's proof command, which the check writes beside its log, reads the
same in both runs and in the two earlier runs kept on this machine::

   prlimit --cpu=20 --core=0 yosys-abc -c '...; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

The proofs of mutants 9 and 24 ended at that limit with an empty log, and
mutant 18's proof found a difference (``SATISFIABLE``), since the proof
model takes the clock gate's test pin as an input.

3 Result
========

The proof's limit of 20 s of processor time does not follow ``patience``,
so no setting of the configuration gives the two equivalent survivors a
longer proof. The committed configuration keeps ``patience = 4``. The
mutants row stays in signoff/pending, now as a fault of the tool, and an
own formal proof of the two survivors stands in for the check's proof
(runs/mutant_proofs_1.rst).

==================  ===========  ===========  ==============
Patience            All modules  Control      Proof limit
==================  ===========  ===========  ==============
4 (mutants_4)       25 of 30     18 of 20     20 s CPU
40 (mutants_5)      25 of 30     18 of 20     20 s CPU
==================  ===========  ===========  ==============
