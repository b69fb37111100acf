===========================
Buttercup-PNC specification
===========================

1 Design
========

Buttercup-PNC (``pnc_top``) removes the inter-carrier interference (ICI) that
oscillator phase noise spreads across each uplink OFDM symbol. One instance
serves one layer of one 400 MHz FR2 carrier with 120 kHz subcarrier spacing. A
symbol has 3,168 subcarriers in 264 resource blocks (RBs) of 12 and arrives
once every 8,928 cycles of the 1.0 GHz core clock. Subcarrier ``k = 12r + i``
is position ``i`` (0 to 11) of RB ``r`` (0 to 263). The block is hardened flat
on ASAP7 as one level.

Every symbol is processed twice in a fixed schedule. The grid writer stores the
symbol's resource elements (REs) in a free grid bank, keeps the transmitted
PTRS values of that bank, and fits three ICI taps to the PTRS subcarriers while
the symbol streams in. The tap solver turns the fit into taps, and the factor
unit turns the taps into the factors of the 12 x 12 tridiagonal Toeplitz
system that every RB shares. In pass one the lanes solve each RB's system,
apply the RB's equalizer weight and store hard decisions. The refit unit
follows pass one a few group periods behind the lanes. It rebuilds virtual
pilots from the stored decisions around each PTRS subcarrier and accumulates a
full 3 x 3 least-squares system. When pass one ends, the tap solver solves that
system and the factor unit computes new factors. Pass two repeats the lane work
with the refined factors and sends soft symbols out in ascending subcarrier
order.

The configuration of a symbol (modulation order, PTRS spacing and PTRS offset)
is copied into a set owned by its grid bank when its first beat is accepted.
Every unit reads the set of the bank that it works on, so two symbols in flight
never share one set.

The sizing parameter ``LANES`` is 1 or 2. Two lanes are planned, and a pass
then lasts 1,584 cycles. After trial synthesis ``LANES`` is set to the value
that brings the placed cell count nearest 50,000. Figures are given for two
lanes, with the one-lane figure in parentheses where it differs.

The block contains the units in the following table, each in its own module.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Function
   * - Grid writer
     - ``pnc_grid_writer``
     - Packs 16 REs into a 384-bit row, writes the bank being filled, keeps
       the PTRS values of each bank and accumulates the pass-one fit
   * - Table writer
     - ``pnc_table_writer``
     - Packs 8 RBs into 3 words and writes the free table buffer
   * - Group stager
     - ``pnc_group_stage``
     - Reads one 4-RB group (3 rows) per group period into a double buffer
       and feeds the lanes
   * - Lane (``LANES`` of them)
     - ``pnc_lane``
     - Reverse sweep, forward sweep, RB weight and slicer
   * - Output reorder
     - ``pnc_out_reorder``
     - Returns lane results to ascending subcarrier order, writes the
       decisions in pass one and sends two soft symbols per beat in pass two
   * - Refit
     - ``pnc_refit``
     - Virtual pilots around each PTRS and the 3 x 3 Hermitian accumulation
       during pass one
   * - Tap solver
     - ``pnc_tap_solver``
     - Pass-one taps, refit taps and the fallback taps
   * - Factor unit
     - ``pnc_factor``
     - Factors of the Toeplitz system for the 12 positions, two factor sets
   * - Sequencer
     - ``pnc_sequencer``
     - Schedule, symbol admission, ownership of banks, tables and
       configuration sets, SRAM time slots
   * - Register bank
     - ``pnc_regs``
     - APB4 registers, clock-domain crossings and status
   * - Macro wrapper (8)
     - ``pnc_sram``
     - Input and output registers of one SRAM macro and the test-mode hold
   * - Cell wrappers
     - ``pnc_clock_gate``, ``pnc_sync``, ``pnc_reset_sync``
     - Integrated clock gate, level synchronizer and reset synchronizer

The ports, frame formats, handshake rules and registers are specified in the
Buttercup-PNC interface specification.

2 Number formats
================

2.1 Arithmetic
--------------

Every value is a two's-complement integer with an implied scale ``2^s``, so its
real value is the integer divided by ``2^s``. A complex value is a pair
``(re, im)``. Products are rounded to nearest with ties away from zero, and
rounded results and sums saturate to their format. The arithmetic is defined
exactly by the following primitives, and the RTL matches the reference model
bit for bit.

::

   rnd(x, s)        = x                                   if s = 0
                    = (x + 2^(s-1)) >> s                  if x >= 0
                    = -((-x + 2^(s-1)) >> s)              if x < 0

   sat(x, w)        = min(max(x, -2^(w-1)), 2^(w-1) - 1)

   cmul(a, b, s, w) = (sat(rnd(a.re*b.re - a.im*b.im, s), w),
                       sat(rnd(a.re*b.im + a.im*b.re, s), w))

   divq(n, d, sh)   = q if n >= 0, -q if n < 0, for d > 0, where
                      q = min(floor((|n| * 2^(sh+1) + d) / (2d)), 2^15 - 1)

   conj(a) * b      = (a.re*b.re + a.im*b.im, a.re*b.im - a.im*b.re)
   |a|^2            = a.re^2 + a.im^2

Here ``>>`` is an arithmetic shift (floor), and the products and sums inside a
primitive are exact. ``cmul`` rounds the exact sum once. The RTL may form it
from four or from three real products, provided that the result equals
``cmul``. ``divq`` is a 16-bit quotient rounded half away from zero. It can be
built as a restoring divider on ``X = |n| * 2^(sh+1) + d`` and ``Y = 2d``,
which saturates when ``X >= Y * 2^15``. The fit and refit accumulators and the
residuals of the refit solve are exact integers and are never rounded or
saturated.

2.2 Formats
-----------

The formats of the stored and transferred quantities are listed in the
following table. Widths apply to each of I and Q.

.. list-table::
   :header-rows: 1
   :widths: 46 18 12 24

   * - Quantity
     - Bits
     - Scale
     - Range
   * - RE ``y`` (grid input)
     - 12
     - 2^9
     - +-4
   * - Channel ``H`` and weight ``W`` (table)
     - 12
     - 2^9
     - +-4
   * - Taps ``J0``, ``J+1``, ``J-1``
     - 16
     - 2^14
     - +-2
   * - Factor ``m_i``
     - 18
     - 2^16
     - +-2
   * - Factors ``g_i`` and ``l_i``
     - 16
     - 2^16
     - +-0.5
   * - Pre-scaled ``p_i``, reverse sweep ``w_i``, forward sweep ``x_i``
     - 16
     - 2^12
     - +-8
   * - Equalized ``e_i`` (soft output)
     - 14
     - 2^11
     - +-4
   * - Rebuilt symbol ``xh`` (refit)
     - 14
     - 2^9
     - +-16
   * - Decision code
     - 8 in all
     - none
     - I index in bits 3:0, Q index in bits 7:4

3 Constellations and slicer
===========================

