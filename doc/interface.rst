.. ===========================================================================
.. interface.rst  Cottontail-CMP ports and registers
.. ===========================================================================

==========================
Cottontail-CMP interface
==========================

This document gives what is seen at the ports and registers of the block,
fully enough to verify it from. The function behind it is given in the
Cottontail-CMP block specification.

1 Top-level ports
=================

The table below lists the ports of ``cottontail``. Directions are seen from
the block. Every input is sampled and every output changes on the rising
edge of the clock given.

================== ===== ====== ===========================================
port               dir   clock  function
================== ===== ====== ===========================================
``clk``            in    --     core clock, 7.5 ns
``rst_n``          in    async  core reset, active low
``aclk``           in    --     register clock, ``clk`` divided by two
``aresetn``        in    async  register reset, active low
``pixel_data``     in    clk    [47:0], four 12-bit pixels, lane i in
                                bits 12i + 11 to 12i
``pixel_valid``    in    clk    beat valid
``pixel_ready``    out   clk    beat accepted when both are 1
``pixel_first``    in    clk    beat 0 of a frame
``pixel_last``     in    clk    beat 255 of a frame
``coef_data``      out   clk    [33:0], coefficients 2b (bits 16:0) and
                                2b + 1 (bits 33:17) of beat b
``coef_valid``     out   clk    beat valid
``coef_ready``     in    clk    beat accepted when both are 1
``s_axi_awaddr``   in    aclk   [14:0], write address
``s_axi_awvalid``  in    aclk
``s_axi_awready``  out   aclk
``s_axi_wdata``    in    aclk   [31:0]
``s_axi_wstrb``    in    aclk   [3:0]
``s_axi_wvalid``   in    aclk
``s_axi_wready``   out   aclk
``s_axi_bresp``    out   aclk   [1:0], OKAY (00) or SLVERR (10)
``s_axi_bvalid``   out   aclk
``s_axi_bready``   in    aclk
``s_axi_araddr``   in    aclk   [14:0], read address
``s_axi_arvalid``  in    aclk
``s_axi_arready``  out   aclk
``s_axi_rdata``    out   aclk   [31:0]
``s_axi_rresp``    out   aclk   [1:0], OKAY (00) or SLVERR (10)
``s_axi_rvalid``   out   aclk
``s_axi_rready``   in    aclk
``scan_en``        in    --     scan shift enable, also the clock gates'
                                test enable
``test_mode``      in    --     bypasses the reset synchronizers
``scan_in``        in    --     [14:0], chain inputs
``scan_out``       out   --     [14:0], chain outputs
================== ===== ====== ===========================================

The chains are assigned as the table below gives.

========= ==========================================
chains    flops
========= ==========================================
0 to 5    ``clk`` flops of the top
6         ``aclk`` flops of the top
7 + 2i    first chain of tile i
8 + 2i    second chain of tile i
========= ==========================================

2 Tile ports
============

The table below lists the ports of ``tile``. All are on ``clk``. Every input
is registered at the tile boundary and every output leaves a register there.

================== ===== ==================================================
port               dir   function
================== ===== ==================================================
``clk``            in    core clock
``rst_n``          in    synchronous reset, active low, from the top's core
                         reset synchronizer
``pixel_valid``    in    the inputs below hold one half of a pixel pair
``pixel_even``     in    [11:0], even pixel of the pair
``pixel_odd``      in    [11:0], odd pixel of the pair
``weight_even``    in    [47:0], the even pixel's four weights (3.2 of the
                         specification)
``weight_odd``     in    [47:0], the odd pixel's four weights
``sum_valid``      out   ``sum_data`` holds four sums
``sum_data``       out   [67:0], sum c of the even and odd products in bits
                         17c + 16 to 17c
``scan_en``        in    scan shift enable and clock-gate test enable
``scan_in``        in    [1:0]
``scan_out``       out   [1:0]
================== ===== ==================================================

An input captured at edge E appears at ``sum_data`` after edge E + 3, with
``sum_valid`` set.

3 Registers
===========

3.1 Map
-------

The register port decodes bits 14 to 2 of the address. The table below gives
the map. Any other address in 0x0000 to 0x3FFC is answered SLVERR.

========= ================ ====== ==========================================
address   name             access function
========= ================ ====== ==========================================
0x0000    ``CONTROL``      RW     run control
0x0004    ``STATUS``       RO     idle and core reset state
0x0008    ``ERROR_FLAGS``  RW1C   sticky frame error flags (core status)
0x000C    ``FRAME_COUNT``  RO     frames sent (core status)
0x0010    ``ERROR_COUNT0`` RO     error counts (core status)
0x0014    ``ERROR_COUNT1`` RO     error counts (core status)
0x4000    weight window    RW     8 SRAMs x 256 words x 2 registers
to 0x7FFC
========= ================ ====== ==========================================

Writes to ``STATUS`` and the counters are ignored and answered OKAY, except
that a counter write while ``STATUS.CORE_RESET`` is 1 is answered SLVERR
(3.8). ``CONTROL`` and ``ERROR_FLAGS`` are written only when
``s_axi_wstrb[0]`` is 1. Bits that the tables below do not list read 0 and
ignore writes. Every read answered SLVERR returns 0.

A read of a register outside the weight window returns its value after the
``clk`` edge that precedes the ``aclk`` edge at which the response is
registered.

3.2 CONTROL
-----------

========= ======== ======= ==================================================
bits      name     reset   function
========= ======== ======= ==================================================
[0]       RUN      0       1 lets new frames start (4.4 of the
                           specification)
========= ======== ======= ==================================================

3.3 STATUS
----------

