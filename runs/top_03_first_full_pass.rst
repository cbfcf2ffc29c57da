.. ===========================================================================
.. top_03_first_full_pass.rst  Top-level clock trees, routing and GDS
.. ===========================================================================

=====================================================
Cottontail-CMP top-level runs, first full pass
=====================================================

1 Result
========

Runs 14 to 20 take the top through scan stitching, clock trees, global
and detailed routing and GDS, with the routed tile's views. They were made
with ``make top-route`` and ``make top-views`` on eight to ten threads.
Run 14 was the first attempt at the clock trees, at a state before
e480551, and was stopped after the tree step. Run 15 (e480551) built the
trees and was routed twice. Run 16 tried a placement fence for the
feeder's frame control and was stopped. Run 17 repeated run 15's
flow up to the trees, and gave the same slack after placement (-0.012 ns)
and after the tree (-0.601 ns). Run 18 routed run 17's trees with the
hooks of 43ce80a and was stopped in its eleventh detailed-route pass. Run
19 routed them with six passes and was stopped in the antenna repair that
follows the detailed route, and run 20 routed them again without that
repair and was taken to GDS. Runs 19 and 20 ran on twelve threads, the
others on eight or ten, and the detailed route differs with the thread
count. Run 20 is the top's first GDS.
Its whole sign-off run fails, as the table in section 6 shows, and every
failing check stands in ``signoff/pending``.

2 Scan
======

The top's 2,524 flops are stitched at global placement into chains 0 to
5 (clk, 393 or 394 flops each) and chain 6 (aclk, 164 flops). Chains 7 to
14 pass through the tiles' own chains of 208 flops. The trace on the
placed database reads::

    scan_trace: chain 5, 394 flops, clock clk
    scan_trace: chain 6, 164 flops, clock aclk
    scan_trace: chain 7, 0 flops, through u_tile0
    scan_trace: 2524 of 2524 flops on 15 chains

3 Clock trees
=============

The tree builder reads the SRAMs' and tiles' insertion delays from their
Liberty clock tree paths and clocks both early without further help. The
``aclk`` tree came out 1.65 ns ahead of the ``clk`` registers. In run 14
one buffer at the ``aclk`` port took the port's 1 mm wire and put the tree
2.29 ns behind, so in run 15 the buffers go beside the root buffers and
the port keeps the long wire. The arrivals at the slow corner, with
placement parasitics, are given in the table below.

=============== ======= ================ ================ ================
sinks           pins    as built (ns)    balanced (ns)    repaired (ns)
=============== ======= ================ ================ ================
clk registers   2,360   2.597            2.597            2.597
aclk registers  164     0.949            2.752            2.779
SRAM A_CLK      8       1.753            1.753            1.753
tile clk        4       1.409            1.409            1.409
=============== ======= ================ ================ ================

The SRAM pins are 0.84 ns and the tile pins 1.19 ns ahead of the clk
registers, as the specification's clock structure plans. Sixteen buf_2
cells put aclk 0.16 ns behind clk.

4 Timing after the tree
=======================

The repair after the tree met every path but two, as the table below
shows. The first repair of run 15 strung 4.5 ns of rebuffer cells on the
accumulator's carry path (lane 3 at -0.816 ns). Chains of four or more
are now removed after each round, 409 cells in the first, and the last
round adds no buffers.

=============================================== ============ ============
figure (slow setup, fast hold, ns)              run 14       run 15
=============================================== ============ ============
worst setup after repair                        -1.935       -0.601
setup TNS after repair                          --           -0.63
worst hold at the fast corner after repair      +0.076       +0.080
hold buffers                                    --           444
=============================================== ============ ============

The remaining miss is the enable of the feeder's even clock gate (-0.62
ns). The feeder's frame control is placed about 1 mm south of the pixel
pins, near the register file that reads its counters, so the path from
``pixel_valid`` runs south and its enable runs back north to the gate,
and the gate sees the clock 1.3 ns before its registers::

    3.400    6.016 ^ input external delay
    0.803    8.019 ^ u_feeder/_0823_/Y (sg13g2_o21ai_1)
    0.036    8.862 ^ u_feeder/u_even_gate/u_cell/GATE (sg13g2_slgcp_1)
   -0.619   slack (VIOLATED)

