.. ===========================================================================
.. top_14_release_build_11.rst  Eleventh release build: antenna diodes at the top
.. ===========================================================================

===================================================
Cottontail-CMP release build 11, make signoff
===================================================

1 Changes since release build 9
===============================

Release build 9 (Cottontail-CMP release build 9, make signoff) gave
SIGNOFF PASS at both levels, and one project check failed: the strict
antenna check of the top, whose copy of the kit's deck marked the gates
behind ``u_sram2`` and ``u_sram4`` ``A_ADDR[6]`` at cumulative ratios of
222.5 and 254.3 against 200 (220 tolerated). The flow put a diode beside
each tile pin and each gate that an SRAM output drives, and none at the
SRAM inputs.

- **Diodes at the SRAM inputs** (``tile_antennas.tcl``, c43d709). Each
  SRAM input that a cell other than a tie cell drives gets a diode beside
  its pin before the global route, 108 an SRAM and 864 in all. The tie
  cells of the BIST port and ``A_DLY`` stand beside their pins and get
  none.
- **Diodes at the deck's marks** (``eco.tcl``, ``eco_fixes.tcl``,
  ``targets.mk``, ``check_antenna.py``, 6100529). The last ECO round now
  reads the strict deck's marks on the fourth round's GDS and puts a
  diode beside each marked cell on each of its input nets. A round that
  is clean by the extraction then adds only those diodes and routes only
  their nets. The marks are listed by ``check_antenna.py points``, which
  fails on a report that it can't read, and the round stops on a list
  without its count or with an unparsed line (tried once on made-up
  files, not kept as a test).
- **Bench** (fb9984c). Run ``frames`` takes the STRAY_BEAT count past
  0xFFFF (design review R5-2), and the new bad input
  ``bench_count_wraps.sh`` fails it.

The second change came from a trial. The SRAM-input diodes were tried on
release build 9's clock tree database, in a folder of its own on seven
threads: global route, detailed route, GDS and the strict check, with no
ECO round. The global route had no overflow (15.31% of the resources used,
release build 9: 15.20%). The legalization after the diodes moved cells by
1.4 um on average and at most 80.1 um (release build 9: 0.6 and 64.1 um).
The strict deck then marked no SRAM input and no tolerated gate, but
marked one other cell:

