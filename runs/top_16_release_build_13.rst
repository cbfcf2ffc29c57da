.. ===========================================================================
.. top_16_release_build_13.rst  Reset masks, feeder steps and build 13
.. ===========================================================================

===================================================
Cottontail-CMP release build 13, make signoff
===================================================

1 Changes since release build 12
================================

Release build 12 (Cottontail-CMP release build 12, make signoff) repeated
release build 11's layout. The changes since then mend one RTL fault, two
project checks that could not fail, and the documents, and they change the
top's layout. The tile's RTL and flow are unchanged.

- **Handshake inputs masked by the reset pins** (``cottontail.sv``,
  c105997). The core reset acts two ``clk`` edges after ``rst_n`` falls,
  and only the handshake outputs were masked by the raw pin, so the feeder
  and the accumulator took transfers in those two edges that the port had
  refused. A register read in that window returned a STRAY_BEAT flag, a
  ``FRAME_COUNT`` of 1 or an ``IDLE`` of 0 with OKAY. The register port
  did the same on ``aresetn``: a refused write landed in the weight
  SRAMs, cleared a flag, or set ``run`` long enough for a frame to be
  processed. The feeder now takes ``pixel_valid & rst_n``, the
  accumulator ``coef_ready & rst_n``, and the register file the AXI valid
  and ready inputs masked by ``aresetn``. The SDC bounds the new paths
  from each pin like its other paths (7.5 ns and 15 ns, no clock latency,
  no hold check), and the sign-off configuration lists them as crossings
  of scheme ``other`` with their reason.
- **Bench run ``refused``** (8311b61). Sixty trials drop a reset pin a
  quarter cycle after a ``clk`` edge, at both phases of ``aclk``, with a
  transfer offered from the fall and a register read whose response
  samples the two edges before the synchronized reset. On the RTL before
  the masks (``bench_refused_counted``) it fails 38 checks. It does not
  fail when only ``s_axi_arvalid``, ``s_axi_bready`` and
  ``s_axi_rready`` are left unmasked.
- **Flat timing judges the tile port budgets** (``flat_timing.tcl``,
  ``flat_timing.mk``, c105997). Section (d) printed each tile port
  group's margin and failed on nothing. A missed budget now counts in the
  session's result and fails ``flat-timing`` like a slack miss, and a
  missing or unreadable session result fails it too. ``flat-test`` cuts
  the tile's pixel and reset input budget to 0.2 ns, which must fail the
  verdict with every endpoint inside its slack.
- **The top's floorplan in CI** (2f32989). CI writes the placed tile's
  abstract, synthesizes and floorplans the top on it, and ``top-check``
  holds the floorplan to ``flow/cottontail/floorplan_checks.tcl``. Six
  bad inputs fail it.
- **Feeder count steps** (``pixel_feeder.sv``, 17acff8) and **the last
  ECO round's diodes** (``eco.tcl``, fdc762b), both from the trial in
  section 2.
- **Documents**. Specification 4.2, 6.2 and 8.2 and interface 3.1, 3.3,
  3.4, 3.7 and 3.8 state what a reader of the ports had to guess, and the
  integration notes give the new bounded paths.

2 Trial make signoff of c105997
===============================

A ``make signoff`` of c105997 from a fresh clone, with the input masks
and the old feeder, built the tile byte for byte as before and routed the
top. The ECO rounds did not converge. Each round read sign-off's
extraction of the layout before it, and setup is in the functional mode
at the slow corner.

.. list-table::
   :header-rows: 1

   * - round
     - start (extraction)
     - edits
     - own estimate at the end
   * - 1
     - setup -0.571 ns (TNS -2.646), fast hold -0.064 ns, 156 slew and
       64 capacitance misses
     - 283 cells added, 110 resized, 776 nets routed again
     - setup +0.111 ns
   * - 2
     - setup -0.332 ns (TNS -3.450), 9 slew misses
     - 7 cells added, 49 resized, 124 nets routed again
     - setup -0.159 ns
   * - 3
     - setup -0.219 ns (TNS -0.768), clean otherwise
     - 2 cells added, 13 resized, 37 nets routed again
     - setup -0.219 ns
   * - 4
     - setup -0.204 ns (TNS -0.745)
     - 2 cells added, 7 resized, 17 nets routed again
     - setup -0.204 ns
   * - 5
     - setup -0.220 ns (TNS -0.871); the strict deck marked two gate
       shapes on ``pixel_data[42]``
     - 1 diode, then signal 11 in ``est::computeAverageCutResistance``
     - --

