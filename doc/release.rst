.. ===========================================================================
.. release.rst  Cottontail-CMP release note
.. ===========================================================================

============================
Cottontail-CMP release note
============================

This note describes release 1.0, the hand-off of release build 3. Two
faults of that hand-off were found afterwards and are listed in section
4; the current flow corrects both. Neither of the later release builds
signed off the top: release build 4 (Cottontail-CMP release build 4, make
signoff) missed setup, port skew and one SRAM output's load, and release
build 5 (Cottontail-CMP release build 5, make signoff, commit 970e3a7)
missed setup by 0.0056 ns on one path, with every project check passing.
Release 1.0 has not been replaced.

1 Build
=======

This note rests on release build 3 (Cottontail-CMP release build 3, make
signoff), tile run 8 and top run 25.

- ``make signoff`` was started from a fresh clone of commit 025ad55 with
  an empty build folder, on eight threads at every flow stage. It built
  both levels to GDS, ran the top's five ECO rounds, ran sign-off of both
  levels with ``--record`` and every project check, and ended with exit
  status 0 after 2 h 12 min 53 s. Nothing was run again by hand.
- The hand-off was built afterwards in the same folder at commit 42834b2,
  which differs from 025ad55 in the hand-off GDS's boundary
  (``scripts/handoff_gds.py``), the Liberty views' clock tree paths and
  their check (``views.tcl``, ``check_handoff.py``), the tile's GDS in
  the hand-off folder, a CI step and documents. No flow stage before the
  views ran again, and the sign-off runs do not read the top's views. The
  release commit differs from 42834b2 in the README, this note and the
  run records only.

2 Verdicts
==========

========= ====================== ============================================
level     ``signoff run``        ``signoff run --release``
========= ====================== ============================================
tile      SIGNOFF PASS, 27       SIGNOFF PASS, 28 checks (the record check
          checks                 included)
top       SIGNOFF PASS, 30       SIGNOFF PASS, 31 checks (the record check
          checks                 included)
========= ====================== ============================================

Every project check of ``make signoff`` passed: the scan traces, the flat
timing of the top with its four tiles (no setup or hold miss at either
corner in either mode, least tile budget margin +0.020 ns), the layout
checks, the IR split (0.103% and 0.082% of 3%), and the scan shift and
four-state reset simulations.

``make handoff`` built every view from this build's final layout: the
top's GDS with the L as its prBoundary, LEF, netlist, SPEF, Liberty at
the slow and fast corners and SDC of both modes; the tile's LEF, Liberty
and GDS; the specification, interface, integration notes and the model.
``make check-handoff`` passed at both corners: every pixel, coefficient
and register port of the hand-off Liberty lies within its tolerance of the
routed top's own timing (worst +24.3 ps of 194 ps allowed, slow corner;
+7.6 ps of 82 ps, fast corner), the clock pins' tree paths equal the
routed top's register arrivals, and the two asynchronous resets carry no
setup arc and have only bounded paths on the top. ``make
test-handoff-check`` saw the check fail at both corners on a copy with a
late ``coef_valid``, on a copy with a setup arc put back on ``rst_n`` and
on a copy with a late ``clk`` max_clock_tree_path.

3 Pending
=========

At release 1.0, ``signoff/pending`` held no row. It now holds the top's
slack row of release build 5 (setup -0.0056 ns on one path, cause in the
row), which did not replace this release (README, open items).

4 Known limits
==============

- Found after the release: the Liberty views were written on the flow's
  nominal extraction at both corners, while sign-off scales the
  capacitance by 1.12 at the slow and 0.88 at the fast corner. Written
  again on sign-off's extraction, the tile's views moved by up to
  +0.059 ns in clock-to-output and +0.169 ns in setup arcs at the slow
  corner and by up to -0.023 ns in clock-to-output at the fast corner, so
  release 1.0's slow views are optimistic and its fast views hide up to
  23 ps of hold at the level above. The top's sign-off of this build,
  timed again with the rewritten tile views, still passed (setup
  +0.009 ns, hold +0.078 ns). The SPEF handed off is the flow's nominal
  one, and the netlist leaves out the antenna diodes that the SPEF names.
- Found after the release: a copy of the kit's antenna deck that counts a
  diode only once the layers up to the checked one join it marks, in the
  top's GDS, six tile inputs at cumulative ratios of 283 to 727, one SRAM
  input at 222.9 and one delay cell at 200.1, against 200; sign-off's
  antenna check passed this build. The LEF gives no antenna areas.

- Setup closes with 14 ps at the slow corner, and the tile's pixel inputs
  keep 20 ps of their 2.5 ns budget in the flat timing.
- The Liberty views' clock tree paths are the earliest and latest arrival
  at the top's own flip-flops, which the view script puts in place of
  write_timing_model's values; SRAM clock pins and the tiles' flip-flops
  are not counted (integration notes, section 2).
- ``aclk`` reaches its registers 0.271 ns after ``clk`` at the slow corner
  (estimate).
- NWell and pSD of the last cell column reach up to 0.24 um into the
  notch (integration notes, section 7).
- The reset pins are asynchronous and carry no setup arc; their bounds
  are in the integration notes, section 3.
- The open verification items are listed in the README.