The CONFIG field MOD selects one of four square constellations of unit average
energy. An axis has ``L`` levels, and level ``n`` (0 to ``L-1``) at scale 2^11
is ``round((2n - L + 1) * k * 2^11)`` with ties away from zero and
``k = sqrt(3 / (2(M - 1)))`` for an M-point constellation. The slicer constant
is ``SLICE_K = round(2^12 / k)``. The levels and constants are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 7 12 5 64 12

   * - MOD
     - Constellation
     - L
     - LEVEL[MOD][0 .. L-1]
     - SLICE_K
   * - 0
     - QPSK
     - 2
     - -1448, 1448
     - 5793
   * - 1
     - 16-QAM
     - 4
     - -1943, -648, 648, 1943
     - 12953
   * - 2
     - 64-QAM
     - 8
     - -2212, -1580, -948, -316, 316, 948, 1580, 2212
     - 26545
   * - 3
     - 256-QAM
     - 16
     - -2356, -2042, -1728, -1414, -1100, -785, -471, -157, 157, 471, 785,
       1100, 1414, 1728, 2042, 2356
     - 53405

The slicer maps each axis value ``e`` (14 bits, scale 2^11) to a level index.

::

   idx  = clamp(((e * SLICE_K[MOD]) >> 24) + L/2, 0, L - 1)
   code = idxI | (idxQ << 4)

For QPSK, 16-QAM and 64-QAM the unused high bits of each index are 0.

The PTRS pilot is a QPSK point. Its 2-bit value ``v`` gives ``sI = -1`` when
bit 0 is set and ``+1`` otherwise, and ``sQ`` in the same way from bit 1. The
pilot symbol is ``(sI + j sQ) / sqrt(2)``, whose level at scale 2^11 is
``(1448 sI, 1448 sQ)``.

4 Algorithm
===========

4.1 ICI model
-------------

The RE received at position ``i`` of RB ``r`` is modeled as

::

   y_i = J0 x_i + J+1 x_(i-1) + J-1 x_(i+1),   x = H_r s

where ``s`` is the transmitted symbol and ``H_r`` the RB's channel. Values of
``x`` outside the RB are taken as zero, so each RB is solved on its own. In
matrix form ``y = C x``, where ``C`` is the 12 x 12 tridiagonal Toeplitz matrix
with ``J0`` on the diagonal, ``J+1`` below it and ``J-1`` above it. The lanes
solve ``C x = y`` and apply the RB weight, ``e = W_r x``.

RB ``r`` carries a PTRS when ``r mod S = 0``, at position ``i = OFFSET``. The
spacing ``S`` is 2 when PTRS_SPACING is 0 and 4 when it is 1. The PTRS index is
``j = r / S``, so a symbol has 132 PTRS at spacing 2 and 66 at spacing 4. The
transmitted pilot value of each RE arrives with the grid beat and is read only
at PTRS positions.

4.2 Pass-one fit
----------------

While the symbol streams in, the grid writer accumulates the fit over every
PTRS of the symbol. For the PTRS at RB ``r`` and position ``o``, with pilot
``(sI, sQ)`` and the channel ``H`` of RB ``r`` in the symbol's table, the
exact accumulation is the following.

::

   u0  = (sI*H.re - sQ*H.im, sI*H.im + sQ*H.re)
   A0 += |u0|^2                  N0 += conj(u0) * y_o
   if o >= 1:    Ap += |y_(o-1)|^2     Np += conj(y_(o-1)) * y_o     Cp += conj(y_(o-1)) * u0
   if o <= 10:   Am += |y_(o+1)|^2     Nm += conj(y_(o+1)) * y_o     Cm += conj(y_(o+1)) * u0

The accumulators start at zero with each symbol. ``Ap``, ``Np`` and ``Cp``
serve ``J+1``, and ``Am``, ``Nm`` and ``Cm`` serve ``J-1``. ``Cp`` and ``Cm``
correlate each neighbour with the pilot through the channel, so the tap solve
can remove the pilot's own term from ``Np`` and ``Nm``.

4.3 Pass-one tap solve
----------------------

The tap solver derives the pass-one taps from the fit, with ``DMIN = 2^18``.

::

   if A0 < DMIN:                       taps = IDENTITY, fallback
   N0s = (rnd(N0.re * 46341, 15), rnd(N0.im * 46341, 15))
   J0  = (divq(N0s.re, A0, 14), divq(N0s.im, A0, 14))
   if |J0|^2 < 9 * 2^24:               taps = IDENTITY, fallback
   J0h = (divq(N0.re, A0, 14), divq(N0.im, A0, 14))
   Rp  = Np * 2^14 - J0h * Cp          exact complex product
   Rm  = Nm * 2^14 - J0h * Cm
   J+1 = (0, 0)                        if Ap < DMIN
       = cmul(J0, (divq(Rp.re, Ap, 0), divq(Rp.im, Ap, 0)), 14, 16)   otherwise
   J-1 = (0, 0)                        if Am < DMIN
       = cmul(J0, (divq(Rm.re, Am, 0), divq(Rm.im, Am, 0)), 14, 16)   otherwise
   a side tap with |re| > 2048 or |im| > 2048 is set to (0, 0), fallback

   IDENTITY: J0 = (16384, 0), J+1 = J-1 = (0, 0)

The factor 46341 / 2^15 is sqrt(2). It restores the 1/sqrt(2) of the pilot
symbol, because ``u0`` is built from ``sI + j sQ``. ``J0h`` is the common
phase per unit of ``u0``, so ``J0h u0 / 2^14`` is the pilot's own term
``J0 x_o`` of the PTRS RE. ``Rp / 2^14`` is ``sum conj(y_(o-1)) (y_o - J0 x_o)``,
and the side ratio is the regression of the PTRS RE, less that term, on one
neighbour. The residuals are exact integers. The threshold ``9 * 2^24``
is ``|J0| = 0.75``, and 2048 is a side tap of 0.125. A fallback to IDENTITY
ends the solve. Each side tap is checked and cleared on its own.

4.4 Factors
-----------

The factor unit writes ``C = U L``, with ``U`` upper bidiagonal and ``L`` unit
lower bidiagonal. Pivot ``d_i`` runs from position 11 down to 0, and the
factors are ``m_i = 1/d_i``, ``g_i = J-1 m_i`` and ``l_i = J+1 m_i``. With
``a = J0``, ``b = J-1`` and ``c = J+1`` the computation is the following.

::

   bc = cmul(b, c, 14, 16)
   for i = 11 down to 0:
     d    = (4*a.re, 4*a.im)                                   if i = 11
          = (sat(4*a.re - t.re, 18), sat(4*a.im - t.im, 18))   otherwise,
            with t = cmul(bc, m[i+1], 14, 18)
     n    = |d|^2
     q    = 2^18 - 1                                           if n = 0
          = min(floor((2^49 + n) / (2n)), 2^18 - 1)            otherwise
     m[i] = (sat(rnd(d.re * q, 16), 18), sat(rnd(-d.im * q, 16), 18))
     g[i] = cmul(b, m[i], 14, 16)
     l[i] = cmul(c, m[i], 14, 16)

The pivot ``d`` has scale 2^16. The value ``q`` is ``2^48 / n`` rounded, an
unsigned 18-bit value at scale 2^16, so ``m_i = conj(d) / |d|^2``. A factor
set holds ``m``, ``g`` and ``l`` for the 12 positions.

