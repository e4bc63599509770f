Release 4.0 production test: plan
=================================

Release 4.0 adds a memory built-in self-test (MBIST) of the 11 SRAM macros and
at-speed scan capture to release 3.0. The decoder's function, the core clock
(6.25 ns at the slow corner), the latency (2,313 cycles), the page period
(2,048 cycles), the ports, the pin shapes, the pin order and the outline stay
those of release 3.0. The APB register map grows. This plan was written before
the RTL changed, and its review follows it as design review rows 83 on.

Starting point
--------------

Release 3.0 ties every BIST input of the macros off, and its capture mode is
timed at the 40 ns test clock. Sign-off's timing group was run on release 3.0's
final layout with one change to the constraints: capture at 6.25 ns, with the
port paths given the tester's 40 ns cycle (see At-speed capture below). Every
mode and corner passed but capture at slow (-5.454 ns) and at typ (-0.989 ns).
The 135 failing endpoints at slow are all APB counters, each reached from the
counter clear through the clear multiplexer and a 32-bit ripple adder:

==================  ==========  =========
Counter             Endpoints   Worst (ns)
==================  ==========  =========
LEVEL4_COUNT        23          -5.454
LEVEL1_COUNT        22          -5.155
LEVEL2_COUNT        22          -4.741
LEVEL3_COUNT        20          -4.503
PAGE_COUNT          16          -3.367
UNCORR_COUNT        18          -2.910
FRAMING_COUNT       14          -2.596
==================  ==========  =========

Synthesis sized these adders for the 20 ns APB clock. In capture the clock
mux runs the APB registers from clk, so they are timed at 6.25 ns.

Memory test
-----------

The test runs March C- with two data backgrounds on every port of every macro:

====================  =========================================================
Element               Operations
====================  =========================================================
1                     Any order: write 0
2                     Up: read 0, write 1
3                     Up: read 1, write 0
4                     Down: read 0, write 1
5                     Down: read 1, write 0
6                     Up: read 0
====================  =========================================================

"0" is the background and "1" its complement. The solid background is all
zeros. The checkerboard background is ``{32{address[0] ^ address[2]}}``, a
logical pattern. The datasheet maps ``ADDR[1:0]`` to the column and
``ADDR[7:2]`` to the row, so the pattern alternates between neighbouring cells
if the columns of one bit belong to consecutive words. The datasheet's
scrambling text is common to the kit's macros and does not settle the bit order
inside a row, so no physical claim is made for it.

March C- detects, for every cell and every pair of cells:

- stuck-at faults;
- transition faults, up and down;
- address decoder faults (no cell, several cells, or a shared cell for an
  address), because each address is read and written in both orders;
- unlinked coupling faults between two cells of different words (inversion,
  idempotent and state), neighbours included. Every bit of a word is written
  with the same value, so coupling between two bits of one word is not
  claimed.

The checkerboard adds data-dependent faults between neighbours that a solid
background leaves at rest. Data retention and linked coupling faults are not
claimed. The decoder reads each two-port macro on port A and writes it on port
B. Port A's passes read and write on port A. Port B's passes write on port B
and read on port A, which tests port B's decoder and write path as the decoder
uses them without a read register on port B's data output. Port B's read path
is unused and untested, and a read and a write on the two ports in one cycle
are never made.

One algorithm pass takes 10 x 256 = 2,560 accesses, one a cycle. A port needs
two passes (two backgrounds), 5,120 cycles. The macros run in two groups:

