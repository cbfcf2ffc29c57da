.. ===========================================================================
.. integration.rst  Cottontail-CMP chip integration notes
.. ===========================================================================

================================
Cottontail-CMP integration notes
================================

1 Hand-off
==========

Cottontail-CMP is an L-shaped hard block of 3,180 x 1,060 um in IHP SG13G2,
timed at 7.5 ns. It is handed to chip integration as the views in the table
below, which the Makefile builds from a clean checkout. The function and the
ports are given in the Cottontail-CMP block specification and the
Cottontail-CMP interface.

========================== ===================================================
view                       contents
========================== ===================================================
GDS                        final layout of the top with the tiles and SRAMs
LEF                        abstract with supply pins, an L-shaped outline and
                           each signal pin's antenna gate and diffusion area
gate netlist               final netlist (``cottontail.v``) with the antenna
                           diodes, without the fill cells
SPEF, slow and fast        the sign-off command's extraction of the final
                           layout at each corner (``cottontail_slow.spef``,
                           ``cottontail_fast.spef``)
Liberty, slow and fast     timing model of the top at each corner, written
                           on that corner's SPEF
SDC                        the block's constraints in func and shift mode
tile views                 LEF, Liberty (slow, fast, typical) and GDS of
                           ``tile``
reference model            ``model/cottontail_model.py`` and its vectors
========================== ===================================================

The kit gives one set of extraction rules. The sign-off command extracts
the layout with them and scales the capacitance by 1.12 at the slow corner
and by 0.88 at the fast corner, so the two SPEF files differ in their
capacitance unit only. The netlist keeps the antenna diodes, whose pins
the SPEF names, so that each net's RC tree stays whole when the two are
read together.

Every figure below names the run that made it. Most are from release build
13 (Cottontail-CMP release build 13, make signoff), which is tile run 17
and top run 34 at commit fdc762b, and the others name their own run.
Release build 13 gave SIGNOFF PASS at both levels, and every project check
of ``make signoff`` passed, the strict antenna check of both GDS files
included (section 7.1). The tile's layout was not changed, and its
sign-off figures are those of release build 11 (tile run 13) to the last
digit. Figures from the flow's extraction or from the abstract views are
estimates and are marked so.

The hand-off of release build 13 is release 1.3, which replaces release
1.2 (the hand-off of release build 11). Release 1.3 was made by the
current flow and holds the views of the table above. Its Liberty views
were written on sign-off's extraction of the final layout, its netlist
keeps the antenna diodes, and its two SPEF files are sign-off's
extraction. ``make check-handoff`` passed on it at both corners.

Release 1.2, like releases 1.1 and 1.0 before it, has a fault that
release 1.3 mends. In the two ``clk`` edges after ``rst_n`` fell, or the
two ``aclk`` edges after ``aresetn`` fell, the feeder, the accumulator and
the register file took transfers that the port had refused, and a refused
weight write could land in an SRAM. Release 1.1 (release build 9) also
lacks the antenna diodes at the SRAM inputs, and release 1.0 (release
build 3) carried Liberty views, a SPEF and a netlist from the flow's
nominal extraction and a LEF without antenna areas. The top's layout and
clock tree differ from release to release, so the clock figures below
hold for release 1.3 only.

2 Clocks
========

2.1 Requirements
----------------

``clk`` runs at 7.5 ns. ``aclk`` must be ``clk`` divided by two in the
chip's clock block, with each rising edge made from a rising edge of
``clk``. The block allows ``aclk`` to reach its pin 0 to 0.2 ns after
``clk`` reaches its own, and never earlier. The block's constraints add
that window to the clock uncertainty of the paths that it can shorten, as
the table below gives.

=================== ========= ==========================================
path                check     uncertainty
=================== ========= ==========================================
``aclk`` to ``clk`` setup     0.23 + 0.2 = 0.43 ns
``clk`` to ``aclk`` hold      0.05 + 0.2 = 0.25 ns
every other path    setup     0.23 ns
every other path    hold      0.05 ns
=================== ========= ==========================================

In shift mode the clock block bypasses its divider, so both clocks run at
40 ns in phase. Both clock pins lie on Metal2 at the middle of the south
edge, ``aclk`` at x = 1,588.22 um and ``clk`` at x = 1,590.14 um.

2.2 Insertion delay
-------------------

The table below gives the clock arrivals at the block's registers in the
final layout of release build 13, with the sg13g2_buf_4 driver of the
constraints at each clock pin and 5% derates. They come from the project's
clock tree report, which reads sign-off's extraction of the final layout
rather than the flow's. The port budgets of section 3 count from the
register nearest the mean arrival, which the sign-off run of release build
13 takes on its own extraction at 2.883 ns (``clk``) and 3.057 ns
(``aclk``) at the slow corner and 1.259 and 1.261 ns at the fast corner.