::

    FAIL      gate at (1932.95, 427.92) um: cumulative ratio 255.5 (Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
    FAIL      gate at (1932.95, 429.20) um: cumulative ratio 255.5 (Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
    FAIL  antenna: 2 gate shapes marked, 0 within a cumulative ratio of 220, 2 failing

Both shapes are the input pair of ``u_weights/g_row[0].u_row/_0803_``
(``sg13g2_nand2b_1``, R0 at x 1,932.48 um). Their gates lie at x 0.475
to 0.605 um in the cell, on the side of the ``A_N`` pin in the cell's
LEF, so the net is taken to be ``weight_even[182]`` (from a capture
register to ``u_tile3``). OpenROAD's antenna checker read that pin
at a cumulative ratio of 128.7 at Metal4 against 200 and counted the
driver's diffusion from Metal5 on, so the flow's repair left it. The
difference between the two readings was not traced. Such marks have
fallen on one or two different nets a build (release builds 4 and 9 and
this trial), so the fix reads the deck itself. One ECO round on the
trial's routed layout, given the marks, repaired it as a first round does
and added 2 diodes beside ``_0803_`` among its 214 new cells (setup
+0.152 ns by its own estimate), and the strict check of its GDS marked no
gate.

2 Builds
========

Each build was started from a fresh clone with an empty build folder, on
eight threads at every flow stage. The times are the machine's clock.

.. list-table::
   :header-rows: 1

   * - build
     - commit
     - started
     - outcome
   * - release build 10
     - c43d709
     - 21:01
     - ``make signoff`` ended at 22:39:15 after 5,882 s with exit status
       2. Tile run 12 SIGNOFF PASS (27 checks), top run 29 SIGNOFF PASS
       (30 checks, setup +0.152 ns, hold +0.079 ns); every project check
       passed but ``check-layout-top``, whose strict antenna check marked
       the same two gate shapes of ``_0803_`` as the trial (255.5)
   * - release build 11
     - 6100529
     - 22:05
     - the build of record (sections 3 and 4)

The detailed route of the top gave the same layout on seven threads (the
trial) and on eight (both builds): the first ECO round of each started from
the same figures to the last digit. Release build 10 ran beside the trial
and release build 11, with up to 16 threads on 15 cores.

3 The top's ECO rounds
======================

Release build 11's first four rounds repeat release build 10's. Each round
read sign-off's extraction of the layout before it; setup is in the
functional mode.

.. list-table::
   :header-rows: 1

   * - round
     - start (extraction)
     - edits
     - own estimate at the end
   * - 1
     - setup -2.007 ns, fast hold -0.056 ns, 174 slew and 43
       capacitance misses
     - 1 clock buffer moved back into its strip, 2 clock buffers for slow
       edges, 1 port register moved, 72 driver buffers, 18 SRAM outputs
       over 0.058 pF, 2 slow stages; 211 cells added, 76 resized, 527 nets
       routed again
     - setup +0.152 ns, hold +0.080 ns
   * - 2
     - setup +0.143 ns, fast hold +0.072 ns, 4 slew misses (``u_sram5``
       ``A_BM`` at 0.787 ns, ``u_sram4`` ``A_ADDR[4]`` at 0.606 ns,
       against 0.595 ns)
     - 1 port register moved; 1 cell added, 4 resized, 12 nets routed
       again
     - setup +0.152 ns, hold +0.080 ns
   * - 3, 4
     - setup +0.152 ns, fast hold +0.080 ns, clean
     - none: written unchanged
     - --
   * - 5
     - the same; the strict deck marked the two gate shapes of
       ``_0803_`` on round 4's GDS
     - 2 diodes beside ``_0803_``; 2 nets routed again, with no
       violation left
     - setup +0.152 ns, hold +0.080 ns (diode nets not estimated again)

Round 1 started from worse figures than in release build 9 (setup
-0.488 ns, 16 slew and 48 capacitance misses). Most of the slew misses
were at SRAM byte-mask pins (``A_BM`` up to 0.884 ns against 0.595 ns),
whose nets now carry a diode at every pin. The round's log gives no path
for the setup figure, and it was not traced. The round mended every miss.

4 Sign-off and the project checks
=================================

``make signoff`` of 6100529 started at 22:05:15. The tile was routed and
its views written by 22:11, the top's tree was built by 22:17 with setup
+0.251 ns in the functional mode after the tree's repair (placement
parasitics, as in release build 9), and the top's route ended at 22:40.
The first four ECO rounds ran from 22:41 to 23:01, the strict deck read
round 4's GDS by 23:09, and the last round and the GDS were done at
23:14. After the views, the steps of ``make signoff`` ran on the result,
in order and to the end. It ended at 23:56:37 after 6,682 s (1 h 51 min
22 s) with exit status 0 and the line ``signoff: every step passed``.

- Tile (tile run 13): SIGNOFF PASS, 27 checks, setup +0.249 ns, hold
  +0.032 ns, the same layout and figures as release builds 3 to 10.
- Top (top run 30): SIGNOFF PASS, 30 checks. Setup +0.152 ns at the slow
  corner in func mode, +1.565 ns typical, +2.377 ns fast; hold +0.079 ns
  fast, +0.145 ns typical, +0.254 ns slow; shift mode met at every
  corner. Port skew 0.362 ns (slow), 0.257 ns (typical) and 0.193 ns
  (fast) at ``u_weights/g_capture[1].captured[45]``, against 0.5 ns;
  clock slew 115.2 ps against 150 ps; worst SRAM output 57.48 fF of
  64 fF, worst SRAM input slew 0.565 ns of 0.595 ns (``u_sram5``
  ``A_REN``). LVS 11 of 11, DRC 3 of 3 (1,496 s), levels, goals, routing,
  antenna, grid, macros, crossings, equivalence, power, IR, gate-level
  simulation and the bench passed. Figures: 18,469 cells after
  synthesis, 29,070 placed cells, 466,950 um2 of cells, 2.082 m of wire,
  20.39 mW on the workload at the typical corner with 100% of 87,145
  pins annotated (each tile counted with its own run's 1.412 mW, an
  estimate), IR drop 0.058% (VDD). Mutants: 29 of 30 and 19 of 20
  caught; the survivors are ``u_weights.capture_enable`` stuck at 1 and
  one bit of ``u_tree.g_second[1].u_add.zero_b``, within the bars.
- Scan trace: 416 of 416 tile flops on 2 chains, 2,687 of 2,687 top
  flops on 15 chains (chains 0 to 5 hold 420 or 421 flops, chain 6 164).
  Scan shift simulations of both final netlists (4,351 flops in all) and
  the four-state reset simulation: PASS.
- Flat timing of the top with its four tiles on each level's sign-off
  extraction: no setup or hold miss at either corner in either mode
  (slow func setup +0.150 ns, fast hold +0.075 ns); every tile budget
  met, least margins ``u_tile0`` ``scan_out`` +0.279 ns, ``u_tile2``
  ``rst_n`` +0.646 ns and ``u_tile0`` pixels +0.865 ns.
- Layout checks: no TopMetal2 shape in either GDS; 3 of 3 plain channels
  within 25 um; IR split tile plus top 0.102% (VDD) and 0.073% (VSS) of
  3%. Clock tree on sign-off's extraction at the slow corner: ``clk``
  registers 2.652 to 3.200 ns (north 2.732, tree 2.804, south 2.949 ns
  mean), SRAM clock pins 0.769 ns before the ``clk`` mean (planned about
  0.8 ns), tile clock pins 0.107 to 0.215 ns before their target,
  ``aclk`` registers 0.590 ns after the ``clk`` mean (0.134 ns at the
  fast corner).
- Strict antenna deck: no gate marked in either GDS.

::

    PASS  antenna: 0 gate shapes marked, 0 within a cumulative ratio of 220, 0 failing

``signoff run --release`` on each level in the same folder gave SIGNOFF
PASS on the tile, 28 checks, and on the top, 31 checks, the record check
included. The tile's ran at 22:42, before the tile's recorded run, by a
fault of the waiting script, and again from 23:51 after it, with the
same verdict. The top's ran once ``make signoff`` had ended, and again
with ``signoff/pending`` emptied as in the release commit (the first run
had the stale row ``check-antenna-top`` in place), with the same verdict.
``make handoff`` and ``make check-handoff`` then passed (the hand-off
Liberty's ports within +23.2 ps of 197 ps allowed at the slow corner,
``s_axi_bvalid``, and +4.8 ps of 81 ps at the fast corner,
``s_axi_wready``), and ``make test-handoff-check`` saw the check fail at
both corners on its three bad copies.

The routed top of this build is shown below (flops red, logic blue,
buffers green). The tile is release build 3's (``img/tile_08_layout.png``).

.. image:: img/top_30_layout.png
   :width: 640

5 Left open
===========

- The last ECO round's diodes and their two routed nets are checked by
  sign-off and the final antenna check, not by a later ECO round's
  extraction. Its own estimate did not change.
- The difference between OpenROAD's antenna ratios and the strict deck's
  on the gate of section 1 (128.7 against 255.5) was not traced.
- Round 1 started from setup -2.007 ns, against -0.488 ns in release
  build 9, and the path behind that figure was not found.
- ``aclk`` reaches its registers 0.590 ns after the ``clk`` mean at the
  slow corner, against a plan of a balanced tree; every crossing path is
  met in sign-off.
- The trial of section 1 ran in a folder of its own on seven threads;
  its figures are not sign-off runs of a build.
- Design review R5-2: the bench now saturates the STRAY_BEAT count only;
  the other three counts and the wrap of ``FRAME_COUNT`` are checked by
  the model's tests alone.
