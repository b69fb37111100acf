=====================================================================
real_route_11: first layout of the mended RTL, stopped at tree repair
=====================================================================

1 Run
=====

``make signoff FLOW_CORES=13`` was started in a clean clone of ``320e1a1``
(the mended side-tap estimator and the SRAM enables held at the macro pins)
with a build folder that began empty. Synthesis gave 96,941 cells, 4,092
more than release 1.1, most of them the grid writer's second multiplier.

2 Global placement
==================

Global placement diverged near its end. Overflow fell to 0.127 at iteration
420, rose to 0.138, and the wire length grew from 556k to 714k um by
iteration 449. The logic spread over the core, and placed setup at SS read
-1,238.7 ps. Three trials were run from the same ``2_3_pdn.odb``.

=============================  ==========  ==========  ==========  ===========
Trial                          Iterations  HPWL (um)   WNS 3_1     WNS 3_3
=============================  ==========  ==========  ==========  ===========
Flow as committed, 5 threads   449         714,421     -1,238.7    not run
``-overflow 0.15``             411         553,371     -87.6       -0.83
``-max_phi_coef 1.03``         749         502,878     -146.0      -0.93
=============================  ==========  ==========  ==========  ===========

The first trial repeated the 13-thread run exactly, so the placer does not
depend on the thread count. With the density penalty growing by at most 3%
an iteration the solve converged. That setting went into
``flow/place_global.tcl`` at ``9b02133``, and the run was restarted at
``da1d09c`` from global placement.

3 Clock tree
============

After the tree (``4_1_cts``) setup at SS was -142.3 ps and hold at FF -65.5
ps. The worst setup path is the clock-gating check of ``u_gate_group.u_icg``.
The four module clock gates were placed near the macro row, about 100 um
from ``core_rst_n``, whose enable path took 586 ps, and the gates are clocked
137 ps after the root against about 600 ps for the registers. The worst
hold path runs from ``u_grid_writer.beat_rb[4]``, behind a gated branch, to
the scan input of ``u_grid_writer.pilot_store[0][7]`` on the register tree,
with 86 ps of skew at FF. The latency trim moved 59 branches.

Tree repair (``4_2_cts_repair``) left setup at -52.9 ps
(``u_grid_writer.accumulator[8][25]``, TNS -129.4 ns), and the hold repair
inserted about 5,000 buffers without moving the worst hold miss from -52.5
ps, then stopped::

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_regs.response_data\[26\]$_SDFFE_PN0P_/QN'.

The same tree and repair scripts on the ``-overflow 0.15`` placement ended
with setup at -27.6 ps (TNS -102.6 ps) and hold at -5.2 ps, without the
error. The gate placement and the gated branches' skew are the next work.

4 Not done
==========

No stage after ``4_2_cts_repair`` ran, so routing, the views and sign-off of
the mended RTL are open.
