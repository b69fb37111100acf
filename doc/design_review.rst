===========================
Buttercup-PNC design review
===========================

1 Review
========

The architecture plan of Buttercup-PNC, which the Buttercup-PNC specification
now carries, was reviewed against the statement of work before design work
started. Concrete cases were worked through it step by step: area and pin
counts against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Each finding is a fault
shown by a failing case. A second review of the plan against the requirements
worked five further cases through it, entered as R15 to R19. All of them held
for the plan.

Every fix is part of the specification. The last column names the run of the
testbench (``pnc_tb``) or the check that covers the finding.

2 Findings
==========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 32 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1 Back-to-back symbols break the constant latency
     - With input offered back to back, the second symbol's last beat is
       accepted one pass after the first's. Its pass one cannot start until
       the first symbol's pass two has left the lanes, so its latency is
       about 4,850 cycles against the limit of 2,984.
     - High
     - A symbol's last beat is held until the schedule can take it, so its
       pass one follows the previous pass two directly and every symbol has
       the same latency.
     - ``back_to_back``, whose spacing and latency figures are held to the
       latency goals of the sign-off limits
   * - R2 A configuration change lands on the symbol in flight
     - At the air rate the next symbol's first beat arrives before the
       current symbol starts pass one. A change from 16-QAM with PTRS offset
       3 to 64-QAM with offset 7, applied at the next symbol start, makes the
       current symbol's slicer and refit use the new values.
     - High
     - The configuration is copied into a set owned by the grid bank at the
       symbol's first beat, and every unit reads the set of its bank.
     - ``config_change``, which changes modulation and PTRS offset between
       consecutive symbols, with a write in the cycle of a first beat
   * - R3 Gated units never see the synchronous reset
     - After reset the schedule is idle, so the coarse gates of the lanes,
       refit and tap solver pass no edge. Their control flops keep their
       power-up values (X in a four-state simulation, 1 from an all-ones
       start) and send output beats without input.
     - High
     - Every clock gate's enable is ORed with the inverted synchronized reset
       of its domain, and the minimum ``rst_n`` length is derived.
     - Four-state reset simulation, and gatesim from all ones
   * - R4 Synthesized clock gates stop scan shift
     - Synthesis ties the test pin of the gates that it adds low. A gate whose
       enable comes from a scan flop passes no clock on half of the shift
       cycles and breaks its chain, while timing sees nothing wrong.
     - High
     - The scan step connects the test pin of every clock gate to
       ``scan_en``.
     - Scan shift simulation through all 16 chains, and the floorplan and
       scan target check, which fails on a tied test pin
   * - R5 A beat is accepted and lost when ``rst_n`` asserts
     - ``s_grid_tready`` is a register output and is still high in the cycle
       in which ``rst_n`` falls. The source counts the beat as delivered, the
       writer loses it, and a counting writer stays out of step when the
       source resumes mid-symbol.
     - Medium
     - Both ``tready`` outputs and ``m_sym_tvalid`` are ANDed with the core
       reset synchronizer's output, which falls with ``rst_n``. The rest of a
       cut frame fails the length check and is dropped and counted.
     - ``resets`` (mid-traffic resets at several beat phases, each with an
       access in the first cycle after the reset ends) and ``framing``
   * - R6 The toggle crossing depends on the number of earlier writes
     - With a toggle handshake, a core reset alone reloads the programmed
       configuration after one write but keeps the defaults after two, while
       APB reads back the programmed values. An APB reset alone has the same
       dependence on parity.
     - Medium
     - A four-phase level handshake in which each side clears only its own
       half, and a reload that the core requests after every core reset.
     - ``resets`` (one-sided resets after one and after two writes)
   * - R7 Lane operand registers drive more than 24 sinks
     - Each bit of a complex operand feeds two real products, 28 to 36 loads
       for a 14 to 18-bit partner. Copies of the factors per lane do not
       change this, and synthesis merges identical copies.
     - Medium
     - Each operand register is duplicated per real-product pair, or the
       three-multiplier form is used. The copies are kept through synthesis,
       and no buffer is placed inside a sweep loop.
     - Fanout script after placement
   * - R8 Thin lane stages cannot use 60% of the period
     - A stager select, a sweep-buffer write and a slicer stage each come to
       about 250 to 370 ps at SS.
     - Medium
     - The select joins the pre-scale stage and the slicer joins the
       rounding stage. The sweep buffer is storage named apart from the
       stages, and stage use is the launch-to-arrival delay over the period.
     - Stage-use script after routing
   * - R9 The refit's cycle budget and cell budget disagree
     - The 3 x 3 accumulation over 132 PTRS needs about 30 real products per
       observation. Done in 300 cycles after pass one, it needs at least 14
       multipliers, far more than the refit's 4,000 cells allow.
     - Medium
     - The refit runs during pass one, one period after the decisions of each
       group are written, in the free cycles of the decision, grid and table
       ports. Only the solve follows pass one.
     - Latency figure of the bench, and the cell count at trial synthesis
   * - R10 The transmitted PTRS values are never stored
     - The refit needs the known pilot at each PTRS position long after the
       last beat, but grid rows and decision words are full. Using the
       slicer's decision instead puts a QPSK pilot on the 256-QAM grid, 2.4%
       low.
     - Medium
     - The grid writer keeps the pilot values in a small register file with
       one set per bank.
     - ``random_pilots``, checked bit for bit against the model, and
       ``ptrs``
   * - R11 The macro row does not fit the outline
     - Eight macros, four pin channels and a 40 um gap for the APB wires need
       230 um, while the outline is about 226 um wide at one lane.
     - High at one lane
     - The row has no gap. The APB and test wires route over the macros on
       M5 to M7 to the register bank in the south band, and the row is
       190 um long.
     - Floorplan target script (utilization at floorplan, macro legality,
       pin sides)
   * - R12 The power mesh cannot connect M6 to M8
     - M6 and M8 both run horizontally, so vias between them exist only
       where straps happen to overlap.
     - Medium
     - Sparse vertical M7 straps lie between them, with the cut pitches that
       ASAP7 needs above M6.
     - Grid and ir checks of signoff
   * - R13 A second table overwrites a claimed buffer
     - Two tables in a row write both buffers, and the second overwrites the
       buffer that a symbol in flight has claimed.
     - Medium
     - A table is written only into a buffer that no symbol in flight has
       claimed, and ``s_chan_tready`` stays low until one is free. R16
       extends the rule to the latest complete table.
     - ``tables`` (two tables back to back with a symbol between them)
   * - R14 The planned size in the limits is a ceiling
     - The limit of 100,000 cells lets the size check pass up to 150,000
       synthesized cells, three times the estimate.
     - Medium
     - Not changed. Synthesis settings alone move the count by half, and the
       limit is meant only as a ceiling. The estimate of about 50,000 is
       tracked by the placed cell count.
     - Placed cell count, recorded with ``LANES`` at trial synthesis
   * - R15 The first table and symbol after a core reset are thrown away
     - After a core reset between frames, the source sends a complete table
       and then the symbols of the slot. Discarding beats up to the next
       ``tlast`` drops the whole table and the first symbol, and the rest of
       the slot is equalized from a stale or unwritten table and output as
       valid.
     - High
     - Nothing is discarded to a ``tlast``. Beats are counted from the first
       beat after reset, the length check drops a resumed short frame, and
       symbols are dropped and counted until a complete table has been
       accepted.
     - ``resets`` and ``framing``
   * - R16 A new table overwrites the table that the next symbol needs
     - Symbol N has claimed buffer 0 and table T1 is complete in buffer 1. A
       table T2 may then overwrite buffer 1, which no symbol has claimed.
       Symbol N+1 starts while T2 is half written, must use T1, and is
       equalized with a mixture of both tables without an error.
     - Medium
     - A table is written only into the buffer that is not the latest
       complete table, and only when no symbol in flight has claimed that
       buffer.
     - ``tables``
   * - R17 A symbol after a core reset can start before its configuration is
       reloaded
     - ``rst_n`` alone is pulsed with one beat of a frame left. The next
       symbol's first beat is accepted before the forced reload has crossed
       from ``pclk``, so the whole symbol uses reset values. Loading the
       ``pclk`` registers directly instead can give a mixed value that RTL
       simulation does not show.
     - Medium
     - The reload goes through the four-phase handshake with the APB data
       held, and both ``tready`` outputs stay low after a core reset until it
       is done.
     - ``resets``
   * - R18 Back-to-back input writes a grid bank that pass two still reads
     - Symbols are admitted by the schedule alone, and only last beats are
       held. Symbol N+2 then starts filling the bank of symbol N while N's
       pass two still reads it, replaces N's configuration set and collides
       with the pass-two reads on the single-port macros.
     - High
     - A symbol's first beat is also held until a bank is free, which is
       after the last pass-two read of its previous symbol, configuration
       set included. The last-beat hold stays for the constant latency.
     - ``back_to_back``
   * - R19 An asynchronous reset changes ``tready`` inside the neighbor's
       setup window
     - The upstream partition keeps running while the block is reset. When
       ``rst_n`` falls 200 ps before an edge, ``tready`` drops inside the
       400 ps that the neighbor is promised, and its beat counter and data
       registers can disagree. ``m_sym_tvalid`` does the same to the
       demapper. ``rst_n`` has no input delay, so the path is not timed.
     - Medium
     - ``rst_n`` is asserted and released synchronously to ``clk`` at the
       boundary, and the asynchronous assertion stays inside. The paths from
       ``rst_n`` to both ``tready`` outputs and ``m_sym_tvalid`` meet the
       output delay.
     - Functional-mode constraints (input delay on ``rst_n``, output delays
       on both ``tready`` outputs and ``m_sym_tvalid``), timed by the timing
       checks of signoff and by ``scripts/check_reset_paths.tcl``, which
       enables the clear arcs. The outputs are now gated by ``rst_n``
       itself. Met after placement with 69.4 ps of slack (run
       real_place_2), against -315 ps in run real_place_1; not yet checked
       on a routed layout
