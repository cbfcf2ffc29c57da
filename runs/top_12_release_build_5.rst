.. ===========================================================================
.. top_12_release_build_5.rst  Fifth release build: tree strips, enable copies
.. ===========================================================================

==================================================
Cottontail-CMP release build 5, make signoff
==================================================

1 Changes since release build 4
===============================

Release build 4 (Cottontail-CMP release build 4, make signoff) left the
top with three sign-off misses and two failing project checks. Each
change below names the finding that called for it; each was tried on
the databases of release build 4 or of a stopped build (section 2)
before the build of record.

- **Registers on a clock port, one tree a strip** (``pre_cts.tcl``). The
  tree builder built the ungated ``clk`` registers as one tree over the
  whole die, and its leaf ``clkbuf_5_26_0_clk_regs`` in the south strip
  drove three south registers, ``u_accumulator/input_valid`` in the tree
  strip and ``lane1_valid`` and ``lane2_valid`` in the north.
  ``u_feeder/even_loaded``, a north register on a leaf of the same kind,
  was clocked 0.795 ns after the mean (sign-off's port skew, limit
  0.5 ns). Before the tree, each strip other than the port's now gets one
  clock buffer ahead of its port-clocked registers (``clk``: 22 in the
  tree strip, 3 in the north), so that the tree builder gives them a tree
  of their own (``CTS-0010 Clock net "clk_north" has 3 sinks``). Trial on
  release build 4's placement: after the tree ``even_loaded`` 2.688 ns,
  ``lane1_valid`` 2.689 ns and ``lane2_valid`` 2.683 ns against a mean of
  2.725 ns.
