=====================================
Buttercup-PNC interface specification
=====================================

1 Ports
=======

``pnc_top`` has two AXI4-Stream inputs and a valid-only stream output on the
core clock ``clk``, an APB4 slave on ``pclk``, and the scan ports. Every port
is listed in the following table. Prefixes and clock names are fixed, because
the sign-off limits use them.

.. list-table::
   :header-rows: 1
   :widths: 20 11 8 10 51

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - (clock)
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low, asserted and released synchronously to
       ``clk``
   * - ``s_grid_tvalid``
     - in
     - 1
     - ``clk``
     - Grid beat valid
   * - ``s_grid_tready``
     - out
     - 1
     - ``clk``
     - Grid beat accepted when high together with ``s_grid_tvalid``
   * - ``s_grid_tdata``
     - in
     - 48
     - ``clk``
     - Two REs (section 3.1)
   * - ``s_grid_tuser``
     - in
     - 4
     - ``clk``
     - PTRS values of the two REs
   * - ``s_grid_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a symbol
   * - ``s_chan_tvalid``
     - in
     - 1
     - ``clk``
     - Table beat valid
   * - ``s_chan_tready``
     - out
     - 1
     - ``clk``
     - Table beat accepted when high together with ``s_chan_tvalid``
   * - ``s_chan_tdata``
     - in
     - 96
     - ``clk``
     - Two RB records (section 3.2)
   * - ``s_chan_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a table
   * - ``m_sym_tvalid``
     - out
     - 1
     - ``clk``
     - Soft-symbol beat valid, cannot be stalled
   * - ``m_sym_tdata``
     - out
     - 56
     - ``clk``
     - Two soft symbols (section 3.3)
   * - ``m_sym_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of a symbol
   * - ``pclk``
     - in
     - 1
     - (clock)
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - APB reset, active low, asserted and released synchronously to
       ``pclk``
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - Byte address
   * - ``psel``
     - in
     - 1
     - ``pclk``
     - Select
   * - ``penable``
     - in
     - 1
     - ``pclk``
     - Access phase
   * - ``pwrite``
     - in
     - 1
     - ``pclk``
     - Write when high
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``pstrb``
     - in
     - 4
     - ``pclk``
     - Write byte strobes, lanes 0 and 1 used by CONFIG
   * - ``pprot``
     - in
     - 3
     - ``pclk``
     - Ignored
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - Read data
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - Always 1, no wait states
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - Error response (section 5.4)
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift, holds the SRAMs disabled
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 shifts the scan chains and opens every clock gate
   * - ``scan_in``
     - in
     - 16
     - shift
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - Scan chain outputs, tied low in the RTL until the chains are stitched

2 Port timing
=============

The port budgets against their clocks in functional mode are given in the
following table. Input delays and output delays are the latest arrival and the
latest required time from the clock edge at the port, and the earliest is 0.

.. list-table::
   :header-rows: 1
   :widths: 42 10 14 14 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Driver or load
   * - ``s_grid_*`` and ``s_chan_*`` inputs
     - ``clk``
     - 380 ps
     -
     - ``BUFx4_ASAP7_75t_R``
   * - ``s_grid_tready``, ``s_chan_tready``
     - ``clk``
     -
     - 400 ps
     - 2 fF
   * - ``m_sym_*``
     - ``clk``
     -
     - 400 ps
     - 2 fF
   * - APB inputs
     - ``pclk``
     - 4 ns
     -
     - ``BUFx4_ASAP7_75t_R``
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     -
     - 4 ns
     - 4 fF
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 400 ps
     - 400 ps
     - ``BUFx4_ASAP7_75t_R``, 4 fF

``rst_n`` is launched by a ``clk`` flop of the SoC's reset controller and
``presetn`` by a ``pclk`` flop, and both are timed with the input delays of
the functional-mode constraints. The path from ``rst_n`` to both ``tready``
outputs and to ``m_sym_tvalid`` is timed against the 400 ps output delay. In
scan shift every port has 4 ns each way against the 10 ns shift clock.

3 Frame formats
===============

All values are two's complement. Subcarrier and RB numbers, number formats and
PTRS positions are defined in the Buttercup-PNC specification, sections 1, 2
and 4.1.

3.1 Grid input
--------------

