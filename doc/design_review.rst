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