The six failing endpoints of round 3's input were all in the feeder and
all started at ``pixel_first``: ``idle`` -0.219 ns, ``pixel_ready``
-0.190 ns, ``beat_index[7]`` -0.173 ns, ``held[1]`` -0.103 ns,
``sram_address[2]`` and ``held[0]`` -0.029 ns. The path to ``idle`` on
that extraction reads as follows::

    3.400    6.429 v input external delay
    0.079    6.507 v pixel_first (in)
    0.163    6.670 v max_length14456/X (sg13g2_buf_16)
    0.312    6.982 v wire14455/X (sg13g2_buf_16)
    0.147    7.128 v wire14454/X (sg13g2_buf_16)     0.525 pF
    0.723    7.851 v input3627/X (sg13g2_buf_8)
    0.262    8.113 v u_feeder/_0934_/Y (sg13g2_nand3b_1)
    ... eleven more gates of u_feeder ...
             9.824   data arrival time
             9.605   data required time
            -0.219   slack (VIOLATED)

``pixel_first`` enters on the north edge at x = 1,635 um and reaches the
feeder in the south strip at y = 110 um, across the tile row and the
weight block, 1.42 ns after its pin. The last wire (``net14453``, 0.46 pF
and 1.6 kOhm on sign-off's extraction, on Metal1 to Metal5) crosses the
weight block. Synthesis had folded the late beat classification into the
increments: ``beat_index + continues`` rippled through all eight bits,
and the frame credit's ``held + take - abandon - sent`` ran through eleven
gates to ``idle``. The increments of ``beat_index`` and ``held`` are now
made from the registers alone in ``feeder_steps``, a module that the
hierarchical synthesis keeps, and the credit selects its next value from
the precomputed steps (17acff8). The feeder's next-state functions are
unchanged, which yosys proved (438 of 438 equivalence points of the old
and new ``pixel_feeder``; a copy with one wrong step fails with two
unproven points).

The fifth round crashed because its input was not clean and it took its
antenna diode for an inserted cell, which made it estimate the changed
nets before the resizer had started the estimator (the same crash as in
release builds 2 and 4, section 3 of the ECO's comments). Diodes no longer
count (fdc762b). The round, run again on the same fourth-round layout,
ended without fault.

A first ``make signoff`` of 17acff8 was stopped during the top's detailed
route by a ``pkill`` meant for another folder, and was not resumed.

3 Release build 13
==================

``make signoff`` of fdc762b started from a fresh clone with an empty build
folder at 13:33:10 on eight threads. The tile was routed and its views
written by 13:39 with the same databases as release builds 3 to 12 (final
database sha1 38e9f72c77). The top's ECO rounds converged, as the table
below gives (setup in the functional mode at the slow corner, each round
on sign-off's extraction of the layout before it).

.. list-table::
   :header-rows: 1

   * - round
     - start (extraction)
     - edits
     - own estimate at the end
   * - 1
     - setup -2.044 ns (TNS -22.771), fast hold -0.282 ns, 150 slew and
       46 capacitance misses
     - 3 port registers moved between leaves, 5 delay buffers taken out
       above late port registers, SRAM outputs and long-net drivers
       buffered; 376 cells added, 5 removed, 104 resized, 947 nets routed
       again
     - setup +0.150 ns, fast hold +0.081 ns
   * - 2
     - setup -0.154 ns on one accumulator endpoint, 5 slew and 7
       capacitance misses
     - 18 cells added, 20 resized, 86 nets routed again
     - setup +0.071 ns
   * - 3
     - setup +0.051 ns, no slew or capacitance miss
     - 2 cells added, 1 resized, 6 nets routed again
     - setup +0.121 ns
   * - 4
     - setup +0.121 ns, fast hold +0.076 ns
     - 2 cells added, 4 nets routed again
     - setup +0.121 ns
   * - 5
     - setup +0.121 ns, fast hold +0.048 ns; the strict deck marked no
       gate on round 4's GDS
     - 1 cell added, 2 nets routed again, no diode
     - setup +0.121 ns, fast hold +0.082 ns

The feeder's paths from ``pixel_first`` are no longer among the worst.
The sign-off runs gave the figures below against the trial of section 2
and release build 11 (top run 30).

========================== ============== ============== ==============
figure                     top run 30     trial c105997  top run 34
========================== ============== ============== ==============
setup, slow, func          +0.152 ns      -0.220 ns      +0.121 ns
                                          (ECO estimate)
hold, fast                 +0.079 ns      +0.069 ns      +0.062 ns
cells after synthesis      18,469         --             18,603
cell area                  466,950 um2    --             474,328 um2
clock slew (typical)       115.2 ps       --             121.3 ps
port skew, slow            0.362 ns       --             0.241 ns
power, typical             20.39 mW       --             20.82 mW
========================== ============== ============== ==============

The top's worst setup path after the ECO is inside the accumulator::

    setup/func/slow_1p08V_125C | 0.12088 ns (at least 0),
      u_accumulator/g_lane[0].u_add/stage_sum[0]$_DFF_P_/Q
      to u_accumulator/operand[5]$_SDFF_PP0_/D

Tile run 17 gave SIGNOFF PASS (27 checks) and top run 34 SIGNOFF PASS
(30 checks; crossings 5 of 5 items with the two entries of scheme
``other``, mutants 30 of 30 and 19 of 20 control mutants, the survivor
being ``u_weights.capture_enable`` stuck at 1, now number 95). The flat
timing read no setup or hold miss and no missed tile budget in its four
sessions (slow func +0.121 ns setup, fast func +0.062 ns hold; least
budget margin +0.534 ns at ``u_tile0`` ``scan_out``). The clock tree
report gives ``aclk`` 0.183 ns after the ``clk`` register mean at the slow
corner (0.590 ns in release build 11) and 0.002 ns at the fast corner,
and the SRAM clock pins 0.613 ns ahead of it at the slow corner.

The project checks of ``make signoff`` all passed: both scan traces (416
and 2,687 flops), the layout checks (no TopMetal2 shape, 3 of 3 plain
channels, IR split 0.079% and 0.074%, no gate marked by the strict antenna
deck in either GDS), the scan shift and four-state simulations, the long
run ``wraps`` (134 s) and both of its bad inputs. ``make signoff`` ended
at 16:29:43, after 2 h 56 min 33 s, with ``signoff: every step
passed``. ``signoff run --release``, started at 15:54 beside the last
checks, gave SIGNOFF PASS on the tile (28 checks, tile run 18, 217 s) and
on the top (31 checks, top run 35, 534 s). ``make handoff`` (83 s), ``make
check-handoff`` (worst +20.5 ps of 187 ps at the slow corner, +4.0 ps of
77 ps at the fast corner), ``make test-handoff-check`` and ``make
flat-test`` passed in the same folder. In flat-test the tile budget cut
to 0.2 ns gave::

    flat-timing: 0 setup and 0 hold violating endpoints, 8 tile port budgets missed, in 1 sessions
    flat-timing: FAIL (FLAT_FAIL_ON_MISS=0 reports misses without failing)

``make handoff`` and ``make check-handoff`` were run once more at 6fc6fc0,
whose documents are the release's, with the same check figures and the
same final database (sha1 0f510778f0). CI of a clean clone of fdc762b with
an empty HOME passed in 957 s while this build ran beside it.

4 Not run or not checked
========================

- The first ``make signoff`` of 17acff8 was stopped by hand during the
  top's detailed route (section 2) and is not part of this record.
- The wrapper that logs ``make signoff``'s exit status was stopped while
  the target ran its last steps, so that ``signoff run --release`` could
  start beside them. The status is read from the target's last line.
- ``make flat-test`` is not a step of ``make signoff`` and was run by
  hand in the same folder.
- Run ``refused`` does not check the masks of ``s_axi_arvalid``,
  ``s_axi_bready`` and ``s_axi_rready`` (section 1).
- No scan simulation with layout delays, capture cycle or fault coverage
  was run.