A symbol is 1,584 beats. Beat ``n`` (0 to 1583) carries subcarriers ``2n`` and
``2n + 1``, with ``s_grid_tlast`` on beat 1583 only. The fields of a beat are
given in the following table. REs are 12 bits at scale 2^9.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Content
   * - ``s_grid_tdata[11:0]``
     - I of subcarrier ``2n``
   * - ``s_grid_tdata[23:12]``
     - Q of subcarrier ``2n``
   * - ``s_grid_tdata[35:24]``
     - I of subcarrier ``2n + 1``
   * - ``s_grid_tdata[47:36]``
     - Q of subcarrier ``2n + 1``
   * - ``s_grid_tuser[1:0]``
     - Pilot value of subcarrier ``2n``
   * - ``s_grid_tuser[3:2]``
     - Pilot value of subcarrier ``2n + 1``

A pilot value is read only at the PTRS positions that the symbol's
configuration selects, and is ignored elsewhere. Bit 0 of a value set means
``sI = -1`` and bit 1 set means ``sQ = -1``.

3.2 Channel-table input
-----------------------

A table is 132 beats. Beat ``n`` (0 to 131) carries the records of RBs ``2n``
and ``2n + 1``, with ``s_chan_tlast`` on beat 131 only. The fields of a beat
are given in the following table. Channel ``H`` and weight ``W`` are 12 bits
at scale 2^9.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Content
   * - ``s_chan_tdata[11:0]``
     - ``H.I`` of RB ``2n``
   * - ``s_chan_tdata[23:12]``
     - ``H.Q`` of RB ``2n``
   * - ``s_chan_tdata[35:24]``
     - ``W.I`` of RB ``2n``
   * - ``s_chan_tdata[47:36]``
     - ``W.Q`` of RB ``2n``
   * - ``s_chan_tdata[59:48]``
     - ``H.I`` of RB ``2n + 1``
   * - ``s_chan_tdata[71:60]``
     - ``H.Q`` of RB ``2n + 1``
   * - ``s_chan_tdata[83:72]``
     - ``W.I`` of RB ``2n + 1``
   * - ``s_chan_tdata[95:84]``
     - ``W.Q`` of RB ``2n + 1``

3.3 Soft-symbol output
----------------------

An output symbol is 1,584 beats. Beat ``n`` (0 to 1583) carries subcarriers
``2n`` and ``2n + 1``, with ``m_sym_tlast`` on beat 1583. The fields of a beat
are given in the following table. Soft symbols are the pass-two values
``e_i``, 14 bits at scale 2^11.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Content
   * - ``m_sym_tdata[13:0]``
     - I of subcarrier ``2n``
   * - ``m_sym_tdata[27:14]``
     - Q of subcarrier ``2n``
   * - ``m_sym_tdata[41:28]``
     - I of subcarrier ``2n + 1``
   * - ``m_sym_tdata[55:42]``
     - Q of subcarrier ``2n + 1``

4 Stream handshakes
===================

4.1 Transfers
-------------

A beat of an input stream is transferred at a rising edge of ``clk`` at which
``tvalid`` and ``tready`` are both high. The source may leave idle cycles
between beats, and ``tvalid`` must not wait for ``tready``.
``s_grid_tready`` is a register output, gated only by ``rst_n``.

The soft-symbol output has no ``tready``, and the sink must take a beat in
every cycle in which ``m_sym_tvalid`` is high. ``m_sym_tdata`` and
``m_sym_tlast`` are valid only while ``m_sym_tvalid`` is high. At two lanes the
1,584 beats of a symbol leave in 1,584 consecutive cycles. At one lane they
leave 24 at a time, in the first 24 cycles of each 48-cycle group period. The
first beat leaves at the symbol's constant latency after its last input beat
was accepted (the Buttercup-PNC specification, section 5.4).

4.2 Grid input readiness
------------------------

``s_grid_tready`` is low in the cases listed below and high otherwise:

- while the core is in reset, from the cycle in which ``rst_n`` falls,
- after a core reset, until the configuration has been loaded through the
  handshake (STATUS.CONFIG_LOADED),
- before a symbol's first beat, while no grid bank is free,
- before a symbol's last beat (beat 1583), until the symbol spacing is reached.

The bank and spacing rules are specified in the Buttercup-PNC specification,
section 6. Both holds are decided from the beat count, before ``tlast`` is
seen, so they apply to every frame that reaches that beat.

4.3 Channel-table input readiness
---------------------------------

``s_chan_tready`` is low in the cases listed below and high otherwise:

- while the core is in reset, from the cycle in which ``rst_n`` falls,
- after a core reset, until the configuration has been loaded through the
  handshake,
- while the buffer that is not the latest complete table is claimed by a
  symbol in flight (section 4.5),
