..
   ==========================================================================
   interface.rst : ports, registers and access outcomes
   ==========================================================================

=========================
mulgara-mte interface
=========================

1 Top-level ports
=================

The ports of mte_top are listed in the following table. Every input is driven
by sky130_fd_sc_hd__buf_4 and every output is loaded with 10 fF at least.
Budgets count from the mean clock arrival at the registers.

==============  =====  ======  =========  ==========================================  ===========
Port            Dir    Width   Clock      Function                                    Budget
==============  =====  ======  =========  ==========================================  ===========
clk_core        in     1       --         core clock, 10.0 ns (100 MHz)               --
clk_axi         in     1       --         AXI clock, 20.0 ns, aligned to clk_core     --
rst_core_n      in     1       --         core domain reset, active low               --
rst_axi_n       in     1       --         AXI slave reset, active low                 --
smp_valid       in     1       clk_core   stream word valid                           4.4 ns in
smp_data        in     32      clk_core   stream word (samples, FIRST, LAST)          4.4 ns in
smp_offset      in     12      clk_core   trigger offset, taken with FIRST            4.4 ns in
smp_ready       out    1       clk_core   stream word accepted                        4.4 ns out
axi_awvalid     in     1       clk_axi    write address valid                         11 ns in
axi_awready     out    1       clk_axi    write address ready                         11 ns out
axi_awaddr      in     14      clk_axi    write byte address                          11 ns in
axi_awprot      in     3       clk_axi    ignored                                     11 ns in
axi_wvalid      in     1       clk_axi    write data valid                            11 ns in
axi_wready      out    1       clk_axi    write data ready                            11 ns out
axi_wdata       in     32      clk_axi    write data                                  11 ns in
axi_wstrb       in     4       clk_axi    write byte strobes                          11 ns in
axi_bvalid      out    1       clk_axi    write response valid                        11 ns out
axi_bready      in     1       clk_axi    write response ready                        11 ns in
axi_bresp       out    2       clk_axi    OKAY (0) or SLVERR (2)                      11 ns out
axi_arvalid     in     1       clk_axi    read address valid                          11 ns in
axi_arready     out    1       clk_axi    read address ready                          11 ns out
axi_araddr      in     14      clk_axi    read byte address                           11 ns in
axi_arprot      in     3       clk_axi    ignored                                     11 ns in
axi_rvalid      out    1       clk_axi    read data valid                             11 ns out
axi_rready      in     1       clk_axi    read data ready                             11 ns in
axi_rdata       out    32      clk_axi    read data                                   11 ns out
axi_rresp       out    2       clk_axi    OKAY (0) or SLVERR (2)                      11 ns out
irq             out    1       clk_core   interrupt, active high, level               5.5 ns out
scan_en         in     1       shift      scan shift enable                           --
scan_mode       in     1       shift      test mode (reset bypass)                    --
scan_in         in     9       shift      scan chain inputs                           --
scan_out        out    9       shift      scan chain outputs                          --
==============  =====  ======  =========  ==========================================  ===========

In the RTL the scan outputs are tied low; the chains are stitched in the
layout.

2 Lane ports
============

The ports of mte_lane are listed in the following table. They all lie on the
lane's south edge. Every input except ``rst_n`` is captured in a register at
the lane's edge, and every output leaves a register.

==============  =====  ======  ===========================================================
Port            Dir    Width   Function
==============  =====  ======  ===========================================================
clk_core        in     1       core clock
rst_n           in     1       synchronous reset, active low, from the top's synchronizer
seg_valid       in     1       one-cycle pulse: this lane takes the segment
seg_x0          in     12      first point x
seg_y0          in     10      first point y
seg_x1          in     12      second point x
seg_y1          in     10      second point y
seg_bin         in     9       time bin, returned on hit_bin
seg_count       in     1       pass 0, returned on hit_count
seg_ready       out    1       the lane takes a segment in the next cycle but one
vtx_valid       in     1       vertex beat valid
vtx_index       in     4       vertex number
vtx_x           in     14      scaled vertex x, signed
vtx_y           in     12      scaled vertex y, signed
vtx_last        in     1       last vertex of its polygon
vtx_edges       in     5       NV, vertices in use (0 to 16)
hit_valid       out    1       one-cycle pulse: a segment's result
hit_region      out    3       regions hit (bit k: region k)
hit_bin         out    9       the segment's bin
hit_count       out    1       the segment's seg_count
scan_en         in     1       scan shift enable, also the clock gates' test enable
scan_mode       in     1       test mode
scan_in         in     2       scan chain inputs
scan_out        out    2       scan chain outputs
==============  =====  ======  ===========================================================

