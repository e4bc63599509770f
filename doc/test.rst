Thornbill-ECC scan and test
===========================

Every flip-flop of Thornbill-ECC is a multiplexed-D scan flop (sg13g2_sdfrbpq_1
or sg13g2_sdfrbpq_2). Placement stitches them into eight chains, each from
scan_in[k] to scan_out[k], balanced to one flop. One clock, clk, shifts and
captures every chain at the 25 MHz test clock, including the APB registers,
which the clock multiplexer takes over from pclk in test mode. This page tells
you how to drive the block on a tester and what its scan leaves untested.

The figures on this page come from the final netlist of release 1.2, listed
by ``make scan-description`` in the sign-off run
signoff_whole_release_1_2_record (runs/signoff_release_1_2.rst). The
netlist's SHA-256 begins with 612e35ee3577a77e. The ECO of release 1.1 added
15 scan flops to the shortest chains. The metal-only ECO of release 1.2 left
the chains as they were, and uses nine spare logic cells but no spare flop.

Test ports
----------

=============  =========  =========  ==========  =========  =======================================
Port           Direction  In use     Shift       Capture    Notes
=============  =========  =========  ==========  =========  =======================================
test_mode      in         0          1           1          Static for the whole test
scan_en        in         0          1           0          Changes between shift and capture
scan_in[7:0]   in         free       data        free       One input for each chain
scan_out[7:0]  out        unused     data        unused     Last flop of each chain, through a buffer
clk            in         133 MHz    25 MHz      25 MHz     The only clock in test
pclk           in         50 MHz     held at 0   held at 0  Not used in test mode
rst_n          in         reset      held at 1   held at 1  Acts directly in test mode
presetn        in         reset      held at 1   held at 1  Acts directly in test mode
=============  =========  =========  ==========  =========  =======================================

test_mode and scan_en have no reset value inside the block. You must drive
both to 0 from power-up on, also while the resets are asserted, because
test_mode selects the reset path and the APB clock. In use, scan_out[k]
follows the last flop of chain k, so it toggles with functional data. Route
it to the test pins only.

Scan chains
-----------

===== ============ ============= ======  ===========================================================
Chain Input        Output        Flops   First flop (position 1) and last flop
===== ============ ============= ======  ===========================================================
0     scan_in[0]   scan_out[0]   532     u_row_decoder.u_chien_array.locator_copy[14][1],
                                         u_row_decoder.u_chien_array.locator_step[5][15]
1     scan_in[1]   scan_out[1]   532     u_row_decoder.u_chien_array.locator_step[2][1],
                                         u_apb_registers.release_delay[0]
2     scan_in[2]   scan_out[2]   532     u_row_decoder.u_chien_array.locator_step[1][7],
                                         u_coset_reencoder.level4_failed
3     scan_in[3]   scan_out[3]   532     u_row_decoder.locator_hold[4][3],
                                         u_outer_decoder.u_solver.line[3][0]
4     scan_in[4]   scan_out[4]   532     u_row_decoder.u_error_locator.degree[0],
                                         u_outer_decoder.input_frame[0]
5     scan_in[5]   scan_out[5]   531     u_row_decoder.u_error_locator.locator[0],
                                         u_page_buffers.u_buffer1_lo.a_read_data[25]
6     scan_in[6]   scan_out[6]   531     u_row_decoder.u_error_locator.stage_2_correction[21],
                                         u_row_output.out_data[16]
7     scan_in[7]   scan_out[7]   531     u_row_decoder.u_error_locator.stage_1_correction_high[3],
                                         u_row_output.out_data[9]
===== ============ ============= ======  ===========================================================

The table gives register names. In the netlist each instance name adds the
register's cell suffix (for example ``$_DFF_P_``), and the listing gives the
instance names exactly.

``make scan-description`` writes the whole listing to
build/handoff/thornbill_ecc_scan.txt. Its header names the generator, the
netlist and the netlist's SHA-256, so you can check that a pattern set was
made for the netlist you hold. Each chain lists its flops from position 1,
whose scan input is scan_in[k], to the last position, which drives
scan_out[k]. After a full load the first bit shifted in sits in the last
position. A flop marked ``inv 1`` would hold the complement of the bit
applied at scan_in. No chain of the current netlist has an inverter, so every
flop is marked ``inv 0``.

The generator traces each chain through the final netlist from scan_in[k]
over buffers and inverters. It fails, and writes no listing, when a chain
does not reach its own scan_out, when a flop's output reaches two scan inputs
(so that a flop would be listed twice), when a flop is on no chain, when a
spare flop stands on a chain or drives a net, when a
scan flop's scan enable or a clock gate's test enable does not come from
scan_en, or when the stitch stage's chain report disagrees with the netlist.
``make scan-description-case`` shows each failure on a small bad netlist.

Test protocol
-------------

Apply the test in this order:

1. With clk and pclk stopped at 0, set test_mode to 1 and keep it there for
   the whole test.
2. Release rst_n and presetn (hold both at 1), and hold pclk at 0.
3. Set scan_en to 1 and shift with clk at 25 MHz (40 ns). A full load takes
   532 cycles, the length of the longest chain. Chains 5 to 7 hold 531
   flops, so pad their patterns with one leading bit.
