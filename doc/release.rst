.. ===========================================================================
.. release.rst  Cottontail-CMP release note
.. ===========================================================================

============================
Cottontail-CMP release note
============================

1 Build
=======

This note rests on release build 2 (Cottontail-CMP release build 2, make
signoff), tile run 7 and top run 24.

- ``make signoff`` was started from a fresh clone of commit 21feaca with
  an empty build folder, on eight threads. It built both levels to the
  route and ran the top's first two ECO rounds, and stopped after
  72 min 33 s when OpenROAD crashed in the third ECO round.
- The fault was mended in commit bb79d9a, which leaves the first two
  rounds' work unchanged. In the same folder, at bb79d9a, ``make
  top-views`` redid the third round and wrote the views (19 min 37 s), and
  ``make signoff -o signoff-build`` ran sign-off of both levels with
  ``--record`` and the project's checks (29 min 7 s).
- The build is therefore not one clean ``make signoff``. The commit that
  this note is part of differs from bb79d9a in documents and run records
  only.

2 Verdicts
==========

========= ====================== ============================================
level     ``signoff run``        ``signoff run --release``
========= ====================== ============================================
tile      SIGNOFF PASS, 27       SIGNOFF PASS, 28 checks (the record check
          checks                 included)
top       SIGNOFF FAIL, 28       SIGNOFF FAIL, 29 checks passed (the
          checks passed, slack   record check included), slack and clocks
          and clocks failed      failed with the figures of section 3
========= ====================== ============================================

The project's checks of ``make signoff`` all passed but the flat timing,
which fails on the top's one setup miss. ``make handoff`` built every view
from this build's final layout, and ``make check-handoff`` passed at both
corners: every pixel, coefficient and register port of the hand-off
Liberty lies within its tolerance of the routed top's own timing (worst
+24.3 ps of 194 ps allowed, slow corner), and the two
asynchronous resets carry no setup arc and have only bounded paths on the
top. ``make test-handoff-check`` saw the check fail at both corners on a
copy with a late ``coef_valid`` and on a copy with a setup arc put back on
``rst_n``. The hand-off folder took the documents as they stood at
bb79d9a.

3 Pending
=========

Every row of ``signoff/pending`` is given below with its figure and cause.

=================== ========================================================
row                 figure and cause
=================== ========================================================
cottontail:slack    setup -0.035 ns at the slow corner on one endpoint,
                    ``u_tree/g_second[2].u_add/stage_sum[0]`` to
                    ``u_tree/tree_sum[41]``: an o21ai_1 (0.78 ns, 0.89 ns
                    slew) and an a21oi_2 driving 101 fF (0.61 ns), below
                    the ECO's driver threshold; the third ECO round's own
                    estimate read +0.014 ns, and each round's second route
                    of about 2,800 SRAM-pin nets moves setup by up to
                    0.2 ns against it
cottontail:clocks   port skew 0.742 ns (slow) and 0.547 ns (typical) against
                    0.5 ns on ``u_accumulator/beat_valid[0]`` to ``[3]``:
                    the branch buffer ``clkbuf_3_7_0`` was legalized into
                    the south strip between its driver and loads in the tree
                    strip, so the branch crosses the weight block twice
                    (0.50 and 0.35 ns); the ECO found no leaf within 400 um
                    nearer the mean
=================== ========================================================

4 Known limits of the views
===========================

- The Liberty views take the ``clk`` insertion delay from the SRAM and
  tile clock pins as well as the registers, so a chip tool must be given
  the register arrivals (integration notes, section 2).
- The GDS's prBoundary is the whole bounding box, notch included; the LEF
  gives the L as its OVERLAP polygon (integration notes, section 7).
- The reset pins are asynchronous and carry no setup arc; their bounds
  are in the integration notes, section 3.
