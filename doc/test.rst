Thornbill-ECC scan and test
===========================

Every flip-flop of Thornbill-ECC is a multiplexed-D scan flop (sg13g2_sdfrbpq_1
or sg13g2_sdfrbpq_2). Placement stitches them into eight chains, each from
scan_in[k] to scan_out[k], balanced to one flop, with the 47 spare flops at
the chains' ends. One clock, clk, shifts and captures every chain at the
25 MHz test clock, including the APB registers, which the clock multiplexer
takes over from pclk in test mode. This page tells you how to drive the block
on a tester and what its scan leaves untested.

Release 3.0 is a new layout, and its chains are stitched anew. The figures
on this page come from the whole sign-off run of release 3.0,
signoff_record_3_0 on commit 570ae97, whose RTL, flow and layout are those of
the release. The chains are taken from its stitch stage's chain report
(build/reports/scan_chains.rpt) and from the tester's listing that ``make
scan-description`` wrote from its final netlist (SHA-256 beginning with
b3f5960df85666fc). They hold 3,517 functional flops and 47 spare flops, 3,564
in all.

Test ports
----------

=============  =========  =========  ==========  =========  =======================================
Port           Direction  In use     Shift       Capture    Notes
=============  =========  =========  ==========  =========  =======================================
test_mode      in         0          1           1          Static for the whole test
scan_en        in         0          1           0          Changes between shift and capture
scan_in[7:0]   in         free       data        free       One input for each chain
scan_out[7:0]  out        unused     data        unused     Last flop of each chain, through a buffer
clk            in         160 MHz    25 MHz      25 MHz     The only clock in test
pclk           in         50 MHz     held at 0   held at 0  Not used in test mode
rst_n          in         reset      held at 1   held at 1  Acts directly in test mode
presetn        in         reset      held at 1   held at 1  Acts directly in test mode
=============  =========  =========  ==========  =========  =======================================

test_mode and scan_en have no reset value inside the block. You must drive
both to 0 from power-up on, also while the resets are asserted, because
test_mode selects the reset path and the APB clock. In use, scan_out[k]
follows the last flop of chain k. That is a spare flop, which loads 0 on every
clk edge, so scan_out[k] stays at 0 once clk runs, until a later change uses
the flop. Route it to the test pins only.

Scan chains
-----------

===== ============ ============= ====== ====== =============================================== ===================
Chain Input        Output        Flops  Spares First flop (position 1)                         Last flop
===== ============ ============= ====== ====== =============================================== ===================
0     scan_in[0]   scan_out[0]   446    5      u_outer_decoder.u_solver.line[12][3]            spare_24_209_dff0
1     scan_in[1]   scan_out[1]   446    6      u_outer_decoder.u_syndromes.accumulator[11][3]  spare_320_209_dff0
2     scan_in[2]   scan_out[2]   446    6      u_row_input.row_data[49]                        spare_24_1001_dff0
3     scan_in[3]   scan_out[3]   446    6      u_row_decoder.error_position[23]                spare_343_1179_dff0
4     scan_in[4]   scan_out[4]   445    6      u_row_decoder.u_chien_array.hit[51]             spare_25_2266_dff0
5     scan_in[5]   scan_out[5]   445    6      u_row_decoder.u_chien_array.hit[44]             spare_25_2696_dff0
6     scan_in[6]   scan_out[6]   445    6      u_row_decoder.u_chien_array.locator_copy[3][20] spare_25_3126_dff0
7     scan_in[7]   scan_out[7]   445    6      u_row_decoder.u_error_locator.locator[20]       spare_282_3986_dff0
===== ============ ============= ====== ====== =============================================== ===================

The flop counts include the spares, which take each chain's last positions
(for chain 0, positions 442 to 446). The stitch shares the functional flops
out by position from west to east, and then the spares, so that the eight
chains differ by at most one flop in all. The table gives register names. In
the netlist each instance name adds the register's cell suffix (for example
``$_DFFE_PP_``), and the listing gives the instance names exactly.