Buffering every net over 400 um took it from -2.0 ns to -0.62 ns. Run 16
fenced the feeder's 26 frame-control registers into the north strip
beside the pixel pins. The even gate then met, but the release gate's
enable missed by 0.93 ns, placement left the tree at -0.865 ns, and the
repair after the tree ended at -0.710 ns with a TNS of -21.26 ns, so the
fence was dropped. The gate's enable must be registered in the RTL, or
the enable logic duplicated near the pins.

5 Routing
=========

Run 15's first global route, with the tile's layer adjustments, ended with
1,223 overflows, all in the north strip and the channels beside tiles 1
to 3, where the pixel lanes, their buffers and the lane clock trees meet
(pixel lane nets 717, buffer nets 974 and lane clock nets 215 of the
overflowing cells). The top uses a fifth of its tracks, so it routes with
lighter adjustments, set before the global route only, and its second
route ended without overflow.

Run 15's detailed route then stalled over the weight block, from 8,150
faults to 2,341 in five passes, with TopMetal1 spacing (499) and shorts
(367) and Metal4 shorts (864) at the SRAMs' pin edges. The platform's
TopMetal1 tracks are 2.28 um apart, while TopMetal1 is 1.64 um wide with
1.64 um spacing, so neighbouring tracks cannot both be used and the
global router counted 44% too many tracks across the weight block. The
tracks are made again at 3.28 um before the global route.

With the true pitch, runs 16 and 17 did not clear the global route in
several rounds of 30 passes. After each round the router took the
double-spacing rule off one more clock net (GRT-0273) and began again, so
the rules are now taken off all 176 clock nets before the route. With
adjustments of 0.10 above Metal3 the route of run 18 left 17 overflows on
Metal4 over one SRAM, and with none it routed without overflow, as the
table below shows.

=============================== ============== ============== ==============
global route                    run 15         run 15,        runs 18 to 20
                                first          second
=============================== ============== ============== ==============
adjustments Metal2 / Metal3 /   0.65 / 0.50 /  0.30 / 0.25 /  0.30 / 0.25 /
Metal4, Metal5, TopMetal1       0.15           0.10           0
TopMetal1 pitch (um)            2.28           2.28           3.28
TopMetal1 tracks (resources)    74,270         74,270         65,148
overflow                        1,223          0              0
wirelength (um)                 2,915,964      2,752,783      2,755,598
=============================== ============== ============== ==============

Before the global route 786 antenna diodes are placed beside the tiles'
inputs and beside every gate that a tile output drives, and the global
route's antenna repair takes the violations from 229 to 0.

The detailed route of run 18 fell from 17,405 faults to 288 in ten
passes, and after the sixth each pass took 5 to 10 minutes for about 2%.
Runs 19 and 20 stop after six passes. In run 19 the antenna repair that
follows the detailed route found 27 violations, and each of its rounds of
diodes and six more passes raised the faults (341, then 790, 1,223 and
1,664), so run 20 skips it. Run 20 leaves 341 faults, all in the middle of
the weight block, where nets come down from TopMetal1 to the SRAMs' Metal2
pins past the SRAM grid's Metal5 stripes (12.6 um pitch) and beside the
SRAMs' own Metal4 supply pins::

    Short srcs: net:VSS net:u_weights/u_sram2/net13108 bbox = (1083.7400, 171.6350)
      - (1083.9400, 212.6650) on Layer Metal4
    Short srcs: net:VDD net:u_weights/u_sram2/net13108 bbox = (1083.6950, 171.8000)
      - (1084.1400, 171.8800) on Layer Metal5