The cycle-level rules for ``seg_valid``, ``seg_ready`` and the vertex beats are
given in the specification, section 6. At the top, each lane's ``seg_ready``
drives one flop placed just below the pin, and ``seg_valid`` is decoded from
registers. A lane that raised ``seg_ready`` in cycle c is selected in cycle
c + 1 at the earliest, and never in the cycle after it was selected, exactly
as when the choice was made from the pin directly.

3 Register map
==============

Registers are 32 bits wide and word addressed. The map is given in the
following table. Access types: RW read and write, RO read only, W1C write one
to clear, WO write only (reads return zero), M a mask register (writable only
while CTRL.ENABLE is 0 and STATUS.IDLE is 1).

===============  ===============  ======  =========================================================
Address          Name             Type    Reset
===============  ===============  ======  =========================================================
0x0000           ID               RO      0x4D544504
0x0004           CTRL             RW      0
0x0008           COMMAND          WO      0
0x000C           STATUS           RO      see below
0x0010           IRQ_STATUS       W1C     0
0x0014           MASK_SIZE        RW, M   0
0x0018           RESULT           RO      0
0x001C           ERRORS           RO      0
0x0020           PERF_CYCLES      RO      0
0x0024           PERF_SEGMENTS    RO      0
0x0028           LAST_RECORD      RO      0
0x002C           CLEAR_VALUE      RW      0
0x0100 + 4i      VERTEX i         RW, M   0  (i = 0 to 15)
0x0180 + 4k      CENTRE k         RW, M   0  (k = 0 to 2)
0x1000 + 4b      COUNT0 bin b     RO      cleared after reset (b = 0 to 511)
0x1800 + 4b      COUNT1 bin b     RO      cleared after reset
0x2000 + 4b      COUNT2 bin b     RO      cleared after reset
===============  ===============  ======  =========================================================

Every other address ends with SLVERR; a read then returns zero. This
includes 0x0140 to 0x017F, CENTRE 3 (0x018C) and 0x2800 to 0x3FFF. A write to a
RO register or a counter ends with SLVERR and changes nothing.

3.1 Fields
----------

The fields are given in the following table. Bits not listed read as zero.

=============  =======  ===============  ===================================================================
Register       Bits     Field            Meaning
=============  =======  ===============  ===================================================================
ID             7:0      REVISION         layout revision, 0x01 in release 1.4, 0x02 in release 1.5, 0x03
                                         in release 1.6 and 0x04 in release 1.7, stepped by every release
                                         that changes a mask
ID             31:8     DESIGN           0x4D5445
CTRL           0        ENABLE           accept stream words and process records
CTRL           1        IRQ_DONE_EN      raise irq on IRQ_STATUS.DONE
CTRL           2        IRQ_ERROR_EN     raise irq on IRQ_STATUS.ERROR
CTRL           3        IRQ_OVERFLOW_EN  raise irq on IRQ_STATUS.OVERFLOW (from release 1.5)
COMMAND        0        CLEAR            request a counter clear with CLEAR_VALUE
COMMAND        1        ERRORS_CLEAR     set ERRORS to zero
COMMAND        2        PERF_CLEAR       set PERF_CYCLES and PERF_SEGMENTS to zero
STATUS         0        IDLE             no closed record stored and no pass running; at a record's
                                         end it rises two cycles after STORED falls and DONE is set
STATUS         1        CLEARING         a counter clear is pending or running
STATUS         2        BUSY             a pass is running or vertices are being loaded; at a record's
                                         end it falls two cycles after STORED falls and DONE is set
STATUS         3        FILLING          a record is open in the fill buffer
STATUS         5:4      STORED           closed records waiting or in progress (0 to 2)
STATUS         10:8     PASS             current or last pass (0 to 7), 0 after reset
IRQ_STATUS     0        DONE             a record's result was written
IRQ_STATUS     1        ERROR            a framing error was counted
IRQ_STATUS     2        OVERFLOW         a record was closed at 512 words, also with ERRORS.OVERFLOW
                                         saturated (from release 1.5)