``make scan-description`` writes the whole listing to
build/handoff/thornbill_ecc_scan.txt. Its header names the generator, the
netlist and the netlist's SHA-256, so you can check that a pattern set was
made for the netlist you hold. Each chain lists its flops from position 1,
whose scan input is scan_in[k], to the last position, which drives
scan_out[k]. After a full load the first bit shifted in sits in the last
position. A flop marked ``inv 1`` would hold the complement of the bit
applied at scan_in. The stitch joins each Q straight to the next SCD, so such
a mark can only come from a later repair. Each spare flop is marked
``spare`` in its chain, and the section ``spare flops`` lists them with their
chain and position.

The generator traces each chain through the final netlist from scan_in[k]
over buffers and inverters. It fails, and writes no listing, when a chain
does not reach its own scan_out, when a flop's output reaches two scan inputs
(so that a flop would be listed twice), when a flop is on no chain, when a
spare flop stands ahead of a functional flop of its chain or drives anything
but the chain, when a scan flop's scan enable or a clock gate's test enable
does not come from scan_en, or when the stitch stage's chain report disagrees
with the netlist in a chain's length, ends or spare count. ``make
scan-description-case`` shows each failure on a small bad netlist.

Test protocol
-------------

Apply the test in this order:

1. With clk and pclk stopped at 0, set test_mode to 1 and keep it there for
   the whole test.
2. Release rst_n and presetn (hold both at 1), and hold pclk at 0.
3. Set scan_en to 1 and shift with clk at 25 MHz (40 ns). A full load takes
   446 cycles, the length of the longest chain. Chains 4 to 7 hold 445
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
strobes it. The budgets count from the mean clock arrival at the registers,
so add the clock tree's insertion delay from the clk pin (``make
clock-report``) to a budget set at the pin.

The figures below come from the sign-off report of signoff_record_3_0. In
the same run the clock report gives 1.839 to 2.039 ns of insertion delay from
the clk pin to the registers at the slow corner in shift mode.

=====================  =========  =========  =====================================
Mode                   Setup      Hold       Run
=====================  =========  =========  =====================================
Shift, slow corner     +1.420 ns  +0.292 ns  signoff_record_3_0 (sign-off command)
Shift, typ corner      +3.292 ns  +0.204 ns  signoff_record_3_0 (sign-off command)
Shift, fast corner     +4.363 ns  +0.090 ns  signoff_record_3_0 (sign-off command)
Capture, slow corner   +1.420 ns  +0.291 ns  signoff_record_3_0 (sign-off command)
Capture, typ corner    +3.292 ns  +0.204 ns  signoff_record_3_0 (sign-off command)
Capture, fast corner   +4.363 ns  +0.090 ns  signoff_record_3_0 (sign-off command)
=====================  =========  =========  =====================================

The setup figures of both modes are the resets' recovery, which test mode takes
straight from the pins. The bound on rst_n is one core period, 6.25 ns, in
every mode, so these figures follow the period and the layout's reset tree.
In capture scan_en is free, so its paths to every scan
flop's select and every clock gate's test enable are timed there, and so are
the shift paths (specification, section Clocks, resets and modes).

``make check-scan`` shifts a pseudo-random pattern through every chain of the
final netlist at 25 MHz and checks that each comes out after exactly its
length. It also lists each chain's spare flops from the chain report. It
passed for all eight chains on the final netlist of signoff_record_3_0.

Clocks in test
--------------

The synthesized netlist of release 3.0 holds 81 clock gates (build/synth.v of
signoff_record_3_0), and its final netlist the same 81. Each is an
sg13g2_slgcp_1 behind the clock_gate wrapper with its test enable (SCE) on
scan_en, and the tester's listing names them in its section ``clock gates``.
21 of them gate the SRAM ports and 60 gate register banks. The RTL has 91,
and synthesis removes the ten gates of the SRAMs' B-port read registers,
which nothing reads.

In shift, scan_en holds every gate's SCE at 1, so every gate is open and every
flop shifts on each clk pulse, whatever its functional enable. In capture,
scan_en is 0 and each gate follows its functional enable, which the
shifted-in state drives. A gated register therefore captures only where that
enable is 1 and holds its shifted-in value otherwise. Your pattern generator
must model the gates as clock gates, from their Liberty view.

