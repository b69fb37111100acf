=============================================
release_1, release_2: release runs of pnc_top
=============================================

1 Run
=====

The release bars were run on commit ``d5155f7``, the commit that recorded
the whole sign-off of run ``real_route_7`` (``runs/signoff.csv``). Its
design, flow, constraints, committed views and sign-off configuration are
those at which the sign-off step of ``real_route_7`` ran (``ee84bc0``), and
the two commits between add only the layout picture, run records, the
README and ``runs/signoff.csv``. Release 1.0 adds documents and run records
to ``d5155f7`` and nothing else. The release run read the build of ``real_route_7``
(``make signoff`` from a clean clone and a build folder that began empty,
runs/real_route_7.rst) in the same clone, pulled to ``d5155f7``. Every
content stamp of the flow's stages still matched its inputs (``md5sum -c``
on each stamp), so the databases are those that the checkout builds::

   signoff run signoff/pnc_top.toml --release -D flow=build/flow -D views=build/views -j 10 --out build/signoff/release

The run took about 57 minutes beside the mutants run of
runs/mutants_6.rst, and ended::

   SIGNOFF FAIL pnc_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

2 Result
========

At a release nothing may stay open, so the mutants item, which the whole
sign-off of ``real_route_7`` showed as open under its tool row, fails
here. Every other check passed with the figures of ``real_route_7``, and the
record check compared the 20 figures of ``runs/signoff.csv`` with this
run's and found every one within its tolerance::

   FAIL  mutants      1 of 2 items passed, 2977 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  record       20 of 20 items passed, 0 s

At a release only the design's own bench counts in coverage and mutants.
The extra bench of the reset runs changes neither figure: coverage passed
(99.6% of lines and 99.5% of branches) and the mutants score is the same
25 of 30, 18 of 20 in control.

==========================  ======================  ======================
Item                        ``real_route_7``        ``release_1``
==========================  ======================  ======================
Verdict                     SIGNOFF OPEN            SIGNOFF FAIL
Checks passed               28                      29 (record compared)
Mutants, all modules        25 of 30, open          25 of 30, failed
Mutants, control            18 of 20                18 of 20
Setup, hold (worst)         +1.0 ps, +5.1 ps        +1.0 ps, +5.1 ps
==========================  ======================  ======================

3 Open
======

The block is not signed off. The one item that fails is the mutants score,
listed in signoff/pending as a fault of the tool (runs/mutants_5.rst,
runs/mutants_6.rst): the check's equivalence proof stops at 20 s of
processor time, so mutants 9 and 24, which ``make mutant-proofs`` proves
to change no output of their modules (runs/mutant_proofs_1.rst), count as
missed. With both taken out of the draw the score would be 25 of 28
(89.3%) against the bar of 85%. The other three survivors change no port
(runs/mutants_3.rst, section 3).

4 Release commit
================

The documents of ``d5155f7`` still gave some figures of ``real_route_6``.
Once every figure of the README, the specification and the integration
datasheet came from ``real_route_7``, that commit (``58891d7``) became
release 1.0, and the release bars were run again on it (run
``release_2``), in the same clone pulled to ``58891d7`` with every content
stamp checked again::

   signoff run signoff/pnc_top.toml --release -D flow=build/flow -D views=build/views -j 12 --out build/signoff/release_2

It took 43 minutes and ended as before::

   FAIL  mutants      1 of 2 items passed, 2522 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL pnc_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

Every check but mutants passed with the same figures in both runs.
