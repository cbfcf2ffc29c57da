.. ===========================================================================
.. top_04_sram_pin_edges.rst  Detailed-route faults over the weight SRAMs
.. ===========================================================================

==================================================
Cottontail-CMP top-level runs, weight SRAM faults
==================================================

1 Result
========

Run 20 (Cottontail-CMP top-level runs, first full pass, section 5) left
341 detailed-route faults over the weight block after seven passes. The
cause is that the global router counted more TopMetal1 tracks than the
detailed router can use beside the grid's straps, while TopMetal1 is the
only open vertical layer over an SRAM. With TopMetal1 tracks aligned to
the straps, and the core Metal5 straps also moved four rows away from the
even SRAMs' pin edge, the detailed route of run 20's clock-tree database
ends with no fault in pass 9, within the flow's own limit, and the
antenna repair that follows it leaves no violation after two rounds. The
tracks alone also gave a clean detailed route.

Four routes were made on copies of run 20's ``4_cts.odb`` (the trees of
run 17), each with the flow's ``do-5_1_grt`` and ``do-5_2_route`` steps,
the committed hooks and six threads, without
``DETAILED_ROUTE_END_ITERATION`` and, except in run 20d, with the antenna
repair after the detailed route. Run 20a rebuilt the grid with the core
straps moved and the SRAM stripes held 11 um back from both long edges of
every SRAM, and kept the 3.28 um TopMetal1 tracks. Run
20b kept run 20's grid and made the TopMetal1 tracks on the straps. Run
20c is the fix, with both the moved core straps and the new tracks. Runs
20a and 20b were stopped once their trend was clear. Run 20 itself ran on
twelve threads, and the detailed route differs with the thread count.

Runs 20a and 20b used run 20's configuration, without repair at global
route. Run 20c was started after e84276c and so used its configuration,
which repairs timing at global route with the fitted layer RC. In run 20c
that repair resized 1,221 cells and inserted 1,229 buffers and 2 hold
buffers before the global route was finished (setup WNS -1.193 ns at the
slow corner on global-route parasitics), so run 20c differs from run 20b
in its netlist as well as in its grid, and the share of the moved straps
in the last step from 70 faults to none is not separated. Run 20d was
therefore made last with the new tracks on run 20's grid and the
configuration of run 20c, without the antenna repair, and its detailed
route also ended with no fault (pass 8). The moved core straps are kept
because run 20c is the only route whose antenna repair was run, but they
are not shown to be needed.

2 SRAM abstract
===============

The RM_IHPSG13_1P_256x48_c2_bm_bist abstract obstructs Metal1 to Metal3
over the whole body. Its Metal4 holds the supply pins (2.81 um wide every
11.24 um) and obstructions between them, which leave gaps of 0.26 um, too
narrow for a 0.20 um wire with 0.21 um spacing on both sides. Metal5 and
TopMetal1 are open. All 266 signal pins are 0.26 um Metal2 squares on one
long edge, in groups of five per bit 0.51 to 0.87 um apart. A net that
ends at an SRAM pin must therefore cross the body on TopMetal1 or Metal5
and come down to Metal2 in the strip beyond the pin edge.

In run 20 the SRAM grid's first VSS stripe lay 0.9 um inside the odd
SRAMs' pin edge (y = 152.9 to 155.1 um) and 2.28 um inside the even ones'
(y = 395.52 to 397.72 um). The core grid's VDD strap ran at y = 401.47 to
403.67 um across the whole weight block, 1.47 um beyond the even pin edge
and 0.79 um short of the tree strip's first row, so the Via4 of a net
coming down to an even SRAM had a band of 1.26 um to land in. The nets
that reach each SRAM across the weight block, and so land a via stack at
its pin edge, are counted in the table below from run 20's netlist.

============================== ======= ======= ======= =======
SRAM column                    0       1       2       3
============================== ======= ======= ======= =======
even SRAM, nets from the south 46      76      84      35
odd SRAM, nets from the north  0       1       0       1
TopMetal1 guides ending at the 15      81      70      22
even pin edge (two gcell rows)
============================== ======= ======= ======= =======

