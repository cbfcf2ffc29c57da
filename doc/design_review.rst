.. ===========================================================================
.. design_review.rst  Faults found in the plan and their cover
.. ===========================================================================

==============================
Cottontail-CMP design review
==============================

1 Result
========

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below
was shown with a failing case. A second set of cases, found later by reading
the plan, is entered as S1 to S3. The table gives each failing case, its
severity, the fix that the specification now carries and the test or run
that covers it. Where the cover is not built yet, the entry says so.

2 Findings
==========

The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Frame 0's result is in the output buffer and ``coef_ready`` is low. Frame 1 is accepted and, 256 cycles later, its result overwrites frame 0's unsent beats.
     - serious
     - A result moves only into an empty buffer, a finished frame waits in the accumulators, and a frame's credit returns when its fourth beat is accepted (specification 4.3, 6.2).
     - bench run ``stalls``, which holds ``coef_ready`` low across two frame ends and checks every coefficient
   * - R2
     - The latency table ended too early. The last accumulation is half 1, and the address and weights had no stage for their wires.
     - minor
     - Half 0 loads the buffer from the accumulator's last stage, the release register beside the pixel pins drives the SRAM address, and the tile registers its weights. The table ends at edge 13 of 18.
     - bench run ``workload``, ``FIGURE frame_latency``, and the latency table of specification 5.2
   * - R3
     - A weight readback is handed to the core and ``rst_n`` falls 1 ns later. The request is forgotten and RVALID never rises, or a write is lost and answered OKAY.
     - serious
     - The core reset reaches ``aclk`` through a synchronizer, an access not acknowledged when it is seen is answered SLVERR, and the core takes a request only after it has seen the request line low (specification 8.2).
     - bench run ``resets``, with ``rst_n`` asserted in each cycle of a weight write and of a readback
   * - R4
     - ``aresetn`` falls just before the ``clk`` edge that takes a write. The strobe is still 1 while some address bits have cleared, so a word that nobody addressed is written.
     - serious
     - No register is cleared asynchronously. Every functional register takes its domain's synchronized reset synchronously, and the synchronizers are synchronous on assertion too (specification 8.2).
     - bench run ``resets``, with ``aresetn`` asserted in each cycle of a write and the whole memory checked afterwards
   * - R5
     - A write is sampled by the SRAM and ``rst_n`` falls 0.4 ns later, inside the SRAM's hold window, so address and data change under the write.
     - serious
     - The registers that drive the SRAM inputs have no asynchronous clear and change only on a clock edge, and a sampled write completes.
     - bench run ``resets``, with ``rst_n`` asserted in each cycle of a weight write and the memory read back
   * - R6
     - At full rate every SRAM cycle is a read. A write at beat 50 after ``run`` is cleared at beat 10 corrupts the frame or waits without limit.
     - serious
     - Weight accesses are done only while ``run`` is 0 and no frame is held (``STATUS.IDLE``), and are otherwise answered SLVERR with the memory unchanged (specification 7).
     - bench run ``weights``, with accesses at every stage of a run and after it
   * - R7
     - ``pixel_last`` arrives on beat 100 and a new frame follows at once. By the beat count the next frame's beats complete the first, and both results are wrong.
     - serious
     - ``pixel_first`` always opens a frame, an early ``pixel_last`` abandons it, stray beats are dropped, and every case is flagged and counted (specification 4.2).
     - bench run ``frames``, with short, long and overlapping frames followed by good ones
   * - R8
     - A core reset in mid-group leaves the serializer counting, so the next frame's beats 0 and 1 are taken as beats 2 and 3.
     - minor
     - A core reset also clears the serializer's beat count, as the specification and the integration notes state (8.2).
     - bench run ``resets``, which checks that the first group after each core reset starts with coefficients 0 and 1
   * - R9
     - The synchronizer flops hold scan data after shift, so a reset can end one or two edges after ``test_mode`` falls.
     - minor
     - Both resets stay asserted while ``test_mode`` falls and for their minimum length after it (specification 8.3).
     - scan shift simulation on the final netlists (``tb/scan``), which ends with this sequence and passes on top run 20
   * - R10
     - Only TopMetal1 crosses an SRAM row, which leaves about 470 to 550 tracks, and the plan sent 656 wires across.
     - serious
     - The tree and accumulators sit in a strip between the tiles and the SRAMs, the even SRAMs face up into it (MX), the odd SRAMs face down (R0), and about 350 nets cross.
     - the top's global route, with no overflow over the weight block and its congestion map in the run record
   * - R11
     - No pairing of SRAM columns and tiles keeps the capture registers within 600 um of the tile pins.
     - minor
     - The tile registers its weight inputs, and its port budgets are derived from the real distances.
     - the tile's port budgets in its constraints, and flat timing of every SRAM-to-tile path (``scripts/flat_timing.mk``): +3.0 ns or more at the slow corner on top run 20, an estimate on the flow's extraction
   * - R12
     - The SRAM read margin left out the capture flop's setup of 0.32 to 0.35 ns.
     - minor
     - The budget is restated as 1.33 ns at zero skew and about 2.05 ns with the early SRAM clock.
     - flat timing of every SRAM read path at the slow corner (``scripts/flat_timing.mk``): +1.6 to +2.2 ns from the SRAMs' outputs on top run 20, an estimate on the flow's extraction
   * - S1
     - ``aresetn`` falls 0.2 ns before the ``aclk`` edge that moves an accepted write towards the core. The holding registers clear asynchronously bit by bit, and the sending registers capture a request with a half-cleared address.
     - serious
     - As for R4. Since no register clears asynchronously and the reset synchronizers are synchronous on assertion, every register of a domain enters reset on one edge. The handshake outputs are masked by the raw reset pin instead.
     - bench run ``resets``, and the scan check, which requires the asynchronous reset pin of every flop to be tied inactive
   * - S2
     - Zero signs, exponent 0 and the saturated value were undefined. An all-zero frame with weights of -1.0 gives 0x10000 or 0x00000, depending on the accumulator's start.
     - serious
     - Specification 2.1 gives an encoding table for exponent 0, the all-ones exponent, the saturated values, zero signs and the accumulator's start.
     - model unit tests and bench run ``corners``, with the all-zero frame at -1.0, weight 0x020, zero encodings and saturation
   * - S3
     - ``run`` is cleared while the matrix keeps streaming. A registered ``pixel_ready`` takes one ``pixel_first`` beat, and the rest of the frame is later counted as stray beats.
     - serious
     - ``run`` is sampled only at an accepted beat 0. A frame that opens while it is 0 is skipped silently, and ``pixel_ready`` stays 1 once the held frames have left (specification 4.4).
     - bench run ``run``

