.. ===========================================================================
.. top_06_closure_runs.rst  Tile run 5, top runs 21 and 22
.. ===========================================================================

==================================================
Cottontail-CMP top-level runs, north strip and ECO
==================================================

1 Result
========

Tile run 5 rebuilt the tile after the fp17_add change, and top runs 21
and 22 took the top through the clock trees and the routes with that
tile. Run 21 kept the 30 um north strip, and none of its four global
routes could be used, because each overflowed in the north strip beside
tile 3. Run 22 ends the tile row 45 um below the north edge. It routed
without overflow and was taken through the detailed route and the ECO on
sign-off's extraction. Its detailed route leaves 54 faults over the
weight block, against 341 in run 20, and before the ECO sign-off's
extraction reads its worst setup slack as -0.255 ns, against -3.771 ns
for run 20.

The three runs were made with the flow's make targets on eight threads,
at the commits given in the table below. Runs 21 and 22 read tile run 5's
views (the same SHA-1 in ``tile_views.txt``).

======== ======== =================================================
run      commit   flow
======== ======== =================================================
tile 5   c7ff8aa  ``make tile-views``, then sign-off of the tile
top 21   b52123d  30 um north strip, repair at global route
top 22   81d695a  45 um north strip, no repair at global route, ECO
======== ======== =================================================

Run 22 was made before the TopMetal1 tracks were moved onto the straps
and the core Metal5 straps four rows on (Cottontail-CMP top-level runs,
weight SRAM faults, section 5). It routed with the 3.28 um tracks and
the detailed route stopped after six passes without the antenna repair
that follows it.

2 Tile run 5
============

The rebalanced fp17_add adds 238 cells to the tile, and the outline,
sized at 58% of 101,741 um2 of placed cells, grows from 500.64 to
508.80 um wide at the same 359.10 um height. ``make tile-views`` took
6 min 51 s. The flow's finish report gives a worst setup slack of
+0.41 ns and a worst hold slack of +0.03 ns, and the detailed route and
the antenna check end with no violation.

The sign-off run (``signoff run signoff/tile.toml -j 4``) passed 27
checks and failed only the record check, because four recorded figures moved with
the new adder::

    FAIL  record       12 of 16 items passed, 0 s
            fail power_mw: 1.3195, recorded as 1.3898 (within 0.0278)
            fail setup_slack_ns: 0.29053, recorded as 0.042284 (within 0.15)
            fail synth_cells: 8490, recorded as 8252 (within 165)
            fail wire_length_um: 2.5691e+05, recorded as 2.4987e+05 (within 5e+03)
    SIGNOFF FAIL tile (not signed off): 27 passed; failed: record

The sign-off figures of runs 4 and 5 are compared in the table below.

============================ ============ ============
figure                       run 4        run 5
============================ ============ ============
setup slack, slow (ns)       +0.042       +0.291
hold slack, fast (ns)        +0.029       +0.029
hold slack, slow (ns)        --           +0.162
synthesized cells            8,252        8,490
die (um)                     500.64 x     508.80 x
                             359.10       359.10
cell area (um2)              119,865      120,117
wire length (um)             249,866      256,914
power (mW)                   1.390        1.319
============================ ============ ============

The worst setup path now runs from ``held_pixel_even[11]`` to
``product_even[42]`` through a multiplier, and the worst hold path from the
``weight_even[32]`` input. ``runs/signoff.csv`` still holds run 4's
figures.

3 Run 21, global route
======================

Run 21 placed at +0.002 ns slow setup with ideal clocks, after the
placement repair. ``pre_cts.tcl`` cloned the feeder's release gate for
its 96 registers in the north strip::

    pre_cts: u_feeder/u_release_gate/u_cell cloned for 96 registers in the north strip

After the trees and their repair, slow setup was +0.218 ns and fast hold
+0.057 ns. The global route was then tried four times on run 21's
clock-tree database, as the table below shows. Routes 21a to 21c are
named here only. Routes 21a and 21c wrote to run 21's folder, and route
21b ran on a copy of the database with three threads.

======= ================= ========== ========================= ==================
route   Metal2 / Metal3   congestion after the route           overflow
        adjustments       iterations
======= ================= ========== ========================= ==================
21      0.30 / 0.25       30         --                        12
21a     0.30 / 0.25       100        --                        14
21b     0.20 / 0.10       30         repair of setup and hold  0, then GRT-0232
21c     0.20 / 0.10       30         antenna repair only       0, then GRT-0232
======= ================= ========== ========================= ==================

Every overflow lay in the north strip beside tile 3, where the pixel
lanes, the feeder's pixel copy and the lane and release clock trees pass
between the pins and the tile row. Route 21c wrote its own congestion
report over that of the first route, so the positions of the first route
are taken from the report of its thirtieth iteration, which holds 11 of
the 12 overflows, at x = 1,771 to 2,311 um and y = 1,022 to 1,060 um::

    violation type: Horizontal congestion
        srcs: net:lane1_even\[33\] net:lane1_even\[34\] net:lane2_odd\[41\] ...
        comment: capacity:27 usage:30 overflow:3
        bbox = (2304.0000, 1036.8000) - (2311.2000, 1044.0000) on Layer -

