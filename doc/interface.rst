Thornbill-ECC interface specification
=====================================

Thornbill-ECC takes a flash page as 256 rows of 64 bits on its west port and
returns the corrected page, with a status word, on its east port a fixed number
of cycles later. Software enables the block and reads its counters over APB on
the north edge. Scan ports are on the south edge.

Ports
-----

All row-path ports are synchronous to ``clk`` and all APB ports to ``pclk``.
Every input is driven by sg13g2_buf_4 and every output is loaded with 15 fF.

=========  ============  =========  =====  =========  ===========================================
Edge       Port          Direction  Width  Clock      Use
=========  ============  =========  =====  =========  ===========================================
west       clk           in         1                 Core clock, 160 MHz
west       rst_n         in         1                 Core reset, active low, asynchronous
west       in_valid      in         1      clk        A row is offered
west       in_first      in         1      clk        The row offered is row 0 of a page
west       in_data       in         64     clk        The row offered
west       in_ready      out        1      clk        The block takes the row offered
east       out_valid     out        1      clk        A corrected row is presented
east       out_first     out        1      clk        The row presented is row 0 of a page
east       out_data      out        64     clk        The corrected row
east       out_status    out        16     clk        The page's status, with every row of it
north      pclk          in         1                 APB clock, 50 MHz
north      presetn       in         1                 APB reset, active low, asynchronous
north      psel          in         1      pclk       APB select
north      penable       in         1      pclk       APB enable
north      pwrite        in         1      pclk       APB write
north      paddr         in         12     pclk       APB byte address
north      pwdata        in         32     pclk       APB write data
north      prdata        out        32     pclk       APB read data
north      pready        out        1      pclk       APB ready
north      pslverr       out        1      pclk       APB error
north      irq           out        1      pclk       Interrupt, active high, level
south      test_mode     in         1                 Test mode, 0 in use
south      scan_en       in         1                 Scan shift enable, 0 in use
south      scan_in       in         8      clk        Scan chain inputs
south      scan_out      out        8      clk        Scan chain outputs
=========  ============  =========  =====  =========  ===========================================

Within the west and east edges, bits 31:0 of in_data and out_data sit in the
upper half of the edge and bits 63:32 in the lower half.

Row input
---------

A row transfers on a rising edge of clk where in_valid and in_ready are both 1.
The source offers a page as 256 rows back to back, row 0 with in_first set.
Once row 0 has transferred, in_ready stays 1 to the end of the page.

=============================================  ====================================================
Case                                           Outcome
=============================================  ====================================================
in_first with the block idle and ready         A page starts with this row
Row without in_first outside a page            Transferred and dropped
A cycle without in_valid inside a page         Framing error: the page is dropped and counted
in_first on rows 1 to 255 of a page            Framing error for the page in progress, which is
                                               dropped, and a new page starts with this row,
                                               whatever ENABLE holds
Rows after a core reset                        Dropped until in_first
=============================================  ====================================================

in_ready is 0 while the core is in reset and for at least two cycles after
rst_n is released. Outside a page, in_ready is 1 only when the enable bit
(CTRL.ENABLE, as seen through its synchronizer) is 1 and at least one page
period has passed since the first row of the last complete page. The page
period is 1024 (64 / P + 1) cycles, 3,072 at P = 32. Inside a page in_ready
stays 1. A dropped page does not restart the page period, so a page that
follows a broken one at once is accepted, and its decode starts on time.

The enable bit takes effect only between pages: a page in progress when
software clears it completes and leaves normally, and a page is accepted only
once the new value has passed the synchronizer. Outside a page, in_ready rises
within 8 clk cycles once ENABLE is set, rst_n has been released and the page
period has passed, and falls within 6 clk cycles of ENABLE being cleared. After
rst_n there is no earlier complete page, so the page period starts afresh.

Row output
----------

