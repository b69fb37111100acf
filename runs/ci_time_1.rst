=================================
ci_time_1: where the CI time goes
=================================

1 Cause
=======

CI took 63 minutes on its last landing, against an aim of 20. ``.ci/run``
called ``make ci``, which ran the model tests, the function checks
(``signoff run --only lock,design,bench,coverage,mutants``), the flow through
global placement with its gate and floorplan checks, and ``signoff run
--early``, one after the other. Only the flow depends on an earlier step, so
the function checks added their whole time to it.

The steps were timed as given in the following table. The model tests, the
function checks, the gate, the floorplan check and the early check were run
for this record at commit ``914f94f``, on the machine that other long runs
shared (load average 14 to 23 on 15 cores), the gate and the checks on a copy
of ``real_route_4``'s globally placed database. The synthesis and placement
stages were not run again. Their times come from the logs and database times
of the builds named, and where the same stage ran more than once the range is
given.

.. list-table::
   :header-rows: 1
   :widths: 34 10 16 40

   * - Step
     - Threads
     - Minutes
     - Source
   * - ``make test-model``
     - 1
     - 0.4
     - Measured (24.8 s, 10 tests, 19.3 s of them regenerating the cases)
   * - ``make mutants``, ``-j 3``
     - 3
     - 18.4
     - Measured (bench 311 s, coverage 331 s and mutants 1,101 s, partly
       side by side; 289% CPU, peak 3.6 GB)
   * - Synthesis (ORFS)
     - 1
     - 20.3
     - Logs of ``real_route_4``'s build: canonicalize 0:15, Yosys 19:45 at
       11.7 GB, database 0:18. Other syntheses of the frozen RTL took 18:05
       to 21:59 in Yosys.
   * - Floorplan
     - 8
     - 0.6
     - Stamp and database times of ``real_route_3``'s build
   * - Scan swap
     - 8
     - 0.5
     - The same
   * - Power grid
     - 8
     - 3.1
     - The same
   * - Global placement
     - 4 to 10
     - 23.4 to 32.6
     - The same, in four builds: 23.4 at 4 threads, 31.9 at 8, 32.6 at 4
       (beside the run at 8) and 29.0 at 10 (the trial netlist of
       ``rtl_check_1``)
   * - CI gate (``scripts/flow_gate.tcl``)
     - 2
     - 1.3
     - Measured (80 s, 1.8 GB)
   * - Floorplan targets (``scripts/check_floorplan.tcl``)
     - 1
     - 0.6
     - Measured (38 s)
   * - ``signoff run --early``, ``-j 2``
     - 2
     - 7.3
     - Measured (435 s, 134% CPU, 5 checks passed; 627 s at ``-j 1``).
       Earlier early runs took 2.7 to 7.5 minutes.

The flow's own steps set the floor. Synthesis runs on one thread in Yosys,
and global placement takes about the same time at 4, 8 and 10 threads, so
more threads would not shorten either. Together they take 44 to 53 minutes
before the first check on the placed database can start.

2 Fix
=====

``.ci/run`` now calls ``make -k -j 4 --output-sync=target ci``. The model
tests and the function checks start at once beside synthesis, and the gate
and the floorplan check run beside the early check, which now needs only the
placed database. ``-k`` keeps every target going when another fails, so that
CI reports every failure, and the output stays grouped by target. The thread
counts are pinned: the flow keeps its 8 (``FLOW_CORES``), the function checks
take 6 (``MUTANTS_CORES``) and the early check 4 (``EARLY_CORES``), which with
synthesis and the tests stays within the 15 cores while they overlap. No
check is dropped, and CI still starts empty.

The new order was tried without synthesis or placement. The databases of
``real_route_4``'s build through global placement were copied with their
content stamps into an empty build folder, where the stamps matched the
checkout, and ``make -k -j 3 --output-sync=target test-model flow-ci early
FLOW_CORES=1 EARLY_CORES=1`` rebuilt nothing, ran the three targets side by
side and passed in 10.5 minutes, the time of the early check at ``-j 1``::

   10 passed in 22.12s
   flow_gate: passed on build/flow/3_1_global.odb
   check_floorplan: all targets met in build/flow/3_1_global.odb
   SIGNOFF PARTIAL pnc_top (not signed off): 5 passed; not run: design, ...

The expected effect is given in the following table. The step times
measured here add up to more than the 63 minutes of the last landing, so the
machine was busier than CI's, and the after figure is taken from the landing's
total less the parts that now overlap. It assumes that the function checks
take no longer than the flow, which holds for every run seen.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Before (min)
     - After, expected (min)
   * - Model tests and function checks
     - 18.8 here at ``-j 3``, one after the other with the flow. The old
       target named no ``-j``, and earlier runs of the bench and mutants
       alone took 11.5 to 17.9.
     - None on the critical path, about 10 at ``-j 6`` beside synthesis
   * - Synthesis to global placement
     - 48 to 57, from logs
     - Unchanged
   * - Gate, floorplan check and early check
     - 5 to 9, one after the other
     - 3 to 7.5, side by side
   * - CI in all
     - 63, on the last landing
     - About 43 to 49, that is 63 less the function checks, the model tests
       and the gate

The aim of 20 minutes is not reached, because synthesis and global placement
alone take over 40 minutes and CI must run both from empty. Two further steps
would shorten them, and neither is taken here. CI's global placement could
leave out the timing-driven and routability-driven passes, which no CI check
needs. That would cut an unmeasured part of its 23 to 33 minutes, but CI
would then no longer place as the flow does, and the supply check would not
see the buffers that timing-driven placement inserts, the cells on which that
check first failed (``scratch_place_1``). The slicer thresholds computed at
elaboration (``rtl_check_1``) brought Yosys to 11:03 at 1.1 GB, about nine
minutes less, but that RTL misses the placed setup target and is not in.

3 Not done
==========

The whole of ``.ci/run`` was not run for this record, and the after figure is
an estimate. To measure it, run ``.ci/run`` under ``time`` in a fresh clone
of the branch with an empty build folder, on a machine that runs nothing
else, and compare the total with the 63 minutes of the last landing. The
function checks were not timed at ``-j 6``, and no synthesis or placement was
run for this record.

4 Measured
==========

CI ran ``.ci/run`` on the landing of commit ``d99b24e`` and passed in 2,626
s (43.8 minutes), within the expected 43 to 49 minutes. By then the slicer
thresholds were computed at elaboration, and the synthesis of that RTL took
12:52 in Yosys (4.7 GB, ``real_route_6``'s build), of which ABC took 237 s
and the ``opt_clean`` and ``opt_expr`` passes 438 s. Global placement of that
build took 25 minutes at 6 threads. The two stages still set CI's floor, so
the aim of 20 minutes stays out of reach without a CI placement that differs
from the flow's.

5 Measured again
================

CI ran ``.ci/run`` on the landing of commit ``d5155f7`` and passed in 3,050
s (50.8 minutes). Since the landing of ``d99b24e`` CI also runs ``make
mutant-proofs`` (about two minutes of proofs, beside synthesis), so the
longer total comes from the flow's part or from a busier machine. The stage
times of that CI run are not on record, and the step that grew was not
found.
