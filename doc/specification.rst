.. ===========================================================================
.. specification.rst  Cottontail-CMP block specification
.. ===========================================================================

==================================
Cottontail-CMP block specification
==================================

1 Design
========

Cottontail-CMP is the column-slice projection compressor of a 32 x 32-pixel
X-ray readout chip. It replaces each frame of 1,024 unsigned 12-bit pixels by
eight FP17 projection coefficients, so that the chip's serial links keep up
with continuous readout.

Four identical tiles, each one eight-column slice of the frame, multiply
pixels by FP12 weights that are read from eight 256 x 48 SRAMs at the top.
A cross-slice adder tree and eight accumulators at the top sum the tile
results into the coefficient stream. Weights are loaded through a 32-bit
AXI4-Lite slave, which also holds the control and status registers.

The block is hardened at two levels, ``tile`` (four instances ``u_tile0`` to
``u_tile3``, west to east) and the top ``cottontail``, in IHP SG13G2 at
7.5 ns. One frame takes 256 cycles, so the block delivers about 520,000
frames per second at 133.3 MHz.

The ports and registers are given in the interface description
(Cottontail-CMP interface, sections 1 to 3).

2 Number formats
================

2.1 Encodings
-------------

Weights are FP12 and all products, sums and coefficients are FP17. Both
formats are sign-magnitude with a biased exponent and a hidden leading one.
The fields are given in the table below.

======== ===== ======== ==== ======== ==========================
format   sign  exponent bias fraction value of a normal number
======== ===== ======== ==== ======== ==========================
FP12     [11]  [10:6]   15   [5:0]    (-1)^s x 2^(e-15) x (1 + f/64)
FP17     [16]  [15:10]  31   [9:0]    (-1)^s x 2^(e-31) x (1 + f/1024)
======== ===== ======== ==== ======== ==========================

There are no subnormal numbers, infinities or NaNs. The special cases are
fixed by the table below, which the reference model and the RTL both follow.

========================== ============================================
case                       rule
========================== ============================================
exponent 0 (FP12 or FP17)  the number is zero, whatever its sign and
                           fraction (FP12 0x020 and 0x800 are zero)
all-ones exponent          an ordinary normal number (FP12 0x7FF is
                           130,048, FP17 0x0FFFF is 2^32 x (2 - 2^-10))
zero result                always +0 (0x00000); -0 is never produced
product with a zero factor +0, whatever the weight's sign
x + (-x)                   +0
x + 0, 0 + x               x, exactly
positive overflow          0x0FFFF (exponent 63, fraction all ones)
negative overflow          0x1FFFF
result below 2^-30         +0 (flush to zero, before or after rounding,
                           see 2.3)
accumulator start          the first pixel pair of a frame loads the
                           sum, which equals adding it to +0
========================== ============================================

As an example, a frame of zero pixels with every weight -1.0 (0xBC0) gives
eight coefficients of 0x00000.

2.2 Product
-----------

A product is the 12-bit unsigned pixel p times the FP12 weight w, rounded
once to FP17. If p is 0 or the weight's exponent is 0, the product is +0.
Otherwise the exact product p x (64 + f) x 2^(e - 21) is rounded to an
11-bit significand, to nearest with ties to even, and the sign is the
weight's sign.

The exact significand p x (64 + f) has at most 19 bits, so the FP17 exponent
of a product lies between 17 and 60. A product therefore never overflows or
underflows, and the overflow and flush rules of 2.1 apply to sums only.

2.3 Sum
-------

A sum of two FP17 numbers is their exact sum, rounded once to an 11-bit
significand, to nearest with ties to even. If the rounded result has an
exponent above 63 it saturates to 0x0FFFF or 0x1FFFF by its sign. If it is
below 2^-30 (the smallest normal number) it is flushed to +0. An exact zero
is +0.

Note that every product is a multiple of 2^-20, and so is every sum of
products, so a nonzero sum is never below 2^-20 (FP17 exponent 11) and the
flush rule never acts in a frame. It is kept for completeness and is tested
on the adder alone.

Addition is commutative under these rules, but not associative, so the
order of 3.3 is part of the function.

3 Data flow
===========

3.1 Pixel order
---------------

A frame is 256 beats of the pixel stream. Beat k (0 to 255) carries pixel k
of each tile, lane i of ``pixel_data`` (bits 12i + 11 to 12i) going to tile i.
Pixel k of a tile lies in row k / 8 and slice column k mod 8 of that tile's
slice. Beats 2j and 2j + 1 form pixel pair j (0 to 127), with the even pixel
first.