3 Review of the changed pipeline
================================

The pipeline was changed after the first placements: three wire stages,
an operand register in the accumulator, the output buffer loading from the
running sums, and a lower tile outline. The changed specification was
reviewed by a reviewer who had no part in the changes and was given only
the requirements, the specification and the interface description. The
reviewer worked the latency table, the accumulator's return, the double
buffer and credit with stalls and abandoned frames through a cycle model
of the specification's rules and found no fault there. The findings are
listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A tile of 500.64 um centred over its 616.48 um SRAM column pitch leaves plain channels of 115.84 um between the tiles, against the 25 um allowed.
     - serious
     - The tile is made as wide as its column allows, so that the channels between tiles are at most 25 um (specification 11.1).
     - the top's channel check in its macro placement, and the tile outline in the run table
   * - T2
     - A tile row from y 671 to 1,030 is 0.1 um short of the 359.10 um tile.
     - minor
     - The tile row is derived from the tile's height (specification 11.2).
     - the top's floorplan script, which places the tiles from the tile's LEF
   * - T3
     - "20 um apart" for the SRAMs cannot mean the rows, which do not fit a 248 um block with a 20 um gap.
     - minor
     - The 20 um is the column gap, and the rows stand back to back (specification 11.2).
     - none needed
   * - T4
     - The L's area was given as 2.89 mm2 instead of 3.03 mm2, and the margins beside the SRAM row as 40 um instead of 49.04 um.
     - minor
     - The figures are corrected (specification 11.2).
     - none needed
   * - T5
     - Read literally, "the buffer is empty" stops half 1 of a frame behind its own half 0, and the next frame then overwrites half 1 in the running sums.
     - minor
     - A half moves if the buffer holds no beat of an earlier frame (specification 6.2).
     - bench runs ``workload`` and ``stalls``, which check every coefficient of back-to-back and stalled frames
   * - T6
     - The wire stages were justified by a millimetre of wire, while the hops in this floorplan are 0.3 to 0.6 mm.
     - minor
     - The reason is given from the placed timing that called for them (specification 5.2).
     - the top's placed timing in the run records
   * - T7
     - The credit return from ``coef_ready`` to ``pixel_ready`` is a one-cycle path of about 1.1 mm with no budget.
     - minor
     - Its budget is stated (specification 14). It is timed with the pin's input delay of 2.6 ns.
     - the top's placed timing
   * - T8
     - "Enabled by that stage's valid bit" could be read as the stage's own valid flop, which would lose the first word into an empty stage.
     - minor
     - The enable is the valid bit of the data that the group captures (specification 9).
     - every bench run, since no word would pass an empty stage otherwise
   * - T9
     - If an odd beat with an early ``pixel_last`` released its pair, its SRAM reads could follow the credit's return and meet a weight access.
     - minor
     - An abandoning beat releases no pair (specification 4.2).
     - bench run ``frames``, which ends a frame with ``pixel_last`` on an odd beat and writes and reads back a word of that beat's pair at each ``aclk`` edge from three edges before the beat to nine after it, and the feeder's assertion that an abandoning beat releases no pair, which fails that run on a feeder that breaks the rule. The assertion is needed because a weight access loads the SRAM address two edges after the credit returns, one edge after the pair's second read would have, so the rule cannot be seen at the pins

