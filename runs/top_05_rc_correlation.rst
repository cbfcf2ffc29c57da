.. ===========================================================================
.. top_05_rc_correlation.rst  Layer RC of the top against extraction
.. ===========================================================================

==============================================
Cottontail-CMP top level, layer RC correlation
==============================================

1 Result
========

The routed top of run 20 was used to fit the unit wire resistance and
capacitance of each routing layer to sign-off's extraction. The fitted
values are written by ``flow/cottontail/fit_layer_rc.py`` to
``flow/cottontail/layer_rc.tcl``, which the flow reads in place of the
platform's ``setRC.tcl`` once ``LAYER_PARASITICS_FILE`` names it. With
the fitted values, global-route parasitics give the slow corner's worst
setup slack 0.23 ns below sign-off's, where the platform's values give it
1.71 ns above. Hold at the fast corner moves from 0.26 ns below sign-off
to 0.09 ns above, and hold remains the weaker part of the estimate
(section 6).

The table below gives the timing of run 20's database under each set of
parasitics. Every row was timed by the same OpenSTA set-up (slow and
fast corners, propagated clocks, the flow's SDC of the stage). The
sign-off row reproduces sign-off's report (-3.771 ns setup, -0.157 ns
hold at the slow corner, -0.114 ns hold at the fast corner).

=============================== ========= ========== ========= =========
parasitics                      setup     setup TNS  hold WNS  hold WNS
                                WNS slow  slow (ns)  fast      slow
                                (ns)                 (ns)      (ns)
=============================== ========= ========== ========= =========
placement, platform RC          -0.598    -0.600     +0.069    +0.152
placement, fitted RC            -0.854    -6.884     -0.052    +0.043
global route, platform RC       -2.061    -169.842   -0.369    -0.214
global route, fitted RC         -3.998    -318.308   -0.024    +0.034
flow extraction (typical caps)  -3.028    -32.701    -0.146    -0.149
sign-off extraction             -3.771    -91.401    -0.114    -0.157
=============================== ========= ========== ========= =========

Setup at the fast corner reads +1.663 ns (platform) and +1.427 ns
(fitted) at global route, against +1.426 ns at sign-off. The flow's own
log of run 20 gives -2.089 ns and -163.018 ns at global route and
-3.028 ns at the finish, so on this layout the platform's global-route
estimate reads setup about 1 ns better than extraction, not worse.

2 Method
========

The global route was run again on ``5_1_grt.odb`` with the flow's layer
adjustments (Metal2 0.30, Metal3 0.25, the rest 0.0), the database's own
TopMetal1 tracks and ``-congestion_iterations 30``. It gives 2,682,928 um
and no overflow, as the flow's first global route of run 20 did. The
per-net layer lengths were written with ``report_wire_length
-global_route -verbose``. The routed lengths and vias per layer were read
from ``6_final.def``, and every net's total capacitance and resistance
from the SPEF, with its ``C_UNIT`` applied (1.12 pF at the slow corner,
0.88 pF at the fast corner).

Each layer's unit capacitance and resistance were found by least squares
over the 12,869 signal and clock nets of 20 um or more, with rows weighted
by the inverse square root of the net's length. The per-cut resistance of
sign-off's extraction (20 ohm for Via1 to Via4, 4 ohm for TopVia1, 2.2 ohm
for TopVia2) is taken off each net's resistance before the fit and is
written unchanged. The file was generated with::

    python3 flow/cottontail/fit_layer_rc.py \
        --def build/cottontail/results/ihp-sg13g2/cottontail/base/6_final.def \
        --spef slow=build/signoff/cottontail/parasitics/slow_1p08V_125C.spef \
        --spef fast=build/signoff/cottontail/parasitics/fast_1p32V_m40C.spef \
        --via Via1=20 --via Via2=20 --via Via3=20 --via Via4=20 \
        --via TopVia1=4 --via TopVia2=2.2 \
        --output flow/cottontail/layer_rc.tcl

The values are set per corner. A run that defines neither the slow nor
the fast corner stops with an error (``tests/cases/layer_rc_one_corner.tcl``).