3.2 Weight words
----------------

Each tile has an even SRAM, for even pixels, and an odd SRAM, for odd
pixels. SRAM s = 2t + q serves tile t, with q = 0 for even and q = 1 for odd
pixels. The weights of pixel pair j for coefficient half h are at word
address 2j + h. Half 0 holds the weights of coefficients 0 to 3, half 1 those
of coefficients 4 to 7.

The table below gives the layout of one 48-bit word.

======= =================================
bits    contents
======= =================================
[11:0]  weight of coefficient 4h
[23:12] weight of coefficient 4h + 1
[35:24] weight of coefficient 4h + 2
[47:36] weight of coefficient 4h + 3
======= =================================

3.3 Addition order
------------------

Coefficient n of a frame is computed in the order below, where p(t, k, n) is
the product of tile t's pixel k and its weight for coefficient n, and add is
the sum of 2.3.

1. Tile sum: S(t, j, n) = add(p(t, 2j, n), p(t, 2j + 1, n)).
2. Tree: T(j, n) = add(add(S(0, j, n), S(1, j, n)), add(S(2, j, n), S(3, j, n))).
3. Accumulation: A(0, n) = T(0, n) and A(j, n) = add(A(j - 1, n), T(j, n))
   for j = 1 to 127.
4. The coefficient is A(127, n).

4 Pixel stream and frames
=========================

4.1 Transfers
-------------

A beat is transferred on a ``clk`` edge at which ``pixel_valid`` and
``pixel_ready`` are both 1. ``pixel_ready`` comes from a register, masked by
``rst_n``. It is 1 whenever a processed frame is open (4.4), and otherwise
whenever fewer than two frames are held (4.3). The stream never stalls
inside a processed frame.

4.2 Frame rules
---------------

A frame opens with a beat that has ``pixel_first`` set, which is its beat 0,
and closes after its beat 255. The rules below settle every other case.
Each case in the table sets its sticky flag in ``ERROR_FLAGS`` and adds one
to its counter (interface, section 3).

========================================= ============================ ==============
case                                      outcome                      flag
========================================= ============================ ==============
``pixel_first`` on beat 1 to 255 of an    the open frame is abandoned  FIRST_ABANDON
open frame                                and the beat opens a new
                                          frame as its beat 0
``pixel_last`` on beat 0 to 254           the frame is abandoned and   EARLY_LAST
                                          closed
beat without ``pixel_first`` while no     accepted and dropped         STRAY_BEAT
frame is open
beat 255 without ``pixel_first`` or       the frame completes normally MISSING_LAST
``pixel_last``
========================================= ============================ ==============

A beat that abandons its frame releases no pair, even when it is an odd
beat, so an abandoned frame's last SRAM read is issued before its credit
returns. A beat with both ``pixel_first`` and ``pixel_last`` opens a frame and
abandons it at once (EARLY_LAST, and FIRST_ABANDON as well if another frame
was open). An abandoned frame gives no coefficients. Its pairs that are
already in the pipeline run through it and are discarded, and a held even
beat is dropped.

4.3 Frame credit
----------------

A frame is held from the acceptance of its beat 0 until its fourth
coefficient beat is accepted, or until it is abandoned. At most two frames
are held. While two are held and no processed frame is open,
``pixel_ready`` is 0, so a frame's beat 0 waits. A ``pixel_first`` inside an open frame is always
accepted, because it returns the open frame's credit as it takes one. A
stalled ``coef_ready`` therefore stops the pixel stream at a frame boundary,
and no result is overwritten.

4.4 Run control
---------------

The ``run`` bit of ``CONTROL`` is sampled only at an accepted beat 0. A
frame that opens while ``run`` is 1 is processed. A frame that opens while
``run`` is 0 is skipped: its beats are accepted and dropped, it takes no
credit, reads no SRAM and gives no coefficients. The frame rules of 4.2 and
their flags apply to skipped frames as well, so healthy frames raise no flag
while ``run`` is 0. Clearing ``run`` lets the open frame complete and
starts no new one. ``pixel_ready`` stays 1 while ``run`` is 0 once the held
frames have left.

The datapath is idle when no frame is held. ``STATUS.IDLE`` shows this, and
weights may then be written and read (section 7).