With less reserve on Metal2 and Metal3 route 21b ended without overflow
(2,684,210 um). Its repair at global route, with the
layer RC fitted to sign-off's extraction, took slow setup from -0.764 ns
to -0.229 ns with 467 setup buffers and 316 resized cells, and inserted
175 hold buffers. The incremental route then stopped with GRT-0232, and
its congestion report lists 13 entries, all at x = 1,821 to 2,311 um and
y = 1,015 to 1,060 um. Route 21c skipped that repair. The global
route's antenna repair found 121 violations and placed 112 jumpers and
50 diodes, and its incremental route stopped the same way.

The north strip was therefore widened from 30 to 45 um (ac9484b), and
the repair at global route is skipped, with the routed top repaired by
the ECO instead (820971f).

4 Run 22, route
===============

The tile row of run 22 stands at y = 653.94 to 1,013.04 um, 46.96 um
below the north edge, and the tree strip's fence shrinks to y = 404.46 to
650.16 um. Placement ended at -0.599 ns slow setup (TNS -4.490 ns, 11
endpoints of ``u_tree/east_sum``), and the clock-tree repair brought it to
+0.045 ns, with fast hold at +0.080 ns. The release gate was cloned as
in run 21.

The global route ended without overflow (2,394,230 um), and its antenna
repair found 99 violations and left none after 66 jumpers and 48 diodes.
The detailed route took 702 s and fell to 54 faults in six passes, as the
table below shows beside run 20's, which used the same tracks on twelve
threads.

====== ========= =========
pass   run 20    run 22
====== ========= =========
0      17,405    16,664
1      6,410     7,123
2      6,011     6,210
3      774       336
4      445       90
5      377       56
6      341       54
====== ========= =========

The 54 faults are 44 shorts and 10 spacing faults in SRAM columns 2 and
3 (x = 1,336 to 1,955 um). Of them 43 lie over the SRAM bodies (25 on
Metal4 and 18 on Metal5), 9 at the even SRAMs' pin edge (y = 400 um) and
2 are Metal2 shorts in the tree strip. A typical line is a weight bit on
the SRAM's own Metal4::

    violation type: Short
        srcs: net:weight_odd\[98\] inst:u_weights/u_sram5/u_macro
        bbox = (1383.7390, 171.2150) - (1383.7410, 174.8650) on Layer Metal4

The antenna check after the detailed route found 20 nets. At the finish
the flow's own extraction read -0.047 ns setup and -0.088 ns hold.

5 Run 22, ECO
=============

``make top-eco`` extracted the routed top with the sign-off command
(``signoff run signoff/cottontail.toml --only parasitics``) and timed it
in ``eco.tcl`` on that extraction. Its reading is compared in the table
below with the same reading of run 20's layout. Sign-off's own report of
run 20 gives a setup TNS of -62.96 ns, and the difference was not traced.

================================= ============ ============
figure (sign-off extraction)      run 20       run 22
================================= ============ ============
setup WNS, slow (ns)              -3.771       -0.255
setup TNS, slow (ns)              -104.881     -0.803
hold WNS, fast (ns)               -0.114       -0.069
hold WNS, slow (ns)               -0.157       -0.013
slew misses                       160          0
capacitance misses                84           10
================================= ============ ============

All 10 capacitance misses are SRAM A_DOUT pins, over the 0.064 pF of the
flow's SRAM views by 0.001 to 0.019 pF. The repair inserted 10 buffers
for slew, fanout and capacitance, resized 27 cells for setup and
inserted 158 hold buffers, and 3,202 nets were routed again::

    eco: 168 cells added, 0 removed, 27 resized, 3202 nets routed again (2754 for extended points)

The ECO's detailed route had not finished when this record was written.
It takes the router's default limit of 64 passes. Its faults fell from
9,128, 1,923, 1,660, 145, 86 and 67 after passes 0 to 5 to between 1 and
9 in the later passes, and stood at 3 in pass 59, with the late passes
taking about 7 minutes each. The antenna repair that follows it, the filler
cells, the ECO's closing timing summary and the final layout of the flow
variant ``eco`` were therefore not produced, and no figure after the ECO
is given here.

6 Not checked
=============

The ECO of run 22 was still in its detailed route, so its result is not
known, and no whole sign-off run of run 22 is recorded here. Its DRC,
LVS, antenna and slack checks on the final layout are therefore not
known. Run 22 predates the TopMetal1 tracks on the straps, the moved
core straps and the uncapped detailed route with its antenna repair, and
the current flow has not been run on the 45 um floorplan. The placed setup of run
22 (-0.599 ns) is 0.6 ns worse than run 21's on the same netlist, and the
cause, perhaps the 15 um lower tree strip, was not traced. The ECO's
repair found no parasitics for the nets that it changed and timed them
with wire load models (EST-0027), so its own slack figures for those
nets are estimates. The tile's record in ``runs/signoff.csv`` was not
written again. The height bound in ``floorplan.tcl`` still adds a 30 um
north strip, which with the placed tile does not change the die.
