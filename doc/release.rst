.. ===========================================================================
.. release.rst  Cottontail-CMP release note
.. ===========================================================================

============================
Cottontail-CMP release note
============================

This note describes release 1.3, the hand-off of release build 13. It
replaces release 1.2, the hand-off of release build 11, and the earlier
releases, whose faults are listed in section 6.

1 Build
=======

This note rests on release build 13 (Cottontail-CMP release build 13,
make signoff), tile run 17 and top run 34.

- ``make signoff`` was started from a fresh clone of commit fdc762b with
  an empty build folder, on eight threads at every flow stage. It built
  both levels to GDS, ran the top's five ECO rounds (the last three met
  setup on their input and added five cells in all, and the strict
  antenna deck marked no gate for the fifth), ran sign-off of both levels with ``--record`` and every
  project check, and ended after 2 h 56 min 33 s with ``signoff: every step passed``,
  which the target prints only when every step has passed. Nothing was run again by hand.
- ``signoff run --release`` was run on each level in the same folder,
  beside the last project checks of ``make signoff``, once both levels'
  sign-off had recorded their figures.
- ``make handoff``, ``make check-handoff``, ``make test-handoff-check``
  and ``make flat-test`` were run in the same folder after ``make
  signoff``, at fdc762b, and ``make handoff`` and ``make check-handoff``
  once more at 6fc6fc0, whose specification, interface and integration
  notes are the release's, so that the hand-off folder carries them
  (check-handoff passed again with the same figures). No flow stage
  before the views ran again, and the final database is unchanged (sha1
  0f510778f0).
- The release commit differs from fdc762b in the run records, the
  README, the specification's sizing, clock and verification figures and
  the column alignment of one of its tables, the integration notes, the
  proofs' README and this note only.

2 Verdicts
==========

The verdicts of both runs on each level are given in the table below.

========= ====================== ============================================
level     ``signoff run``        ``signoff run --release``
========= ====================== ============================================
tile      SIGNOFF PASS, 27       SIGNOFF PASS, 28 checks (the record check
          checks                 included)
top       SIGNOFF PASS, 30       SIGNOFF PASS, 31 checks (the record check
          checks                 included)
========= ====================== ============================================

Every project check of ``make signoff`` passed: the scan traces (416
flops on 2 chains in the tile, 2,687 on 15 chains in the top), the flat
timing of the top with its four tiles (no setup or hold miss and no tile
port budget missed at either corner in either mode, least budget margin
+0.534 ns at ``u_tile0`` ``scan_out``), the layout checks (no TopMetal2
shape, 3 of 3 plain channels within 25 um, no gate marked by the strict antenna deck in either GDS), the clock tree
report, the IR split (0.079% and 0.074% of 3%), the scan shift and
four-state reset simulations, and the long bench run ``wraps`` with its
bad inputs. ``make flat-test`` saw the flat timing stop on each of its five broken
inputs and fail its verdict on the tile budget cut to 0.2 ns, with 8
budgets missed and no setup or hold miss.

``make handoff`` built every view from this build's final layout: the
top's GDS with the L as its prBoundary, LEF, netlist, SPEF and Liberty at
the slow and fast corners and SDC of both modes; the tile's LEF, Liberty
and GDS; the specification, interface, integration notes and the model.
``make check-handoff`` passed at both corners: every port of the hand-off
Liberty lies within its tolerance of the routed top's own timing (worst
+20.5 ps of 187 ps allowed, slow corner; +4.0 ps of 77 ps, fast corner),
the clock pins' tree paths equal the routed top's register arrivals, and
the asynchronous resets carry no setup arc and have only bounded paths on
the top. ``make test-handoff-check`` saw the check fail at both corners on
its three bad copies.

3 Figures
=========

The main figures of the sign-off runs are given in the table below.

=============================== ================== ==================
figure                          tile (run 17)      top (run 34)
=============================== ================== ==================
setup, slow corner              +0.249 ns          +0.121 ns
hold, fast corner               +0.032 ns          +0.062 ns
cells after synthesis           8,490              18,603
cell area                       121,333 um2        474,328 um2
power on the workload, typical  1.41 mW            20.82 mW (estimate)
=============================== ================== ==================