5 Pipeline and latency
======================

5.1 Stages
----------

The feeder releases a pixel pair at the edge that accepts its odd beat. It
then reads weight half 0 and half 1 of the pair from all eight SRAMs in the
next two cycles, at the same address in every SRAM. Everything after the
feeder runs at a fixed latency and never stalls.

The tile registers each half's weights and pixels at its boundary,
multiplies them in the next cycle, adds the even and odd products in a
two-stage adder, and registers four sums at its boundary. The tree adds the
four tiles' sums in two levels of two-stage adders. Accumulator lane l holds
coefficient l in half-0 cycles and coefficient l + 4 in half-1 cycles, so
each running sum returns after exactly two cycles at full rate.

5.2 Latency
-----------

The table below counts ``clk`` edges after edge 0, the edge that accepts the
frame's last beat (beat 255). Half 1 follows each step one edge later. The
specification's limit is 18 edges to the acceptance of the first coefficient
beat, with ``coef_ready`` held at 1. Every tile has the same stage counts on
its pixel and weight paths.

==== ============================================================ ==========
edge event                                                        unit
==== ============================================================ ==========
0    beat 255 accepted, pair 127 released into the feeder's       feeder
     release and SRAM address registers
1    SRAMs sample the half-0 address                              SRAM
2    SRAM data captured in the registers beside the SRAM pins     weight
                                                                  store
3    weights and pixels registered at the tile boundary           tile
4    products registered                                          tile
6    tile sums registered at the tile boundary                    tile
7    tile sums registered in the tree strip (wire stage)          tree
9    first tree level registered                                  tree
10   first-level sums registered towards the centre (wire stage)  tree
12   second tree level registered                                 tree
13   tree sums registered beside the lane adders (wire stage)     accumulator
15   half-0 accumulation final in the running sums                accumulator
16   half 0 loaded into the output buffer                         accumulator
17   first coefficient beat accepted                              output
==== ============================================================ ==========

The three wire stages at edges 7, 10 and 13 carry the sums between the tile
edges, the two first-level adders and the second level. They were added
because the top's first placement missed setup by 0.6 to 0.7 ns on these
hops, where the first stage of an adder takes most of the cycle at the slow
corner and the hops are 0.3 to 0.6 mm long (top runs, section 3.1). The
output buffer takes each half from the running sums one edge after it is
final, so that no adder output reaches ``coef_data``. The first beat leaves
17 edges after the last pixel beat, one edge inside the limit.

6 Coefficient stream
====================

6.1 Beats
---------

Each frame gives four beats of ``coef_data``, transferred on ``clk`` edges at
which ``coef_valid`` and ``coef_ready`` are both 1. Beat b carries
coefficients 2b and 2b + 1, the lower index in bits 16 to 0 and the higher
in bits 33 to 17. There is no group marker, so a receiver counts beats from
its own reset (8.2).

6.2 Output buffer
-----------------

Each half of a frame's result moves from the running sums into the output
buffer at the edge after it is final, provided that the buffer holds no
beat of an earlier frame, so half 0 moves at edge 16 and half 1 at edge
17. ``coef_valid`` is 1 whenever the output buffer holds a beat, so with
``coef_ready`` at 1 a frame's four beats are accepted at edges 17 to 20. A
finished frame that finds the buffer still holding beats waits in the
running sums and moves as a whole at the edge after the one that accepts
the earlier frame's last beat. The credit rule of 4.3 keeps the next frame
out of the accumulators until then. ``coef_valid`` is registered and masked
by ``rst_n``.

7 Weight access
===============

Weights are written and read through the weight window of the register
port (interface, section 3.7). Each 48-bit word is seen as two 32-bit
registers, the lower holding bits 31 to 0 and the upper bits 47 to 32 in its
bits 15 to 0. A write changes only the bytes that its strobes select, by the
SRAM's bit mask.

Each SRAM row has its own write and readback registers beside its pins, the
even row's in the tree strip and the odd row's in the south strip. A row
builds the 48-bit word and bit mask from the 32-bit register word, its
strobes and the upper/lower select, and selects the 32-bit register word of
a read from its four capture registers, so one 32-bit word crosses the
weight block in each direction. The table below gives the sequence of an
access in ``clk`` edges after edge 0, the ``aclk`` edge at which the
register port raises the request. The response times at the register port
follow from it (interface, section 3.7).