4 Review of the closure changes
===============================

Four RTL changes were made while the top and the tile were closed. Each SRAM
row now builds its write word and selects its readback word beside its pins,
the feeder's even clock gate is enabled from a register and loads the beat
from a copy, the read data and read response code are reset, and the FP17
adder aligns both operands before their order is known. The changes were
reviewed against the specification and the interface description by a
reviewer who had no part in them. The weight access was worked edge by edge
against the ``aclk`` edges that launch and sample its signals, and the even
beat through every order of beats, source stalls, frame starts and abandons,
``run`` changes and core resets.

The bench passed all eight runs on the changed RTL (sign-off bench group, 12
of 12 items, ``FIGURE frame_latency 17``). The adder was compared with the
reference model's addition over all 2^34 input pairs in a Verilator
simulation and matched every pair. A SAT miter of the new adder against the
previous one, with the stage register made transparent, found no
difference. Both checks were seen to fail on an adder that never rounds a tie up.
They were made for this review and are not part of the project. No timing
analysis was run.

Each change was also checked with hand-made mutants of the RTL, built with the
bench's compile options and run through its eight runs. The table below
gives the outcome.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - bench runs that fail
   * - feeder takes the even beat from the copy only
     - ``stalls``
   * - feeder takes the even beat from the even register only
     - every run except ``axi``
   * - copy gate enabled by ``pixel_ready`` and ``run`` only
     - ``resets``, ``run``, ``weights``
   * - read word always taken from the even row
     - ``axi``, ``frames``, ``resets``, ``weights``
   * - one more state before the read acknowledge
     - none, and none can, because the acknowledge moves from ``clk`` edge 6 to edge 7 and is still seen at ``aclk`` edge 8
   * - one more state before the write acknowledge
     - none
   * - read data and read error bit without reset
     - not run through the bench. The four-state reset simulation (``tb/reset_x``) fails it, with ``s_axi_rresp`` and ``s_axi_rdata`` unknown after the reset