4 Pending
=========

``signoff/pending`` holds no row at this release. The sign-off command
has no pending row either.

5 Changes from release 1.2
==========================

- The reset pins mask the handshake inputs that the feeder, the
  accumulator and the register file take, as well as the handshake
  outputs (Cottontail-CMP block specification, section 8.2). In release
  1.2 these units took transfers that the port had refused in the two
  edges between a reset pin's fall and the synchronized reset (section
  6). The raw pins now reach those units' registers, bounded by one
  period of their clock (Cottontail-CMP integration notes, section 3).
- The feeder makes its count steps in a block of its own. Its next-state
  functions are unchanged.
- The top's layout is new. The tile's is that of release 1.2.
- The interface description and the specification state the register
  port's answers, strobes and read timing, the ``CORE_RESET`` latency,
  the flag and output buffer timing and the ready times after a reset.

6 Earlier releases
==================

Releases 1.0 to 1.2 share one fault, found after the hand-off of release
1.2. The core reset acts two ``clk`` edges after ``rst_n`` falls, and
only the handshake outputs were masked by the raw pin, so in those two
edges the feeder and the accumulator took pixel and coefficient
transfers that the port had refused. A register read in that window
could return a STRAY_BEAT or MISSING_LAST flag, an error count, a
``FRAME_COUNT`` or an ``IDLE`` moved by them, with OKAY. The register
port did the same in the two ``aclk`` edges after ``aresetn`` fell, so a
refused weight write could land in an SRAM, a refused ``ERROR_FLAGS``
write could clear a flag, and a refused ``CONTROL`` write could set
``run`` long enough for a frame to be processed. The synchronized reset
cleared the core's state two edges later, so no coefficient was wrong
after a core reset, but a weight written that way stayed.

Release 1.1 (release build 9, commit bfce29b, both levels SIGNOFF PASS)
failed one project check: the strict antenna deck marked the gates behind
``u_sram2`` and ``u_sram4`` ``A_ADDR[6]`` of its top at cumulative ratios
of 222.5 and 254.3 against 200 (220 tolerated), since the SRAM inputs had
no diode. Release 1.2 put a diode at each SRAM input and, in the last
ECO round, beside each gate that the deck still marks.

Release 1.0 (release build 3, commit 025ad55, both levels SIGNOFF PASS)
had two faults found after its hand-off, both corrected in release 1.1:
its Liberty views were written on the flow's nominal extraction, which
sign-off scales by 1.12 (slow) and 0.88 (fast), so its slow views were
optimistic by up to 0.169 ns and its fast views hid up to 23 ps of hold;
and a stricter copy of the kit's antenna deck marked six tile inputs of
its top at cumulative ratios of 283 to 727 against 200.

7 Known limits
==============

- ``aclk`` reaches its registers 0.183 ns after the ``clk`` register mean
  at the slow corner and 0.002 ns after it at the fast corner (clock tree
  report on sign-off's extraction, top run 34), not balanced to them.
  The paths between the clocks meet setup and hold in sign-off with the
  chip's window of 0 to 0.2 ns on top, and the specification gives their
  slack (section 12).
- The SRAM clock pins lead the ``clk`` register mean by 0.613 ns (0.391
  to 0.806 ns) at the slow corner, against about 0.8 ns planned, and by
  0.207 ns at the fast corner.
- The Liberty views' clock tree paths are the earliest and latest arrival
  at the top's own flip-flops; SRAM clock pins and the tiles' flip-flops
  are not counted (integration notes, section 2).
- The abstracts' antenna areas leave out the block's own metal between a
  pin and its gates (integration notes, section 7.1).
- NWell and pSD of the last cell column reach up to 0.24 um into the
  notch (integration notes, section 7).
- The reset pins are asynchronous and carry no setup arc; their bounds
  are in the integration notes, section 3.
- The open verification items are listed in the README.