3 Fault map
===========

The faults of run 20 are drawn in ``img/top_20_route_faults.png`` over
the SRAM outlines (grey), the Metal5 and TopMetal1 supply shapes (blue and
yellow hatching) and the SRAM signal pins (green). Faults are red on
Metal4, orange on TopMetal1, blue on Metal5, purple on Via4, magenta on
Metal2 and cyan on Metal3. The picture is written from ``5_2_route.odb``
and ``5_route_drc.rpt`` by ``scripts/route_fault_map.py``, with the window
x = 30 to 2,500 um and y = 130 to 420 um, which also prints the table
below. The faults form vertical lines across the bodies of columns 1 and
2 (x = 850 to 1,600 um), on TopMetal1 and on Metal4, rather than clusters
at the pin edges. They are counted by layer and place in the
table below, where a pin edge is the band 10 um either side of the edge
that holds the pins.

=========== =========== ================= ================ ========= =====
layer       SRAM body   pin edge, over    pin edge,        elsewhere all
                        the SRAM          outside
=========== =========== ================= ================ ========= =====
Metal2      0           4                 3                0         7
Metal3      0           0                 1                0         1
Metal4      128         22                1                0         151
Metal5      33          13                2                0         48
TopMetal1   110         10                0                2         122
Via4        12          0                 0                0         12
all         283         49                7                2         341
=========== =========== ================= ================ ========= =====

Typical lines of the report are a signal wire on an SRAM's own Metal4
supply pin and two signal nets on one TopMetal1 track::

    Short srcs: net:VSS net:u_weights/u_sram2/net13108
      bbox = (1083.7400, 171.6350) - (1083.9400, 212.6650) on Layer Metal4
    Short srcs: net:weight_odd\[79\] net:u_weights/u_sram2/net13108
      bbox = (1083.2200, 214.2200) - (1084.8600, 214.8200) on Layer TopMetal1

4 Diagnosis
===========

The net of the first line drives A_DIN[32] of the even SRAM in column 1
from a buffer in the south strip. Its guide crosses the odd SRAM on
TopMetal1, and the detailed router, finding no free TopMetal1 track,
laid 41 um of it on a VSS! pin of that SRAM.

TopMetal1 is 1.64 um wide with 1.64 um spacing, so a track must lie 4.46
um or more from a 4 um strap's centre. At the 3.28 um pitch of run 20, 10
of the 15.4 tracks in each 50.4 um strap pitch are usable. The global
router blocks only the tracks under a strap and not those within spacing
of it. Run 20's global route, which had no overflow, put two TopMetal1
wires through 7.2 um gcells that hold one usable track and three through
gcells that hold two, in 15 to 17 gcell columns of the weight block at
every height across the SRAMs. Elsewhere such a net moves to Metal2 or
Metal4, but over an SRAM the only other vertical metal is the SRAM's own
Metal4, which is where the shorts on VSS! and VDD! were made. The layers of the earlier region adjustment and obstructions over
the SRAM bodies are not recorded. On Metal2 to Metal4 they could change
nothing, since the abstract already closes those layers.

The pin edges looked like a second, smaller cause. With the tracks fixed but the
grid of run 20 (run 20b), the route fell to 70 faults and stayed there,
none over an SRAM body. Of these, 48 lay at the even SRAMs' edge between
the SRAM grid's VSS stripe and the core VDD strap (y = 397.7 to 401.5 um),
33 of them Metal5 shorts between the jogs of nets that drop to
neighbouring pins, and 16 at the odd SRAMs' edge.

Moving the SRAM stripes away from the edges did not help by itself. Run
20a, with the grid changed and the old tracks, ended its sixth pass with
532 faults against run 20's 377, and 208 of them were Metal5 faults at
the pin edges. The freed Metal5 at the edges probably drew more
horizontal wires there, but this was not traced. The SRAM grid is
therefore left as it was.