Note that the open gates also clock the SRAMs in every shift cycle, and each
macro's enables and addresses follow the state being shifted. The memories
are read and written at random during the test, so their contents are lost.
No clearing is needed afterwards, because the first update of a page takes
the coset memory's read as zero (Thornbill-ECC specification, section
Update) and every other memory word is written in a page before it is read.

The clock multiplexer (clock_mux) selects clk for the APB registers and their
four clock gates while test_mode is 1, so a single clock shifts and captures
every chain and the paths between the core and the APB registers become
same-clock paths, which the capture mode times. The multiplexer is a plain kit
cell (sg13g2_mux2_1), so change test_mode only while clk and pclk are both
stopped, to avoid a short pulse on the APB clock.

The spare flops hang on the clk tree without a gate. Their D is tied low and
their RESET_B high by their group's tie cells, so they shift like any other
flop and capture 0 in every capture. Expect 0 from each of them after a
capture. A metal-only change that uses one changes what it captures, and the
listing then marks it differently (Metal-only ECO with spare cells, section
Using a spare flop).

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

=========================================================  ======  ===============================
Item                                                       Count   Tested by scan
=========================================================  ======  ===============================
Logic cells and clock gates                                25,746  yes, but for the items below
Flip-flops in the netlist, spares included                 3,564   yes, every one on a chain
Spare flip-flops, at the chains' ends                      47      yes, they capture their tied D
Latches                                                    0
Spare logic cells, which drive nothing (7 a group)         329     no
Clock gates whose banks keep their own load multiplexer    44      not for a stuck-at-1 enable
SRAM port clock gates                                      21      no
SRAM macros                                                11      no
=========================================================  ======  ===============================

Most bank gates clock banks that keep their own load multiplexer, as the RTL
keeps each bank's load condition under its gated clock. The gate's enable is
then redundant for the function. With a stuck-at-1 on the gate's enable (or
on its SCE pin) the gate stays open, but the multiplexer still holds the bank
where the load condition is 0, so every capture comes out the same. Such a
gate stuck open costs power only and passes the test. In build/synth.v, 44
of the 60 bank gates clock only flops with a load enable of their own
(``$_DFFE`` in the flop's instance name): the APB register gates, the
sequencer's, the outer decoder's solver, syndrome, Chien evaluator and solved
gates, the correction table's entry gate, the SRAM read-data gates, the
decode data gate, the row syndrome word gate, the coset reencoder's figures
gate, the request ring's nine entry gates, the row decoder's locator hold
gate and its first and last stage gates. The other 16 each clock a bank that
loads on every edge that the gate passes (the row input and output registers,
the row decoder's unit clock and stages 1 to 10, the outer decoder's input
registers and Chien count, and the correction table's used bits), so a
stuck-open gate changes a captured value and is found. A stuck-at-0 enable is
found on every bank gate. ``make check-gating`` fails a gate that opens more
often than its ceiling in the RTL workload run, which covers the design, not
the silicon.

The SRAMs are not tested. Their BIST inputs are tied off in the wrappers, so
the block brings no memory test and no port reaches the macros' BIST pins.
The chip must test the memories by other means, or accept them untested.

Logic that only the macros observe cannot be seen in a capture. It includes
the write data, addresses and enables of the SRAM ports (the rows and
syndromes written at fill and the new coset words among them) and the 21
SRAM port clock gates. Most of it feeds the ports' write data. Logic driven
only by the macros' read data cannot be set from the chains. The read-data
registers beside the macros capture data that the pattern generator cannot
know, so mask their captured values in every capture in which they load.
The listing of release 3.0 counts 2,996 cells observed only by macros, none
driven only by macros (the read-data registers no longer have a load
multiplexer after the macro) and 344 flops that capture a macro output, and it
names those flops in its section ``flops capturing macro outputs``.

The capture is timed at 40 ns only, so the scan finds no delay fault at the
160 MHz functional rate. The functional legs of the two multiplexers, the
pclk input of the clock multiplexer and the synchronizer outputs of the reset
bypasses, are used only with test_mode at 0 and are not tested by scan.
