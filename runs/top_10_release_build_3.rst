.. ===========================================================================
.. top_10_release_build_3.rst  Third release build: make signoff
.. ===========================================================================

===============================================
Cottontail-CMP release build 3, make signoff
===============================================

1 Changes since release build 2
===============================

Release build 2 (Cottontail-CMP release build 2, make signoff) left the
top with two sign-off misses. Commit 025ad55 changes the ECO stage for
each at its cause, and nothing before the ECO:

- Port skew 0.742 ns on ``u_accumulator/beat_valid[0]`` to ``[3]``. The
  tree builder places a buffer at the middle of its loads, which can fall
  in the weight block, where no row lies; the legalizer then moved
  ``clkbuf_3_7_0_clk_regs`` to the nearest row, at y = 143.6 um in the
  south strip, while its driver and its one load stand at y = 404.5 um in
  the tree strip. The ECO now moves a clock buffer that stands in another
  strip than its driver and all of its loads back into their strip, to
  the middle of the driver and the loads (``eco_clock_buffer_strips``).
  On the release layouts this was the one such buffer. The tree stage
  itself was not changed, since that would have reopened every later
  stage; it remains the place where the buffer is first put wrong.
- Setup -0.035 ns through an o21ai_1 with a 0.89 ns edge on 58 fF and an
  a21oi_2 with a 0.67 ns edge on 101 fF. In the ECO the resizer only
  sizes cells (it does not rebuffer without a parasitics source, which
  eco.tcl leaves unset for the reasons given there), and the library's
  o21ai and a21oi stop at two drive strengths. After the resizer's setup
  repair, a logic cell on a path still under ``ECO_SETUP_MARGIN``
  (0.15 ns) whose output edge is slower than ``ECO_STAGE_SLEW`` (0.5 ns)
  now gets a buffer beside it, which then drives the net
  (``eco_buffer_slow_stages``); the new nets are estimated and the
  resizer runs again.
- Each round routes again the 2,761 to 2,798 nets that have an extended
  point at an SRAM pin, and that route alone moved setup by up to 0.06 ns
  and put single pins over their slew or capacitance limits in the trials
  below. The ECO may now take five rounds instead of three; a round whose
  input is clean by sign-off's extraction writes it unchanged.
- A round in which no net has new connections, but cells moved or were
  sized, estimated nothing before; it now estimates those nets after
  ``repair_design`` has started the resizer, since
  ``est::estimate_parasitic_net`` crashes before (signal 11 in
  ``est::computeAverageCutResistance``, seen again in a probe with one
  moved clock buffer). The round's log line calls these "nets of moved
  cells" also when the cells were only sized.

Both fixes were judged before the build on a copy of release build 2's
routed layout (the build folder of release build 2, in a scratch
worktree with the changed scripts): one round on the input of that
build's third round gave sign-off setup +0.075 ns and a passing clocks
check, with one SRAM output 0.58 fF over its capacitance limit after the
round's route; the five rounds from the routed layout gave the figures of
section 3, equal to the clean build's to the last digit, and sign-off's
slack, clocks and electrical checks passed on the result (setup
+0.014 ns, hold +0.078 ns).

2 Run
=====

``make signoff`` was started from a fresh clone of commit 025ad55 with an
empty build folder, on eight threads at every flow stage, and ended with
exit status 0 after 7,973 s (2 h 12 min 53 s). It rebuilt the tile (tile
run 8) and the top (top run 25) from synthesis to GDS, ran the top's five
ECO rounds (the fifth found its input clean), wrote the views, ran
``signoff run --record`` whole on each level and then every project
check. No stage was run again by hand. The tile's figures equal those of
release build 2 to the last digit. The last lines of its log:

::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS cottontail: 30 passed; not applicable: frozen, rebuilt, faults, record
    flat-timing: 0 setup and 0 hold violating endpoints in 2 corners and 2 modes
    signoff: every step passed
    make signoff rc=0 seconds=7973

=================== ================= ==========================================
step                result            figures
=================== ================= ==========================================
signoff-tile        SIGNOFF PASS      27 checks, setup +0.249 ns, hold
                                      +0.032 ns
signoff-top         SIGNOFF PASS      30 checks, setup +0.014 ns, hold
                                      +0.078 ns
tile-scan           pass              2 chains of 208
top-scan            pass              15 chains, 2,682 top flops
flat-timing         pass              0 setup and 0 hold misses at both
                                      corners in both modes; slow func setup
                                      +0.013 ns, fast func hold +0.078 ns;
                                      least tile budget margin +0.020 ns
                                      (``u_tile0`` pixel inputs, arrival
                                      2.480 ns against 2.5 ns)
check-layout-tile   pass              no TopMetal2, regions, clock tree
check-layout-top    pass              channels 24.96 um, IR split 0.103%
                                      (VDD) and 0.082% (VSS) of 3%
sim-scan-tile       pass              both chains flushed
sim-scan-top        pass              15 chains flushed, reset after shift
sim-reset-x         pass              both orders, no unknown control output
=================== ================= ==========================================

3 The top's ECO rounds
======================

Each round read sign-off's extraction of the layout before it. The table
gives each round's start on that extraction, its edits and its own
estimate at the end (the edited nets estimated, the others extracted).

========= =================================== ============================== ====================
round     start (extraction)                  edits                          own estimate at end
========= =================================== ============================== ====================
1         setup -1.133 ns, fast hold          ``clkbuf_3_7_0_clk_regs``      setup +0.146 ns,
          -0.471 ns, slow hold -0.604 ns,     moved from the south strip     fast hold +0.081 ns
          29 slew, 53 capacitance, port       into the tree strip; 2 clock
          register 0.966 ns off the mean      buffers, 3 port registers
                                              moved, 66 driver buffers, 5
                                              buffers sized up, 1 slow stage
                                              (an a21oi_2 at 0.505 ns);
                                              167 cells added, 83 resized