========= ============ ==================================================
bits      name         function
========= ============ ==================================================
[0]       IDLE         no frame is held. Reads 0 while CORE_RESET is 1
[1]       CORE_RESET   the core reset, synchronized into the ``aclk``
                       domain
========= ============ ==================================================

``CORE_RESET`` becomes 1 at the second ``aclk`` edge after the second
``clk`` edge that samples ``rst_n`` low, and 0 at the second ``aclk`` edge
after the second ``clk`` edge that samples it high.

3.4 ERROR_FLAGS
---------------

Each flag is set by its case of 4.2 of the specification and cleared by
writing 1 to it, or by a core reset. A flag is set at the ``clk`` edge that
accepts its beat. If a case and a clear meet in one cycle, the flag stays
set.

========= ================ ==================================================
bits      name             set by
========= ================ ==================================================
[0]       FIRST_ABANDON    ``pixel_first`` inside an open frame
[1]       EARLY_LAST       ``pixel_last`` before beat 255
[2]       STRAY_BEAT       a beat outside a frame
[3]       MISSING_LAST     beat 255 without ``pixel_last``
========= ================ ==================================================

3.5 FRAME_COUNT
---------------

Bits 15 to 0 count the frames whose fourth coefficient beat has been
accepted, modulo 2^16. The count changes at the ``clk`` edge after the one
that accepts that beat. A core reset clears the count.

3.6 ERROR_COUNT0 and ERROR_COUNT1
---------------------------------

Each 16-bit count adds one for every case of its flag and stops at 0xFFFF.
A count changes at the ``clk`` edge after the one that sets its flag. A core
reset clears the counts.

============== ========= ================
register       bits      count of
============== ========= ================
ERROR_COUNT0   [15:0]    FIRST_ABANDON
ERROR_COUNT0   [31:16]   EARLY_LAST
ERROR_COUNT1   [15:0]    STRAY_BEAT
ERROR_COUNT1   [31:16]   MISSING_LAST
============== ========= ================

3.7 Weight window
-----------------

The window address of a register is 0x4000 + 0x800 s + 8 w + 4 u, for SRAM
s (0 to 7, as 3.2 of the specification numbers them), word w (0 to 255) and
u = 0 for bits 31 to 0 of the word or u = 1 for bits 47 to 32. The upper
register holds its bits in bits 15 to 0, reads 0 in bits 31 to 16 and
ignores strobes 3 and 2. A write changes only the bytes whose ``s_axi_wstrb``
bit is 1.

A weight access is answered as the table below gives. The SRAM contents are
not reset.

========================================================= ==========
condition                                                  response
========================================================= ==========
``run`` is 0 and the datapath is idle                      OKAY, done
``run`` is 1, or a frame is held                           SLVERR, not done
``STATUS.CORE_RESET`` is 1 before the core acknowledges    SLVERR
========================================================= ==========

In the last case a write may or may not have been done. An access is never
answered OKAY without being done.

With the port free, the response valid bit rises after the times in the
table below. They are counted from the ``aclk`` edge that completes the
request (the read address handshake, or the later of the write address and
write data handshakes) to the edge after which ``s_axi_rvalid`` or
``s_axi_bvalid`` is 1. An access ended by a core reset is counted from the
edge at which ``STATUS.CORE_RESET`` rises instead.

============================================================ ====== =======
access                                                       clk    aclk
                                                             cycles cycles
============================================================ ====== =======
weight read, done                                            10     5
weight write, done                                           6      3
weight access refused while ``run`` is 1 or a frame is held  4      2
weight access taken while ``STATUS.CORE_RESET`` is 1         2      1
weight access ended by a core reset                          2      1
any other register access                                    2      1
============================================================ ====== =======

3.8 Requests that meet
----------------------

The register port holds one write address, one write data word and one
read address, and does one access at a time. The table below gives the
outcome where requests meet on one address or resource.

===================================================== ===========================
case                                                  outcome
===================================================== ===========================
``s_axi_aw*`` before ``s_axi_w*``, or after it, or     the write is done once both
in the same cycle                                     have been accepted, in any
                                                      order. ``s_axi_awready``
                                                      is 0 while an address is
                                                      held, ``s_axi_wready``
                                                      while data is held. An
                                                      address or data word is
                                                      held from its handshake
                                                      to the ``aclk`` edge at
                                                      which its access starts,
                                                      and ``s_axi_arready`` is
                                                      0 in the same way while a
                                                      read address is held
a write and a read both waiting when the port is      the write is done first,
free                                                  unless the access done last
                                                      was a write, in which case
                                                      the read is done first.
                                                      A read of the address being
                                                      written returns the value
                                                      of the access done first.
                                                      A request waits from the
                                                      ``aclk`` edge after its
                                                      handshake. Every access
                                                      counts, SLVERR ones too,
                                                      and after a register reset
                                                      the write is done first
a new request while a response waits for              the request is accepted and
``s_axi_bready`` or ``s_axi_rready``                  held, and done after the
                                                      response is taken
a weight access while ``run`` is 1 or a frame is      SLVERR, memory unchanged
held, including a run cleared in mid-frame until      (3.7)
the held frames have left
``run`` set while a weight access is in progress      the write of CONTROL waits
                                                      for the access to finish,
                                                      because the port does one
                                                      access at a time
a write clearing an ``ERROR_FLAGS`` bit in the cycle  the flag stays set
that sets it
a core status or weight access while                  SLVERR
``STATUS.CORE_RESET`` is 1
any access while ``aresetn`` is 0                     not accepted
a beat with ``pixel_first`` while ``run`` changes     ``run`` is sampled at the
                                                      edge that accepts the beat
===================================================== ===========================