- in a beat in which the table writer has no write slot on the table macro,
  or in the beat after one, while its write buffer drains (section 7). The
  number of such low beats never exceeds the number of lost write slots.

The source must therefore accept ``s_chan_tready`` low at any beat of a table.

4.4 Frame length and framing errors
-----------------------------------

A grid frame ends at its ``tlast`` or at its 1,584th beat, whichever comes
first, and a table frame at its ``tlast`` or at its 132nd beat. A frame is
valid only when both coincide. The next accepted beat starts a new frame.
Beats are counted from the first beat accepted after a core reset, and there is
no rule that discards beats up to a ``tlast``. A frame cut by a core reset
therefore resumes as a short frame, which fails the length check.

An invalid grid frame is dropped. Its bank is released, nothing is output for
it, and the grid frame error count (ERRORS[7:0]) is incremented. An invalid
table frame does not become the latest complete table, and the table frame
error count (ERRORS[15:8]) is incremented. For example, a grid frame with
``tlast`` on its 101st beat is a 101-beat frame and is dropped. A grid frame
without ``tlast`` on its 1,584th beat ends there and is dropped, and its
following beats form the next frame.

4.5 Channel tables and symbols
------------------------------

The table macro holds two table buffers. A table frame is written only into the
buffer that is not the latest complete table, and only when no symbol in flight
has claimed that buffer. A buffer becomes the latest complete table when its
frame ends validly. The latest complete table is never overwritten, and a
partly written buffer is never used.

A symbol claims the latest complete table at its first beat and uses it for its
fit, both passes and its refit. A table whose last beat is accepted in the same
cycle as a symbol's first beat applies from the next symbol. The claim ends
when the symbol's bank is released, at its ``P2 + 66G`` or when the symbol is
dropped. A symbol whose first beat finds no complete table is dropped and
counted in ERRORS[23:16] at that beat, claims no bank or table, and does not
set BUSY. Its remaining beats are accepted. After a core reset a source should
therefore send a table before the first symbol.

For example, symbol N has claimed buffer 0, and table T1 is written into buffer
1 and completes. T1 is then the latest complete table. A following table T2
would go into buffer 0, which N still claims, so ``s_chan_tready`` stays low
until N releases it. A symbol N+1 whose first beat is accepted meanwhile claims
buffer 1 and uses T1.

5 APB registers
===============

5.1 Protocol
------------

The APB4 slave has no wait states, so every access completes in its access
phase with ``pready`` high. ``pprot`` is ignored. The address is decoded in
full, so each register has exactly one byte address. ``pslverr`` and
``prdata`` are valid in the access phase and hold their values until the
next access phase begins. During an APB reset they read 1 and 0.

5.2 Register map
----------------

The registers are listed in the following table. APB registers are reset by
``presetn`` and core registers by ``rst_n``. A core register is read from the
last status snapshot delivered to the APB side (section 5.6).

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 18 42

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x504E_4301
     - [31:0] identification, constant
   * - 0x004
     - CONFIG
     - RW, APB
     - 0x0000_0000
     - [1:0] MOD, [4] PTRS_SPACING, [11:8] PTRS_OFFSET
   * - 0x008
     - STATUS
     - RO, core
     - 0x0000_0000
     - [0] TABLE_VALID, [1] BUSY, [2] CONFIG_LOADED, [3] LAST_FALLBACK
   * - 0x00C
     - ERRORS
     - RO, core
     - 0x0000_0000
     - [7:0] grid frame errors, [15:8] table frame errors, [23:16] symbols
       dropped for no table, [31:24] tap fallbacks
   * - 0x010
     - SYMBOLS
     - RO, core
     - 0x0000_0000
     - [15:0] symbols output
   * - 0x014
     - TAP_J0
     - RO, core
     - not reset
     - [15:0] I and [31:16] Q of the last refined ``J0``
   * - 0x018
     - TAP_JP
     - RO, core
     - not reset
     - [15:0] I and [31:16] Q of the last refined ``J+1``
   * - 0x01C
     - TAP_JM
     - RO, core
     - not reset
     - [15:0] I and [31:16] Q of the last refined ``J-1``

Bits not named in the table read as 0, and writes to them are ignored.

5.3 Fields
----------

