Thornbill-ECC scan and test
===========================

Thornbill-ECC brings two production tests. A memory built-in self-test runs
March C- on the 11 SRAMs at the functional clock, started over APB. Scan
covers the logic: every flip-flop is a multiplexed-D scan flop (sg13g2_sdfrbpq_1
or sg13g2_sdfrbpq_2), and placement stitches them into eight chains, each from
scan_in[k] to scan_out[k], balanced to one flop, with the 47 spare flops at
the chains' ends. One clock, clk, shifts every chain at the 25 MHz test clock
and captures at the functional 6.25 ns (launch-on-capture), including the APB
registers, which the clock multiplexer takes over from pclk in test mode. This
page tells you how to run both tests and what they leave untested.

Release 5.2 is a new layout of the block, and its chains are stitched anew.
The figures on this page come from the whole sign-off run of release 5.2 with
--release from a clean clone (runs/signoff_release_5_2.rst), whose RTL, flow
and layout are those of the release. The chains are taken from the stitch stage's chain report
(build/reports/scan_chains.rpt) and from the tester's listing that ``make
scan-description`` writes from the final netlist (SHA-256 beginning with
556977b02e759265). They hold 4,382 functional flops and 47 spare flops, 4,429
in all.

Memory test
-----------

The block tests its 11 SRAMs itself, with March C- over a solid and a
checkerboard background on every port (Thornbill-ECC specification, section
Memory test). You run it over APB in functional mode (test_mode and scan_en
at 0) with clk at its functional rate, so it runs at speed. The test takes
20,509 clk cycles from the start write to the end, 128.2 us at 160 MHz
(the bench's FIGURE mbist_cycles).

1. Release both resets and run clk and pclk.
2. Leave CTRL.ENABLE at 0, or clear it and let any page in flight leave the
   east port. The core refuses a start until 64 clk cycles after its last
   activity.
3. Write 1 to CTRL.IRQ_MBIST if you wait on irq, and clear STATUS.MBIST_DONE.
4. Write 0x1 to MBIST_CTRL.
5. Wait for irq, or poll MBIST_STATUS until BUSY is 0.
6. Read MBIST_STATUS. The memories pass when DONE is 1 and FAIL is 0. REFUSED
   with DONE at 0 means the start was not taken (step 2), and ABORTED means a
   core reset stopped the test.
7. On a failure, FAIL_MAP names every macro that failed, and MBIST_FAILURE
   and MBIST_FAIL_BITS give the first failure: the macro, the port of the
   pass, the address and the failing bits.

=====  ================================  ==========================================
Macro  Memory                            Instance
=====  ================================  ==========================================
0 - 5  Page buffers 0 to 2, lo and hi    u_page_buffers.u_buffer{0,1,2}_{lo,hi}
6, 7   Row syndromes Y0, Y1              u_syndrome_memory0, u_syndrome_memory1
8, 9   Coset leaders, lo and hi          u_coset_memory_lo, u_coset_memory_hi
10     Decided symbols (one port)        u_symbol_memory
=====  ================================  ==========================================

in_ready stays at 0 for the whole test, and the decoder accepts pages again
once the test has ended. Each word then holds its checkerboard value, which
the decoder overwrites before it reads. The memories are not cleared.

The test reaches the macros through their BIST pins, so it does not test the
functional address, data and enable pins between the decoder and the macros,
nor port B's read path, which the decoder does not use. It makes no pause for
data retention, and every bit of a word takes the same value, so coupling
between two bits of one word is not sensitized. In test mode the BIST enables
are held at 0 and the macros stay in functional mode.

Test ports
----------

=============  =========  =========  ==========  =========  =======================================
Port           Direction  In use     Shift       Capture    Notes
=============  =========  =========  ==========  =========  =======================================
test_mode      in         0          1           1          Static for the whole test
scan_en        in         0          1           0          Changes between shift and capture,
                                                                on the tester's 40 ns cycle
scan_in[7:0]   in         free       data        free       One input for each chain
scan_out[7:0]  out        unused     data        unused     Last flop of each chain, through a buffer
clk            in         160 MHz    25 MHz      2 pulses,  The only clock in test
                                                 6.25 ns
                                                 apart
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

===== ============ ============= ====== ====== ==================================================== ===================
Chain Input        Output        Flops  Spares First flop (position 1)                              Last flop
===== ============ ============= ====== ====== ==================================================== ===================
0     scan_in[0]   scan_out[0]   554    5      u_outer_decoder.u_syndromes.accumulator[10][3]       spare_24_209_dff0
1     scan_in[1]   scan_out[1]   554    6      u_row_decoder.u_chien_array.locator_copy[2][14]      spare_24_628_dff0
2     scan_in[2]   scan_out[2]   554    6      u_row_decoder.u_chien_array.locator_copy[0][15]      spare_320_628_dff0
3     scan_in[3]   scan_out[3]   554    6      u_row_decoder.u_chien_array.locator_copy[1][15]      spare_25_1406_dff0
4     scan_in[4]   scan_out[4]   554    6      u_row_decoder.error_position[11]                     spare_282_1406_dff0
5     scan_in[5]   scan_out[5]   553    6      u_row_decoder.g_ring[1].request_entry[32]            spare_25_2696_dff0
6     scan_in[6]   scan_out[6]   553    6      u_row_decoder.g_ring[2].request_entry[16]            spare_25_3126_dff0
7     scan_in[7]   scan_out[7]   553    6      u_row_decoder.u_error_locator.stage_2_correction[14] spare_25_3986_dff0
===== ============ ============= ====== ====== ==================================================== ===================

The flop counts include the spares, which take each chain's last positions
(for chain 0, positions 550 to 554). The stitch shares the functional flops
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

Apply the scan test in this order:

1. With clk and pclk stopped at 0, set test_mode to 1 and keep it there for
   the whole test.
2. Release rst_n and presetn (hold both at 1), and hold pclk at 0.
3. Set scan_en to 1 and shift with clk at 25 MHz (40 ns). A full load takes
   554 cycles, the length of the longest chain. Chains 5 to 7 hold 553
   flops, so pad their patterns with one leading bit.
4. Set scan_en to 0 within 10 ns after the last shift edge, and give the
   launch pulse on clk no earlier than 40 ns after that edge. Give the
   capture pulse 6.25 ns after the launch pulse. For a stuck-at pattern, the
   launch pulse alone serves.
5. Set scan_en to 1 after the capture pulse, and give the next shift edge no
   earlier than 40 ns after it. Shift out the captured state while the next
   pattern is shifted in.
6. After the last pattern, set scan_en to 0, stop clk, and set test_mode to 0.
   Then assert rst_n for at least 16 clk cycles and presetn for at least 4
   pclk cycles before the block is used. The reset also clears the memory
   test's mode flops, which shifting has set at random.

Hold every other input from the last shift edge until after the capture
pulse, and strobe outputs only on the 40 ns tester cycle. The capture mode's
constraints give every port path six core periods (37.5 ns) for this reason,
and give scan_en the same, so scan_en must settle at every scan flop's select
and every clock gate's test enable before the launch pulse. Shift is timed at
the 40 ns test clock with a quarter of the period for every port: each input
must arrive at most 10 ns after a rising edge of clk and hold until that edge,
and each output is valid from 10 ns before the next edge. The budgets count
from the mean clock arrival at the registers, so add the clock tree's
insertion delay from the clk pin (``make clock-report``) to a budget set at
the pin.

The figures below come from the report of the whole sign-off run of release
5.2 with --release (runs/signoff_release_5_2.rst).

=====================  =========  =========
Mode                   Setup      Hold
=====================  =========  =========
Shift, slow corner     +1.221 ns  +0.351 ns
Shift, typ corner      +3.137 ns  +0.207 ns
Shift, fast corner     +4.226 ns  +0.110 ns
Capture, slow corner   +0.311 ns  +0.351 ns
Capture, typ corner    +2.364 ns  +0.207 ns
Capture, fast corner   +3.738 ns  +0.110 ns
=====================  =========  =========

In capture the worst setup path runs from the page buffers' decode data
register to a syndrome memory's port B write data
(u_page_buffers.decode_data[25] to u_syndrome_memory1.u_macro/B_DIN[1]), the
same path as in func. The APB registers run on clk through the clock
multiplexer in capture, so their own paths and the paths between them and
the core are timed at 6.25 ns too. Their counters were rebuilt for it
(runs/production_test.rst), so a pattern may test them at speed. Shift's
setup figures are the resets' recovery, which test mode takes straight from
the pins.

``make check-at-speed`` simulates this protocol on the final netlist: it
loads the chains with random data from four seeds of 16 patterns, gives the
launch and capture pulses 6.25 ns apart, and unloads. Every unloaded bit must
equal the state that the synthesized netlist reaches from the same loaded
state after the same two edges, with the SRAM arrays and read registers copied
from the final netlist's run. The bench asserts that no input and scan_en move
within 37.5 ns of a pulse. Its bad cases invert one flop's D input in a copy
of the netlist, and move an input into the window. The simulation has no
delays: the timing at speed is sign-off's capture mode.

``make check-scan`` shifts a pseudo-random pattern through every chain of the
final netlist at 25 MHz and checks that each comes out after exactly its
length. It also lists each chain's spare flops from the chain report. It
passed for all eight chains on the final netlist of the release runs.

Clocks in test
--------------

The synthesized netlist of release 5.2 holds 118 clock gates, and its final
netlist the same 118. Each is an sg13g2_slgcp_1 behind the clock_gate wrapper
with its test enable (SCE) on scan_en, and the tester's listing names them in
its section ``clock gates``. 21 of them gate the SRAM ports, 37 the memory
test's local interfaces and controller, and 60 the decoder's and APB
register banks. The RTL has 128, and synthesis removes the ten gates of the
SRAMs' B-port read registers, which nothing reads.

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
Logic cells and clock gates                                29,883  yes, but for the items below
Flip-flops in the netlist, spares included                 4,429   yes, every one on a chain
Spare flip-flops, at the chains' ends                      47      yes, they capture their tied D
Latches                                                    0
Spare logic cells, which drive nothing (7 a group)         329     no
Clock gates whose banks keep their own load multiplexer    44      not for a stuck-at-1 enable
SRAM port clock gates                                      21      no
SRAM macros                                                11      no, by the memory test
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

The SRAMs are tested by the memory test (section Memory test), through their
BIST pins. In test mode their BIST enables are held at 0, so scan sees them in
functional mode only.

Logic that only the macros observe cannot be seen in a capture. It includes
the write data, addresses and enables of the SRAM ports (the rows and
syndromes written at fill and the new coset words among them) and the 21
SRAM port clock gates. Most of it feeds the ports' write data. Logic driven
only by the macros' read data cannot be set from the chains. The read-data
registers beside the macros capture data that the pattern generator cannot
know, so mask their captured values in every capture in which they load.
The listing of release 5.2 counts 3,536 cells observed only by macros, none
driven only by macros and 352 flops that capture a macro output, and it
names those flops in its section ``flops capturing macro outputs``.

The capture is timed at 6.25 ns, so launch-on-capture patterns can find delay
faults at the 160 MHz functional rate. No transition-fault patterns or their
coverage are made here. The functional legs of the two multiplexers, the
pclk input of the clock multiplexer and the synchronizer outputs of the reset
bypasses, are used only with test_mode at 0 and are not tested by scan.
