.. ===========================================================================
.. top_13_release_build_9.rst  Ninth release build: counter events, ECO sizing
.. ===========================================================================

==================================================
Cottontail-CMP release build 9, make signoff
==================================================

1 Changes since release build 5
===============================

Release build 5 (Cottontail-CMP release build 5, make signoff) missed one
sign-off item, setup at the slow corner in func mode by 0.0056 ns, and its
record put most of the ECO rounds' drift on the route of about 2,800
SRAM-pin nets that every round made again. Two trials on its final layout,
each one ECO round on eight threads followed by sign-off's extraction and
timing (``--only parasitics,timing,...``), found the drift elsewhere.

.. list-table::
   :header-rows: 1

   * - trial
     - round's edits
     - round's own estimate
     - sign-off after it
   * - x1: round as in release build 5, but the nets with extended
       points not routed again
     - 1 port register moved, 2 slow stages buffered, 6 pin swaps (the
       first two on the paths into the feeder's counters); 66 nets routed
       again, none for extended points
     - start -0.003 ns (sign-off: -0.0056 ns), end +0.151 ns
     - setup **-0.101 ns** (``coef_ready`` to
       ``u_feeder/frame_count[15]``, 4 endpoints); DRC and LVS passed
   * - x2: as x1, with the resizer's pin swaps, gate cloning and buffer
       removal turned off
     - 1 port register moved, 2 slow stages buffered, 28 cells resized;
       63 nets routed again
     - start -0.003 ns, end +0.002 ns
     - setup **-0.000154 ns**, same endpoint

The detailed router read the 3,145 extended points of that layout without
the DRT-1010 stop of top run 20 and routed the changed nets in 59 s with no
violation left, and sign-off's DRC (3 of 3) and LVS (11 of 11) passed on
trial x1's layout. By these two trials, what moved setup between a
round's estimate and the next extraction was the resizer's pin swaps. A
swap moves a pin to another net, and the networks read from the
extraction most likely stay with the pins that they were read for (this
was not traced inside the tool), so the resizer timed the swapped nets
with wires missing. In x1 it took the worst path from -0.003 to +0.014 ns by two
swaps in the feeder's counters, which sign-off then read 0.10 ns worse.
Without swaps (x2) the estimate and the extraction agreed within 2 ps, and
sizing alone could not mend the counters' paths.

The changes below went into release build 9, the first four into
release build 6 and the others after the stops of section 2.

- **ECO by sizing only** (``eco.tcl``). The ECO's setup repair runs with
  ``-skip_pin_swap -skip_gate_cloning -skip_buffer_removal``; slow stages
  still get a buffer beside them, whose nets are estimated from placement
  (22ed097).
- **Only changed nets routed again** (``eco.tcl``). Nets whose pins were
  not added, removed or moved keep their routes, extended points
  included; a net with a path segment that is not orthogonal, which is
  what DRT-1010 rejects, would still be routed again (none on trial x1's
  layout of 27,971 routed nets) (22ed097).
- **Status counters on registered events** (``pixel_feeder.sv``). The
  paths from ``pixel_first`` and ``coef_ready`` through the 16-bit
  saturating increments of the error and frame counters were the worst of
  release build 5 (-0.0056 ns at ``missing_last_count[5]``, +0.0002 ns at
  ``frame_count[15]``, twelve of the 25 worst endpoints) and of both
  trials. The counters now count events registered one ``clk`` edge
  earlier, so a count changes one edge after its flag (interface 3.5 and
  3.6). Bench 12 of 12, coverage and mutants passed on the changed RTL
  (the two known survivors), with the four-state reset simulation and
  ``bench-cases``; the change was reviewed (design review, section 5) and
  no fault was found (fcb2eb1).
- The pending row of release build 5 was removed, since a met row fails
  its check as stale (6f80332).
- **A leaf's new clock buffer named by its round** (``eco_fixes.tcl``).
  Release build 6 stopped in its first ECO round ("clock buffer
  eco_clkbuf_1_clknet_3_0_1_u_weights\/g_row\[0\].u_row\/load_clk was not
  made"): the buffer's name carried the leaf's escaped name, which the
  pattern match read as a bracket expression, so the new driver was not
  recognized. The buffer is now named after the round and recognized by
  its cell and a literal substring (857e6da).
- **Dummy loads passed over** (``eco_fixes.tcl``). The next stop, found by
  replaying the round on release build 6's routed top ("invalid command
  name NULL" in ``eco_earliest_below``), came from one of the tree
  builder's dummy loads (``clkload*``, a buffer that drives no net) below
  ``delaybuf_44_clk``. Such a load is now passed over (4a7da65).
- **A delay buffer on a macro's clock net stays** (``eco_fixes.tcl``). In
  the same replay the fourth delay buffer taken out above
  ``u_feeder/sram_address`` (``delaybuf_29_clk``) hung on the south-strip
  leaf that clocks ``u_sram4``. Its loads then joined that leaf, whose
  wire crossed the weight block to the tree strip, and ``A_CLK``'s edge
  came to 0.83 ns against 0.595 ns, which no later round could mend
  (rounds 2 to 4 of the replay). A delay buffer whose input net clocks a
  macro now stays, and the search goes on above it (bfce29b).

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
   * - release build 6
     - 6f80332
     - 16:29
     - ``make signoff`` stopped in the first ECO round at 17:17 (clock
       buffer lookup, section 1); setup +0.251 ns after the tree's repair
       (placement parasitics), first round's start -0.488 ns
   * - release build 7
     - 857e6da
     - 17:37
     - stopped by hand in the top's placement, once the replay of the
       first round on release build 6's routed top had stopped on the
       dummy load (section 1)
   * - release build 8
     - 4a7da65
     - 18:17
     - stopped by hand in the top's placement, once the replay had shown
       the ``A_CLK`` slew that no later round mended
   * - release build 9
     - bfce29b
     - 18:45
     - the build of record (sections 4 and 5)

The flow before the ECO is the same at all four commits, so release build
9's tile and its top up to the ECO repeat release build 6's. The replay of
all five rounds on release build 6's routed top at bfce29b, on eight
threads beside release build 9 (16 threads on 15 cores from 18:45 to
19:17), read setup +0.161 ns and hold +0.068 ns at the end, with slack,
electrical and clocks passed (``signoff run --only
parasitics,timing,clocks,electrical``).

3 The top's ECO rounds
======================

``make signoff`` of bfce29b started at 18:45:00. The tile was routed and
its views written by 18:51, the top's tree was built by 18:56 with setup
+0.251 ns in the functional mode after the tree's repair (placement
parasitics, release build 5: -0.007 ns), and the top's route ended at
19:23. Each ECO round read sign-off's extraction of the layout
before it; setup is in the functional mode.

.. list-table::
   :header-rows: 1

   * - round
     - start (extraction)
     - edits
     - own estimate at the end
   * - 1
     - setup -0.488 ns, fast hold -0.476 ns, slow hold -0.419 ns, 16
       slew and 48 capacitance misses; port register 0.866 ns off the
       ``clk`` mean (``u_feeder/sram_address``)
     - 1 clock buffer moved back into its strip, 2 clock buffers for slow
       edges, 4 port registers moved, 5 delay buffers above
       ``u_feeder/u_address_gate`` taken out (``delaybuf_29_clk`` kept,
       since it hangs on ``u_sram4``'s clock leaf), 73 driver buffers, 1
       slow stage (``frame_sent``); 250 cells added (hold buffers
       included), 5 removed, 78 resized, 682 nets routed again
     - setup +0.155 ns, hold +0.080 ns
   * - 2
     - setup +0.134 ns, fast hold -0.085 ns, 7 slew and 10 capacitance
       misses; port register 0.582 ns off
     - ``delaybuf_41_clk`` taken out, 14 driver buffers; 49 added, 1
       removed, 2 resized, 102 nets routed again
     - setup +0.160 ns, hold +0.082 ns
   * - 3
     - setup +0.161 ns, fast hold +0.079 ns, no slew or capacitance
       miss; port register 0.495 ns off
     - ``delaybuf_40_clk`` taken out; 22 added (hold buffers), 1
       removed, 45 nets routed again
     - setup +0.161 ns, hold +0.080 ns
   * - 4
     - setup +0.161 ns, fast hold +0.063 ns, clean; port register
       0.408 ns off
     - none: clean by the extraction, written unchanged
     - --
   * - 5
     - the same
     - none: written unchanged
     - --

Between a round's own estimate and the next round's extraction, setup
moved by -0.021, +0.001 and 0.000 ns (release build 5: -0.087 to
-0.245 ns). Fast hold came out 0.165 ns below round 1's estimate, at the
scan input of ``u_weights/g_capture[5].captured[29]`` (flow mode, which
times the shift paths' hold), and round 2 mended it with 35 hold
buffers; after rounds 2 and 3 it moved by -0.003 and -0.017 ns. The
rounds ran from 19:24 to 19:51.

4 Sign-off and the project checks
=================================

After the fifth round the views were written and the steps of ``make
signoff`` ran on the result, in order and to the end. ``make signoff``
ended at 20:29:27 after 6,267 s (1 h 44 min 27 s) with exit status 2; of
its steps only ``check-layout-top`` failed, on its strict antenna check.

- Tile (tile run 11): SIGNOFF PASS, 27 checks, setup +0.249 ns, hold
  +0.032 ns, the same layout and figures as release builds 3 to 5.
- Top (top run 28): SIGNOFF PASS, 30 checks. Setup +0.161 ns at the slow
  corner in func mode, +1.639 ns typical, +2.377 ns fast; hold +0.068 ns
  fast, +0.129 ns typical, +0.167 ns slow; shift mode met at every
  corner. Port skew 0.389 ns (slow), 0.401 ns (typical) and 0.364 ns
  (fast) at ``u_feeder/sram_address[1]``, against 0.5 ns; clock slew
  102.7 ps against 150 ps; worst SRAM output 55.70 fF of 64 fF, worst
  SRAM input slew 0.564 ns of 0.595 ns (``u_sram5`` ``A_REN``). LVS 11 of
  11, DRC 3 of 3 (1,280 s), levels, goals, routing, antenna, grid,
  macros, crossings, equivalence, power, IR, gate-level simulation and
  the bench passed. Figures: 18,469 cells after synthesis, 28,312 placed
  cells, 464,704 um2 of cells, 2.083 m of wire, 20.28 mW on the workload
  at the typical corner with 100% of 86,489 pins annotated (each tile
  counted with its own run's 1.412 mW, an estimate), IR drop 0.058%
  (VDD). Mutants: 29 of 30 and 19 of 20 caught; the survivors are
  ``u_weights.capture_enable`` stuck at 1 and one bit of
  ``u_tree.g_second[1].u_add.zero_b``, within the bars.
- Scan trace: 416 of 416 tile flops on 2 chains, 2,687 of 2,687 top
  flops on 15 chains (chains 0 to 5 hold 420 or 421 flops, chain 6 164).
  Scan shift simulations of both final netlists (4,351 flops in all) and
  the four-state reset simulation: PASS.
- Flat timing of the top with its four tiles on each level's sign-off
  extraction: no setup or hold miss at either corner in either mode
  (slow func setup +0.161 ns, fast hold +0.065 ns); every tile budget
  met, least margins ``u_tile0`` ``scan_out`` +0.233 ns, ``u_tile2``
  ``rst_n`` +0.684 ns and ``u_tile0`` pixels +0.835 ns.
- Layout checks: no TopMetal2 shape in either GDS; 3 of 3 plain channels
  within 25 um; IR split tile plus top 0.102% (VDD) and 0.071% (VSS) of
  3%. Clock tree on sign-off's extraction at the slow corner: ``clk``
  registers 2.604 to 3.262 ns (north 2.808, tree 2.835, south 2.959 ns
  mean), SRAM clock pins 0.809 ns before the ``clk`` mean (planned about
  0.8 ns), tile clock pins 0.08 to 0.18 ns before their target, ``aclk``
  registers 0.551 ns after the ``clk`` mean (0.099 ns at the fast
  corner).
- Strict antenna deck: no gate marked in the tile's GDS. In the top's,
  18 gate shapes are marked, 14 of them within the cumulative ratio of
  220 that the check tolerates and 4 over it, the two gates behind each
  of ``u_sram2`` and ``u_sram4`` ``A_ADDR[6]``:

::

    FAIL      gate at (936.80, 358.52) um: cumulative ratio 222.5 (Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
    FAIL      gate at (1553.29, 354.29) um: cumulative ratio 254.3 (Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
    FAIL  antenna: 18 gate shapes marked, 14 within a cumulative ratio of 220, 4 failing

  The flow puts a diode beside each tile pin and each gate that an SRAM
  output drives, and none at the SRAM inputs, whose worst ratio in
  release build 5 was 203.0. The two nets are buffered address nets
  (``u_weights/net12992`` and ``u_weights/u_sram4/net12018``) whose
  TopMetal1 run down to the pin edge is long. Sign-off's antenna check
  passed. No fix was tried in this session; a diode at each SRAM address
  and data input, as for the tile pins, is the next step.

``signoff run --release`` on each level in the same folder (the tile's
from 19:59 to 20:03 while the top's sign-off ran, the top's from 20:19 to
20:26 while the project checks ran) gave SIGNOFF PASS on the tile, 28
checks, and on the top, 31 checks, the record check included. ``make
handoff`` and ``make check-handoff`` then passed (the hand-off Liberty's
ports within +22.4 ps of 201 ps allowed at the slow corner and +5.0 ps of
81 ps at the fast corner, ``s_axi_arready``), and ``make
test-handoff-check`` saw the check fail at both corners on its three bad
copies (a late ``coef_valid``, a setup arc on ``rst_n``, a late ``clk``
clock tree path). The hand-off folder holds the documents as they stood
at bfce29b.

The routed top of this build is shown below (flops red, logic blue,
buffers green). The tile is release build 3's (``img/tile_08_layout.png``).

.. image:: img/top_28_layout.png
   :width: 640

5 Left open
===========

- The top's strict antenna check fails on two SRAM address inputs
  (section 4). It stands in ``signoff/pending`` as ``check-antenna-top``.
- ``aclk`` reaches its registers 0.551 ns after the ``clk`` mean at the
  slow corner, against a plan of a balanced tree; every crossing path is
  met in sign-off.
- The trials of section 1 ran on release build 5's final layout, and the
  replay of section 2 on release build 6's routed top, in folders of
  their own; their figures are not sign-off runs of a build.
- The skip of non-orthogonal segments in the ECO's route (DRT-1010) met
  no such net in release builds 6 and 9 and was not seen to act.
- Design review R5-2: no bench run reaches the counters' saturation or
  the wrap of ``FRAME_COUNT``.