The fields are described in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Field
     - Bits
     - Description
   * - CONFIG.MOD
     - [1:0]
     - Modulation: 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
   * - CONFIG.PTRS_SPACING
     - [4]
     - 0 for a PTRS in every second RB, 1 for every fourth RB
   * - CONFIG.PTRS_OFFSET
     - [11:8]
     - Position of the PTRS in its RB, 0 to 11
   * - STATUS.TABLE_VALID
     - [0]
     - A complete channel table exists
   * - STATUS.BUSY
     - [1]
     - A symbol is in flight, from its first beat to its release. A symbol
       whose first beat finds no complete table is dropped and counted at that
       beat, claims no bank or table, and does not set BUSY. Its remaining
       beats are accepted.
   * - STATUS.CONFIG_LOADED
     - [2]
     - The configuration has been loaded through the handshake since the
       last core reset
   * - STATUS.LAST_FALLBACK
     - [3]
     - The pass-one solve or the refit solve of the last symbol whose refit
       solve has ended took a fallback. It changes with the tap registers at
       the end of that refit solve.
   * - ERRORS grid frame errors
     - [7:0]
     - Grid frames dropped for their length
   * - ERRORS table frame errors
     - [15:8]
     - Table frames dropped for their length
   * - ERRORS symbols dropped for no table
     - [23:16]
     - Symbols whose first beat found no complete table. A frame of the
       wrong length counts here as well as in ERRORS[7:0].
   * - ERRORS tap fallbacks
     - [31:24]
     - Tap solves that took a fallback, one for each pass-one solve and one
       for each refit solve
   * - SYMBOLS
     - [15:0]
     - Symbols output, counted at their last beat. The count wraps from
       65,535 to 0.
   * - TAP_J0, TAP_JP, TAP_JM
     - [15:0], [31:16]
     - Refit taps of the last symbol, after its fallback, 16 bits at scale
       2^14

Each ERRORS field saturates at 255.

A CONFIG write applies the bytes whose ``pstrb`` bit is set. Byte lane 0
carries MOD and PTRS_SPACING, byte lane 1 carries PTRS_OFFSET, and lanes 2 and
3 hold no field.

5.4 Error responses
-------------------

An access completes with ``pslverr`` high in the cases in the following table.
A refused write changes nothing and starts no handshake, and a refused read
returns ``prdata`` 0.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - Outcome
   * - Any access to an address outside the map, unaligned addresses included
     - ``pslverr`` 1, ``prdata`` 0
   * - A write to ID, STATUS, ERRORS, SYMBOLS or a tap register
     - ``pslverr`` 1
   * - A CONFIG write with byte lane 1 enabled and ``pwdata[11:8]`` above 11
     - ``pslverr`` 1, CONFIG unchanged
   * - A read of 0x008 to 0x01C while the core is in reset as seen in
       ``pclk``
     - ``pslverr`` 1, ``prdata`` 0
   * - Any access while the APB side is in reset
     - ``pslverr`` 1, ``prdata`` 0

Reads of ID and CONFIG outside an APB reset always complete without error.

5.5 Configuration timing
------------------------

CONFIG reads back the APB register. The core uses its own shadow copy, which
the handshake loads from CONFIG (the Buttercup-PNC specification, section
8.4). A symbol copies the shadow at its first beat, so a CONFIG write applies
from the first symbol whose first beat is accepted after the handshake has
delivered the write. A write in the cycle of a first beat applies to the next
symbol, and so does a delivery in the same ``clk`` cycle as a first beat.

One four-phase cycle of the handshake takes at most 10 ``pclk`` cycles, with
two-stage synchronizers on both sides. A write that arrives during a transfer
waits for that transfer and is delivered by the next one. A write is therefore
delivered within 20 ``pclk`` cycles, and a write that completes at least
200 ns before a symbol's first beat is accepted applies to that symbol. Writes
closer together than one transfer are merged, and the core ends with the last
value written.

5.6 Status timing
-----------------

The core's registers (0x008 to 0x01C) are read from a status bundle that the
core snapshots and sends to the APB side in a loop of the four-phase
handshake. The bundle is loaded at one ``pclk`` edge, so each read returns a
whole snapshot, and two reads can come from different snapshots. A snapshot is
at most 20 ``pclk`` cycles old when it is read.

Reads of 0x008 to 0x01C are refused from the sixth ``pclk`` edge after
``rst_n`` falls. A read that ends earlier can still return the last snapshot
taken before the reset. The core is in reset as seen in ``pclk`` from that
edge until the first snapshot taken after the reset has been loaded.

An APB reset alone keeps the last snapshot. The 20-cycle bound applies again
from 25 ``pclk`` cycles after ``presetn`` rises. Before that, a read can return
a snapshot taken before or during the APB reset.

