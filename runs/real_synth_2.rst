=============================================
real_synth_2: synthesis at one lane
=============================================

1 Run
=====

``make synth FLOW_BUILD=build/flow_l1 VERILOG_TOP_PARAMS="LANES 1"`` was run on
the RTL of the work tree after commit ``22ec0af``, with the settings of
``flow/config.mk``. It took 22 minutes on one thread (Yosys peak 11 GB).

2 Decision
==========

The two trial syntheses are compared in the following table. Both are far
above the plan's estimate of about 50,000 cells, and one lane is nearer, so
``LANES`` is set to 1. The planned size in the specification (section 12) is
corrected to the measured count; the design is neither padded nor cut.

=============================  ===============  ===============
Figure                         ``LANES`` = 2    ``LANES`` = 1
=============================  ===============  ===============
Run                            real_synth_1     real_synth_2
Standard cells                 130,043          96,589
Flops (``DFFHQNx1``)           21,675           19,403
Clock gates (``ICGx1``)        440              407
SLVT share                     11.2%            14.7%
Total area with macros (um2)   28,753           25,098
=============================  ===============  ===============

At one lane the latency is 4,400 cycles against the limit of
1,400 + 3,168 = 4,568, and back-to-back symbols are 7,024 cycles apart against
8,928 (bench runs ``back_to_back`` and ``workload`` at commit ``c2baa5c``).

3 Outline
=========

At 54% starting utilization the 25,098 um2 give a core of 46,478 um2, which
at 1.6:1 is about 273 um x 170 um. The floorplan stage computes the exact
outline on the row and track grid from the netlist that enters it.

4 Not done
==========

The unit estimates of the plan were each exceeded: the lane by about 50%
(17,700 cells), the output reorder fourfold (three groups of 1,344 bits are
held, because pass-two output leaves in period g+4), the refit fourfold
(eight 14-bit multipliers for the 24-cycle group budget). No unit was reduced.
