.. ===========================================================================
.. release.rst  Cottontail-CMP release note
.. ===========================================================================

============================
Cottontail-CMP release note
============================

This note describes release 1.2, the hand-off of release build 11. It
replaces release 1.1, the hand-off of release build 9, and release 1.0,
the hand-off of release build 3, whose faults are listed in section 5.

1 Build
=======

This note rests on release build 11 (Cottontail-CMP release build 11,
make signoff), tile run 13 and top run 30.

- ``make signoff`` was started from a fresh clone of commit 6100529 with
  an empty build folder, on eight threads at every flow stage. It built
  both levels to GDS, ran the top's five ECO rounds (the third and fourth
  found the layout clean and wrote it unchanged, the fifth added two
  antenna diodes), ran sign-off of both levels with ``--record`` and
  every project check, and ended after 1 h 51 min 22 s with exit status
  0 (``signoff: every step passed``). Nothing was run again by hand.
- ``signoff run --release`` was run on each level in the same folder,
  the tile's once the tile's sign-off had recorded its figures and the
  top's after ``make signoff``, with ``signoff/pending`` emptied as in the
  release commit.
- ``make handoff``, ``make check-handoff`` and ``make test-handoff-check``
  were run in the same folder after ``make signoff``, at 6100529, and
  ``make handoff`` and ``make check-handoff`` once more after the folder
  was brought to the release commit, so that the hand-off folder carries
  the release commit's documents. No flow stage before the views ran
  again.
- The release commit differs from 6100529 in one comment of the ECO
  script, the run records, the pending list, the README, the integration
  notes, the specification's sizing table and this note only.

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
timing of the top with its four tiles (no setup or hold miss at either
corner in either mode, least tile budget margin +0.279 ns at
``u_tile0`` ``scan_out``), the layout checks (no TopMetal2 shape, 3 of 3
plain channels within 25 um, no gate marked by the strict antenna deck
in either GDS), the clock tree report, the IR split (0.102% and 0.073%
of 3%), and the scan shift and four-state reset simulations.

``make handoff`` built every view from this build's final layout: the
top's GDS with the L as its prBoundary, LEF, netlist, SPEF and Liberty at
the slow and fast corners and SDC of both modes; the tile's LEF, Liberty
and GDS; the specification, interface, integration notes and the model.
``make check-handoff`` passed at both corners: every pixel, coefficient
and register port of the hand-off Liberty lies within its tolerance of
the routed top's own timing (worst +23.2 ps of 197 ps allowed, slow
corner; +4.8 ps of 81 ps, fast corner), the clock pins' tree paths equal
the routed top's register arrivals, and the asynchronous resets carry no
setup arc and have only bounded paths on the top. ``make
test-handoff-check`` saw the check fail at both corners on its three bad
copies.

3 Figures
=========

The main figures of the sign-off runs are given in the table below.

=============================== ================== ==================
figure                          tile (run 13)      top (run 30)
=============================== ================== ==================
setup, slow corner              +0.249 ns          +0.152 ns
hold, fast corner               +0.032 ns          +0.079 ns
cells after synthesis           8,490              18,469
cell area                       121,333 um2        466,950 um2
power on the workload, typical  1.41 mW            20.39 mW (estimate)
=============================== ================== ==================

4 Pending
=========

``signoff/pending`` holds no row at this release. The sign-off command
has no pending row either.

5 Known limits
==============

- ``aclk`` reaches its registers 0.590 ns after the ``clk`` register mean
  at the slow corner and 0.134 ns after it at the fast corner (clock tree
  report on sign-off's extraction), although the specification plans the
  ``aclk`` tree balanced to the ``clk`` registers. The paths between the
  clocks meet setup and hold in sign-off with the chip's window of 0 to
  0.2 ns on top (integration notes, section 2).
- The SRAM clock pins lead the ``clk`` register mean by 0.769 ns at the
  slow corner, as planned, and by 0.295 ns at the fast corner.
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

Release 1.1 (release build 9, commit bfce29b, both levels SIGNOFF PASS)
failed one project check: the strict antenna deck marked the gates behind
``u_sram2`` and ``u_sram4`` ``A_ADDR[6]`` of its top at cumulative ratios
of 222.5 and 254.3 against 200 (220 tolerated), since the SRAM inputs had
no diode. Release 1.2 puts a diode at each SRAM input and, in the last
ECO round, beside each gate that the deck still marks.

Release 1.0 (release build 3, commit 025ad55, both levels SIGNOFF PASS)
had two faults found after its hand-off, both corrected in release 1.1:
its Liberty views were written on the flow's nominal extraction, which
sign-off scales by 1.12 (slow) and 0.88 (fast), so its slow views were
optimistic by up to 0.169 ns and its fast views hid up to 23 ps of hold;
and a stricter copy of the kit's antenna deck marked six tile inputs of
its top at cumulative ratios of 283 to 727 against 200.

6 Later builds
==============

Release build 12 (Cottontail-CMP release build 12, make signoff), a
``make signoff`` of ee334ce, built the layout of this release again byte
for byte, with a bench that saturates every error count, new datapath
vectors, proofs of one mutant and an assertion in the weight store. Its
tile failed gate-level simulation on that assertion before reset, which
commit 1564927 corrects, and the top failed the levels check with it.
Runs on that layout at 1564927 passed, but no ``make signoff`` of
1564927 from a clean checkout has been run, so this note and its
hand-off still describe release 1.2.