3 Layer values
==============

The fitted values are compared with the platform's in the table below
(resistance in ohm/um, capacitance in fF/um, slow corner).

========== ========== ========= ========== ========= ==========
layer      platform   fitted    platform   fitted    fitted C,
           R          R         C          C         fast
========== ========== ========= ========== ========= ==========
Metal2     2.535      0.453     0.169      0.178     0.140
Metal3     1.543      0.445     0.183      0.215     0.169
Metal4     0.631      0.439     0.166      0.197     0.154
Metal5     0.684      0.443     0.086      0.238     0.187
TopMetal1  not set    0.0134    not set    0.186     0.146
Via1-Via4  2 ohm      20 ohm
TopVia1    0.4 ohm    4 ohm
TopVia2    0.22 ohm   2.2 ohm
========== ========== ========= ========== ========= ==========

The platform's wire resistance is 1.4 to 5.6 times the extraction's, its
via resistance a tenth of it, its Metal5 capacitance 0.36 of it, and it
sets nothing for TopMetal1, which carries 85,533 um of the route. On the
routed lengths the fit reproduces the extraction of the 200 longest
signal nets with a capacitance ratio of 1.002 (standard deviation 0.177)
and a resistance ratio of 1.003 (0.004). The flow's extraction
(``6_final.spef``) gives the same unit values as sign-off's typical
corner, since both use the same rules file and cut resistances, so it
reads capacitance 1/1.12 of sign-off's slow corner.

4 Global and detailed route
===========================

The global route is 18% longer than the detailed route overall, and
shorter on the longest nets, as the table below shows.

========== ============ ============ =======
layer      global (um)  routed (um)  ratio
========== ============ ============ =======
Metal2     624,737      447,147      1.397
Metal3     1,142,885    962,859      1.187
Metal4     225,842      232,952      0.969
Metal5     585,518      539,963      1.084
TopMetal1  103,946      85,533       1.215
total      2,682,929    2,268,455    1.183
========== ============ ============ =======

Short nets are counted from gcell to gcell, so nets under 20 um read
1.81 times their extracted capacitance at global route with the fitted
values, and nets of 20 to 50 um 1.25 times. The 200 longest nets (1,281
to 2,087 um routed) are 0.82 of their routed length at global route
(standard deviation 0.31, lowest 0.18). The global route puts 12.5% of
their length on TopMetal1 and the detailed route 2.6%, and 38% of their
length lies on another layer after detailed routing. Of the 1,970 signal
nets of 300 um or more, 85 are routed at over 1.5 times their
global-route length, which adds 71,306 um. Among them are 25 bits of the
weight buses (``weight_odd``, ``weight_even``) and 23 nets made by the
buffering of repair.

A second fit was made against the global route's own layer lengths
(``--global-route``), so that the values take up the length error. It
gave Metal2 0.105 fF/um and TopMetal1 0.322 ohm/um, and at global route
-3.118 ns setup, -41.110 ns TNS and -0.029 ns fast hold, which reads
0.65 ns too well at the worst endpoint, so it was not adopted.

5 Per-net scatter
=================

The ratio of global-route estimate to sign-off's slow extraction over the
200 longest signal nets is given in the table below. The delay is the
Elmore delay from driver to the worst sink, computed from each SPEF's
resistor tree.

======================= =============== =============== ===============
parasitics              capacitance     resistance      Elmore delay
                        mean (std)      mean (std)      mean (median)
======================= =============== =============== ===============
global route, platform  0.479 (0.210)   1.127 (0.756)   1.084 (0.658)
global route, fitted    0.771 (0.284)   0.720 (0.258)   0.897 (0.814)
placement, platform     0.206 (0.053)   0.722 (0.174)   0.214 (0.181)
placement, fitted       0.250 (0.064)   0.192 (0.046)   0.065 (0.056)
======================= =============== =============== ===============

The fitted values center short and medium nets above the extraction and
the longest nets below it. The remaining spread comes from the lengths,
which no layer value can correct.

