=====================================================
mutants_6: the mutants check's tool row tried again
=====================================================

1 Run
=====

The mutants row of signoff/pending is a fault of the tool: the check's
equivalence proof stops at 20 s of processor time whatever ``patience`` is
(runs/mutants_5.rst). The row was tried again with the installed sign-off
(version 1.6d, unchanged since the runs of that record) on the RTL and
bench of commit ``d5155f7``::

   signoff run signoff/pnc_top.toml --only mutants -j 4 --out /var/cache/pnc/mut6

The run took 869 s and gave the same draw, the same verdicts and the same
score as the whole sign-off of ``real_route_7``::

   OPEN  mutants      1 of 2 items passed, 869 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

2 Proof limits
==============

The command files of the two equivalent survivors still give the limits of
the earlier runs::

   prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof9.blif; ... dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
   prlimit --cpu=32 --core=0 yosys-abc -c 'read_blif spread9.blif; ... pdr'

and the same for mutant 24. Both proof logs are empty, since ABC was
stopped at its limit before it printed.

3 Result
========

The survivors are the same seven as in mutants_5 and real_route_7 (9, 10,
18, 24 and 30 over all modules, 90 and 93 in control), and the analysis of
each in runs/mutants_3.rst (section 3, where the first two are numbered 10
and 11) stands. Mutants 9 and 24 are proved to
change no output of their modules by ``make mutant-proofs``
(runs/mutant_proofs_1.rst). The row stays in signoff/pending as a tool row.

=================  ===========  ===========  ==============
Run                All modules  Control      Proof limit
=================  ===========  ===========  ==============
mutants_5          25 of 30     18 of 20     20 s CPU
real_route_7       25 of 30     18 of 20     20 s CPU
mutants_6          25 of 30     18 of 20     20 s CPU
=================  ===========  ===========  ==============