4.5 Lanes
---------

A lane solves one RB at a time with a reverse sweep and a forward sweep, then
applies the RB weight ``W``. The reverse sweep runs first, so results leave
each RB in ascending order and only one sweep buffer lies between the sweeps.

::

   w[12] = (0, 0)
   for i = 11 down to 0:
     p    = cmul(m[i], y[i], 13, 16)
     t    = cmul(g[i], w[i+1], 16, 32)
     w[i] = (sat(p.re - t.re, 16), sat(p.im - t.im, 16))

   x[-1] = (0, 0)
   for i = 0 to 11:
     t    = cmul(l[i], x[i-1], 16, 32)
     x[i] = (sat(w[i].re - t.re, 16), sat(w[i].im - t.im, 16))
     e[i] = cmul(W, x[i], 10, 14)

The product ``t`` never needs its saturation, because ``|g|`` and ``|l|`` are
below 0.5 and ``|w|`` and ``|x|`` below 8. In pass one each ``e_i`` is sliced
(section 3) and its decision code is stored. In pass two ``e_i`` is the soft
output.

4.6 Refit
---------

During pass one the refit unit rebuilds the transmitted symbols around each
PTRS from the stored decisions ``D`` of the symbol and accumulates a 3 x 3
Hermitian system. For the PTRS at RB ``r`` and position ``o``, with pilot
``(sI, sQ)``, the exact accumulation is the following.

::

   lvl(i) = (1448*sI, 1448*sQ)                               if i = o
          = (LEVEL[MOD][D[i] & 15], LEVEL[MOD][D[i] >> 4])   otherwise
   xh(i)  = cmul(H_r, lvl(i), 11, 14)     for 0 <= i <= 11
          = (0, 0)                        otherwise

   for k in o-1, o, o+1, with 0 <= k <= 11:
     a = (xh(k), xh(k-1), xh(k+1))
     A[i][j] += conj(a[i]) * a[j]    for (i, j) = (0,0), (1,1), (2,2), (0,1), (0,2), (1,2)
     B[i]    += conj(a[i]) * y_k     for i = 0, 1, 2

``D[i]`` is the decision at position ``i`` of RB ``r``. Index 0 of ``a``,
``A`` and ``B`` belongs to ``J0``, index 1 to ``J+1`` and index 2 to ``J-1``.

4.7 Refit solve
---------------

After pass one the tap solver runs two Gauss-Seidel sweeps, starting from the
pass-one taps as they stand after their fallback. The lower triangle is
``A[j][i] = conj(A[i][j])`` for ``j > i``, and ``A[i][i]`` is real.

::

   J = [J0, J+1, J-1] of pass one
   if A[0][0].re < DMIN or A[1][1].re < DMIN or A[2][2].re < DMIN:
     keep the pass-one taps, fallback
   for sweep = 0, 1:
     for i = 0, 1, 2:
       r    = B[i] * 2^14 - (sum over j != i of A[i][j] * J[j])
       J[i] = (divq(r.re, A[i][i].re, 0), divq(r.im, A[i][i].re, 0))
   if |J[0]|^2 < 9 * 2^24, or |re| or |im| of J[1] or J[2] exceeds 2048:
     keep the pass-one taps, fallback

The first fallback skips the sweeps. The residual ``r`` is an exact complex
value. Each ``J[j]`` in the sum is the latest value, so later taps of a sweep
use the taps already updated in it.
Unlike pass one, a refit fallback keeps all three pass-one taps.

4.8 Pass two
------------

Pass two uses factors computed from the refit taps by section 4.4 and repeats
the lane arithmetic of section 4.5. It sends ``e_i`` of every subcarrier out,
two per beat, in ascending order. The refit taps are the values that the tap
registers report.

4.9 Algorithm performance
-------------------------

The error vector magnitude (EVM) is measured by the reference model on the
workload case of the test inputs: 14 symbols of 64-QAM with PTRS every two RBs
at offset 5, Wiener phase noise of 1 kHz 3 dB linewidth over the 4,096-sample
symbol, a per-RB channel, and an SNR of 35 dB per RE. The run is
``python3 model/pnc_model.py --evm tests/cases/workload``, and the figures
over the data REs are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Taps used
     - EVM (dB)
     - EVM (%)
   * - Identity (weight only, no ICI correction)
     - +4.62
     - 170.15
   * - Pass-one J0 alone
     - -20.66
     - 9.26
   * - Pass one, three taps
     - -23.87
     - 6.40
   * - Pass two, refit taps
     - -24.06
     - 6.26

The side taps carry most of the gain. Pass one with three taps is 3.2 dB
better than with ``J0`` alone, and the refit adds 0.2 dB. No side tap of the
14 workload symbols reaches the bound of section 4.3, and neither solve takes
a fallback. Per symbol, pass two is never more than 1 dB worse than ``J0``
alone at 64-QAM and 256-QAM on the generator's inputs, which the model tests
check at both PTRS spacings and several offsets.

5 Schedule and latency
======================

5.1 Group periods
-----------------

A group is 4 RBs, 48 subcarriers. A pass handles the 66 groups of a symbol,
one per group period of ``G = 48 / LANES`` cycles, which is 24 (48). Period
``g`` of a pass that starts at cycle ``P`` is cycles ``P + gG`` to
``P + gG + G - 1``, and ``c`` (0 to ``G-1``) is the cycle inside it. Periods
continue past 65 while the pipeline drains. Passes may follow each other
directly, so period 0 of a pass can be period 66 of the previous pass. Every
stage therefore handles one group per period and carries its own copy of the
group's pass, bank, factor-set and table-buffer selects.

5.2 Steps of a symbol
---------------------