2         setup -0.554 ns, fast hold          7 driver buffers, 1 slow       setup +0.037 ns,
          -0.024 ns, 3 capacitance, port      stage (an a21oi_2 at           fast hold +0.080 ns
          register 0.341 ns off               0.670 ns); 38 added, 15
                                              resized
3         setup +0.019 ns, 7 slew             1 buffer sized up; 10 resized  setup +0.057 ns,
                                                                             fast hold +0.080 ns
4         setup -0.003 ns, 1 slew             1 driver buffer, 1 sized up;   setup +0.070 ns,
                                              6 added, 2 resized             fast hold +0.080 ns
5         setup +0.014 ns, fast hold          none: clean by the             --
          +0.078 ns, no slew or               extraction, written
          capacitance miss, port register     unchanged
          0.339 ns off
========= =================================== ============================== ====================

Rounds 1 to 4 each routed again the 2,761 to 2,798 nets with an extended
point at an SRAM pin. In rounds 2 to 4 the next extraction read setup
0.018 to 0.060 ns worse than the round's own estimate, and rounds 3 and 4
each found pins over their slew limit that the route before had made.
Round 2's start (-0.554 ns) is round 1's clock move seen extracted: the
moved buffer's subtree is clocked earlier, which round 1 had estimated
only for the two nets of the buffer.

4 The top's sign-off
====================

The top's whole sign-off run passed 30 checks; frozen, rebuilt, faults
and record had nothing to judge. Its figures:

- slack: setup +0.014 ns at the slow corner,
  ``u_tree/g_second[2].u_add/stage_sum[0]`` to ``u_tree/tree_sum[37]``,
  whose launch clock comes 0.33 ns after its capture clock (five delay
  buffers ahead of the stage's clock gate); +1.543 ns at the typical and
  +2.277 ns at the fast corner. Hold +0.078 ns at the fast corner
  (``u_accumulator/input_data[16]`` to ``g_lane[0].u_add/stage_sign``),
  +0.158 ns typical, +0.261 ns slow.
- clocks: port skew 0.323 ns for ``clk`` (``u_accumulator/beat_valid[3]``
  at 3.219 ns against a mean of 2.896 ns) and 0.059 ns for ``aclk`` at the
  slow corner, 0.218 and 0.037 ns typical, 0.158 and 0.028 ns fast, all
  against 0.5 ns; clock slew at most 121 ps at the typical corner against
  150 ps.
- electrical: no pin over its limit; the nearest are an SRAM's ``A_REN``
  slew (0.557 ns of 0.595 ns) and ``A_DOUT[43]`` capacitance (63.72 fF of
  64 fF) at the slow corner.
- DRC (862 rules, no marker), LVS (93,108 instances, 30,676 nets, no
  fault), routing (no violation), antenna (no net), IR drop (VDD 0.059%,
  VSS 0.050%), crossings, equivalence and the bench passed.

Other figures: 18,589 cells after synthesis, 463,136 um2 of cells,
2.126 m of wire, 20.66 mW on the workload at the typical corner with 100%
of 86,359 pins annotated (each tile 1.41 mW), die area 3,370,800 um2.

The project's clock tree report on the flow's extraction (estimates) puts
the ``clk`` registers at 2.684 to 3.743 ns (mean 2.965 ns) and the
``aclk`` registers at 3.175 to 3.272 ns (mean 3.236 ns, +0.271 ns from
``clk``) at the slow corner, and +0.026 ns apart at the fast corner.

5 Release, hand-off and their checks
====================================

On this build: ``signoff run --release`` gave SIGNOFF PASS for the tile
(28 checks, the record included) and SIGNOFF PASS for the top (31
checks, the record included). The clone was then moved to 42834b2,
whose changes against 025ad55 are the hand-off GDS's L boundary (written
without time stamps), the Liberty views' clock tree paths and their
check, the tile's GDS in the hand-off folder, a CI step and documents;
make found every flow stage before the views up to date (only the base
variant's GDS, which nothing reads, was merged again). There ``make
handoff`` built every view. Its GDS step passed (no shape in the notch
beyond NWell's 0.24 um and pSD's 0.07 um along its edge; the hand-off
GDS's SHA-1 is 3a45c2c2fd2a7cc1be03805fbb05ae5e9109a555, the same in each
run). The view script gave ``clk`` tree paths of 2.129 to 3.380 ns (slow)
and 1.013 to 1.726 ns (fast) from its 2,518 flip-flops, where
write_timing_model had written 2.241 to 3.219 ns and, at the fast corner,
a maximum of 0.923 ns below a minimum of 1.066 ns. ``make
check-handoff`` passed at both corners (worst ``s_axi_arready``
clock-to-output, +24.3 ps of 194 ps allowed at the slow corner and
+7.6 ps of 82 ps at the fast; the clock tree paths within 0.1 ps of the
routed top's arrivals), and ``make test-handoff-check`` saw the check
fail at both corners on each of the three broken copies.

The routed top and tile of this build are shown below (flops red, logic
blue, buffers green).

.. image:: img/top_25_layout.png
   :width: 640

.. image:: img/tile_08_layout.png
   :width: 400

6 Left alone
============

- The tree stage still legalizes a clock buffer across the weight block
  where the middle of its loads falls in it; the ECO mends it afterwards.
- Setup closes with 14 ps at the slow corner, and the tile's pixel inputs
  keep 20 ps of their 2.5 ns budget in the flat timing.
- Each ECO round's route of the SRAM-pin nets moves timing against the
  round's estimate; the ECO converges by rounds, not by a margin.