The findings are listed in the table below, those that call for an RTL
change first.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - The weight store reads ``access_sram``, ``access_upper``, ``access_wdata`` and ``access_wstrb`` at ``clk`` edge 2 of the access sequence, ``access_write`` at edge 3 and ``access_sram[0]`` at edge 6. The constraints time each path to edge 1, one ``clk`` period after the launching ``aclk`` edge, and time the returns (``access_ack``, ``access_error``, ``access_rdata``), which leave at edge 3 or 6, to the next ``clk`` edge. None is a half-cycle or multicycle path. The later samples are right only because the register port loads these signals at a launch and launches only while ``access_request`` and ``access_ack`` are both 0, which neither the specification nor an assertion states. When ``aresetn`` drops the request in mid-access, the earliest new launch is at ``clk`` edge 8 even after a one-edge reset, two edges after the last sample. This was worked from the register port's logic and was not simulated. Before this change the last sample was at edge 5.
     - minor
     - Register the row choice (``access_sram[0]``) in the weight store at edge 2, beside each row's own word and upper select, so that no access signal is read after edge 3. State in specification 7 that the access signals are held from the request until the acknowledge has fallen, and assert this in the weight store, because the bench may watch only the pins, where a changed access field shows nothing.
     - the weight store's assertion ``access_fields_held``, which fails when an access signal changes at a ``clk`` edge before which ``access_request`` or ``access_ack`` was 1 or the sequence was between edges 1 and 6. It runs in every bench run. The bad input ``bench_access_unstable.sh`` fails run ``axi`` through it in ``bench-cases``, and fails the other seven runs as well. The proof ``access_hold`` of ``make formal`` shows that the register port holds the access fields while an access is open, with every reset held for six ``clk`` periods, and fails on the same bad input. Run ``resets`` drops a weight access by a register reset at every ``clk`` edge, and the responses and memory stay right. The four-state reset simulation compiles the assertion but makes no weight access. The assertion waits for a core reset seen at three ``clk`` edges, so that a simulation from random register contents does not fail before any reset (sign-off's gate-level simulation of the tile, which runs the top's RTL around the tile's netlist from random starts, passed 16 of 16 at 1564927). The row choice is still read at edge 6, because it is not registered
   * - R4-2
     - No bench run checks the response times of interface 3.7. A weight store that acknowledges a write one ``clk`` edge later, and so answers it in 4 ``aclk`` cycles instead of 3, passes all eight runs.
     - minor
     - The bench compares the handshake and response edges that it already records with the table, for a weight read and a weight write that are done, a refused weight access and a register access.
     - bench check of every access that finds the port free against interface 3.7, in every run. Run ``weights`` times all four kinds (73 register accesses, 24 refused, 155 writes and 332 reads). It fails on the bad input ``bench_write_late.sh`` in run ``axi``
   * - R4-3
     - ``even_loaded``, like ``read_half`` before it, is a free-running control register without reset, although specification 8.2 says that every functional register takes its domain's synchronized reset. It enables the even gate and selects the even beat at release. It is 0 from the second edge of a core reset, because ``pixel_ready`` resets to 0 and no beat is then accepted, and ``read_valid`` is held at 0 while the reset lasts.
     - note
     - Name the feeder's control registers without reset as an exception in specification 8.2, or give them the core reset.
     - specification 8.2 names both registers as exceptions. The four-state reset simulation (``tb/reset_x``) passes, with every clock gate enable known after both resets
   * - R4-4
     - The even beat was worked through for an odd beat at the next edge (taken from the copy), an odd beat after source gaps with noise on ``pixel_data`` (taken from the even register), ``pixel_first`` on an odd beat, an abandoning odd beat, beat 0 with ``pixel_last``, ``run`` cleared or set inside a frame, back-to-back frames and a core reset between the two beats. No fault was found. The copy is loaded at every edge at which ``pixel_ready`` and ``run`` are 1, with or without a beat. Note that only bench run ``stalls`` has source gaps, so it alone takes an even beat from the even register.
     - note
     - none needed
     - bench runs ``stalls``, ``run``, ``resets`` and ``weights``, as the mutants above show
   * - R4-5
     - The read data and read error bit are reset with the other ``aclk`` registers, and their gate is opened while the reset lasts, so ``s_axi_rdata`` and ``s_axi_rresp`` are 0 from the first edge of a register reset. No fault was found.
     - note
     - none needed
     - the four-state reset simulation (``tb/reset_x``), which observes ``s_axi_rresp`` and ``s_axi_rdata`` after each reset
   * - R4-6
     - The rebalanced adder follows specification 2 for every input pair, including the zero encodings, saturation, x + (-x) and ties. Flushing after rounding equals flushing before, because a result below 2^-30 is exact for any two FP17 operands. A sum of operands whose exponents differ by 0 or 1 is exact, and with a difference of 2 or more the larger exponent is at least 3 and the result is at least half the larger operand. The adder keeps its one stage register, so the accumulator's two-cycle loop and the first-beat latency of 17 edges are unchanged.
     - note
     - Keep the exhaustive comparison with the model as a model test (about 11 minutes on two threads), because the datapath vectors sample the input space.
     - bench run ``workload`` (``FIGURE frame_latency 17``) and the datapath vectors. The exhaustive comparison and the miter are not project tests
   * - R4-7
     - The changes add single-cycle paths across the weight block, from the access signals to the even row in the tree strip, from the even row's read word to ``access_rdata`` and from ``access_sram[0]`` to its multiplexer. The adder's stage slacks of the change are placement estimates.
     - note
     - Time these paths in the top's routed run on this RTL, and the adder in the tile's sign-off run.
     - none yet. No timing was run in this review
   * - R4-8
     - The response table of interface 3.7 leaves out a weight access refused because ``STATUS.CORE_RESET`` is 1, which is answered in one ``aclk`` cycle like a register access, and an access ended by a core reset, which is answered when the reset is seen.
     - note
     - Add both cases to the table.
     - bench run ``resets`` checks the SLVERR responses and, through the check of R4-2, their times (16 accesses refused with ``STATUS.CORE_RESET`` at 1, 14 ended by a core reset)

