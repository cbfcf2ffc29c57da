.. ===========================================================================
.. top_15_release_build_12.rst  Twelfth release build and the assertion fix
.. ===========================================================================

===================================================
Cottontail-CMP release build 12, make signoff
===================================================

1 Changes since release build 11
================================

Release build 11 (Cottontail-CMP release build 11, make signoff) gave
SIGNOFF PASS at both levels with every project check passed, and is
release 1.2. The changes since then close verification gaps and correct
documents. None changes the layout, and the only RTL change is an
assertion.

- **Access hold assertion** (``weight_store.sv``, 214aede, design review
  R4-1). The weight store asserts that the register port's access fields
  do not change while an access is open. The flow reads the RTL with
  ``--ignore-assertions``, and the top's synthesis netlist is the same as
  before apart from source attributes (18,469 cells). The bad input
  ``bench_access_unstable.sh``, a listed miss until now, fails run
  ``axi`` through the assertion.
- **Error counts** (8bd7fc9, 81bc1d7, design review R5-2). New bench run
  ``counts`` takes the FIRST_ABANDON and EARLY_LAST counts past 0xFFFF,
  one event at every edge. The long run ``wraps`` (``make
  sim-bench-long``, a step of ``make signoff``) sends 65,600 frames
  without ``pixel_last``, so that MISSING_LAST saturates and
  ``FRAME_COUNT`` wraps. Four new bad inputs fail them.
- **Mutant survivors** (a55f230, a0fae78, 8111875). Top mutant 19 (the
  zero test of operand b in ``u_tree.g_second[1]``) and tile mutant 13
  (a constant of the adder's leading-zero count) change an output for
  sums that a frame can reach, and the datapath vectors now reach them.
  Top mutant 94 (``capture_enable`` stuck at 1) changes no output, which
  four SymbiYosys proofs (``make formal``, in CI) show from a start of
  zeros. Specification section 15 gives the three.
- **Documents** (529fb90, 10084d7). Specification section 12 gives the
  ``aclk`` arrival that the layout has and the crossings' slack that
  rests on it (section 2.3 below); the antenna comments and the
  integration notes give the cause of section 2.1.

2 Findings on release build 11's layout
=======================================

2.1 Antenna ratio on ``weight_even[182]``
-----------------------------------------

On the fourth ECO round's layout, OpenROAD's checker read the ``A_N``
input of ``u_weights/g_row[0].u_row/_0803_`` at a cumulative ratio of
128.74 against 200, and the strict deck at 255.54. The checker prints
ratios only; with the pins' areas they give its Metal4 reading as about
43.44 um2 of metal over 0.3614 um2 of gate, which is ``A_N``'s own
0.1807 um2 and the 0.1807 um2 that the tile's abstract gives its pin
``u_tile3/weight_even[38]`` on Metal2. Inside the tile that pin reaches
its gate (``input477/A``) only through Metal5, so when Metal4 is made the
net holds ``A_N``'s gate alone, which the deck counts: 44.51 um2 over
0.1807 um2. The limits (200), the gate areas of each cell and the diode
credit agree between the two. Metal1 inside the cell and a Metal4 stub
inside the tile make the small rest.

The checker ignores the layer of a pin's ``ANTENNAGATEAREA``: with the
tile pin's area moved to Metal5 it read 128.74 again, and with the area
removed it read 248.94 and marked the gate. In the tile, 72 of 126 input
pins reach their gates only above the pin's layer. The flow's repair can
therefore miss a gate on a net into a tile, which the last ECO round
mends from the deck's own marks. The checker and KLayout were run on the
``eco4`` layout and on a clip around the cell, on copies outside the
build, and the scripts of that study are not kept.

2.2 Setup at the first ECO round
--------------------------------

The first ECO round of release build 11 started from setup -2.007 ns,
and the path behind that figure was not found then. An STA session on the
routed layout with the round's own extraction (slow corner, functional
constraints) gives it:

::

    pixel_valid (in)                                             6.231
    u_feeder/_0984_/Y (sg13g2_o21ai_1)  cap 0.213  slew 3.143  delay 2.407  10.076 ^
    u_feeder/even_loaded$_DFF_P_/D                                      11.449
    -2.006   slack (VIOLATED)

The feeder's ``even_load`` net, from one ``o21ai_1`` to the even clock
gates, carries 0.213 pF in the routed layout. The round's long-net
repair put a buffer beside that driver (``buffer beside
u_feeder/_0984_/Y on u_feeder/even_load``), which mended it. The next
worst paths at that point were -0.56 ns (``u_feeder/idle``) and
-0.43 ns (``u_tree/g_second[3]``).

2.3 The ``aclk`` crossings
--------------------------

``aclk`` reaches its registers 0.590 ns after the ``clk`` register mean
at the slow corner and 0.134 ns after it at the fast corner. An STA
session on sign-off's extraction of top run 30 with the functional
constraints gives the least slack of each crossing:

=========================== ==================== ====================
crossing                    setup, slow corner   hold, fast corner
=========================== ==================== ====================
``clk`` to ``aclk``         +0.161 ns            +0.089 ns
``aclk`` to ``clk``         +2.500 ns            +0.103 ns
=========================== ==================== ====================

With balanced trees the first setup slack and the second hold slack
would both fail, so the specification now gives the late arrival as the
design's. The balancing chain stops within 0.05 ns of the ``clk`` mean
with placement parasitics, and its 17 buffers are then spread over about
60 um by legalization, after which the tree's log reads ``aclk`` 0.344 ns
late, 0.450 ns after the repair and 0.590 ns in sign-off.

3 Builds
========