- **A clone's enable from its own strip** (``pre_cts.tcl``). The north
  clone of ``u_feeder/u_release_gate`` shared the gate's enable, which the
  feeder's frame control makes in the south strip from ``pixel_first``,
  ``pixel_valid`` and ``pixel_last``: the pins are on the north edge, so
  the signal crossed the weight block and the tile row twice to a gate
  clocked 1.3 ns before its registers (-0.097 ns at sign-off). The cells
  between a clone's enable and the input ports of the clone's strip are
  now copied beside the clone (eight cells here, from the input buffers
  of ``pixel_first`` and ``pixel_last`` to the enable's ``nor2``); cells
  whose inputs are all register outputs stay and drive the copies. Trial:
  the enable path +1.582 ns after the tree.
- **ECO setup in the functional mode** (``eco.tcl``). The ECO judged and
  repaired setup in the flow's constraints, where ``scan_en`` is free and
  its paths into the tiles' scan enables missed by 0.19 to 0.25 ns; those
  paths are timed in neither signed-off mode, but they took the repair in
  every round. Setup is now judged (clean test, summaries), repaired and
  stage-buffered with ``scan_en`` and ``test_mode`` at 0, as sign-off's
  func mode holds them; hold stays in the flow's mode, which times the
  shift paths' hold too. The tree stage's setup repair does the same
  (``post_cts.tcl``). A replay of one round on release build 4's final
  layout read -0.108 ns at its start in the functional mode (sign-off:
  -0.097 ns) and ran to its end.
- **SRAM outputs with margin** (``eco_fixes.tcl``). The last ECO round of
  release build 4 routed ``u_sram2/A_DOUT[6]`` to 64.19 fF against the
  SRAM's 64 fF, which no later round could see. SRAM outputs now get a
  buffer beside them from 0.058 pF on (``ECO_MACRO_CAP``); the replay
  buffered three (``A_DOUT[6]`` of ``u_sram2``, ``A_DOUT[3]`` and
  ``A_DOUT[24]`` of ``u_sram0``).
- **Diodes at the SRAMs' loads** (``tile_antennas.tcl``). The strict
  antenna deck marked ``u_weights/g_row[0].u_row/_0631_``, a gate that an
  SRAM output drives, at a cumulative ratio of 240.7 on Metal4; OpenROAD's
  checker read 120.05 on Metal4 and counted the SRAM's driver diffusion
  from Metal5 on (``check_antennas -net ... -verbose`` on release build
  4's final layout). Each gate that an SRAM output drives now gets a
  diode beside it before global route, as the tile's pins do (384 here).
  The SRAM inputs get none (the deck's worst among them was 203.0, within
  the ratio of 220 that may stand).
- **Tile input budgets in the flow** (``cottontail.sdc``). Nothing in
  the flow bounded the tiles' inputs by the specification's budgets, and
  the flat timing found ``u_tile0``'s pixel inputs at 2.585 ns and
  ``u_tile3``'s ``rst_n`` at 2.895 ns against 2.5 ns, because the tile's
  views ask less. In the flow's mode, once the trees are built, each
  pixel, ``rst_n`` and weight pin of a tile gets a data check against the
  tile's clock pin at minus the budget and the tile's mean insertion
  delay (from the tile's slow view). The views and the hand-off reference
  leave the checks out. A first clean build that also checked them
  before the tree (7e54b33) read the readback path to
  ``u_registers/s_axi_rdata`` 0.9 ns worse after the tree than release
  build 4's placement, and ``test_mode``'s path through the reset bypass
  to the tiles' ``rst_n`` kept a miss of 0.78 ns after the tree's repair
  in the flow's mode; it was stopped at the route, and the checks were
  limited to the routed stages' setup in the functional mode (92fe677).
- **The tile's GDS merged once** (``Makefile``). The flow's GDS merge
  depends on a phony target, so every ``finish`` wrote the tile's GDS
  again; in the resumed release build 4 the tile's scan trace step did so
  after the tile's sign-off, and the top's LVS and levels checks then
  found no run that had judged it. ``tile-final`` now makes the final GDS
  once.
- **Delay buffers above late port registers** (``eco_fixes.tcl``). The
  clean build of 43316a6 entered its first ECO round with the feeder's
  address registers 0.54 ns after the ``clk`` mean (sign-off allows
  0.5 ns at every corner): their gate, ``u_feeder/u_address_gate``, hangs
  behind three delay buffers that the tree builder put in to balance a
  branch across the weight block (``clkbuf_leaf_10_clk`` in the south
  strip, fed from the tree strip), which the extraction then read slower
  than the tree builder's estimate; no leaf of that gate was nearer the
  mean. A late port register with no nearer leaf now has the tree
  builder's delay buffers (``delaybuf_*``) on its clock path taken out,
  nearest first, while it is still late and no register below the
  buffer would come more than ``ECO_PORT_SKEW`` before the mean.
- **Slow-stage buffers looked up on their own net** (``eco_fixes.tcl``).
  The same round stopped with "buffer eco_stage_eco1_0 on
  ``u_registers/address[3]`` was not made": the procedure looked for each
  new buffer on the net left over from its collection loop, which held
  only while one stage a round was buffered. A trial on that database
  showed the buffer made, with the net kept on the loads' side.

2 Builds
========

Each build was started from a fresh clone with an empty build folder, on
eight threads at every flow stage. The times are the machine's clock.

.. list-table::
   :header-rows: 1

   * - commit
     - started
     - outcome
   * - c056ab6, 48da950
     - 11:12, 11:13
     - stopped by hand within a minute, each to take the next change
       (the SRAM-load diodes, then the tile budget checks)
   * - 7e54b33
     - 11:16
     - stopped by hand in the top's route: budget checks before the tree
       (section 1)
   * - 92fe677
     - 11:49
     - stopped by hand within a minute, to take the tile's GDS change
   * - 43316a6
     - 11:50
     - ``make signoff`` stopped in the first ECO round (slow-stage buffer
       lookup, section 1), after the round had found the address
       registers' port skew
   * - fbb2f58
     - 12:52
     - stopped by hand in the top's synthesis, to take the lookup fix
   * - 970e3a7
     - 13:08
     - the build of record (sections 3 and 4)

The tile and the top up to the ECO are the same files in the builds of
43316a6 and 970e3a7 (the flow before the ECO is the same in both, at
the same thread count), and the first ECO round of 970e3a7 read the same
start as that of 43316a6. From 13:08 to 13:51 two trial ECO rounds on the
stopped build's database (six threads) ran beside the build, 14 threads
on 15 cores; the thread count of every flow stage was kept.

3 The top's ECO rounds
======================

``make signoff`` of 970e3a7 started at 13:08:50. The tile was routed and
its views written by about 13:15, the top's tree was built by about
13:35 (setup -0.007 ns in the functional mode and hold +0.080 ns after
the tree's repair, placement parasitics), and the top's route ended
before 14:05. Each ECO round read sign-off's extraction of the layout
before it; the setup figures are in the functional mode.

.. list-table::
   :header-rows: 1

   * - round
     - start (extraction)
     - edits
     - own estimate at the end
   * - 1
     - setup -0.852 ns, fast hold -0.418 ns, slow hold -0.450 ns, 17
       slew and 43 capacitance misses; port register 0.540 ns off the
       ``clk`` mean (``u_feeder/sram_address``)
     - 1 clock buffer for a slow clock edge, 5 port registers moved, the 3
       delay buffers above ``u_feeder/u_address_gate`` taken out, 70
       driver buffers (17 of them at SRAM outputs over 0.058 pF), 3 sized
       up, 4 slow stages buffered; 384 cells added (hold buffers
       included), 3 removed, 63 resized, 3,663 nets routed again
     - setup +0.067 ns, hold +0.080 ns
   * - 2
     - setup -0.020 ns, fast hold +0.052 ns, 53 slew and 32 capacitance
       misses; port register 0.329 ns off
     - 1 port register moved, 42 driver buffers, 2 sized up; 61 added,
       8 resized
     - setup +0.131 ns, hold +0.081 ns
   * - 3
     - setup -0.090 ns, fast hold +0.011 ns, no slew or capacitance
       miss; port register 0.359 ns off
     - 1 port register moved, ``delaybuf_34_clk`` above the address
       gate taken out; 14 added, 1 removed, 8 resized
     - setup +0.146 ns, hold +0.081 ns
   * - 4
     - setup -0.009 ns, fast hold +0.072 ns, 1 slew miss (``u_sram4``
       ``A_ADDR[0]``, 0.597 ns of 0.595 ns), 1 capacitance miss; port
       register 0.376 ns off
     - 1 port register moved, 1 driver buffer, 1 sized up; 6 added, 8
       resized
     - setup +0.138 ns, hold +0.080 ns
   * - 5
     - setup -0.107 ns (``coef_ready`` to ``u_feeder/frame_count[15]``),
       fast hold +0.081 ns, 7 slew misses (``u_sram5`` ``A_BM[40:47]``,
       0.605 ns of 0.595 ns); port register 0.369 ns off
     - 1 port register moved, 1 driver buffer, 1 sized up, 2 slow stages;
       4 added, 3 resized
     - setup +0.107 ns, hold +0.081 ns

Every round routed about 2,800 SRAM-pin nets again (extended points,
DRT-1010 otherwise). Between one round's own estimate and the next
round's extraction, setup moved by -0.087, -0.221, -0.155 and -0.245 ns,
and slew misses at SRAM inputs came back; the fifth round's route is the
final layout, and no round checks it.

4 Sign-off and the project checks
=================================

After the fifth round the views were written and the sign-off steps of
``make signoff`` ran on the result, in order and to the end. ``make
signoff`` ended at 15:39:15 after 9,025 s (2 h 30 min 25 s) with exit
status 2; of its steps only ``signoff-top`` failed.

- Tile (tile run 10): SIGNOFF PASS, 27 checks, setup +0.249 ns, hold
  +0.032 ns, the same layout and figures as release builds 3 and 4.
- Top (top run 27): SIGNOFF FAIL, 27 passed; failed: clocks,
  electrical; open: slack. Slack: setup -0.005606 ns at the slow corner
  in func mode on 1 of 6,768 endpoints, ``pixel_first`` to
  ``u_feeder/missing_last_count[5]`` (the pin's input delay of 3.4 ns
  after the ``clk`` mean, then four buffers across the tile row and the
  weight block to ``input3622`` in the south strip, 0.94 ns, and eight
  feeder gates with two of the resizer's buffers, 2.09 ns); +1.361 ns
  typical and +2.172 ns fast; hold +0.081 ns fast, +0.151 ns typical,
  +0.265 ns slow; shift mode met at every corner. Clocks and electrical
  passed every item and failed only on the pending rows of release
  build 4, which no longer matched anything ("nothing fails under the
  pending row ...: remove the row"): port skew 0.356 ns (slow), 0.284 ns
  (typical) and 0.254 ns (fast) against 0.5 ns, clock slew 112.5 ps
  against 150 ps, worst SRAM output 56.38 fF of 64 fF, worst SRAM input
  slew 0.544 ns of 0.595 ns. LVS 11 of 11, DRC 3 of 3 (1,262 s), levels,
  goals, routing, antenna, grid, macros, crossings, equivalence, power,
  IR and the bench passed. Figures: 18,589 cells after synthesis,
  466,778 um2 of cells, 2.137 m of wire, 20.06 mW on the workload at the
  typical corner (each tile counted with its own run's 1.412 mW, an
  estimate), IR drop 0.036% (VDD). Mutants: the two survivors are
  ``u_weights.capture_enable`` stuck at 1 and one bit of
  ``u_tree.g_second[1].u_add.zero_b``, within the bars.
- Scan trace: 416 of 416 tile flops on 2 chains, 2,682 of 2,682 top
  flops on 15 chains. Scan shift simulations of both final netlists and
  the four-state reset simulation: PASS.
- Flat timing of the top with its four tiles on each level's sign-off
  extraction: no setup or hold miss at either corner in either mode
  (slow func setup +0.017 ns, fast hold +0.075 ns); every tile budget
  met, least margins ``u_tile0`` ``rst_n`` +0.591 ns and pixels
  +0.809 ns, ``u_tile3`` ``scan_in`` +0.746 ns, ``u_tile0`` ``scan_out``
  +0.337 ns.
- Layout checks: no TopMetal2 shape in either GDS; 3 of 3 plain channels
  within 25 um; IR split tile plus top 0.080% (VDD) and 0.068% (VSS) of
  3%; the strict antenna deck marks no gate in either GDS. Clock tree on
  sign-off's extraction at the slow corner: ``clk`` registers 2.914 to
  3.786 ns (north 2.973, tree 3.125, south 3.281 ns mean), ``aclk``
  registers 0.229 ns before the ``clk`` mean, SRAM clock pins 0.531 ns
  before it (planned about 0.8 ns), tile clock pins 0.21 to 0.31 ns
  before their target.

The strict antenna deck, the GDS layer checks and the simulations (from
15:10) and the channel check (15:24) were also run on the same build
beside its sign-off runs, in folders of their own, for time; they gave
the same results as the runs inside ``make signoff``.

The routed top of this build is shown below (flops red, logic blue,
buffers green). The tile is release build 3's (``img/tile_08_layout.png``).

.. image:: img/top_27_layout.png
   :width: 640

With the pending rows of release build 4 for clocks and electrical
removed (the current ``signoff/pending``), the top's whole sign-off run
was made again on the same build in a folder of its own (15:40 to 16:01,
``signoff run signoff/cottontail.toml -j 6``): SIGNOFF OPEN, 30 passed,
open: slack, with the same figures.

5 Left open
===========

- Setup at the slow corner misses by 0.0056 ns on one path; it stands in
  ``signoff/pending`` with that figure. The rows of release build 4 for
  clocks and electrical were removed.
- The fifth ECO round's route is the final layout and no round checks
  it; between one round's estimate and the next round's extraction setup
  moved by -0.087 to -0.245 ns, most of it in the route of about 2,800
  SRAM-pin nets that every round makes again.
- No ``make handoff``, ``make check-handoff`` or ``signoff run
  --release`` was run on this build, since its top does not sign off;
  release 1.0 (release build 3) stands, and ``runs/signoff.csv`` keeps
  release build 3's figures, which its record check reads.
