==============================================
scratch_early_1: constraints at sign-off early
==============================================

1 Run
=====

``signoff run --early`` was run on the placed scratch database
(``3_3_repair.odb``) with a scratch configuration under
``build/flow_scratch/`` that names ``constraints/func.sdc`` and
``constraints/shift.sdc`` as the modes ``func`` and ``shift``.

::

   PASS  exceptions   3 of 3 items passed, 77 s
   PASS  constrained  19 of 19 items passed, 77 s
   FAIL  sdc          20 of 21 items passed, 77 s
           fail input_delay/func: presetn: no [[timing.port]] gives input_ns (the SDC has [0, 4] ns as written at SS); rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 0.3] ns as written at SS)

2 Cause and fix
===============

The SDC gives ``rst_n`` an input delay of 300 ps against ``clk`` and
``presetn`` 4 ns against ``pclk``, because both resets are released by a flop
of the SoC's reset controller. The locked limits give neither port an
``input_ns``, so sign-off has no budget to hold them to. The SDC stays as it
is. The project's sign-off configuration needs two entries, which only
tighten the catch-all port entry:

::

   [[timing.port]]
   name     = ["rst_n"]
   modes    = ["func"]
   input_ns = [0.0, 0.300]

   [[timing.port]]
   name     = ["presetn"]
   modes    = ["func"]
   input_ns = [0.0, 4.0]

With these entries in the scratch configuration the same run gave
``PASS sdc 21 of 21`` and ``SIGNOFF PARTIAL``.

3 Figures
=========

The early figures of both runs are listed in the following table.

=====================  ===========  ===========
Figure                 Before       After
=====================  ===========  ===========
sdc items passed       20 of 21     21 of 21
timed_endpoints        18,646       18,646
exceptions             8            8
excepted_endpoints     128          128
=====================  ===========  ===========

4 Not checked
=============

The scratch top has no bench, so design and function checks were not run.
Scan ports drive nothing yet, so the early run did not judge scan output
delays or whether the exceptions match a path in shift mode.