================================== ========================= =========================
sinks                              slow, max rise            fast, min rise
================================== ========================= =========================
``clk`` registers (2,523)          2.810 to 3.515 ns,        1.103 to 1.482 ns,
                                   mean 3.027 ns             mean 1.197 ns
``aclk`` registers (164)           3.146 to 3.251 ns,        1.171 to 1.214 ns,
                                   mean 3.210 ns             mean 1.198 ns
``aclk`` mean against ``clk`` mean +0.183 ns                 +0.002 ns
SRAM clock pins (8)                2.220 to 2.636 ns         0.867 to 1.135 ns
tile clock pins (4)                1.730 to 1.907 ns         0.676 to 0.769 ns
================================== ========================= =========================

The SRAM clock pins lead the ``clk`` register mean by 0.613 ns at the
slow corner and by 0.207 ns at the fast corner. At the slow corner the
tile clock pins arrive 0.050 to 0.227 ns before their target of 1.958 ns,
which is the ``clk`` register mean less the tile's max_clock_tree_path of
1.069 ns.

The ``aclk`` registers see their clock 0.183 ns after the ``clk``
registers at the slow corner and 0.002 ns after them at the fast corner.
The read data from ``clk`` into ``s_axi_rdata`` takes most of its setup
slack from that lead, and the specification gives the slack of each
crossing (Cottontail-CMP block specification, section 12). With ``aclk``
up to 0.2 ns late at its pin as well, the two arrive up to about 0.38 ns
apart at the slow corner.

The Liberty views give each clock pin's min_clock_tree_path and
max_clock_tree_path as the earliest and the latest arrival at the top's
own flip-flops (``views.tcl`` with ``VIEWS_CLOCK_TREE = registers``),
taken in the session that writes each view: an ideal edge at each pin,
without the driving cell of either clock pin, with the constraints' 5%
derates, on sign-off's extraction of the final layout (the minimum with
the early derate, the maximum with the late one). They differ from the
table above, which counts the clock pin's driver and gives late arrivals
throughout. The SRAM clock pins, which
are clocked early on purpose, are left out, and so are the tiles'
flip-flops, which lie behind the tiles' own views. OpenROAD's
write_timing_model had written other values, which the view script
replaces. In release build 3 they gave ``clk`` at the fast corner a
maximum of 0.923 ns below a minimum of 1.066 ns, and a minimum near the
SRAM clock pins. These values were not read again in later builds.
``make check-handoff`` compares the view's values with the routed top's
own arrivals, measured again in a session of its own, and found them
equal to within 0.1 ps at both corners in release build 13. The table
below gives the rise values of release 1.3 (release build 13).

========= ============= ============= ============= ============= ===========
pin       slow min      slow max      fast min      fast max      pin cap,
                                                                  slow
========= ============= ============= ============= ============= ===========
``clk``   2.215 ns      3.154 ns      1.011 ns      1.537 ns      0.231 pF
``aclk``  2.800 ns      3.199 ns      1.157 ns      1.326 ns      0.016 pF
========= ============= ============= ============= ============= ===========

3 Port budgets
==============

Each budget is the part of the clock period left outside the block. It
counts from the mean arrival of the clock at the block's registers, and the
minimum is 0 ns in both directions. The budgets are the specification's
limits and are given in the table below.

=============== ======== ================ ================ ==================
interface       clock    input, max       output, max      ports
=============== ======== ================ ================ ==================
``pixel_*``     clk      3.4 of 7.5 ns    3.4 of 7.5 ns    data, valid,
                                                           first, last, ready
``coef_*``      clk      2.6 of 7.5 ns    2.6 of 7.5 ns    data, valid, ready
``s_axi_*``     aclk     6.0 of 15 ns     6.0 of 15 ns     every AXI4-Lite
                                                           port
=============== ======== ================ ================ ==================

The test ports are bounded by the block's constraints rather than by a
limit of the specification. ``scan_en``, ``test_mode`` and ``scan_in`` take
1.5 ns and ``scan_out`` 4.0 ns, against ``aclk`` for chain 6 and ``clk``
for the others.