The global route gives such a net a TopMetal1 guide across the block, and
the detailed route leaves it on Metal4 over the SRAM. A region adjustment
over the SRAM bodies (in a route of run 15 that was stopped) and routing
obstructions over them (a side run on run 17's database) left the global
route unchanged, so the pin edges need room of their own: the SRAM grid's stripes held back from the
pin edges, or a wider halo there.

The layout picture (``img/top_20_layout.png``) shows run 20's cells.

6 Sign-off
==========

Run 20's whole sign-off run (``signoff run signoff/cottontail.toml -j 8
--record``, 25 minutes, most of it the DRC deck) ends in SIGNOFF FAIL with
21 checks passed. The failing checks are given in the table below, each
with its row in ``signoff/pending``. Structure failed only on bit 0 of
both AXI responses and address bits 1:0, which the interface defines as
constant and undecoded. They are now listed under ``[[allow]]``. The
whole run was made again at 0e2e4be on the same layout, with the rows of
``signoff/pending`` in place, and ended in SIGNOFF OPEN with 23 checks
passed, structure and record among them, and the eight checks of the
table below open.

=============== ==========================================================
check           run 20
=============== ==========================================================
slack           setup -3.771 ns at the slow corner, 208 endpoints, TNS
                -62.96 ns, on the aclk-to-clk readback path; hold
                -0.157 ns (slow) and -0.114 ns (fast)
electrical      157 slew and 82 capacitance misses at the slow corner,
                worst SRAM A_WEN 2.08 ns against 0.595 ns
clocks          slew 807 ps against 150 ps on 38 of 2,524 register clock
                pins at the typical corner
routing         341 faults, 76 shorts
lvs             5 shorts, one joining VDD and VSS
antenna         27 nets, ratio up to 335 against 200
drc             44 rule hits (TM1.b 17, V4.b 9, M5.b 8, M2.b 4, M4.b 4,
                M4.e 2), density not checked
crossings       the shift-mode entry names aresetn, which matches nothing
=============== ==========================================================

Lines from the report::

    fail setup/func/slow_1p08V_125C: -3.7712 ns (at least 0),
      u_registers/access_sram[0]$_DFF_P_/Q to u_weights/access_rdata[0]$_DFF_P_/D;
      208 of 6447 endpoints miss, by 62.96 ns in all
    PASS  ir           2 of 2 items passed, 335 s
    SIGNOFF FAIL cottontail (not signed off): 21 passed; failed: structure,
      crossings, routing, antenna, drc, lvs, slack, clocks, electrical

The readback path met after the tree with placement parasitics. Routed,
its nets from the access registers in the south strip cross the weight
block to the even capture registers and back, and three gates on it take
1.4 to 1.6 ns each. The top's static IR drop is 0.06% (VDD) and 0.05%
(VSS) with ideal supplies at the TopMetal1 pins. The figures recorded in
``runs/signoff.csv`` are this run's.

7 Project checks
================

The project's own checks were run one at a time on run 20, as the table
below shows. ``make signoff``, which runs them after both builds, was not
run end to end.

========================== =================================================
check                      result on run 20
========================== =================================================
scan trace                 2,524 of 2,524 flops on 15 chains, none mixed,
                           none ending on a first stage
scan shift simulation      15 chains pass (393 or 394, 164, 208 flops),
                           handshake outputs known after test_mode falls
no TopMetal2 shape         pass
regions and channels       pass, channels 24.96 um
clock tree, slow corner    registers 2.81 ns, SRAM pins 0.83 ns ahead, tile
                           pins 1.19 to 1.25 ns ahead (0.12 to 0.19 ns more
                           than the tile's insertion delay), aclk +0.02 ns,
                           clk skew 0.64 ns
clock tree, fast corner    SRAM 0.32 ns ahead, aclk -0.08 ns
IR split                   0.146% (VDD) and 0.103% (VSS) of 3%
flat timing                72 setup and 40 hold misses over both corners
                           and modes; SRAM reads +1.6 to +2.2 ns, SRAM
                           inputs hold +0.44 ns or more at the slow corner
========================== =================================================

The clock-tree figures use the flow's extraction and the flat timing the
flow's nominal extraction at both corners, so both are estimates.