6 Resets
========

6.1 Core reset
--------------

From the cycle in which ``rst_n`` falls, both ``tready`` outputs and
``m_sym_tvalid`` are low. A beat offered in that cycle is not accepted, and no
output beat is sent. Symbols in flight are lost, and a symbol being output is
cut short without ``m_sym_tlast``. The core clears its tables, counts and
ownership, sets ``cfg_need``, and keeps the APB side's CONFIG.

After ``rst_n`` rises, the handshake reloads the programmed CONFIG, and both
``tready`` outputs stay low until the load is done and STATUS.CONFIG_LOADED
is set. The next accepted beat of each stream starts a frame. A frame that the
source started before the reset resumes as a short frame and is dropped and
counted (section 4.4). Symbols are dropped and counted until a table has been
completed.

While the core is in reset as seen in ``pclk``, reads of 0x008 to 0x01C are
refused (sections 5.4 and 5.6). The APB side keeps running, and reads and writes of ID
and CONFIG complete as usual.

6.2 APB reset
-------------

An APB reset alone clears CONFIG to 0 and the APB halves of both handshakes.
The core keeps its configuration shadow and goes on processing and sending
symbols, so software must write CONFIG again after an APB reset. STATUS reads
after the reset show CONFIG_LOADED still set.

6.3 Minimum lengths and the first access
----------------------------------------

``rst_n`` must stay low for at least 32 ``clk`` cycles and ``presetn`` for at
least 4 ``pclk`` cycles. The derivation is given in the Buttercup-PNC
specification, section 8.3. An access in the first cycle after a reset ends
has the outcome in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Access after the end of
     - Outcome
   * - ``rst_n``, stream beat
     - Not accepted, ``tready`` is low until the configuration is loaded
   * - ``rst_n``, APB read of 0x008 to 0x01C
     - Refused while the core is still in reset as seen in ``pclk``
   * - ``rst_n``, APB access to ID or CONFIG
     - Completes as usual
   * - ``presetn``, any APB access
     - Refused while ``presetn`` is low, and when the setup phase ends at or
       before the second ``pclk`` edge after ``presetn`` rises. The next
       access completes.
   * - ``presetn``, stream beat
     - Unaffected by the APB reset

7 Requests that meet
====================

Where requests meet on one address or resource, the outcome is the one given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - Table macro port
     - Stager and refit reads, fit reads of the grid writer, table writes
     - The fixed slots come first, with the stager at ``c`` = 0, 1 and the
       refit at ``c`` = 12, 13 of each group period. Every other cycle goes
       to the grid writer's fit reads first and the table writer's writes
       second. The table writer waits and lowers ``s_chan_tready``.
   * - Grid bank macros
     - Stager and refit reads, grid writer writes
     - Never meet. The reads use the bank in process at ``c`` = 0 to 2 and
       12 to 14, and the writer writes the other bank.
   * - Decision macro
     - Output reorder writes, refit reads
     - Never meet. Writes use ``c`` = 0 to 2 and reads ``c`` = 12 to 14, and
       group ``g`` is written one period before it is read.
   * - Table buffers
     - A table frame while symbols are in flight
     - The table goes only into the buffer that is neither the latest
       complete table nor claimed by a symbol in flight (section 4.5).
   * - Latest complete table
     - A table's last beat and a symbol's first beat in one cycle
     - The symbol uses the previous table.
   * - Grid banks
     - A first beat while both banks are taken
     - The beat waits for a free bank. Which bank a symbol takes is not
       visible at the ports, and the order is free.
   * - Configuration shadow
     - A CONFIG write during a symbol
     - Applies from the first symbol whose first beat is accepted after the
       write is delivered (section 5.5).
   * - Configuration shadow
     - A delivery and a first beat in one ``clk`` cycle
     - The symbol takes the previous value.
   * - Configuration handshake
     - A CONFIG write during a transfer, or the reload after a core reset
     - One pending load. The next transfer carries the value of CONFIG at
       its start, and the last value written always reaches the core.
   * - Status registers
     - A read and the load of a new snapshot
     - The read returns either the old or the new snapshot, whole.
   * - Core registers
     - A read while the core is in reset as seen in ``pclk``
     - ``pslverr`` 1, ``prdata`` 0.
   * - ERRORS
     - Events of different fields in one cycle
     - Each field counts its own event and saturates at 255.
   * - Stream ports
     - A beat in the cycle in which ``rst_n`` falls
     - Not accepted, and no output beat is sent.