Each row of an accepted page leaves exactly L cycles after it transferred, with
L = 256 + 1024 (64 / P + 1) + tail. The rows of a page leave on 256 consecutive
cycles with out_valid set, row 0 with out_first set. out_status holds the
page's status on each of those cycles. When out_valid is 0, out_first,
out_data and out_status are 0. There is no back-pressure on the east port.

========  ======================================================================
Bits      out_status
========  ======================================================================
5:0       Symbols corrected by outer decoding at level 1 (0 to 32)
10:6      Symbols corrected by outer decoding at level 2 (0 to 16)
14:11     Symbols corrected by outer decoding at level 3 (0 to 8)
15        Uncorrectable page
========  ======================================================================

A page marked uncorrectable leaves with the rows that passed level 4 corrected
and the others as received. Whether the decoder can decide a
pattern beyond its capacity is given in the Thornbill-ECC specification,
section Decoding.

APB
---

The slave follows AMBA APB with one wait state: pready is 1 in the second cycle
of the access phase, together with prdata and pslverr. prdata returns the
register as it stood in the first cycle of the access phase. A write takes
effect on the edge that completes the transfer. pwdata bits not listed are
ignored on writes, and unlisted bits read as 0. An access to an address not in
the table, a write to a read-only register, or an access with paddr[1:0] not
zero completes with pslverr set and has no effect, and a read of it returns 0.

While presetn, or the APB domain's own reset synchronizer, holds the APB
registers in reset, pready stays 0, so a transfer that starts in the first
cycle after presetn is released waits until the reset has been released and
then completes normally.

Register map
~~~~~~~~~~~~

======  =================  ======  =========  ==================================================
Offset  Register           Access  Reset      Contents
======  =================  ======  =========  ==================================================
0x000   CTRL               RW      0          [0] ENABLE, [1] IRQ_PAGE, [2] IRQ_UNCORRECTABLE,
                                              [3] IRQ_FRAMING, [4] IRQ_REFRESH, [5] IRQ_MBIST
0x004   STATUS             RW1C    0          [0] PAGE_DONE, [1] UNCORRECTABLE, [2] FRAMING_ERROR,
                                              [3] REFRESH, [4] MBIST_DONE
0x008   PAGE_STATUS        RO      0          [15:0] the last page's out_status,
                                              [26:16] bits flipped by its final write-back
0x00C   PAGE_COUNT         RO      0          Pages completed
0x010   UNCORR_COUNT       RO      0          Uncorrectable pages
0x014   FRAMING_COUNT      RO      0          Framing errors
0x018   LEVEL1_COUNT       RO      0          Symbols corrected at level 1
0x01C   LEVEL2_COUNT       RO      0          Symbols corrected at level 2
0x020   LEVEL3_COUNT       RO      0          Symbols corrected at level 3
0x024   LEVEL4_COUNT       RO      0          Bits corrected at level 4
0x028   CLEAR              WO      0          [0] writing 1 clears the counters 0x00C to 0x024;
                                              reads as 0
0x02C   FAILED_ROWS        RO      0          [8:0] rows of the last page that failed row
                                              decoding at one or more of levels 1 to 3
0x030   REFRESH_THRESHOLD  RW      0          [10:0] corrections in one page that ask for a
                                              refresh (a page with failed rows asks too);
                                              0 turns the check off
0x034   MBIST_CTRL         WO      0          [0] START: writing 1 starts the memory test;
                                              reads as 0
0x038   MBIST_STATUS       RO      0          [0] BUSY, [1] DONE, [2] FAIL, [3] ABORTED,
                                              [4] REFUSED, [26:16] FAIL_MAP (bit 16 + m for
                                              macro m)
0x03C   MBIST_FAILURE      RO      0          First failure: [7:0] ADDRESS, [8] PORT (0 for A,
                                              1 for B), [15:12] MACRO
0x040   MBIST_FAIL_BITS    RO      0          First failure: read data XOR expected data
======  =================  ======  =========  ==================================================

