.. ===========================================================================
.. top_07_release_build.rst  Clean make signoff of both levels
.. ===========================================================================

==========================================
Cottontail-CMP release build, make signoff
==========================================

1 Run
=====

``make signoff`` was run once from a fresh clone of commit 0ac6483 with an
empty build folder, on eight threads at every flow stage (the thread
counts are fixed in the Makefile and the top's configuration). It rebuilt
the tile (tile run 6) and the top (top run 23) from synthesis to GDS, the
top's ECO stage included, wrote the views, ran ``signoff run`` whole on
both levels with ``--record``, and then the project's own checks. It took
99 min 50 s. The table below gives the steps and their results.

=================== ================= ==========================================
step                result            figures
=================== ================= ==========================================
signoff-tile        SIGNOFF PASS      27 checks passed, setup +0.291 ns, hold
                                      +0.029 ns
signoff-top         SIGNOFF FAIL      22 passed; crossings, routing, antenna,
                                      drc and lvs failed only on their stale
                                      pending rows; slack, clocks and
                                      electrical open
tile-scan           pass              2 chains of 208
top-scan            pass              15 chains, 4,346 flops
flat-timing         fail              see section 3
check-layout-tile   pass              no TopMetal2, regions, clock tree
check-layout-top    pass              channels 24.96 um, IR split 0.113% and
                                      0.094% of 3%
sim-scan-tile       pass              both chains flushed
sim-scan-top        pass              15 chains flushed, reset after shift
sim-reset-x         pass              both orders, no unknown control output,
                                      no unknown clock enable
=================== ================= ==========================================

The top's ECO stage ran twice in this build, because ``top-scan`` named the
phony ``top-eco`` again. Both runs read the same extraction and printed the
same figures (98 cells added, 26 resized, 3,059 nets routed again, setup
-0.572 ns afterwards on the ECO's own estimate). Sign-off judged the first
one and the later checks the second. The target is now a file target.

2 Top sign-off
==============

Every layout check of the top passes in this build: the detailed route
ends with 0 faults (the route converged in its own passes, and the ECO's
route in seven), the antenna repair after it leaves none, DRC finds 0
hits, LVS matches, and crossings find the two reset synchronizers in
functional mode. Those five checks failed only with "nothing fails under
the pending row", so the rows were removed. A run of those checks and the
open ones with the new pending list (``--only crossings, routing,
antenna, lvs, slack, clocks, electrical``) passed crossings, routing and
antenna and left slack, clocks and electrical open. LVS stopped there with
an error, because without the levels check it has nothing that shows the
tile clean; in the whole run it passed every item but its stale row. DRC
was not run again.

The open items are listed below.

=========== ====================================================================
check       figure (slow corner unless named)
=========== ====================================================================
slack       setup -0.963 ns on 5 endpoints, pixel_first through an o21ai_1
            driving 173 fF (2.0 ns) to u_feeder/even_loaded; hold +0.048 ns
            fast, +0.282 ns slow
clocks      clock slew 270 ps on 11 of 2,682 register clock pins at the
            typical corner (control_line[29]); port skew 0.600 ns at
            control_line[18]
electrical  12 slew misses (ANTENNA_68/A 2.742 ns against 2.507 ns), 30
            capacitance misses (g_capture[7].captured[4] and
            g_row[0].read_word[26], 423 fF against 300 fF)
=========== ====================================================================

The ECO read the routed top as -1.594 ns (TNS -157.5 ns) with 19 slew and
48 capacitance misses and 0.311 ns of hold, and left -0.963 ns on one
path group. Its repair could not buffer the feeder's long net (RSZ-0075).
Top run 22, with the older TopMetal1 tracks and Metal5 straps, had read
-0.255 ns before its ECO, so the new tracks cost setup on long nets.

The top's figures: 18,589 cells after synthesis, 27,829 placed, cell area
457,318 um2, 52.6% utilization, wire length 2,095 mm, power 20.07 mW on the
workload, static IR drop 0.048%.

3 Flat timing
=============

The flat timing reads each level's sign-off extraction at its corner. The
SRAM-to-tile and tile-to-tree paths meet setup and hold at both corners in
both modes. The table below gives the worst of each group.

========== ======== ============= ============ ============ ============
group      corner   setup (ns)    hold (ns)    worst tile   paths
========== ======== ============= ============ ============ ============
SRAM-tile  slow     +2.705        +0.794       tile 3       96 a tile
SRAM-tile  fast     +5.647        +0.249       tile 3       96 a tile
tile-tree  slow     +4.612        +0.472       tile 0, 3    68 to 70
tile-tree  fast     +6.209        +0.165       tile 3       68 to 70
========== ======== ============= ============ ============ ============

It fails on the top's own 5 setup misses (-0.929 ns) and on the tile's
input budget: the weight inputs arrive 2.57 to 3.61 ns after the clock
against 2.5 ns (tile 3 worst), scan_in up to 3.23 ns, and scan_out is
required 0.34 ns earlier than its budget.

4 Hand-off views
================

``check-handoff`` was run afterwards on this build's views and final
layout (it was added after 0ac6483). At both corners every pixel,
coefficient and register port agrees with the routed top within 6 ps. The
setup arcs of ``rst_n`` and ``aresetn`` are 1.2 to 8.8 ns optimistic,
because the views take credit for the clock latency that the pins'
max-delay bound refuses, so the check fails.

The routed tile of this build is shown below (flops red, logic blue,
buffers green).

.. image:: img/tile_06_layout.png
   :width: 500

5 Not run or not met
====================

``signoff run --release`` was not run. The tile's hold margin stayed at
+0.029 ns. The commits after 0ac6483 change the testbench, the bench's
bad inputs, the hand-off check, the ECO target and the documents, not the
RTL or the flow's stages, and were not rebuilt by a second ``make
signoff``.