5 Review of the status counter change
=====================================

The feeder's four error counters and the frame counter now count registered
events, one ``clk`` edge after the flags. The change was made because the
paths from the pixel pins and ``coef_ready`` through the 16-bit saturating
increments were the worst setup paths of the routed top (release build 5,
setup -0.0056 ns at ``u_feeder/missing_last_count[5]``). It was reviewed
against the specification, the interface description and the register port
by a reviewer who had no part in it. The changed and the previous feeder
were run side by side for 200,000 random cycles with core resets, flag
clears and ``frame_sent``, and every count of the changed feeder equalled the
previous count one edge later. A feeder that counts each event twice failed
bench runs ``frames``, ``workload`` and ``resets``. Both simulations were made
for this review and are not part of the project.

The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R5-1
     - An event in the last cycle before a core reset, and a core reset between the event and its count. The reset clears the event registers with the counters, so nothing pending outlives the reset. No fault was found.
     - note
     - none needed
     - bench run ``resets``, by the timing of its random resets only
   * - R5-2
     - Events at consecutive edges, and saturation at 0xFFFF with an event pending. N events give exactly N counts, and the count stops at 0xFFFF. No fault was found, but no bench run reaches saturation or the wrap of ``FRAME_COUNT``, before or after the change.
     - minor
     - Add a burst of more than 65,535 stray beats to a bench run, or a directed check of the feeder from forced counts.
     - bench runs ``frames`` (STRAY_BEAT) and ``counts`` (FIRST_ABANDON, then EARLY_LAST), which raise one error at every edge until the count has passed 0xFFFF by 1,024 events and read its register throughout. The long bench run ``wraps`` (``make sim-bench-long``, a step of ``make signoff`` but not of sign-off's bench or CI, about six minutes) sends 65,600 frames without ``pixel_last`` on beat 255, so the MISSING_LAST count saturates and ``FRAME_COUNT`` wraps, and reads both from eight frames before to eight frames after. Every read is compared with the model's count. The bad inputs ``bench_count_wraps.sh`` (run ``frames``), ``bench_first_abandon_wraps.sh`` and ``bench_early_last_wraps.sh`` (run ``counts``), ``long_missing_last_wraps.sh`` and ``long_frame_count_saturates.sh`` (run ``wraps``) fail
   * - R5-3
     - A ``FRAME_COUNT`` or ``ERROR_COUNT`` read at the event. The register file reads the counts directly, and ``aclk`` is derived from ``clk`` and timed with it, so a read sees every event up to the ``aclk`` edge that accepts it less one ``clk`` edge. A flag seen in one read has its count in the next. No fault was found.
     - note
     - State the one-edge lag in interface 3.5 and 3.6.
     - interface 3.5 and 3.6 state it. The count reads of runs ``frames``, ``counts`` and ``wraps`` accept the model's count after any edge from two before the read's acceptance to its acceptance, so a count that lagged by one or two more edges would still pass
   * - R5-4
     - Flag clears against the counts, ``scan_en``, and the other users of ``frame_sent`` and the error events (frame credit, ``pixel_ready``, ``idle`` and the flags), which still act at the event's own edge. No fault was found. The five new registers join the top's scan chains at stitching.
     - note
     - none needed
     - bench runs ``frames`` and ``resets``, and the scan shift simulation of the final netlist