MASK_SIZE      4:0      VERTICES         NV, vertices in use, 0 to 16
RESULT         7:0      SCALE            margin of the last record (7 fraction bits)
RESULT         8        VALID            a record has finished since reset
RESULT         31:16    RECORDS          records finished since reset, wrapping
ERRORS         7:0      ORPHAN           words dropped outside a record, saturating
ERRORS         15:8     RESTART          records restarted by FIRST, saturating
ERRORS         23:16    OVERFLOW         records closed at 512 words, saturating
PERF_CYCLES    31:0     CYCLES           sum of cycles from first to last dispatch, full passes
PERF_SEGMENTS  31:0     SEGMENTS         sum of segments dispatched after the first, full passes
LAST_RECORD    9:0      WORDS            word count of the last finished record (1 to 512)
LAST_RECORD    27:16    OFFSET           trigger offset of the last finished record
CLEAR_VALUE    31:0     VALUE            value written by a requested clear
VERTEX i       13:0     X                vertex x, signed
VERTEX i       27:16    Y                vertex y, signed
VERTEX i       31       LAST             last vertex of its polygon
CENTRE k       13:0     X                centre x of region k, signed
CENTRE k       27:16    Y                centre y of region k, signed
=============  =======  ===============  ===================================================================

A write of COMMAND with several bits set carries out each of them. An event
that sets a bit of IRQ_STATUS in the cycle of a write that clears it leaves the
bit set, and an error that lands in the cycle of ERRORS_CLEAR is counted after
the clear. PERF_CLEAR acts one cycle after its write, so a pass that lands in
that later cycle is counted after the clear and one that lands in the write's
own cycle is cleared. CLEAR_VALUE can be written at any time. A write of
MASK_SIZE with VERTICES above 16 ends with SLVERR and changes nothing.
PERF_CYCLES and PERF_SEGMENTS wrap at 2^32.

Release 1.5 adds IRQ_STATUS.OVERFLOW and CTRL.IRQ_OVERFLOW_EN and reads ID as
0x4D544502; every other bit, port and cycle is that of release 1.4. An
overflow sets both ERROR and OVERFLOW, and OVERFLOW is set also while
ERRORS.OVERFLOW stays at 255. Software tells the releases apart by the
revision (ID bits 7:0): on 0x01 bit 2 of IRQ_STATUS and bit 3 of CTRL read
zero and writes to them are dropped. Release 1.6 reads ID as 0x4D544503 and
changes no other bit, port or cycle of release 1.5. Release 1.7 reads ID as
0x4D544504 and changes no other bit, port or cycle of release 1.6.

4 Access outcomes
=================

Where two requests meet on one address or resource, the outcome is given in
the following table.

===========================================  ============================================================
Case                                         Outcome
===========================================  ============================================================
Any access while the core is in reset        SLVERR, read data zero, nothing written
Counter read during a clear                  SLVERR, read data zero
Counter read against a hit on the same bin   returns every increment written before the read's edge; an
                                             increment between its read and its write may be missing;
                                             the order is free and no increment is lost
Mask write while enabled or not idle         SLVERR, nothing written
Mask write while disabled and idle           OKAY, written
COMMAND.CLEAR while not idle or clearing     SLVERR, no clear; other COMMAND bits of the write are
                                             carried out
COMMAND.CLEAR and a record closing in the    the clear runs first; the record's passes start after it
same cycle
CTRL.ENABLE cleared during a pass            the pass and every closed record finish with the old mask;
                                             the open record is discarded
Concurrent read and write                    served one after the other, order free
Core reset during an access                  SLVERR unless its acknowledge was already returned; a write
                                             takes effect at most once
AXI reset during an access                   the access is lost; if it had reached the core it is
                                             completed there once
Access in the first cycle after a reset      a core reset ends one cycle after its synchronizer releases, when
                                             the post-reset clear runs: register
                                             accesses are served, counter reads end with SLVERR until the
                                             clear ends; the AXI slave accepts a request in the first
                                             clk_axi cycle after its reset ends
===========================================  ============================================================