=====  =====================================================  ==========
Group  Macros                                                 Ports
=====  =====================================================  ==========
0      The six page buffers                                   A, then B
1      Row syndromes (2), coset leaders (2), decided symbols  A, then B
       (one-port, so it runs in port A's passes only)
=====  =====================================================  ==========

The whole test takes 4 x 5,120 = 20,480 access cycles and a few dozen more to
enter, drain, unload and leave, about 20,600 cycles or 129 us at 160 MHz.

The groups come from power. The typical Liberty of a macro gives 26.0 pJ for a
read and 33.4 pJ for a write, about 30 pJ an access in March C-, or 4.7 mW a
macro at 160 MHz. All 11 at once would draw about 52 mW in the macros alone,
against a functional peak of 39.8 mW for the whole block at typ (release 3.0's
peak-power run). Six macros draw about 28 mW and leave room for the clock tree
and the idle decoder within the functional peak. The grid is judged at 1.25
times the highest measured figure, so the groups also keep the grid's margins
close to release 3.0's.

Structure
~~~~~~~~~

One controller (``mbist_controller``) in the core domain and a local
interface (``mbist_port``) inside each SRAM wrapper. Only a registered command
(11 bits, broadcast) goes from the controller to the macros, and only one fail
line comes back from each macro.

==============  =====  =====================================================
Command field   Bits   Meaning
==============  =====  =====================================================
mode            1      BIST_EN of every macro
access          1      One access this cycle
write           1      Write (1) or read and compare (0)
port            1      Port A (0) or B (1)
group           1      Group of the macros that act
invert          1      Data is the background's complement
checkerboard    1      Checkerboard (1) or solid (0) background
first           1      First access of an element: start from 0 or 255
down            1      Address order
step            1      Move to the next address after this access
unload          1      Shift the failure record one bit onto the fail line
==============  =====  =====================================================

The local interface registers the command, keeps its own address counter,
makes the data from the address and the background, and drives the macro's
BIST pins from registers. Every bit of a word takes the same value, so one
register drives all 32 BIST_DIN pins. A_BIST_CLK (and B_BIST_CLK) is the same
gated clock net as A_CLK (B_CLK): the port clock gate's enable is the OR of
the functional enable and the registered BIST access, and the read register's
gate opens after a BIST read as after a functional one. The read timing that sign-off checks (DOUT from
A_CLK) is then the timing of the BIST read, and the datasheet gives BIST mode
identical timing. BIST_BM is tied high.

The compare works on the read register that the function already has beside
DOUT, never on DOUT, because the access takes 5.25 to 5.57 ns of the 6.25 ns
cycle. The read register loads on a BIST read as on a functional one. The
compare runs in the cycle after that load, against data made again from a
delayed copy of the address, the background and the polarity, and the first
mismatch is held: port, address (8 bits) and the failing bits (32), 41 bits.
The interface raises its fail line on the cycle after. (The first layout
moved the port and address to the controller, which follows each read to its
compare, and dropped the local command register; see the production test
record.) No multiplexer enters
the functional address, data or access-enable pins of the macros. The only
functional paths that change are the two clock gate enables above, one OR
gate each.

The controller registers each fail line, keeps an 11-bit map of failed macros,
and takes the first failure from the lowest-numbered macro of the first cycle
in which any line rose. After the last compare it sends 41 unload commands,
and the failed macro shifts its record out on its fail line.

Macro numbers: 0 to 5 the page buffers (buffer 0 lo, buffer 0 hi, buffer 1
lo, and so on), 6 and 7 the row syndromes, 8 and 9 the coset leaders (lo, hi),
10 the decided symbols.

Sequence and BIST_EN
~~~~~~~~~~~~~~~~~~~~

The datasheet allows no access in the cycle before and the cycle after BIST_EN
changes, with MEN and BIST_MEN low. The controller raises mode, waits three
cycles with no access, runs every pass, waits for the last compare, unloads,
and drops mode three cycles after the last access. mode and the accesses share
one pipeline to the pins, so the spacing holds at each macro. BIST_EN stays
high from the first pass to the last, so it changes twice a test. Functional
MEN is low throughout, because the test starts only on an idle decoder and
in_ready stays low.

BIST_EN has no timing check in the Liberty. Its path from the local mode
register is bounded by set_max_delay of one core period in func. An assertion
in each SRAM wrapper fails when a port clock edge comes in the cycle before or
after a BIST_EN change, and when a functional enable is high while BIST_EN is.
The testbench runs these assertions in every test, on the RTL.

In scan test mode BIST_EN is forced low (mode AND NOT test_mode), so shifting
the local registers cannot switch a macro's mode, and capture uses the
functional pins only. Every flop of the controller and the local interfaces is
a scan flop on the chains.

Access and modes
~~~~~~~~~~~~~~~~

New APB registers and fields:

===============  ========  =====================================================
Register         Offset    Contents
===============  ========  =====================================================
CTRL             0x000     [5] IRQ_MBIST, the interrupt enable of STATUS[4]
STATUS           0x004     [4] MBIST_DONE, a taken start has ended
MBIST_CTRL       0x034     [0] START, write 1 to start; reads 0
MBIST_STATUS     0x038     [0] BUSY, [1] DONE, [2] FAIL, [3] ABORTED,
                           [4] REFUSED, [26:16] FAIL_MAP
MBIST_FAILURE    0x03C     [7:0] ADDRESS, [8] PORT, [15:12] MACRO
MBIST_FAIL_BITS  0x040     Failing bits of the first failure
===============  ========  =====================================================

A start is taken only while CTRL.ENABLE is 0, no test is busy and the core
side reports no test in progress. It clears DONE, FAIL, ABORTED and REFUSED
and sets BUSY. A start at any other time sets REFUSED and changes nothing else.
The core checks again that the decoder is idle (no page filling, decoding or
draining) and that its synchronized enable is 0. If not, it runs nothing and
reports the start as refused: BUSY falls and REFUSED and STATUS.MBIST_DONE
are set. Otherwise BUSY falls at the end with DONE and STATUS.MBIST_DONE set,
FAIL and the failure registers loaded. The test passes when DONE is 1 and FAIL
is 0.

The handshake is a request level (pclk to clk, two flops) and a done level
(clk to pclk, three flops and an edge detector), with the result held on the
core side from before done rises until the next start, so it crosses as held
data. The core acts on a rising request only, and its request edge detector
resets to 1, so a request left high across a core reset starts nothing.

======================  ====================================================
Event in mid-test       Effect
======================  ====================================================
rst_n alone             The core stops at once and the macros leave BIST
                        mode with the reset. The APB side sees the core
                        reset, drops the request, clears BUSY and sets
                        ABORTED and STATUS.MBIST_DONE. The memories hold an
                        undefined mix of the backgrounds.
presetn alone           The APB registers reset (BUSY 0, result fields 0).
                        The core finishes the test, and its result is
                        dropped. A start is refused until the core side
                        reports idle again, which its synchronizer shows
                        from reset on.
Start during a page     Refused, as above.
CTRL.ENABLE set         in_ready stays 0 until the test ends.
======================  ====================================================

After a test that ends, each word holds the checkerboard background of its
last pass. The decoder writes every word of a page before it reads it, so the
first page after a test decodes as after reset. The testbench decodes a page
after a test.

At-speed capture
----------------

Launch-on-capture: shift at 40 ns with scan_en high, scan_en low, then two clk
pulses 6.25 ns apart (launch and capture), scan_en high, and shift out. In
capture mode clk is 6.25 ns. The tester moves inputs and strobes outputs on
its 40 ns cycle and holds the inputs from the launch pulse through the capture
pulse, so the port paths (scan_en among them) get a multicycle of six core
periods (37.5 ns). scan_en must therefore change at least 37.5 ns before the
launch pulse, one shift period after the last shift edge. The at-speed bench
holds an assertion of that.

In capture the APB registers run from clk through the clock mux, so their own
paths and the paths between the core and them are timed at 6.25 ns with no
crossing exception. The counters fail that (above). Each counter becomes a
12-bit adder for the low bits and a 20-bit incrementer for the high bits,
selected by the low carry, with the clear applied after the adder. This keeps
the counters' function and takes their depth from 32 bit stages to about 12.

Clock gates are timed in capture through their enables as in func, and their
test enable through scan_en's multicycle.

The at-speed bench runs on the final netlist: it loads the chains with random
data, gives the two pulses, and unloads. The states that the synthesized
netlist reaches from the same loaded state after two edges are its reference.
A copy of the final netlist with one flop's input cut must fail it.

Test power
----------

Measured at typ on the final netlist, from simulations:

- the functional peak (``make peak-power``), which must stay within 41.7 mW;
- the memory test over its busiest window;
- shift at 25 MHz with random scan data;
- at-speed capture, the launch and capture pulses with random loaded data.

Static IR drop and current density are judged at 1.25 times the highest of
these figures, within 2% and 70%.

Targets
-------

Setup and hold at or above 0 in every mode at every corner, with clk at 6.25 ns
in func and capture; the decoder's function, latency and page period
unchanged, and ``make rtl-equivalence`` equal to release 3.0 with the memory
test idle; the memory test passing on all 11 macros and finding each injected
fault with its place, on the RTL and on the final netlist; ports, pins, pin
order and outline equal to release 3.0's.