==== ============================================================ ===========
edge event                                                        unit
==== ============================================================ ===========
1    request taken, word address registered for the feeder        weight
                                                                  store
2    SRAM address and read enable registered, write enables,      feeder,
     write word, byte mask and read select registered in each row SRAM rows
3    SRAMs sample, a write is acknowledged                        SRAM
4    read data captured beside the SRAM pins                      weight
                                                                  store
5    selected 32-bit word registered in each row                  SRAM rows
6    word of the addressed row registered, read acknowledged      weight
                                                                  store
8    read response registered (a write response at edge 4)        register
                                                                  port
==== ============================================================ ===========

A weight access is done only while ``run`` is 0 and the datapath is idle.
Any other weight access is answered SLVERR and leaves the memory unchanged,
because at full rate every SRAM cycle of a frame is a read. The register
port does one access at a time, in the order of 3.8 of the interface.

The weight store samples the access signals (``access_write``,
``access_sram``, ``access_word``, ``access_upper``, ``access_wdata`` and
``access_wstrb``) as late as edge 6. The register port loads them only at
edge 0 and holds them until ``access_ack`` has fallen, and none of them may
change at a ``clk`` edge before which ``access_request`` or ``access_ack``
was 1 or the weight store was between edges 1 and 6 of an access. The rule
holds through both resets. The signals have no reset, and a request dropped
by a register reset is not followed by a new one before the weight store
has left the sequence.

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

``clk`` runs at 7.5 ns. ``aclk`` is ``clk`` divided by two in the chip's
clock block, and its rising edges coincide with every other rising edge of
``clk``. The two clocks are synchronous, so every path between them is timed
and no data or control signal between them has a synchronizer. A control
signal from ``clk`` to ``aclk`` is held for at least two ``clk`` cycles,
because ``aclk`` samples only every second ``clk`` edge.

8.2 Resets
----------

Both resets are active low and asynchronous at the pins. Each passes
through a two-flop synchronizer in its own domain (``reset_sync``), and every
functional register of that domain takes the synchronizer's output as a
synchronous reset. No register is cleared asynchronously, so every register
of a domain enters and leaves reset on the same clock edge, and no register
can capture a half-cleared word. The synchronizer is bypassed while
``test_mode`` is 1.

Two control registers of the pixel feeder, ``even_loaded`` and
``read_half``, have no reset. Each is loaded at every edge from the beat
accepted at that edge. ``pixel_ready`` is 0 from the first edge of a core
reset, so no beat is accepted, and from the second edge ``even_loaded`` is 0
and ``read_half`` is 1. ``read_half`` is used only while ``read_valid`` is
1, which is held at 0 while the reset lasts.

