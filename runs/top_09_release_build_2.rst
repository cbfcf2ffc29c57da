.. ===========================================================================
.. top_09_release_build_2.rst  Second release build: make signoff
.. ===========================================================================

===============================================
Cottontail-CMP release build 2, make signoff
===============================================

1 Run
=====

``make signoff`` was started from a fresh clone of commit 21feaca with an
empty build folder, on eight threads at every flow stage. It rebuilt the
tile (tile run 7) and the top (top run 24) from synthesis to the route and
ran the first two of the top's three ECO rounds. In the third round
OpenROAD crashed (signal 11, in est::computeAverageCutResistance, while
estimating the nets of the one buffer that the round had sized up), and
make stopped after 72 min 33 s.

The round's fault was mended in bb79d9a: a round in which no net has new
connections keeps every net's extraction, and a round with new
connections runs as before, so the first two rounds, which had inserted
buffers, run the same under bb79d9a. The clone was moved to bb79d9a and,
in the same build folder, ``make top-views`` (which redid only the third
round and then wrote the views, 19 min 37 s) and ``make signoff -o
signoff-build`` (sign-off of both levels with ``--record`` and the
project's checks, 29 min 7 s) were run. Every earlier stage was up to date
and was not run again. This is therefore not one ``make signoff`` from a
clean checkout: the stages before the third ECO round come from the clean
run of 21feaca, the rest from the resumed run at bb79d9a. The tile's
figures equal those of the tile built alone at 7edd6c0 to the last digit.

The table below gives the steps and their results.

=================== ================= ==========================================
step                result            figures
=================== ================= ==========================================
signoff-tile        SIGNOFF PASS      27 checks, setup +0.249 ns, hold
                                      +0.032 ns
signoff-top         SIGNOFF FAIL      28 checks passed; slack (setup -0.035 ns,
                                      1 endpoint) and clocks (port skew
                                      0.742 ns) failed
tile-scan           pass              2 chains of 208
top-scan            pass              15 chains, 2,682 top flops
flat-timing         fail              the top's one setup miss (-0.037 ns);
                                      SRAM-to-tile and tile-to-tree paths and
                                      every tile budget met
check-layout-tile   pass              no TopMetal2, regions, clock tree
check-layout-top    pass              channels 24.96 um, IR split 0.103%
                                      (VDD) and 0.081% (VSS) of 3%
sim-scan-tile       pass              both chains flushed
sim-scan-top        pass              15 chains flushed, reset after shift
sim-reset-x         pass              both orders, no unknown control output
=================== ================= ==========================================

2 The top's ECO rounds
======================

Each round read sign-off's extraction of the layout before it. The table
gives each round's start on that extraction and its own estimate at the
end.

========= =================================== ============================== ====================
round     start (extraction)                  edits                          own estimate at end
========= =================================== ============================== ====================
1         setup -1.133 ns, fast hold          2 clock buffers, 3 port        setup +0.140 ns,
          -0.471 ns, slow hold -0.604 ns,     registers moved, 66 driver     fast hold +0.081 ns
          29 slew, 53 capacitance, port       buffers, 5 buffers sized up;
          register 0.966 ns off the mean      166 cells added, 82 resized
2         setup -0.080 ns, fast hold          4 driver buffers, 1 sized up;  setup +0.011 ns,
          -0.055 ns, 7 slew, 2 capacitance,   18 added, 19 resized           fast hold +0.080 ns
          port register 0.776 ns off
3         setup +0.005 ns, fast hold          1 buffer sized up; 1 added,    setup +0.014 ns,
          +0.079 ns, 1 slew (an SRAM          10 resized                     fast hold +0.080 ns
          address pin), port register
          0.780 ns off
========= =================================== ============================== ====================

Every round also routed again the 2,761 to 2,798 nets with an extended
point at an SRAM pin.

3 The top's sign-off
====================

The top's whole sign-off run passed 28 checks, DRC (0 hits), LVS,
routing, antenna, crossings, electrical (no slew, capacitance or fanout
miss) and IR drop among them. Two failed:

- slack: setup -0.035 ns at the slow corner on one endpoint,
  ``u_tree/g_second[2].u_add/stage_sum[0]`` to ``u_tree/tree_sum[41]``,
  inside the second tree level's adder. An o21ai_1 on the path takes
  0.78 ns with a 0.89 ns slew and an a21oi_2 drives 101 fF in 0.61 ns;
  both lie below the ECO's driver threshold of 1.8 ns. The third round's
  own estimate read +0.014 ns. Hold is met at every corner (+0.078 ns).
- clocks: port skew 0.742 ns at the slow corner and 0.547 ns at the
  typical corner, against 0.5 ns, on ``u_accumulator/beat_valid[0]`` to
  ``[3]``, clocked at 3.653 ns against a mean of 2.91 ns. The ``clk_regs``
  branch from ``clkbuf_2_3_1`` (tree strip, y = 404.5 um) runs to
  ``clkbuf_3_7_0``, which was legalized into the south strip
  (y = 143.6 um), and back to ``clkbuf_3_7_1`` in the tree strip: the
  branch crosses the weight block twice (0.50 and 0.35 ns). The ECO's
  leaf moves found no leaf within 400 um nearer the mean. Clock slew is
  within its limit.

Both stand in ``signoff/pending`` with these figures. The next step for
each, not tried: a clock buffer that stands in another strip than its
driver and all its loads moves back into their strip before the tree's
timing is read, and logic drivers on failing paths get a buffer from a
lower slew.

Other figures of the run: 18,589 cells after synthesis, 462,660 um2 of
cells, 2.125 m of wire, 20.70 mW on the workload at the typical corner
with 100% of pins annotated (tile 1.41 mW), die area 3,370,800 um2.

4 Hand-off and release checks
=============================

On this build, at bb79d9a: ``signoff run --release`` gave SIGNOFF PASS for
the tile (28 checks, the record included) and SIGNOFF FAIL for the top (29
checks passed, slack and clocks failed as above). ``make handoff`` built
every view, and ``make check-handoff`` passed at both corners (worst
clock-to-output difference +24.3 ps against 194 ps allowed, slow corner;
the resets without setup arcs and with bounded paths only). ``make
test-handoff-check`` saw the check fail on both broken copies at both
corners.

The routed top and tile of this build are shown below (flops red, logic
blue, buffers green).

.. image:: img/top_24_layout.png
   :width: 640

.. image:: img/tile_07_layout.png
   :width: 400