5 Fix
=====

Two changes were made. Before the global route,
``topmetal1_tracks.tcl`` (sourced by ``pre_global_route.tcl``) makes the
TopMetal1 tracks at 5.04 um, a fifth of the 25.2 um strap spacing, with
one track on each strap's centre. That track lies under the strap, so the
global router blocks it, and the other four between two straps are clear
of both, so the router counts exactly the 8 usable tracks in each strap
pitch. The script stops if a strap is off the track grid or if no strap
is found, and ``test_topmetal1_tracks.tcl`` was run on run 20's
floorplan database, where it gives the 5.04 um tracks, and on the two bad
inputs in ``tests/cases`` (a strap moved by 1 um, no straps), where it
stops as it must. In ``pdn.tcl`` the core grid's Metal5 offset goes from 1.89 um
to 17.01 um, four rows on, so that each strap is still in the middle of a
row and the nearest straps to the weight block lie at y = 133.09 um and
416.59 um, 16.7 and 16.6 um beyond the pin edges.

The TopMetal1 resource of the global router falls from 65,148 to 44,035
and its usage rises from 19% to 25%, with no overflow. The global route's
wirelength grows by 3.0%, as some crossings of the weight block move to
other columns.

6 Before and after
==================

The detailed-route faults after each pass are given in the table below,
numbered as the router numbers its iterations. Run 20 stopped after pass
6 at ``DETAILED_ROUTE_END_ITERATION``, and runs 20a and 20b were stopped
by hand.

======== ======= ======= ======= ======= ========= ========= =======
pass     run 20  run 20a run 20b run 20c run 20c,  run 20c,  run 20d
                                         61 diodes 6 diodes
======== ======= ======= ======= ======= ========= ========= =======
threads  12      6       6       6       6         6         6
0        17,405  18,138  18,870  20,336  3,042     309       19,563
1        6,410   6,602   6,604   7,061   523       47        7,190
2        6,011   6,320   6,060   6,433   414       35        6,165
3        774     1,062   460     528     44        13        501
4        445     634     72      156     1         13        71
5        377     532     70      28      0         0         19
6        341     --      70      21                          7
7        --      --      --      17                          7
8        --      --      --      17                          0
9        --      --      --      0
======== ======= ======= ======= ======= ========= ========= =======

In run 20c the antenna repair that follows the detailed route found 37
violations and placed 61 diodes, and the route then ended clean in pass 5.
The second round found 4 violations and placed 6 diodes, the route again
ended clean in pass 5, and the final check reads::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

The route step of run 20c took 25 minutes on six threads, 16 of them in
the first detailed route. Its faults after pass 5 (28) all lie at the pin
edges or beside them and none over an SRAM body, as the table below
shows, against 283 of run 20's 341 over the bodies.

=========== =========== ================= ================ ========= =====
faults      SRAM body   pin edge, over    pin edge,        elsewhere all
                        the SRAM          outside
=========== =========== ================= ================ ========= =====
run 20,     283         49                7                2         341
pass 6
run 20b,    0           39                25               6         70
pass 5
run 20c,    0           17                3                8         28
pass 5
=========== =========== ================= ================ ========= =====

7 Not checked
=============

Only the routing stage was run. Runs 20a to 20d were not taken to GDS, so
the sign-off checks (DRC, LVS, antenna, slack) were not run on them, and
the timing of the longer crossings was not read after the route. The new
core-strap offset was applied to run 20's clock-tree database by
rebuilding the grid, with the cells where run 20 placed them; a full run
from the floorplan places against the new straps and may route
differently. ``check_grid.tcl`` passes on the rebuilt grid. The 5.04 um
tracks leave 8 of the 10 usable TopMetal1 tracks in each strap pitch to
the global router, so the top has 20% less TopMetal1 than it could use,
and the 3.0% longer global route was not timed. The 10 um band of the
fault tables was chosen by eye.