``rst_n`` and ``aresetn`` are asynchronous at the pins and resampled
inside. Each pin also masks its port's handshakes, the outputs and the
inputs that the units behind the port take. The block bounds each pin's
paths to its first synchronizer stage, to the masked outputs and to the
registers of its domain behind the masked inputs by one period of its domain,
7.5 ns for ``rst_n`` and 15 ns for ``aresetn``, counted from the pin
without clock latency (``set_max_delay -ignore_clock_latency`` in the
block's SDC). A Liberty setup arc can't state such a bound, so the views
carry none for these two pins; their hold arcs stay. The chip must time
the reset pins against these bounds itself, and the hand-off check confirms
that every setup path from them on the routed top ends at one.

The budgets hold for the driver and load in the table below, with which
every port of the block was timed.

============== =============================================================
ports          assumed outside the block
============== =============================================================
every input    driven by sg13g2_buf_4 (output X), the clock pins included
every output   10 fF of load
============== =============================================================

4 Resets and test mode
======================

4.1 Reset length
----------------

Both resets are active low, asynchronous at the pins, and resynchronized
inside the block by two flops in their own domain. They can be asserted and
released in either order. The table below gives their minimum length.

=========== ====================================== ======================
reset       minimum length                         at the functional
                                                   clocks
=========== ====================================== ======================
``rst_n``   3 ``aclk`` periods (6 ``clk`` periods) 45 ns
            while both clocks run
``aresetn`` 3 ``aclk`` periods (6 ``clk`` periods) 45 ns
            while both clocks run
=========== ====================================== ======================

While its reset pin is low, a port neither accepts nor offers a transfer,
because each handshake output is the AND of its register and the raw reset
of its domain.

4.2 Scan entry and exit
-----------------------

The block's shift mode has ``scan_en`` and ``test_mode`` at 1 and both
clocks at 40 ns in phase. The specification requires only the exit order.
Both resets must stay asserted while ``test_mode`` falls and for their
minimum length after it, because the reset synchronizers hold scan data
until then. The table below gives the sequence that the scan shift
simulation applies to the final netlists.

==== ====================================================================
step sequence
==== ====================================================================
1    ``rst_n`` and ``aresetn`` low, ``test_mode`` and ``scan_en`` high,
     clocks at 40 ns in phase, all from the first cycle
2    the chains are shifted
3    ``scan_en`` falls at a falling edge of ``clk``
4    ``test_mode`` falls one shift period later
5    the clock block returns to ``clk`` at 7.5 ns and ``aclk`` at 15 ns
6    three rising edges of ``aclk`` with both resets still low
7    ``rst_n`` and ``aresetn`` are released together
==== ====================================================================

The simulation checks that every handshake output is 0 while the resets are
held and at their release, and reaches its idle value without X. Entry into
shift mode from functional operation is not simulated, because the
simulation starts in shift mode.

5 Scan chains
=============

Every flop of the block is a scan flop, and no chain mixes the two clocks.
The chains shift at 40 ns with both clocks in phase. The table below gives
their lengths in release build 13. The top's chains are those of the scan
trace of its final layout, and the tile's chains were traced in the final
netlists of the top and the tile by the chain trace of the scan shift
simulation, which agrees on the top's chains. The scan shift simulation
passed on the final netlists of both levels of release build 13.

========= ======== ========================= =================================
chain     clock    flops                     contents
========= ======== ========================= =================================
0, 2, 4   ``clk``  420 each                  ``clk`` flops of the top
1, 3, 5   ``clk``  421 each                  ``clk`` flops of the top
6         ``aclk`` 164                       ``aclk`` flops of the top
7 + 2i    ``clk``  208                       first chain of tile i (0 to 3)
8 + 2i    ``clk``  208                       second chain of tile i
========= ======== ========================= =================================

The chains hold 4,351 flops in all, 2,687 in the top and 416 in each tile.
The longest chain is 421 flops.

6 Power
=======

6.1 Supply pins
---------------

The block's supply pins are its TopMetal1 straps, which run north to south.
The table below gives them from the hand-off LEF of release build 13.

====== ========== ======= ======== ============== ===============================
net    layer      width   pitch    first strap    straps
====== ========== ======= ======== ============== ===============================
VDD    TopMetal1  4 um    50.4 um  x = 36.08 um   50 over the full height west of
                                                  the notch, 13 from y = 531.64
                                                  um to the north edge above it
VSS    TopMetal1  4 um    50.4 um  x = 10.88 um   51 west of the notch, 12 above
                                                  it
====== ========== ======= ======== ============== ===============================

TopMetal2 holds no shape of the block (checked on the GDS of release
build 13), and the chip's own TopMetal2 grid crosses the straps and feeds
them through TopVia2. The kit's rule TM2.bR requires 5.0 um between TopMetal2
lines where one of them is wider than 5.0 um and they run in parallel for
more than 50 um. TM2.bR is a recommended rule, which the kit's deck checks
only when its recommended rules are run. TM2.b (2.0 um) always applies.
The LEF obstructs Metal1 to TopMetal1 over the L and leaves TopMetal2
free: the view script takes that layer's obstruction out only after it has
found no shape, pin or macro of the block on it.

6.2 Static drop
---------------

The specification allows a static drop of 3% of the supply on each rail,
1.5% in the tile and 1.5% in the top, because the two drops add. The
analysis puts ideal supplies on every TopMetal1 strap, so the 3% counts
from the straps, and the specification leaves no share to the chip's grid.
Any drop in the chip's grid above the straps comes on top of the figures
in the table below, which the IR split check gave on the sign-off runs of
release build 13 at the typical corner (1.20 V). Each total is summed
before rounding.

====== ========== ========== ========== ==========
rail   tile       top        total      limit
====== ========== ========== ========== ==========
VDD    0.044%     0.035%     0.079%     3.0%
VSS    0.032%     0.041%     0.074%     3.0%
====== ========== ========== ========== ==========

7 Outline and notch
===================

The block is an L whose bounding box is 3,180 x 1,060 um. The south-east
notch, x 2,544 to 3,180 um and y 0 to 530 um, is left free for the bias DAC
and the temperature monitor. The block places no rows, cells or routing
there, so the notch is a keep-out of the block on every layer, with the
exceptions below. The LEF cuts every obstruction around the notch and gives
the outline as an L-shaped OVERLAP polygon.

The hand-off GDS gives the L as its prBoundary (boundary purpose); the
flow's own GDS, which sign-off reads, carries the whole 3,180 x 1,060 um
rectangle, and ``make handoff`` replaces it (``scripts/handoff_gds.py``,
which fails if any shape of the block reaches into the notch beyond the
overhang below, or if the copy differs from the flow's GDS in anything
but the boundary). NWell and pSD of the cells in the last column reach
into the notch along x = 2,544 um, by no more than 0.24 um in the hand-off
GDS of release build 13. The pSD reach of 0.07 um is release build 3's
figure and was not measured again. The chip's shapes in the notch must
keep the kit's well and implant spacing from that edge.

7.1 Antenna areas
-----------------

The LEF gives each signal pin, on the layer of its shape, the gate area
of every cell input on its net inside the block (``ANTENNAGATEAREA``)
and the diffusion area of every cell output and antenna diode there
(``ANTENNADIFFAREA``), summed from the cells' own LEF. The chip's antenna
check and repair must use them on the nets that reach the block. The
areas leave out the block's own metal between a pin and its gates, which
added a cumulative ratio of about 5 to 40 at the tile's inputs in the
strict antenna check of release build 3's top (not measured again
since), so the chip's repair should keep a margin on the block's inputs.
The areas stand on the pin's own layer, although many gates join their
pin's net only on a higher layer inside the block (in the tile, 72 of 126
inputs). A checker that counts such a gate from the pin's layer up reads
too low a ratio on a net that has gates of its own as well: in release
build 11, OpenROAD read 128.7 at Metal4 on the top's net
``weight_even[182]``, where the strict antenna check read 255.5, because
it shared the ratio with the tile's gate that joins on Metal5. The top's
own pins were not analysed in this way. The four address inputs
``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]`` reach no gate and carry
no area.