The handshake outputs ``pixel_ready``, ``coef_valid``, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``
are each the AND of their register and the raw reset of their domain. The
handshake inputs ``pixel_valid``, ``coef_ready``, ``s_axi_awvalid``,
``s_axi_wvalid``, ``s_axi_arvalid``, ``s_axi_bready`` and ``s_axi_rready``
reach the feeder, the accumulator and the register file through the same
mask. No port therefore accepts or offers a transfer while its reset pin is
asserted, and no unit moves on a transfer that its port refused in the two
edges before the synchronized reset acts. ``pixel_ready`` is 1 after the
third ``clk`` edge that samples ``rst_n`` high, and ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` after the third ``aclk`` edge that
samples ``aresetn`` high.

The raw reset pins reach these registers through the masks within one
period of their clock, as they reach the synchronizers (Cottontail-CMP
integration notes, section 3). A pin that changes within the setup and hold
window of a clock edge leaves it open whether that edge takes a transfer,
and can leave the units behind the port inconsistent until the synchronized
reset clears them two edges later.

The table below gives the effect of each reset alone.

=========== ===================================================================
reset       effect
=========== ===================================================================
``rst_n``   clears the feeder, all pipeline valid bits, the accumulators, the
            output buffer, the frame credit, the error flags and counters. The
            frame in flight is lost. The weights, ``CONTROL`` and the other
            ``aclk`` registers keep their values. A write that an SRAM has
            already sampled completes. A register access to the weight window
            or to a core status register that has not been acknowledged by
            the core when the core reset is seen in the ``aclk`` domain is
            answered SLVERR, and so is every such access while it lasts.
``aresetn`` returns the ``aclk`` registers to their reset values, so ``run``
            becomes 0 and the run stops at the next frame boundary. An access
            in progress is dropped without a response. A weight access that
            the core has already taken completes. The ``clk`` domain keeps
            its state.
=========== ===================================================================

Asserted together, the two resets have both effects. The core also ignores
an access request that is already present when it leaves reset, and takes
a request only after it has seen the request line low, so an access raised
before a core reset is never done after it.

The state of the core reset reaches the ``aclk`` domain only through a
two-flop synchronizer, as ``STATUS.CORE_RESET``.

Each reset must be asserted for at least three ``aclk`` periods (six ``clk``
periods) while both clocks run. That length covers the two synchronizer
stages and the edge that applies the reset, and it keeps the core reset
visible to the ``aclk`` synchronizer for at least two ``aclk`` edges. A core
reset must also clear the beat count of the serializer that receives the
coefficient stream, because the stream has no group marker. The first beat
after a core reset carries coefficients 0 and 1.

8.3 Modes
---------

Two modes are signed off. The table below gives their settings.

======== ============ ============ ========= ===========
mode     ``clk``      ``aclk``     scan_en   test_mode
======== ============ ============ ========= ===========
func     7.5 ns       15 ns        0         0
shift    40 ns        40 ns        1         1
======== ============ ============ ========= ===========

In shift mode the chip's clock block bypasses its divider, so both clocks
run in phase. Both resets stay asserted while ``test_mode`` falls and for
their minimum length after it, because the synchronizer flops hold scan
data until then.

9 Scan and clock gating
=======================

Every flop is a scan flop (sg13g2_sdfrbp_1). The block has fifteen chains,
as the interface gives. No chain holds more than about 600 flops, mixes
``clk`` and ``aclk`` flops, or ends on a synchronizer's first stage. The
tile's two chains are ports of the tile.

Each pipeline register group is clocked through a ``clock_gate``
(sg13g2_slgcp_1) enabled by the valid bit of the data that it captures, with the test enable
driven by ``scan_en``. Valid bits and control registers are clocked freely.
The feeder's copy of the pixel beat is the exception. Its gate is enabled
from registers at every edge at which a beat that must be kept can be
accepted, and the even beat is loaded from the copy one edge after its
acceptance, because an enable decoded from the pixel pins would reach the
even gate, which sees the clock early (section 12), too late.

10 Sizing
=========

The lane count L is the number of multipliers in a tile. The plan's rule
keeps L = 8 unless the tile at L = 8 lies much further from its planned
13,000 cells than a tile at L = 4 would. The table below gives the counts
of the synthesis of each level in release build 13 (tile run 17 and top
run 34).
The third column leaves out buffers, and for the tile its six tie cells
as well. The top's counts leave out its eight SRAMs and four tiles.

=================== ============ ============= ===========================
level               cells        without       note
                                 buffers
=================== ============ ============= ===========================
tile, L = 8         8,490        8,232         416 flops
tile, L = 4         about 4,600  --            estimate from the unit areas
top, without tiles  18,603       17,927        2,687 flops
=================== ============ ============= ===========================

The estimate for L = 4 keeps four of the eight multipliers (6,100 um2
each), two of the four adders (7,800 um2 each), both normalizers and
half of the remaining registers, about 52,000 um2 at the tile's mean of
11.2 um2 a cell, all as synthesized in tile run 2. At L = 8 the tile is
about 4,500 cells short of 13,000, and at L = 4 it would be about 8,400
short, so L = 8 is kept. Note that the L = 4 figure is an estimate and
was not synthesized.

11 Floorplan
============

11.1 Tile
---------

The tile is sized at 58% utilization of its cells as placed, with scan
flops (101,741 um2 in tile run 5), which gives a core of 499.20 x
351.54 um. Its height is set to 93 rows of 3.78 um, and its width
follows from the area. The outline is 508.80 x 359.10 um, inside the
596.48 um width of the SRAM column that it stands over. The tree strip
below the tile row is then 245.70 um high (top run 22). All pins lie at
the tile's south-west corner: the weight, sum, clock, reset and scan pins
on the south edge and the pixel pins on the north edge. The tile routes
on Metal1 to Metal5 and has its supply pins on Metal5.

11.2 Top
--------

The outline is an L whose bounding box is three times as wide as high,
with a south-east notch a fifth of the width wide and half the height
high. The SRAM row sets the width. Four SRAMs of 596.48 um with 20 um
between the columns take 2,445.92 um, and with margins of 49.04 um the part
west of the notch is 2,544 um wide, four fifths of the width. The die is
therefore 3,180 x 1,060 um, the notch 636 x 530 um, and the L 3.03 mm2. The
notch has a hard placement blockage, no rows and a routing blockage on
every layer. The outline is fixed once the RTL is frozen.

The regions follow the data flow from north to south, as the table below
gives. Coordinates are in um from the south-west corner, as placed in top
run 22. The tile row ends 45 um or more below the north edge, because a
30 um north strip overflowed at global route in top run 21.

================ ===================== ======================================
region           place                 contents
================ ===================== ======================================
north strip      y 1,013.04 to 1,060   pixel pins near the centre, input and
                                       release registers, lane pipeline
tile row         y 653.94 to 1,013.04  tiles 0 to 3 at x 207.84 + 533.76 t,
                                       24.96 um apart, 0 and 1 mirrored (MY)
tree strip       y 404.46 to 650.16    even capture, write and readback
                                       registers, tree, wire stages,
                                       accumulators, output buffer
weight block     y 152 to 400          even SRAMs (MX, pins up) back to
                                       back with odd SRAMs (R0, pins down),
                                       columns 20 um apart
south strip      y 0 to 147            odd capture, write and readback
                                       registers, register file
south pins       south edge, west of   coef_*, s_axi_*, clocks, resets,
                 the notch             scan
================ ===================== ======================================

The tiles are packed about the middle of the weight block rather than
over their SRAM columns, because centred over the 616.48 um column pitch
they would leave plain channels of 107.68 um, and the channels between
tiles may be at most 25 um.

Over an SRAM row only TopMetal1 is free, because the SRAMs obstruct Metal1
to Metal4 and Metal5 carries their supply stripes. A TopMetal1 track must
lie 4.46 um or more from the centre of a 4 um strap, so the tracks are
made at 5.04 um, a fifth of the 25.2 um strap spacing, with one under each
strap (Cottontail-CMP top-level floorplan, section 7). That leaves 8
usable tracks in each 50.4 um strap pitch, about 390 across the 2,446 um
of the weight block. The nets that must cross are the 192 odd weights, the
SRAM address and controls, the 32-bit write word with its strobes and
select, the 32-bit read word, and the coefficient beat with its handshake,
about 350 in all.

12 Clock structure
==================

The ``clk`` pin sits at the middle of the south edge. The tree feeds one
branch for each slice column. The SRAM clock pins are taken early, about
0.8 ns ahead of the registers that drive and capture them at the slow
corner, because the SRAM inputs need 0.85 to 1.08 ns of hold there and the
early clock turns that into setup margin on the read path. Each tile's
clock pin is driven early by the tile's own insertion delay, so that the
tile registers and the top registers that face them see the same edge.
``aclk`` has a small tree in the register file's region, delayed at its
root so that its mean arrival is not before the ``clk`` register mean.

The tree builder takes each macro's insertion delay from its Liberty clock
tree path. The tile's view gives its own, and the flow's copies of the SRAM
views give A_CLK 0.8 ns, so that both are clocked early by the builder
itself. The ``aclk`` tree is delayed at its root by a chain of buffers,
which are added while its mean arrival is more than 0.05 ns before that of
the ``clk`` registers with placement parasitics. The table below gives the
mean late arrivals at the slow corner after the chain was built and
legalized in top run 34 (release build 13), with placement parasitics, so
the figures are estimates.

==================== ======= ============== ==================================
sinks                pins    mean arrival   against the ``clk`` registers
==================== ======= ============== ==================================
``clk`` registers    2,523   2.91 ns        --
``aclk`` registers   164     3.16 ns        0.25 ns later
SRAM A_CLK           8       2.16 ns        0.75 ns earlier
tile ``clk``         4       1.78 ns        1.13 ns earlier
==================== ======= ============== ==================================

Clock gates sit high in the tree and see the clock up to 1.3 ns before
their registers, so an enable that starts at a pin has that much less
time.

The final layout lands ``aclk`` later than the chain aims at, because
legalization spreads the chain's buffers (18 in top run 34) over about
30 um. On sign-off's extraction of top run 34 the ``aclk`` registers see
their clock 0.183 ns after the ``clk`` register mean at the slow corner
and 0.002 ns after it at the fast corner. The crossing that this helps
is the tightest one, the read data from ``clk`` registers into
``s_axi_rdata``. The table below gives the least slack of each crossing
on sign-off's extraction of top run 34 in functional mode. Balanced
trees would take about 0.18 ns from the first row's setup slack, which
would leave about +0.03 ns, and would leave the hold slacks nearly as
they are.

=========================== ==================== ====================
crossing                    setup, slow corner   hold, fast corner
=========================== ==================== ====================
``clk`` to ``aclk``         +0.209 ns            +0.137 ns
``aclk`` to ``clk``         +2.536 ns            +0.100 ns
=========================== ==================== ====================

13 Power grid
=============

The top's grid has TopMetal1 straps over the whole L and Metal5 straps
over its own regions, with Metal5 stripes across the SRAMs' Metal4 supply
pins (VDD!, VDDARRAY! and VSS!). The top's supply pins are its TopMetal1
straps. TopMetal2 belongs to the chip and holds no shape of the block. Each
tile has Metal1 rails and Metal4 and Metal5 straps, with its supply pins
on Metal5 under the top's straps. The static drop of 3% per rail is shared
as 1.5% in the tile and 1.5% in the top, because the two drops add.

14 Budgets
==========

The budgets below are at the slow corner with 5% derates and 0.23 ns of
setup uncertainty.

====================================== =====================================
path                                   budget
====================================== =====================================
pixel pins to input registers          7.5 - 3.4 - 0.23 = 3.87 ns, so the
                                       registers sit within 300 um of the
                                       pins
release register to SRAM address       one cycle, less the early SRAM clock,
                                       over about 2 mm
SRAM read to capture register          1.33 ns left at zero skew after the
                                       0.35 ns capture setup, about 2.05 ns
                                       with the early SRAM clock
tile pixel and reset inputs            arrive by 2.5 ns from a top register
                                       up to 1.1 mm away, leaving 4.77 ns in
                                       the tile
tile weight and ``scan_in`` inputs     arrive by 4.0 ns, leaving 3.27 ns to
                                       the tile's input registers; the odd
                                       weights cross the weight block with
                                       no repeater, and arrived 2.57 to
                                       3.61 ns after the tile's clock in the
                                       release build (flat timing)
tile sum outputs                       leave a register, with 5.0 ns for the
                                       top's wire to the tree's input stage
tile ``scan_out``                      leaves 5.6 ns for the wire to the
                                       south scan pins
output register to ``coef_*``          7.5 - 2.6 - 0.23 = 4.67 ns
``coef_ready`` to the frame credit     4.67 ns over about 1.1 mm to the
                                       feeder's ``pixel_ready`` register,
                                       because the credit returns at the
                                       accepting edge
``s_axi_*``                            6.0 ns outside the 15 ns period
wire with repeaters                    about 0.4 ns per mm on Metal3 to
                                       Metal5, not yet measured
====================================== =====================================

15 Verification
===============

The top-level testbench drives the block at its ports only. It compares
every coefficient beat with the reference model's vectors and checks every
register response and handshake against the rules of this specification
and of the interface description. Each run is named by its ``+test``
argument. The table below gives the run that covers each rule of the resets
(8.2). Every reset that a run applies after its start lasts exactly six
``clk`` periods, the minimum of 8.2, and the runs other than ``resets``
start from eight periods of both resets.

============================== ========= ==========================================
rule                           run       cover
============================== ========= ==========================================
``rst_n`` alone                resets    core reset with frames in flight and a
                                         result waiting: ``STATUS.CORE_RESET``
                                         read 1, flags, counters and
                                         ``FRAME_COUNT`` cleared, ``CONTROL`` and
                                         the weights kept, and the next frames'
                                         coefficient beats checked from
                                         coefficients 0 and 1 on
``aresetn`` alone              resets    register reset with a frame open:
                                         ``CONTROL`` reads 0, the open frame
                                         completes, core status kept
both resets together           resets    both resets with frames in flight, then
                                         the reset values and a new frame
reset in mid-traffic           resets    each of the three cases above, with
                                         ``coef_ready`` at 70%
handshake outputs masked       resets    ``pixel_ready`` and ``coef_valid`` checked
                                         0 in every ``clk`` cycle, and the five
                                         ``s_axi`` handshake outputs in every
                                         ``aclk`` cycle, of every reset after the
                                         start
handshake inputs masked        refused   each reset pin falling a quarter cycle
                                         after a ``clk`` edge, at both phases of
                                         ``aclk``, with a transfer offered at the
                                         pins from the fall. Core resets offer a
                                         stray beat, a fourth coefficient beat, a
                                         beat 0 and beat 254, each under a read of
                                         ``STATUS``, ``ERROR_FLAGS``,
                                         ``FRAME_COUNT`` or an error count whose
                                         response samples the two edges before
                                         the synchronized reset, which must
                                         return the value before the fall.
                                         Register resets offer a weight write, a
                                         ``CONTROL`` write of ``run`` and an
                                         ``ERROR_FLAGS`` clear with a read and both
                                         response readies, none of which may act
first cycle after ``aresetn``  resets    a read held through the reset, presented
                                         at the first ``aclk`` edge after the
                                         release, must not be accepted earlier
                                         and must be accepted within 16 edges
first cycle after ``rst_n``    resets    a weight read presented from the first
                                         ``aclk`` edge after the release of each
                                         core reset of the weight access sweep,
                                         and pixel beats held valid through the
                                         core reset in traffic, with
                                         ``pixel_ready`` due within eight cycles
minimum length, each alone     resets    every core-only and register-only reset
                                         of the run
minimum length, together       resets    every joint reset of the run
random start state             resets    20 to 60 cycles of random values on the
                                         pixel, coefficient and register port
                                         inputs before the first reset
reset in each cycle of a       resets    core, register and joint resets at every
weight access                            ``clk`` edge from two edges before a
                                         weight write or read is accepted to two
                                         after its response, with the word and
                                         the first access after the reset checked
reset in each cycle of an      resets    the same sweep over an ``ERROR_FLAGS``
``ERROR_FLAGS`` clear                    clear, then a new flag that must stay
                                         set until it is cleared
reset in each cycle of a       none      not covered
``CONTROL`` write
reset in each cycle of a core  none      not covered. ``STATUS`` is read back to
status read                              back during one core reset, about every
                                         second ``aclk`` cycle
============================== ========= ==========================================

The bench starts its registers from zero. Random register contents at the
start are left to the gate-level simulation of sign-off, which repeats
every run from random states.

Run ``refused`` fails on an RTL copy that feeds the units the raw
handshake inputs (``bench_refused_counted``). It still passes when only
``s_axi_arvalid``, ``s_axi_bready`` and ``s_axi_rready`` reach the
register file unmasked, since a read taken or a response retired inside
the reset leaves no state that the pins show after the synchronized reset
acts. No run checks those three masks.

The sign-off mutants check, with its default draw, left three survivors,
which the table below gives by their numbers in the draw on this RTL (the
top's numbers moved by one when the reset masks and the feeder's count
steps were added). Two change an output for inputs that a frame can
reach, and the datapath vectors now reach them, so the check catches both
in run ``corners`` (30 of 30 mutants caught at each level, top run 34 and
tile run 17). The third changes no output, which four SymbiYosys proofs
(``make formal``) show from a start of zeros, with ``scan_en`` and
``test_mode`` at 0 and the reset length of 8.2. The check cannot prove
this itself and still reports that mutant as survived (19 of 20 control
mutants caught at the top).

========== ============================ ===================================== =============================
mutant     change                       answer                                checked by
========== ============================ ===================================== =============================
top 20     zero test of operand b in    a west sum of -2^-20 against a zero   run ``corners``,
           ``u_tree.g_second[1]``       east sum comes out as 0x12BFF instead ``bench_tree_zero_eight``
           takes exponent 8 for 0       of 0x12C00. The datapath case holds
                                        this sum alone in every coefficient
tile 13    count-12 constant of the     a count of 12 (pixel 2048 at +1.0     run ``corners``,
           tile adder ``g_sum[3]``      beside 2047 at -1.0) is reached, but  ``bench_tile_leading_twelve``
           inverted to 14               two such items of opposite sign in
                                        one frame cancelled, because the
                                        tile's check changes all four tiles.
                                        A frame now takes at most one adder
                                        item of each stage and count for a
                                        coefficient
top 95     ``u_weights.capture_enable`` no output changes. An SRAM output     ``make formal``,
           stuck at 1                   changes only at a read, which the     ``make formal-cases``
                                        original captures at the next edge.
                                        The capture registers of the two
                                        designs differ only before the first
                                        read or after a read at a core reset
                                        edge, and neither a tile nor a weight
                                        read takes their words before the
                                        next read
========== ============================ ===================================== =============================