Both builds were started from a fresh clone with an empty build folder,
on eight threads at every flow stage.

.. list-table::
   :header-rows: 1

   * - build
     - commit
     - started
     - outcome
   * - trial build
     - 10084d7
     - 00:53
     - ``make signoff`` ended after 6,865 s with ``signoff: every step
       passed``. Tile run 14 and top run 31 SIGNOFF PASS. The top's
       databases from synthesis to the final one were byte for byte
       those of release build 11, and so were all 172 figures of
       the two sign-off reports but the bench's simulation time
   * - release build 12
     - ee334ce
     - 02:45
     - ``make signoff`` ended after 9,166 s (2 h 32 min 46 s) with exit
       status 2. Tile run 15 SIGNOFF FAIL
       (gate-level simulation), top run 32 SIGNOFF FAIL (levels, from
       the tile's verdict); section 4

The trial build checked that a rebuild repeats release build 11 before
the bench and RTL changes were joined. Release build 12 also repeated
it: the top's final database has the same SHA-1 as release build 11's
(``1cae9d1a42e1``), and every figure of both sign-off reports is the
same but the bench's simulation time, the mutants (now 30 of 30 at both
levels) and the top's branch coverage (99.40%, from the assertion's own
branches).

4 Release build 12
==================

The tile's sign-off (tile run 15) failed one check:

::

    FAIL  gatesim      0 of 16 items passed, 252 s
            fail synth/test=workload: fails from seed1, seed3: %Error: weight_store.sv:331:
              Assertion failed in cottontail_tb.dut.u_weights.access_fields_held: 'assert' failed.

The tile is tested where it stands in the top's bench, so its gate-level
simulation runs the top's RTL around the tile's netlist, from random
register contents. The assertion's copy of the previous edge and the
weight store's state start random, and the assertion fired at the first
``clk`` edge (4 ns), before any reset, in every run from seeds 1 and 3.
The top's own gate-level simulation runs the top's netlist, which holds
no assertion, and passed (18 of 18). The top's levels check then failed
on the tile's verdict, and its other 29 checks passed with top run 30's
figures.

Commit 1564927 makes the check wait until the core reset has been seen
low at three ``clk`` edges, one more than the reset synchronizer's two
random stages can show, with its two new registers starting at zero.
On release build 12's layout, at 1564927:

- the tile's gate-level simulation passed 16 of 16 (108 s);
- tile run 16, the tile's whole sign-off with ``--record``, gave SIGNOFF
  PASS (27 checks), and ``signoff run --release`` on the tile SIGNOFF
  PASS (28 checks);
- ``signoff run --release`` on the top (top run 33) gave SIGNOFF PASS (31
  checks), its levels check on tile run 16, with DRC, LVS and the
  gate-level simulation run again;
- the top's lock, design, bench, coverage and mutants passed (mutants 30
  of 30 and 19 of 20), and ``make bench-cases``, ``make sim-reset-x``
  with its cases and ``make formal`` with its cases passed, the bad
  input ``bench_access_unstable.sh`` caught by run ``axi``;
- CI from a clean clone of 1564927 with an empty HOME passed in 929 s.

The project checks of ``make signoff`` all ran on release build 12 at
ee334ce, after the two sign-off runs, and passed with release build 11's
figures: scan traces (416 tile flops on 2 chains, 2,687 top flops on 15
chains), flat timing of the top with its four tiles (slow func setup
+0.150 ns, fast hold +0.075 ns, no violating endpoint, least tile budget
margin ``u_tile0`` ``scan_out`` +0.279 ns), the layout checks (no
TopMetal2 shape, 3 of 3 plain channels, IR split 0.102% and 0.073%, the
strict antenna deck marking no gate in either GDS), the scan shift
simulations of both final netlists, the four-state reset simulation, and
the new long run ``wraps`` (PASS in 174 s) with its two bad inputs
(``long_frame_count_saturates`` and ``long_missing_last_wraps``, each
caught by run ``wraps``). The target failed on the two sign-off steps
alone:

::

    signoff: failed: signoff-tile signoff-top
    make signoff rc=2

The build took 41 minutes more than release build 11. The long run and
its two bad inputs took about 20 minutes of that, and from 04:17 the
build shared the machine with CI and the runs at 1564927 above.

The layout of this build is release build 11's, shown in
``img/top_30_layout.png``.

No ``make signoff`` of 1564927 from a clean checkout was run.

5 Left open
===========

- The last ECO round's diodes and their routed nets are checked by
  sign-off and the final antenna check, not by a later ECO round's
  extraction.
- The flow's antenna checker reads a tile pin's gate area from the pin's
  layer up (section 2.1); the abstract does not say where the gate joins.
- No ``make signoff`` of 1564927 from a clean checkout was run; the
  runs of section 4 at 1564927 used release build 12's layout, which
  synthesis of 1564927 would repeat only if it ignores the assertion as
  it did for ee334ce (not rebuilt).
- The access hold assertion was not seen to fire in gate-level
  simulation, which runs the weight store as RTL only in the tile's
  bench; its bad input is caught in the RTL bench and by the proof.
- The count reads of runs ``frames``, ``counts`` and ``wraps`` accept the
  model's count after any of three edges, so a count that lagged one or
  two edges more than interface sections 3.5 and 3.6 allow would pass.
- The long run ``wraps`` is built with one GCC option more than
  sign-off's bench (``-fno-tree-pta``) and is not in CI.
- The proofs of ``make formal`` start from zeros with ``scan_en`` at 0;
  two steps of the argument for mutant 94 (the tree and the accumulator
  give equal outputs for equal inputs, and tile outputs feed only the
  tree) are argued, not proved.