Inside the block, each tile pin, each gate that an SRAM output drives and
each SRAM input that is not tied gets an antenna diode beside its pin
before the global route. The last ECO round then puts a diode beside each
gate that the project's strict antenna deck marks on the layout before
it. In release build 13 the deck marked no gate on the fourth round's
layout, so the last round added no diode. In release build 11 it had
marked the two gate shapes of ``u_weights/g_row[0].u_row/_0803_``
(sg13g2_nand2b_1), and that round put a diode on each input net of the
cell.

Sign-off's own antenna check found no net over a rule at either level of
release build 13. The project's strict antenna check, which holds each
gate to the rule's cumulative ratio of 200 and tolerates up to 220,
marked no gate in the GDS of the tile or of the top.

7.2 Pins
--------

The pixel pins lie on the north edge near the centre. The coefficient,
register, clock, reset and scan pins lie on the south edge west of the
notch.

8 Coefficient stream after a core reset
=======================================

Each frame gives four beats of ``coef_data``, and the stream carries no
group marker. The serializer that receives the stream must therefore clear
its beat count at every core reset (``rst_n``), and the first beat after a
core reset carries coefficients 0 and 1. ``coef_valid`` is 0 while
``rst_n`` is low. A register reset alone (``aresetn``) leaves the ``clk``
domain running, so it must not clear the count. The table below gives the
beats of a frame.

==== ==================== ==================== ============================
beat coefficient, bits    coefficient, bits    note
     16 to 0              33 to 17
==== ==================== ==================== ============================
0    0                    1                    first beat after a core
                                               reset
1    2                    3
2    4                    5
3    6                    7                    last beat of the frame
==== ==================== ==================== ============================
