.. ===========================================================================
.. top_08_eco_rounds.rst  ECO rounds on the release build's routed top
.. ===========================================================================

===============================================
Cottontail-CMP ECO rounds on the routed top
===============================================

1 Runs
======

The release build (Cottontail-CMP release build, make signoff) left three
sign-off checks of the top open: slack, clocks and electrical. Its routed
top before the ECO (top run 23, flow variant ``base``) was kept, and the
ECO stage was changed and run again on it, in a folder of its own, on
eight threads, with the tile views of the same build. Each run read
sign-off's extraction of the layout before it (``signoff run --only
parasitics``), and the result of each round was judged by ``signoff run
--only slack,clocks,electrical`` (and routing, antenna and crossings once).
The table below lists the runs in order.

========= ========= ============================================ ==========================
trial     commit    ECO                                          sign-off of the result
========= ========= ============================================ ==========================
release   0ac6483   one round, resizer only                      setup -0.963 ns, clock
                                                                 slew 270 ps, port skew
                                                                 0.600 ns, 12 slew and 30
                                                                 capacitance misses
A         7edd6c0   two rounds, with eco_fixes.tcl               setup -0.139 ns, hold
                                                                 -0.010 ns, port skew
                                                                 0.600 ns, clock slew
                                                                 178 ps, electrical met
B         cbe6f30   two rounds, clock buffers only where the     setup -0.180 ns, clocks
                    edges are slow, port skew against the        met, hold met, 2
                    mean of all registers                        capacitance misses
B + 1     d73fe67   a third round on B, constraints read after   setup -0.043 ns, port
                    the extraction                               skew 0.503 ns, hold
                                                                 +0.081 ns, electrical
                                                                 met
========= ========= ============================================ ==========================

2 Causes
========

The release build's ECO read sign-off's extraction, so it saw the misses,
but left them for three reasons.

Long nets across the weight block. The resizer judges a net by its Steiner
estimate, and the nets that cross the weight block or the tile row run on
TopMetal1 with detours, up to 2.5 times their Steiner length, with no room
for a repeater over the SRAMs. On ``u_feeder/even_load`` an o21ai_1 at
y = 87 um drove 173 fF up to a buffer at y = 420 um in 2.0 ns, and its
slew of 2.59 ns took the path from ``pixel_first`` to
``u_feeder/even_loaded`` to -0.963 ns. The odd capture registers drove up
to 423 fF across the block against their 300 fF limit. repair_design found
these nets over their limits on the extraction, then saw them under their
limits on its own estimate, and left them; repair_timing could not
rebuffer (RSZ-0075), because no parasitics source was set.

Clock leaves across two strips. The tree builder clustered registers of
the south strip and of the tree strip on one leaf. ``clknet_5_28_0_clk_regs``
drove five south registers (``control_line[29]`` and four more) from
y = 420 um, across the weight block: 328 ps of clock slew at the slow
corner, 270 ps at the typical corner, against 150 ps.

Port skew at a chain end. ``control_line[18]`` ends scan chain 5 at
``scan_out[5]``, so it is a port register. Its leaf hangs on a branch
whose wire crosses the weight block (``clkbuf_3_6_0`` to ``clkbuf_3_6_1``,
364 fF, 0.43 ns), and it was clocked 0.600 ns after the mean of all
``clk`` registers, against 0.5 ns.

3 Fixes
=======

``eco_fixes.tcl`` mends these on the extraction, before the resizer:

- A logic cell whose net is over its slew or capacitance limit, or over
  1.8 ns or 0.25 pF, gets an sg13g2_buf_8 beside it, which then drives the
  net; a driving buffer over its limits is sized up. Changed nets are
  estimated from placement (``est::estimate_parasitic_net``), so that the
  driver no longer keeps the extracted load of its old net.
- The loads of a clock leaf whose edges are slower than 0.16 ns at the slow
  corner get an sg13g2_buf_16 at their middle, when they lie in a strip
  other than the leaf buffer's (all of that strip's loads) or more than
  150 um from it.