6 Endpoints
===========

Endpoint slacks at global route were compared with sign-off's on the
9,116 setup endpoints of the slow corner, taking each endpoint's worst
path group. Sign-off fails 336 of them, and the global route with the
fitted values fails 629. The 208 failing endpoints that are not
scan-enable pins all fail at global route too, at a slack 0.43 ns lower
on average (90th percentile 0.18 ns lower, six of them higher). The 128
failing scan-enable pins (``SCE``) read 0.70 ns too well on average and
1.15 ns at most, and 109 of them pass at global route. Their path from
``scan_en`` passes ``fanout13502`` (sg13g2_buf_1), whose net
``net13501`` is routed at 1,534 um against 598 um at global route, so it
reads 306 fF extracted and 109 fF estimated, with a slew of 2.0 ns at
sign-off.

For hold, the fitted values read 0.002 ns below sign-off on average at
the fast corner (5th to 95th percentile -0.14 to +0.09 ns), and 0.008 ns
above at the slow corner (-0.24 to +0.22 ns). Sign-off fails hold on 11
endpoints over both corners, nine of them scan-data pins (``SCD``). The
worst, ``u_feeder/pixel_ready`` from ``u_weights/access_rdata[31]``
(-0.157 ns at the slow corner), is set by the skew between the gated
``rdata_clk`` branch and the ``clk_regs`` tree, and reads -0.02 ns at
global route (fast corner). The table below gives how many of the 11 are
caught by a hold margin at global route, taking the worse of the two
corners.

============ ===================== =========================
hold margin  endpoints under the   sign-off failures caught
(ns)         margin at global
             route
============ ===================== =========================
0.08         82                    6
0.20         2,103                 10
0.25         2,891                 11
============ ===================== =========================

7 Repair at global route
========================

Repair at global route is advisable with the fitted values, with no setup
margin. Every failing endpoint outside the scan-enable tree fails at
global route too, so the repair sees it, and the estimate is pessimistic
by 0.23 ns at the worst endpoint. The scan-enable tree needs its own fix
(a stronger driver for the detoured net, or a route guide), because its
detour is seen only after detailed routing.

A hold margin of 0.25 ns at global route catches every hold failure of
run 20, at the cost of repairing 2,891 endpoints, two thirds of them
scan-data pins. The present 0.08 ns catches 6 of the 11. Since
``HOLD_SLACK_MARGIN`` is also read by the hold repair of
``post_cts.tcl``, the global route's own value can be set in the
global-route hook with ``set ::env(HOLD_SLACK_MARGIN) 0.25``, which
holds for that step only. The lines below are to be added to
``flow/cottontail/config.mk`` in place of the present global-route
setting.

.. code-block:: make

   export LAYER_PARASITICS_FILE   = $(TOP_DIR)/layer_rc.tcl
   export SKIP_INCREMENTAL_REPAIR = 0

``LAYER_PARASITICS_FILE`` also changes the placement and clock-tree
estimates, whose slow setup moves from -0.598 ns to -0.854 ns on run 20.

8 Not checked
=============

No flow run was made with the new file, so the repair itself, its runtime
and the area it adds are not known. The fitted global-route TNS is 3.5
times sign-off's, which will make the repair work on many endpoints that
pass at sign-off. The fit was made on one layout and checked against the
same layout. The placement estimate reads a quarter of the extracted
capacitance on the 200 longest nets under either set of values, and
that was not explained. The typical corner, the shift mode and the
TopMetal1 values that the platform leaves unset (the estimator's
fall-back) were not examined. The global route was run again on
``5_1_grt.odb``, which already holds the antenna diodes and the jumpers
of run 20's repair, so its usage differs slightly from the flow's route.
The timing used the flow's SDC of each stage and the tile views recorded
for run 20 (same SHA-1), not sign-off's own set-up, and it reproduces
sign-off's figures. The fitted file sets nothing for Metal1, which the
route does not use. Coupling
capacitance is counted in each net's total, as the timing grounds it,
and crosstalk was not examined.