4. Set scan_en to 0 and give one capture pulse on clk at the test clock.
5. Set scan_en to 1 and shift out the captured state while the next pattern
   is shifted in.
6. After the last pattern, set scan_en to 0, stop clk, and set test_mode to 0.
   Then assert rst_n for at least 16 clk cycles and presetn for at least 4
   pclk cycles before the block is used.

Shift and capture are timed at the 40 ns test clock with a quarter of the
period for every port, as the specification sets for scan. Each input must
arrive at most 10 ns after a rising edge of clk and hold until that edge, and
each output is valid from 10 ns before the next edge, where the tester
strobes it. The budgets count from the mean clock arrival at the registers.
The clock report gives 1.715 to 1.843 ns of insertion delay from the clk pin
to the clk registers at the slow corner (func mode, ``make clock-report``,
commit ea59bdd), which you add to a budget set at the pin.

=====================  =========  =========  ==========================================
Mode                   Setup      Hold       Run
=====================  =========  =========  ==========================================
Shift, slow corner     +2.257 ns  +0.343 ns  signoff_whole_release_1_0 (sign-off command)
Shift, fast corner     +5.473 ns  +0.122 ns  signoff_whole_release_1_0 (sign-off command)
Capture, slow corner   +2.257 ns  +0.343 ns  signoff_whole_release_1_0 (sign-off command)
Capture, fast corner   +5.473 ns  +0.122 ns  signoff_whole_release_1_0 (sign-off command)
=====================  =========  =========  ==========================================

The setup figures of both modes are the resets' recovery, which test mode takes
straight from the pins. In capture scan_en is free, so its paths to every scan
flop's select and every clock gate's test enable are timed there, and so are
the shift paths (specification, section Clocks, resets and modes).

``make check-scan`` shifts a pseudo-random pattern through every chain of the
final netlist at 25 MHz and checks that each comes out after exactly its
length. It passed for all eight chains in the same run.

Clocks in test
--------------

The 23 clock gates are sg13g2_slgcp_1 cells behind the clock_gate wrapper,
with their test enable on scan_en. 21 of them gate the SRAM ports, and two
gate the registers of the row decoder and the outer decoder. In shift,
scan_en opens every gate, so every register shifts on each clk pulse. In
capture, scan_en is 0 and each gate follows its functional enable, which the
shifted-in state drives. A gated register therefore captures only where that
enable is 1 and holds its value otherwise. Your pattern generator must model
the gates as clock gates, from their Liberty view.

Note that the open gates also clock the SRAMs in every shift cycle, and each
macro's enables and addresses follow the state being shifted. The memories
are read and written at random during the test, so their contents are lost.
No clearing is needed afterwards, because the first update of a page takes
the coset memory's read as zero (Thornbill-ECC specification, section
Update) and every other memory word is written in a page before it is read.

The clock multiplexer (clock_mux) selects clk for the APB registers while
test_mode is 1, so a single clock shifts and captures every chain and the
paths between the core and the APB registers become same-clock paths, which
the capture mode times. The multiplexer is a plain kit cell (sg13g2_mux2_1),
so change test_mode only while clk and pclk are both stopped, to avoid a
short pulse on the APB clock.

Resets in test
--------------

Each reset synchronizer ends in a kit multiplexer that test_mode switches to
the reset port. In test mode rst_n therefore drives the core registers'
asynchronous resets directly, and presetn those of the APB registers, both in
assertion and in release. Hold both at 1 during shift and capture. The
two-flop copy of rst_n in the APB domain is an ordinary data path in test,
clocked by clk.

What the scan does not test
---------------------------

The figures come from the listing's summary.

=========================================================  ======  ============================
Item                                                       Count   Tested by scan
=========================================================  ======  ============================
Flip-flops in the netlist                                  4,300   all but the spares, on a chain
Spare flip-flops, tied, on no chain                        47      no
Other flip-flops on no chain, or not scan flops            0
Latches                                                    0
Logic cells and clock gates                                25,566  except the rows below
Cells observed only by macros                              2,856   no
Cells driven only by macro outputs                         258     no
Cells that drive nothing (the free spare logic cells)      320     no
Flip-flops that capture a macro output                     344     only with that input masked
SRAM macros                                                11      no
=========================================================  ======  ============================

The SRAMs are not tested. Their BIST inputs are tied off in the wrappers, so
the block brings no memory test and no port reaches the macros' BIST pins.
The chip must test the memories by other means, or accept them untested.

Logic that only the macros observe cannot be seen in a capture. It includes
the write data, addresses and enables of the SRAM ports (the rows and
syndromes written at fill and the new coset words among them) and the 21
SRAM port clock gates. Most of it feeds the ports' write data. Logic driven only by the macros' read data cannot be set from
the chains. The 344 read-data registers beside the macros capture data that
the pattern generator cannot know, so mask their captured values in every
capture in which they load.

The capture is timed at 40 ns only, so the scan finds no delay fault at the
133 MHz functional rate. The functional legs of the two multiplexers, the
pclk input of the clock multiplexer and the synchronizer outputs of the reset
bypasses, are used only with test_mode at 0 and are not tested by scan.