``T0`` is the cycle in which a symbol's last grid beat is accepted. Every step
has a fixed window relative to ``T0``, and each unit must finish its step
inside its window. The windows are given in the following table, with
``P1 = T0 + 352`` and ``P2 = P1 + 71G + 448``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Window
   * - Fit closed (writer's accumulators final)
     - by ``T0 + 32``
   * - Pass-one tap solve
     - ``T0 + 32`` to ``T0 + 96``
   * - Pass-one factors, into one factor set
     - ``T0 + 96`` to ``P1``
   * - Pass one, stager reads group ``g`` in period ``g``
     - periods 0 to 65 from ``P1``
   * - Refit accumulation closed
     - by ``P1 + 71G``
   * - Refit solve
     - ``P1 + 71G`` to ``P1 + 71G + 192``
   * - Pass-two factors, into the other factor set
     - to ``P2``
   * - Pass two, stager reads group ``g`` in period ``g``
     - periods 0 to 65 from ``P2``
   * - Output of group ``g``, beats ``24g`` to ``24g + 23``
     - pass-two period ``g + 4``

Pass one and pass two use different factor sets. A symbol's pass-one factors
can therefore be computed while the previous symbol's pass two still reads its
set.

5.3 Unit use within a group period
----------------------------------

The units that handle group ``g`` of a pass use the periods and cycles in the
following table. Every unit keeps to these fixed offsets.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Unit
     - Period
     - Cycles ``c``
     - Action
   * - Stager (both passes)
     - ``g``
     - 0, 1, 2
     - Reads grid rows ``3g`` to ``3g + 2`` of the bank in process
   * - Stager (both passes)
     - ``g``
     - 0, 1
     - Reads the group's two table words, for ``W``
   * - Lanes
     - ``g`` to ``g + 2``
     - own timing
     - Sweeps, weight and slicer
   * - Output reorder (pass one)
     - ``g + 3``
     - 0, 1, 2
     - Writes decision words ``3g`` to ``3g + 2``
   * - Refit (pass one)
     - ``g + 4``
     - 12, 13, 14
     - Reads decision words ``3g`` to ``3g + 2`` and grid rows ``3g`` to
       ``3g + 2``
   * - Refit (pass one)
     - ``g + 4``
     - 12, 13
     - Reads the group's two table words, for ``H``
   * - Refit (pass one)
     - to the end of ``g + 5``
     - own timing
     - Finishes the accumulation of group ``g``
   * - Output reorder (pass two)
     - ``g + 4``
     - 0 to 23
     - Sends beats ``24g`` to ``24g + 23``, one per cycle

The refit of group 65 ends by ``P1 + 71G``, and ``m_sym_tlast`` goes with beat
1583 in period 69 at ``c = 23``. A grid bank, with its configuration set and
its pilot store, and the table buffer that its symbol claimed are released at
``P2 + 66G``, after the stager's last read in period 65.

5.4 Latency
-----------

The latency is counted from ``T0`` to the cycle of the symbol's first output
beat. Every offset of the schedule is fixed, so it is the same for every
symbol and comes to ``352 + 71G + 448 + 4G``. The budget is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Step
     - Cycles, two lanes
     - Cycles, one lane
   * - Writer drain and fit close
     - 32
     - 32
   * - Pass-one tap solve
     - 64
     - 64
   * - Pass-one factors
     - 256
     - 256
   * - Pass one, lane drain and refit close (71 periods)
     - 1,704
     - 3,408
   * - Refit solve
     - 192
     - 192
   * - Pass-two factors
     - 256
     - 256
   * - Pass two to the first output beat (4 periods)
     - 96
     - 192
   * - Latency
     - 2,600
     - 4,400
   * - Limit, ``1400 + 3168 / LANES``
     - 2,984
     - 4,568
   * - Margin
     - 384
     - 168

The testbench measures the latency of every symbol and checks that it is
constant.

6 Symbol admission and spacing
==============================

6.1 First beat
--------------

A symbol's first grid beat is accepted only when both of the following hold:

- the configuration has been loaded through the handshake since the last core
  reset (section 8.4), and
- a grid bank is free, which means that the previous symbol of that bank has
  been released at its ``P2 + 66G`` or dropped, and the bank's configuration
  set is free.

At its first beat the symbol copies the core's configuration into the bank's
set and claims the latest complete channel table. A symbol whose first beat
finds no complete table is dropped and claims no bank, set or table. A dropped
frame's bank, configuration set and table claim are free for a first beat in
the cycle after its last beat. The table rules are given in the interface
specification, section 4.

6.2 Last beat and spacing
-------------------------

The last grid beat (beat 1583) is held, with ``s_grid_tready`` low, until
``T0 >= T0prev + OCC``. ``T0prev`` is the ``T0`` of the previous symbol that
was processed. A dropped frame does not set it. The occupancy ``OCC`` is

::

   OCC = (P2 - P1) + 66G = 137G + 448

which is 3,736 (7,024) cycles. The pass one of the new symbol then starts no
earlier than ``P2 + 66G`` of the previous symbol, directly after its pass two,
and every symbol sees the same latency. ``s_grid_tready`` is a register output
decoded from the beat count, so the hold is applied before ``tlast`` is seen.

With input offered back to back, consecutive symbols are exactly 3,736 (7,024)
cycles apart. The testbench reports this spacing as ``symbol_cycles``. The
statement of work asks for at most 8,928 cycles, which leaves 5,192 (1,904).

The first-beat rule and the spacing rule work together. At two lanes, when
symbol N is in bank A with ``T0 = 0``, symbol N+1 fills bank B and its last beat is accepted
at cycle 3,736. Symbol N+2 goes to bank A, which is released at
``P2 + 66G = 4,088``, so its first beat waits until then. Its last beat is
offered at cycle 5,671 at the earliest and is held until cycle 7,472 by the
spacing rule.

7 Memories
==========

7.1 Macros and maps
-------------------

The block contains eight ``fakeram_256x128`` macros, each single port with 256
words of 128 bits, 16.72 um x 84 um, with its pins on M4 on one side. Each
macro sits behind ``pnc_sram``, which registers the macro's inputs and output.
A read requested in cycle ``c`` returns ``rdata`` in cycle ``c + 3``, and a
write requested in cycle ``c`` lands at the macro's clock edge at the end of
cycle ``c + 1``. The input registers are scan flops, so ``pnc_sram`` holds
``ce_in`` and ``we_in`` low at the macro pins while ``test_mode`` is 1. The
macro has a typical-corner Liberty view only, so timing figures through it are
estimates.

The use and address map of each macro are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Instances
     - Content
     - Address map
   * - ``u_sram_grid_a0`` to ``u_sram_grid_a2``, ``u_sram_grid_b0`` to
       ``u_sram_grid_b2``
     - Bank A and bank B, slots 0 to 2
     - Row ``q`` (0 to 197) holds subcarriers ``16q`` to ``16q + 15``. The
       384-bit row is {slot 2, slot 1, slot 0}, and subcarrier ``16q + k``
       sits at row bits ``[24k+23:24k]`` as {Q, I}.
   * - ``u_sram_dec``
     - Pass-one decisions of the symbol in process
     - Word ``q`` (0 to 197) holds the decisions of subcarriers ``16q`` to
       ``16q + 15``, that of ``16q + k`` at bits ``[8k+7:8k]``.
   * - ``u_sram_table``
     - Two channel tables
     - Table ``t`` (0 or 1) occupies words ``128t`` to ``128t + 98``. The
       record of RB ``r`` sits at bits ``[48j+47:48j]`` of {word ``3u+2``,
       word ``3u+1``, word ``3u``}, with ``u = r / 8`` and ``j = r mod 8``.
       A record is ``H.I [11:0]``, ``H.Q [23:12]``, ``W.I [35:24]`` and
       ``W.Q [47:36]``.

Group ``g`` (RBs ``4g`` to ``4g + 3``, subcarriers ``48g`` to ``48g + 47``)
is grid rows ``3g`` to ``3g + 2`` and decision words ``3g`` to ``3g + 2``. Its
table records are in words ``3(g/2)`` and ``3(g/2) + 1`` for even ``g``, and in
words ``3(g/2) + 1`` and ``3(g/2) + 2`` for odd ``g``, within its table.

The transmitted PTRS values are kept in a register file of 2 x 132 x 2 bits,
one set per bank, written by the grid writer. Entry ``j`` holds the pilot of
PTRS index ``j``.

7.2 Port time slots
-------------------

The macro ports are divided among their users by a fixed time-slot schedule,
so that no read waits on another access. The use of each port in the group
periods of a pass is given in the following table, where ``g`` is the period
number.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Macro
     - ``c`` = 0, 1, 2
     - ``c`` = 12, 13, 14
     - Other cycles
   * - Grid, bank in process
     - Stager reads group ``g``
     - Refit reads group ``g - 4`` (pass one)
     - Idle
   * - Grid, bank being filled
     - Grid writer
     - Grid writer
     - Grid writer, one row after every 8 accepted beats
   * - Decisions
     - Output reorder writes group ``g - 3`` (pass one)
     - Refit reads group ``g - 4`` (pass one)
     - Idle
   * - Table
     - Stager reads group ``g`` at ``c`` = 0, 1
     - Refit reads group ``g - 4`` at ``c`` = 12, 13 (pass one)
     - Fit reads of the grid writer first, then writes of the table writer

The table macro's cycles ``c = 2`` and ``c = 14`` belong to the last column,
and so does every cycle outside the periods of a pass. The grid writer reads
the channel of each PTRS RB from the table that its symbol claimed. The table
writer is the only user that can wait, and it lowers ``s_chan_tready`` while
it has no write slot. The bank in process is only read and the other bank is
only written, because a bank is released only after its last read (section
6.1).

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

The block has two clocks, listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Clock
     - Functional mode
     - Notes
   * - ``clk``
     - 1.0 GHz (1.0 ns)
     - Core clock. Timed at SS 0.63 V 100 C with 30 ps setup and 8 ps hold
       uncertainty, and hold is also met at FF.
   * - ``pclk``
     - 100 MHz (10 ns)
     - APB clock, asynchronous to ``clk``.

In scan shift both clocks run at 100 MHz (10 ns) from one shift clock and are
timed together. The scan links that pass from one clock's tree to the other
go through a lockup latch and keep their hold check. The functional crossings
from ``pclk`` to ``clk`` end on D pins of scan flops, which sample their scan
input while ``scan_en`` is 1: their hold is not checked in shift, as in
functional mode, where the two clocks are asynchronous. Their setup keeps the
10 ns period. Timing uses 5% on-chip variation at every corner.

8.2 Resets
----------

The core reset ``rst_n`` and the APB reset ``presetn`` are active low. At the
boundary each is asserted and released synchronously to its own clock. The SoC
drives ``rst_n`` from a ``clk`` flop and ``presetn`` from a ``pclk`` flop, and
the functional-mode constraints give both an input delay. Inside the block each
reset passes through ``pnc_reset_sync``, which asserts its output
asynchronously and releases it two clock edges after the reset input rises.

Control flops take a synchronous reset from the synchronizer output. Datapath
flops have no reset, so every flop except those of the reset synchronizers can
be replaced by a scan flop. ``s_grid_tready``, ``s_chan_tready`` and
``m_sym_tvalid`` are ANDed with the ``rst_n`` port itself, so no beat is
accepted or sent in the cycle in which ``rst_n`` falls, and the path from
``rst_n`` to these outputs is short enough for the 400 ps output budget. The
ready and valid flops behind them are held low by the synchronous reset until
two cycles after ``rst_n`` rises. The enable of every ``pnc_clock_gate`` is ORed with the inverted
synchronized reset of its domain, so gated units see the reset edges.

Each reset acts on its own domain only, and the other domain keeps running.
The effect of each reset alone is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - State
     - ``rst_n`` alone
     - ``presetn`` alone
   * - Sequencer, schedule, bank and table ownership
     - Cleared, no symbol in flight
     - Kept
   * - Channel tables
     - None complete
     - Kept
   * - Symbols in flight
     - Lost, an output in progress stops
     - Processed and output
   * - Core configuration and the banks' sets
     - Reloaded from CONFIG through the handshake
     - Kept
   * - ERRORS and SYMBOLS counts
     - Cleared
     - Kept
   * - CONFIG register
     - Kept
     - Cleared to 0
   * - Own half of each handshake
     - Cleared, ``cfg_need`` set
     - Cleared
   * - Datapath flops and SRAM contents
     - Not reset
     - Not reset

After a core reset both stream inputs stay not ready until the configuration
has been loaded. After an APB reset alone the core goes on with the
configuration that it had, while CONFIG reads 0 until it is written again. The
port-level outcomes are given in the interface specification, section 6.

8.3 Minimum reset lengths
-------------------------

Each reset must be long enough for every clock gate, control flop and
handshake that it clears. The needs are given in the following table, in
cycles of the reset's own clock.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Need
     - ``rst_n`` (clk)
     - ``presetn`` (pclk)
   * - Reset synchronizer output falls (asynchronous)
     - 0
     - 0
   * - Clock gate latch opens in the low phase of the clock
     - 1
     - 1
   * - Control flops, gated ones included, take the synchronous reset
     - 1
     - 1
   * - Own halves of both handshakes clear, on the same edge
     - 0
     - 0
   * - The other domain sees the reset
     - 30 (three pclk periods)
     - below 1 (the core sees ``req`` fall within three clk cycles)
   * - Minimum low time
     - 32
     - 4

The longest need of ``rst_n`` is that of the APB side. A core reset must last
three pclk periods (30 ns) so that the APB side sees it at any phase of
``pclk``, and the minimum is rounded up to 32 ``clk`` cycles. The longest need
of ``presetn`` is the two cycles of the gate latch and the synchronous reset,
and the minimum of 4 ``pclk`` cycles is twice that. The release through the
synchronizer adds two cycles of the reset's clock inside the block.

8.4 Crossings
-------------

Configuration crosses from ``pclk`` to ``clk`` through a four-phase level
handshake. The APB side holds CONFIG, a transmit holding register and ``req``.
A transfer starts when a load is pending and the synchronized acknowledge is
low. It copies CONFIG into the holding register and raises ``req``. A load is
made pending by a CONFIG write and by the synchronized core request
``cfg_need``, a core flop that is 1 from a core reset until the next load. On
synchronized ``req`` high with ``ack`` low, the core loads its configuration
shadow from the holding register, raises ``ack`` and clears ``cfg_need``. It
drops ``ack`` when ``req`` falls, and the APB side drops ``req`` when it sees
``ack``. Each side resets only its own flops.

Status crosses from ``clk`` to ``pclk`` by the same handshake in the other
direction, running in a loop. The core takes a snapshot of the status bundle
and raises ``req``, and the APB side loads the bundle and acknowledges. The
crossings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Signal
     - Direction
     - Scheme
   * - Configuration ``req``, status ``ack``
     - ``pclk`` to ``clk``
     - Two-stage synchronizer (``pnc_sync``)
   * - Configuration ``ack``, status ``req``, ``cfg_need``, core reset
     - ``clk`` to ``pclk``
     - Two-stage synchronizer (``pnc_sync``)
   * - Configuration holding register
     - ``pclk`` to ``clk``
     - Held stable while ``req`` is high, loaded on synchronized ``req``
   * - Status bundle
     - ``clk`` to ``pclk``
     - Held stable while ``req`` is high, loaded on synchronized ``req``
   * - ``rst_n``, ``presetn``
     - into ``clk``, ``pclk``
     - Reset synchronizer (``pnc_reset_sync``)

The crossing paths are bounded by the capturing clock's period in the
functional-mode constraints, so held data never lags its qualifier by more
than one capturing cycle.

8.5 Modes
---------

The block has the two modes in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - Functional operation
   * - ``shift``
     - 1
     - 1
     - Scan shift at 100 MHz. Every scan flop takes its scan input, every
       clock gate is open and the SRAMs are disabled.

9 Lane pipeline
===============

Each lane takes one RE per cycle. Both sweeps carry a dependency from one
subcarrier to the next, so each lane interleaves two RBs and each loop has two
cycles. The stages are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - L1, L2
     - Stager read and factor select, then the pre-scale ``m_i y_i``
   * - L3, L4
     - Reverse-sweep loop (complex multiply, subtract, round, saturate)
   * - L5, L6
     - Forward-sweep loop, reading the sweep buffer at its subtract
   * - L7, L8
     - RB weight multiply, then round, saturate to 14 bits and slice (pass
       one) or pass on (pass two)

The sweep buffer holds one RB per interleave slot and is double-buffered. It is
storage written from the L4 register and read by L5, not a stage, and its
registers are named apart from the stage registers. Stage registers carry
their stage in their names (``l3_...``), so that the stage-use script can group
them. A stage's use is the delay from its launching clock edge to the data
arrival at its registers, divided by the period. The cuts are set at trial
placement so that each stage lands between 60% and 95% of the period at SS.
After routing, the worst path of each stage must use at least 60%.

Each bit of a complex operand feeds two real products, which is 28 to 36 loads
for a 14 to 18-bit partner. Each operand register (the selected factor, the
loop registers ``w`` and ``x``, and the weight) is therefore duplicated once
per real-product pair, or the three-multiplier form is used. After placement no
lane or tap-solver register drives more than 24 sinks. The copies are kept
through synthesis, and no buffer is placed inside a sweep loop.

10 Floorplan
============

The outline is a rectangle of 1.6:1 with its long edges north and south, at
54% starting utilization. Utilization counts the macros and is measured on
the netlist that enters the floorplan. The final outline is computed from the
cell area of the first synthesis by the method of section 12.2.

The eight macros stand in one row along the north edge as four facing pairs.
The west macro of a pair is placed MY and the east one R0, so their pin edges
face a channel of about 14 um between them. From west to east the pairs are
decisions and table, grid slot 0 (bank A and bank B), grid slot 1 and grid slot
2. The two banks of a grid slot share their pin channel, so the bank select is
made there and one 128-bit bus per slot crosses to the lanes. The macros block
M1 to M4 only.

The three streams sit on the south edge in the pin order of the abutting
channel-estimation partition. From west to east they are ``s_chan_*``,
``s_grid_*`` and ``m_sym_*``, each bus in ascending bit order, and ``clk`` and
``rst_n`` sit at the middle of the edge. The APB and test ports sit on the
north edge. Their wires route south over the macros on M5 to M7 to the register
bank and synchronizers, which are placed in the north-east corner of the south
band.

The grid writer is placed south of the grid slots near ``s_grid_*``, the table
writer near ``s_chan_*``, the stager and lanes in the middle of the south band,
and the output reorder near ``m_sym_*``. Placement is driven by the RTL
hierarchy and by soft blockages in the mouths of the pin channels.

11 Power grid, clock tree and scan
==================================

11.1 Power grid
---------------

The power grid uses the M1 and M2 rails, straps on M5 and M6, sparse vertical
straps on M7, and a mesh on M8 and M9. M6 and M8 both run horizontally, so the
M8 straps land on the M7 straps. Via arrays above M6 take the cut pitches that
the ASAP7 rules need. Only M8 and M9 carry power between blocks, and signals
are routed on M1 to M7. The grid is fed at points on M9 that model the SoC's
bump array, with VDD and VSS staggered, and not along every strap. Each rail's
bumps stand 40 um apart in x and y, and the two arrays are offset from each
other by 20 um in both directions. A bump feeds every M9 strap of its rail
under its 16 um pad. The static drop must stay within 3% on each rail, with
3 mW taken for each macro.

11.2 Clock tree and gating
--------------------------

The core clock tree is built on M5 and above, and its trunk nets (those
that drive only tree buffers and clock gates) carry a non-default rule of
twice the spacing at the default width on M5 to M7; leaf nets keep the
default rule. Its slew at the clock pins stays within 60 ps at TT. Leaf nets
are routed on M2 to M4 at about 1.8 times their half perimeter, so a leaf
holds at most 16 registers within 40 um of half perimeter, and a trunk net
is held to 45 ps at SS in the placement estimate. No register hangs on a
net that also drives tree buffers. Coarse clock gates
(``ICGx1_ASAP7_75t_R`` behind ``pnc_clock_gate``) stop each unit while the
schedule leaves it idle, and synthesis adds fine gates on enabled register
groups. Synthesis ties the test pin of the gates that it adds low, so the scan
step connects the test pin of every clock gate to ``scan_en``, and the scan
target check fails on any gate whose test pin is tied. Each macro's
clock pin is placed on the register tree with a planned early skew, so that its
50 ps input hold is met without rows of hold buffers.

11.3 Scan and cell use
----------------------

Full scan uses 16 chains of near-equal length, stitched after placement by a
project Tcl script. Once the clock tree is built, each chain is reordered so
that the flops of one leaf clock net follow each other; its members, ports,
lockup latches and length stay as stitched. A link inside one leaf sees no
skew between tree branches and needs no hold buffer. Plain flops are swapped to ``SDFHx*`` cells, whose ``QN``
output inverts the chain. A lockup latch (``DLLx1``) sits wherever a chain
passes from one clock to the other. Only the flops of the reset synchronizers
stay outside the chains. The scan ports exist in the RTL, with ``scan_out``
tied low until the chains are stitched.

SLVT cells may make up at most 28% of the cells, for the radio unit's leakage
budget. LVT cells are not restricted.

12 Sizes and margins
====================

12.1 Cell estimate
------------------

The cell count is estimated by unit in the following table. The figures are
planning estimates, before scan, clock tree and hold repair.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Cells, two lanes (est.)
     - Cells, one lane (est.)
   * - Grid writer
     - 4,600
     - 4,600
   * - Table writer
     - 1,000
     - 1,000
   * - Group stager
     - 3,500
     - 3,500
   * - Lanes, 12,000 each
     - 24,000
     - 12,000
   * - Output reorder
     - 3,000
     - 3,000
   * - Refit
     - 4,000
     - 4,000
   * - Tap solver
     - 3,000
     - 3,000
   * - Factor unit
     - 3,500
     - 3,500
   * - Sequencer
     - 1,500
     - 1,500
   * - Register bank
     - 2,000
     - 2,000
   * - Macro wrappers, 8 x 266 flops
     - 2,500
     - 2,500
   * - Total
     - 52,600
     - 40,600

The trial syntheses (runs ``real_synth_1`` and ``real_synth_2``, described in
the run records) measured far more than the estimate, as the following table
shows. ``LANES`` is therefore 1, the value nearest the estimate, and the planned
size of the block is the measured one lane count of about 97,000 cells before
scan, clock tree and hold repair. The lane (about 17,700 cells), the output
reorder, which holds three groups of results because pass-two output leaves in
period ``g+4``, and the refit, whose eight multipliers serve the 24-cycle group
budget, are each several times their estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Synthesis
     - Two lanes
     - One lane
   * - Standard cells
     - 130,043
     - 96,589
   * - Flops
     - 21,675
     - 19,403
   * - Area with macros
     - 28,753 um2
     - 25,098 um2

12.2 Outline
------------

The core area is the cell area plus the macro area, divided by the starting
utilization of 0.54. The width is ``sqrt(1.6 x area)`` and the height is the
width divided by 1.6. The planning estimate takes an average cell of
0.14 um2, and each macro is 16.72 um x 84 um, or 1,404.5 um2. The resulting
estimate is given in the following table. The outline of the block is computed
by the same method from the synthesized netlist at one lane, as section 12.4
gives it for the frozen RTL. The floorplan stage sets the exact outline on the
row and track grid.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item (planning estimate)
     - Two lanes
     - One lane
   * - Cell area
     - 7,364 um2
     - 5,684 um2
   * - Macro area, 8 macros
     - 11,236 um2
     - 11,236 um2
   * - Core area at 54%
     - 34,444 um2
     - 31,333 um2
   * - Core, width x height
     - 235 um x 147 um
     - 224 um x 140 um

12.3 Margins
------------

The macro row is ``8 x 16.72 + 4 x 14 = 189.76 um`` long, about 190 um. It fits
the estimated width with 45 um (34 um) to spare. The south band below the 84 um row is
63 um (56 um) high. At two lanes its 14,805 um2 hold the 7,364 um2 of cells at
about 50%, which leaves room for scan flops, the clock tree and hold repair.

The south edge carries 214 pins (99 for ``s_chan_*``, 55 for ``s_grid_*``, 58
for ``m_sym_*``, and ``clk`` and ``rst_n``), an average pitch of about 1.1 um
at two lanes. The north edge carries the 90 APB and 34 test pins.

The latency margin is given in section 5.4 and the spacing margin in section
6.2.

12.4 Outline of the frozen netlist
----------------------------------

The frozen RTL (section 13) synthesizes at one lane to 93,856 cells and
13,961.4 um2 of standard cells before scan; the eight macros add 11,235.8
um2, for 25,197.2 um2 in all (floorplan stage of run ``real_place_4``, which
read this netlist). At the starting utilization of 0.54 the core needs
46,661.6 um2. The core height is ``sqrt(46,661.6 / 1.6) = 170.77 um``,
rounded to a multiple of 2.16 um (eight rows, so that the macros' M4 pins
sit on tracks), which gives 170.640 um. The core width is the area divided
by that height, 273.45 um, rounded to a multiple of four sites (0.216 um),
which gives 273.456 um. The core is then 273.456 um x 170.640 um, 46,662.5
um2, at 1.603:1 and 54.00% utilization. A margin of 4.32 um on every side
holds the pins and the power ring, so the die outline is

* width 282.096 um,
* height 179.280 um,
* area 50,574.2 um2.

This area is the goal for the die outline of the block.

13 RTL freeze
=============

The RTL is frozen at commit ``4d71576``. The runs that called for the last
changes were the placements ``real_place_1`` to ``real_place_4`` and the
first back-end pass ``real_route_1``. The last change split the grid
writer's sum stage, the deepest cone of the flat netlist. After it, placed
setup at SS is -1.1 ps (TNS -2.4 ps), every lane stage uses 77.4% to 94.3%
of the period, and no lane or tap-solver register drives more than 21 sinks
(run ``real_place_4``). The first layout of the frozen RTL taken to GDS (run ``real_route_3``,
the detailed router's first iteration only) has, at sign-off, setup of
-38.7 ps at SS and hold of -55.4 ps at FF in functional mode and -293.5 ps
in scan shift, and its route is not clean. These misses come from the
clock tree's skew between branches, the scan and synchronizer paths in
shift, and the unfinished route, and are left to the flow and the ECO
stage. Built again by ``make signoff`` from a clean checkout with the flow's
defaults (run ``real_route_4``), the layout routes with no violation and
passes sign-off's routing, drc, lvs and electrical checks; setup is
-9.0 ps at SS on 23 endpoints and hold -14.7 ps at FF on 9, and the
functional crossings from ``pclk`` to ``clk`` are no longer held to a hold
check in scan shift (section 8.1).

The RTL with the two changes below, built by ``make signoff`` at commit
``d99b24e`` in a build folder that began empty (run ``real_route_6``),
passes sign-off's slack check in both modes at SS, TT and FF. Setup is
+0.6 ps at SS, from ``u_group_stage.feed_count[5]`` to ``feed_y[18]``, and
hold is +5.0 ps at FF, from ``bank_read_data[299]`` to
``u_group_stage.grid_buffer[1][299]``. Routing, DRC, LVS, the rtl and
equivalence proofs and gate-level simulation pass. Sign-off failed on the
names of the crossing registers and on the VSS drop below the macro row
(4.19%), both since fixed outside the RTL, and the port registers' clock
skew (75.7 ps at SS) and the mutant score stay open.

The same RTL, built again by ``make signoff`` from a build folder that began
empty with the corrected power grid, the netlist names of the crossing
registers and the clock tree's latency trim (run ``real_route_7``, commits
``451395d`` to ``ee84bc0``), passes every sign-off check but mutants, which
stays open as a fault of the tool. Setup is +1.0 ps at SS, from
``u_factor.stage2_dest[1]`` to ``u_factor.d_im[8]``, and hold is +5.1 ps
at FF, from ``bank_read_data[116]`` to the scan input of
``dec_read_data[115]``. The worst rail drops 1.86%, and the port registers
lie within 22.8 ps of the mean clock arrival at SS.

With the scan reorder and the mirroring pass made independent of memory
addresses, the same RTL built by ``make signoff`` at commit ``1b4e0fd``
(run ``real_route_9``) passes every sign-off check but mutants, apart
from the rebuilt check, which compared with views committed from another
build. Setup is +0.45 ps at SS, from ``u_tap_solver.accumulator_re[11]``
to ``u_tap_solver.jp_re[0]``, and hold is +1.6 ps at FF, from
``u_out_reorder.beat_pick[0][5]`` to the scan input of
``u_out_reorder.store[1][536]``. The worst rail drops 1.85%, and the port
registers lie within 21.5 ps of the mean clock arrival at SS. A second
build of that commit from an empty build folder (run ``real_route_10``)
gave the same databases and views.

Line and branch coverage of the frozen RTL are 99.6% and 99.5%, from
``signoff run --only lock,design,bench,coverage,mutants`` on the RTL of
commit ``4d71576``, which also caught 25 of 30 mutants (17 of 20 in control
logic).

From the freeze on, a change to rtl/ states in its commit message the
report, review finding or failing test that calls for it.

Four changes have been made since the freeze. The sign-off rtl check reads the
RTL to gates without folding constant function calls, and the slicer's
threshold function built 104 dividers of 64 bits there, so that the check
was killed for memory (runs ``rtl_check_1``, ``real_route_3`` and
``real_route_4``). The slicer now indexes a table of thresholds that one
constant function builds at elaboration. The thresholds and the slicer's
decisions are unchanged, and the bench gives the same latency (4,400
cycles) and spacing (7,024 cycles).

The factor unit's reciprocal operand is now selected by the scale issue's
rounding flag (``issue_round_scale``) instead of a select register of its
own. Both registers were set for the scale issue alone, so synthesis merged
them into one, and the rtl check, which compares next states from matching
register states, then found 134 bits of the multipliers' carry-save
registers different from the RTL in states where the two could differ
(run ``rtl_check_2``). The operands, products and factors are unchanged.

The pass-one side taps are fitted to the PTRS RE less the pilot's own
term (sections 4.2 and 4.3), so that no 64-QAM or 256-QAM symbol of pass
two is clearly worse than the common phase alone. The grid writer has a
second four-operation multiply-accumulate for the cross sums, and the tap
solver a pass-one schedule that forms ``J0h`` before the side ratios.
Latency (4,400 cycles) and spacing (7,024 cycles) are unchanged, and the
RTL still matches the reference model bit for bit.

The SRAM wrappers hold each macro's ``ce_in`` and ``we_in`` at 0 at the
macro pins while ``test_mode`` is 1 (section 8.5), behind the enable
registers, which are scan flops and so carry pattern bits in shift.

With both changes the RTL synthesizes to 96,941 cells in the frozen
outline. Its layout is run ``real_route_14``, which passes the whole
sign-off (its run record gives the figures).

14 Test plan
============

14.1 Runs
---------

The self-checking testbench (``tb/pnc_tb.sv``) drives both streams and the
APB bus from the case vectors of the reference model (``tests/cases``). It
compares every output beat with the model, measures the latency of every
symbol, reads the registers back and judges the ports in every cycle. Its runs
are given in the following table. The first twelve are the design's bench. The
three reset runs stand in the sign-off configuration as an extra bench of the
same top, because the design's bench holds at most twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Checks
   * - ``workload``
     - One slot of 14 symbols at the air rate, the table at the slot start.
       Gives the activity for power.
   * - ``back_to_back``
     - Input offered back to back. Constant latency, symbol spacing
       (``symbol_cycles``) and BUSY.
   * - ``orders``
     - QPSK to 256-QAM, then outputs, decisions and side taps driven into
       saturation, then exact rounding ties in the pass-two forward sweep
   * - ``ptrs``, ``random_pilots``
     - PTRS spacings and offsets, 256-QAM at both spacings, random pilot
       values, idle beats in the input
   * - ``config_change``
     - CONFIG writes in the cycle of a first beat and between symbols
   * - ``tables``
     - Tables back to back, during a symbol, against both protected buffers,
       and a last table beat that meets a first beat
   * - ``fallback``
     - Tap fallbacks, LAST_FALLBACK and ERRORS[31:24] past 16
   * - ``framing``
     - Frames of the wrong length, symbols with no table, counters that
       saturate
   * - ``apb``
     - Register map, strobes, refused accesses, accesses back to back, and
       presetn in an access phase
   * - ``resets``
     - Each reset alone in mid-traffic, a core reset at chosen beats of both
       streams, both resets from random traffic
   * - ``reset_sweep``
     - Each reset, and both, in each cycle of a CONFIG transfer
   * - ``reset_access``
     - The first access after each reset, for each row of the interface
       specification's table in section 6.3
   * - ``reset_random``
     - Both resets at their minimum lengths from a random value in every
       register, then each alone from random traffic
   * - ``reset_crossings``
     - Each reset, and both, in each cycle of the status transfer and of the
       reload after a core reset

14.2 Ports in every cycle
-------------------------

Every run judges the ports in every cycle, not only in valid beats, as listed
below.

- Both ``tready`` outputs and ``m_sym_tvalid`` are low while ``rst_n`` is low
  and in the two cycles after it rises, and both ``tready`` outputs rise in
  the same cycle once the configuration is loaded.
- ``s_grid_tready`` is high inside a frame, at a first beat while a grid bank
  is free, and at a last beat once the spacing has been reached. The bench's
  view of releases and spacing leaves two cycles of slack.
- ``m_sym_tvalid`` is high exactly in the output cycles of the schedule.
- ``pready`` is 1.
- ``prdata`` and ``pslverr`` keep their values outside access phases while
  ``presetn`` is high.

``m_sym_tdata`` and ``m_sym_tlast`` are judged in valid beats, and the
values of ``prdata`` and ``pslverr`` in access phases, where the interface
specification fixes them. ``scan_out`` is not judged, because the bench also runs on the
stitched netlist, where the chains drive it.

14.3 Reset cases
----------------

The reset cases are covered by the runs in the following table. Unless a
case needs a longer reset, ``rst_n`` lasts its minimum of 32 ``clk`` cycles
and ``presetn`` its minimum of 4 ``pclk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Case
     - Runs
   * - ``rst_n`` alone in mid-traffic
     - ``resets`` (during input, output, a held last beat and a table),
       ``reset_access``
   * - ``presetn`` alone in mid-traffic
     - ``resets``, ``reset_access`` (during input, a table and output),
       ``apb`` (in an access phase)
   * - Stream beat in the first cycle after ``rst_n``
     - ``reset_access``, ``resets``, ``framing``
   * - Read of 0x008 to 0x01C in the first cycle after ``rst_n``
     - ``reset_access`` (each register), ``reset_crossings``
   * - ID and CONFIG access in the first cycle after ``rst_n``
     - ``reset_access`` (ID and CONFIG reads, a CONFIG write that meets the
       reload)
   * - Any APB access in the first cycle after ``presetn``
     - ``reset_access`` (a CONFIG write that must start no transfer, and
       reads), ``resets``, ``reset_sweep``. The access right behind it,
       set up after the synchronizer has released, completes.
   * - Stream beat in the first cycle after ``presetn``
     - ``reset_access``, ``resets`` (``s_grid_tready`` judged in every
       cycle)
   * - Both resets together
     - Power-on of every run, ``resets``, ``reset_sweep``,
       ``reset_crossings``
   * - Random start
     - ``reset_random`` (every register, both resets from time zero; then
       ``rst_n`` alone and ``presetn`` alone from random traffic),
       ``resets`` (both from random traffic)
   * - Each cycle of a CONFIG transfer
     - ``reset_sweep``: ``rst_n`` from 8 cycles before to 63 after the
       write, ``presetn`` and both in each of 8 ``pclk`` cycles
   * - Each cycle of the reload after a core reset
     - ``reset_crossings``: ``rst_n`` in each of 124 cycles, ``presetn`` and
       both in each of 13 ``pclk`` cycles
   * - Each cycle of a status transfer
     - ``reset_crossings``: ``rst_n`` in each of 64 cycles, ``presetn`` and
       both in each of 8 ``pclk`` cycles

The runs take about 35 s of processor time together.