Counters are 32 bits wide and wrap. When a page's result arrives, PAGE_STATUS
and FAILED_ROWS load on one pclk edge. On the next edge PAGE_COUNT increments,
UNCORR_COUNT increments if the page is uncorrectable, the four level counters
add the page's figures, and STATUS sets PAGE_DONE, and UNCORRECTABLE if the
page is uncorrectable. A framing error increments FRAMING_COUNT and sets
STATUS.FRAMING_ERROR.

STATUS.REFRESH tells software that a flash block should be refreshed before its
pages become uncorrectable. A page's corrections are the sum of the four figures
that the level counters add (at most 32 + 16 + 8 + 1,024 = 1,080, so
REFRESH_THRESHOLD has 11 bits). The page is judged in the pclk domain on the
edge that loads PAGE_STATUS, against the REFRESH_THRESHOLD held before that edge.
It asks for a refresh when REFRESH_THRESHOLD is not 0, the page is not
uncorrectable, and either its corrections are at least REFRESH_THRESHOLD or one
or more of its rows failed row decoding at levels 1 to 3 (the FAILED_ROWS value
that the same edge loads is not 0). A threshold of 0 turns both conditions off.
REFRESH is then set one pclk cycle later, on the edge that sets PAGE_DONE.

irq is 1 while any STATUS bit is 1 together with its enable in CTRL (PAGE_DONE
with IRQ_PAGE, UNCORRECTABLE with IRQ_UNCORRECTABLE, FRAMING_ERROR with
IRQ_FRAMING, REFRESH with IRQ_REFRESH, MBIST_DONE with IRQ_MBIST). It is driven from a register, so it follows STATUS and CTRL one
pclk cycle later.

Requests that meet
~~~~~~~~~~~~~~~~~~

==========================================================  ================================================
Case                                                        Outcome
==========================================================  ================================================
A STATUS write of 1 to a bit and an event that sets it,     The bit stays 1
on one edge
A CLEAR write and a page result or framing error, on one    The counters hold the new event's contribution
edge                                                        alone
A CTRL write and a page result on one edge                  Both take effect; irq follows on the next edge
Software clears ENABLE in mid-page                          The page completes, or the page that an in_first
                                                            inside it starts; no other new page is accepted
Software sets ENABLE in mid-page (a page being dropped      Takes effect between pages only; rows without
after reset)                                                in_first stay dropped
Two framing errors less than eight clk cycles apart         An error less than eight clk cycles after a
                                                            counted one is not counted. A framing error
                                                            occurs in the cycle without in_valid, or in the
                                                            cycle in which the early in_first row transfers
A page result and a framing error on one pclk edge          Both are counted
A REFRESH_THRESHOLD write on the edge that loads            The page is judged against the old threshold;
PAGE_STATUS                                                 the new one applies from the next page
A REFRESH_THRESHOLD write of 0 on the edge that loads a     The page asks for a refresh (the old threshold
page with failed rows, over a non-zero threshold            holds); the next page does not
A STATUS write of 1 to REFRESH on the edge that sets it     REFRESH stays 1
A CTRL write of IRQ_REFRESH and a page that asks for a      Both take effect; irq follows on the next edge
refresh, on the edge that sets REFRESH
==========================================================  ================================================

Latency and throughput
----------------------

================  ===========  ============  ===============
P                 Page period  Latency max   Tail max
================  ===========  ============  ===============
16                5,120        5,450         74
32                3,072        3,400         72
64                2,048        2,380         76
================  ===========  ============  ===============

The measured latency for the chosen P is given in the README, with the run that
measured it.

Scan
----

In shift mode (test_mode = 1, scan_en = 1), each scan_in[k] shifts through
chain k to scan_out[k] on clk, one flop a cycle. In func, test_mode and
scan_en must be 0. scan_out is 0 in the RTL, before the chains are stitched.