- A port register more than 0.3 ns from its clock's mean arrival moves to
  the leaf of the same tree, in its strip and within 400 um, whose
  arrival is nearest the mean.

The ECO runs in up to three rounds (``eco1``, ``eco2``, ``eco``), each on
the extraction of the one before, because a round can only estimate the
nets that it routes again: besides the changed nets, every round routes
again the nets with an extended point at an SRAM pin (about 2,800), whose
paths the detailed router cannot read back (DRT-1010). A round whose input
is clean by its extraction writes it unchanged.

The trials found four faults in the stage, each fixed before the next:

- With the parasitics source set to placement, repair_timing stopped on a
  resized cell's pin that the global router's routes did not reach
  (GRT-0703), with or without rebuffering; with it set to detailed routing,
  repair_design stopped on a tree from global routes (RSZ-0074). The
  source is left unset, as in the release build's ECO.
- insert_buffer crashed without a buffer name.
- Trial A's second round split the first round's clock leaves again, at
  their new buffers, and gave ``u_feeder/even_loaded``'s three north loads
  two buffers although their edges had been sharp: its clock came 0.44 ns
  later, and port skew failed there instead (trial A).
- The ECO read the constraints before the extraction. Their port budgets
  count from the register nearest the mean clock arrival, which the SDC
  picks when it is read, and without the extraction it took one whose clock
  came 0.18 ns earlier. The ECO therefore read coef_ready's path into
  ``u_feeder/frame_count`` as met (+0.004 ns) where sign-off had it at
  -0.180 ns (trial B). Read after the extraction, the ECO reads -0.181 ns.

4 Results
=========

Trial B's figures, each round's own estimate against sign-off's
extraction of its result, are given in the table below.

========================== ================ ================ ====================
figure                     release ECO      trial B round 1  trial B round 2
========================== ================ ================ ====================
ECO's start, setup         -1.594 ns        -1.594 ns        +0.004 ns (read
                                                             against the wrong
                                                             reference)
ECO's start, fast hold     -0.311 ns        -0.311 ns        -0.096 ns
ECO's own end estimate     -0.572 ns        +0.070 ns        +0.039 ns
cells added, resized       98, 26           165, 11          14, 5
nets routed again          3,059            3,128            2,838
sign-off setup, slow       -0.963 ns        not run          -0.180 ns
sign-off hold, fast        +0.048 ns        not run          +0.064 ns
sign-off clock slew, typ   270 ps           not run          met
sign-off port skew         0.600 ns         not run          met
sign-off capacitance       30 pins          not run          2 pins (a delay
                                                             cell's 329 fF, an
                                                             SRAM output 65.6 fF)
========================== ================ ================ ====================

The third round on trial B's result read the constraints after the
extraction and saw setup at -0.181 ns, as sign-off did. It added one
clock buffer and two driver buffers, resized 9 cells and swapped 6 pins,
and estimated +0.055 ns setup and +0.081 ns fast hold. Sign-off's
extraction of its result gave setup -0.043 ns on 2 endpoints
(``pixel_valid`` to the gate of ``u_feeder/u_release_gate/u_cell_north``),
hold +0.081 ns, no slew or capacitance miss, clock slew within its limit,
and port skew 0.503 ns at ``u_feeder/even_loaded``, whose clock the
round's leaf buffer had moved 0.33 ns later.

So each round's rerouted nets still moved setup by 0.1 to 0.2 ns against
its estimate, and a clock buffer for sharp-enough edges cost a port
register its skew. Commit 47b9c9f therefore repairs setup to 0.15 ns of
slack in each round, gives clock loads a buffer only above 0.175 ns at the
slow corner (about 143 ps at the typical corner against 150 ps), and lets
a port register whose leaf buffer already stands in another strip move to
any leaf within reach. These settings were not tried on this layout; release
build 2, from 21feaca, which holds them, is the first run with them
(Cottontail-CMP release build 2, make signoff).

5 Not run
=========

DRC, LVS and the other sign-off checks were not run on these trial
layouts; routing, antenna and crossings were run once, on trial A, and
passed.
