Thornbill-ECC specification
===========================

Thornbill-ECC corrects one flash page of 16,384 bits with a generalized
concatenated code. It sits in the read path between the flash interface and the
read buffer. Rows arrive on the west port one per cycle, are decoded in four
levels by a row decoder and an outer decoder that share their hardware across
the page's four frames, and leave on the east port a fixed number of cycles
after they arrived. The block runs on one core clock (``clk``, 160 MHz) and an
APB clock (``pclk``, 50 MHz), and is implemented flat in IHP SG13G2 as one hard
block named ``thornbill_ecc``.

The ports and registers are specified in the Thornbill-ECC interface
specification. The numbers that a testbench needs are given once, here or
there.

The code
--------

Field and rows
~~~~~~~~~~~~~~

Arithmetic is over GF(2^6) with the primitive polynomial x^6 + x + 1. A field
element is a 6-bit vector whose bit k is the coefficient of alpha^k, so alpha is
``6'b000010``.

A page holds four frames of 64 rows. Row r of frame f is page row 64f + r.
Bits 0 to 62 of a row are the coefficients c_0 to c_62 of a binary polynomial
c(x). Bit 63 makes the parity of the whole row even. The row syndromes and the
row parity are

    S_j = c(alpha^j) for j = 1, 3, 5, 7,    p = XOR of all 64 bits.

Even syndromes follow as S_2 = S_1^2, S_4 = S_1^4 and S_6 = S_3^2.

Row codes
~~~~~~~~~

The row codes are nested. Level i (1 to 4) uses the extended binary BCH code
B_i, whose words have S_1, S_3, ..., S_(2i-1) and p equal to zero. B_i has
minimum distance 2i + 2, so it corrects i errors and detects i + 1. Its
generator polynomial g_i(x) is the least common multiple of the minimal
polynomials of alpha, alpha^3, ..., alpha^(2i-1), of degree 6i.

Every row of a code page has the form

    row = b + L_1(a_1) + L_2(a_2) + L_3(a_3),    with b in B_4,

where a_i is the row's level-i symbol in GF(2^6) and L_i is the coset-leader map
of level i. L_i is GF(2)-linear, maps into B_i, and satisfies
S_(2i+1)(L_i(a)) = a. It is built from the six rows v_(i,m) whose bits 0 to 62
are the coefficients of x^m g_i(x), m = 0 to 5, with bit 63 set for even
parity. With M_i the 6 x 6 binary matrix whose column m is S_(2i+1)(v_(i,m)),
L_i(a) is the sum of v_(i,m) over the set bits m of M_i^-1 a. Because each
v_(i,m) lies in B_i, S_(2i+1) of a word of B_(i+1) is zero and S_(2i+1) of
L_j(a_j) is zero for j > i, the level-i symbol of a clean row is exactly
S_(2i+1) of the row after the leaders of the levels below i are removed.

The constants are written by the generator model/code_tables.py into
rtl/code_tables_pkg.sv and doc/code_tables.rst (included below). The generator
checks that every L_i(a) lies in B_i with S_(2i+1) equal to a.

.. include:: code_tables.rst

Outer codes
~~~~~~~~~~~

Down the 64 rows of a frame, the level-i symbols form a codeword of the outer
code A_i, a Reed-Solomon code over GF(2^6) of length 64 with 2T_i check
symbols, where T_1 = 8, T_2 = 4 and T_3 = 2. Row r (0 to 62) sits at the point
alpha^r and row 63 at the point 0. A column y_0 to y_63 is a codeword of A_i
when its outer syndromes vanish:

    Z_j = sum over r = 0..62 of y_r alpha^(rj)  +  [j = 0] y_63,    j = 0 .. 2T_i - 1.

Equivalently, a codeword is the list of values of a polynomial of degree below
64 - 2T_i at every field element, so A_i has minimum distance 2T_i + 1. Level 4
has no outer code.

A frame carries 64 x 39 bits of b, and 48, 56 and 60 information symbols in
A_1, A_2 and A_3, which gives 3,480 data bits a frame and a rate of 0.85.

Correction capacity
~~~~~~~~~~~~~~~~~~~

A frame is always corrected when at most 8 rows have 2 or more errors, at most
4 rows have 3 or more, at most 2 rows have 4, and no row has 5 or more. The
largest such pattern, 56 rows with one error, 4 with two, 2 with three and 2
with four, is the peak-power workload.

Peak power is the average power of a continuous stream of such pages at the
maximum page rate, over a whole number of page periods in its steady state.
The testbench's workload run sends 16 peak pages back to back (the eight of
tests/cases/peak.hex, then eight that it draws itself) and prints the window
as the figures peak_from_ns, peak_to_ns and peak_pages. The window starts on
the edge that takes row 0 of the second page and ends one page period after
row 0 of the last page, so it spans 15 page periods. In each of them a peak
page is filled, the decoder runs without a gap on peak pages, and the peak page
before is drained, so every decoder and every SRAM port does all the work that
the schedule gives it. Outside the window lie start-up, the first page's fill
and the start of its decode, and the end of the last page's decode and its
drain.

Decoding
--------

Each frame is decoded level by level. The residual of a row is the received row
minus the accumulated coset leaders of the levels already decided. Its
syndromes are kept in the syndrome memory.

Row decoding
~~~~~~~~~~~~

Row decoding of level i reads the residual's S_1, S_3, S_5, S_7 and p.

1. The error locator Lambda(z) is the shortest connection polynomial of
   S_1 .. S_(2i), computed by i iterations of the binary Berlekamp-Massey
   algorithm, and normalized so that Lambda(0) = 1.
2. The Chien search tests positions 0 to 62. Position n is in error when
   Lambda(alpha^-n) = 0. Position 63 is never tested, because alpha^63 = 1
   would repeat position 0.
3. Bit 63 is in error when the number of roots found plus p is odd.
4. The row passes when all of these hold:

   - the degree of Lambda is at most i, and the number of roots found equals
     it;
   - the errors found, bit 63 included, number at most i;
   - the errors found reproduce the residual's p and every syndrome S_1 to
     S_(2i-1).

   Otherwise the row fails. A passing row's errors form the only pattern of
   weight i or less with the residual's syndromes and parity, since two such
   patterns would differ by a word of B_i of weight 2i or less. The last rule
   catches patterns that the first two let through. For example, errors at
   bits 0, 23, 29, 42 and 53 give S_1 = S_3 = 0, S_5 = S_7 = alpha^21 and p = 1,
   which a degenerate solver turns into a locator of 1 and a single error at
   bit 63.
5. At levels 1 to 3, the level-i symbol estimate of a passing row is S_(2i+1)
   of the residual with the errors found removed, that is S_(2i+1) plus the sum
   of alpha^((2i+1)n) over the error positions n. A failing row gives
   S_(2i+1) of the residual unchanged and sets its failure flag.
6. At level 4, the error positions, their count, the bit-63 flag and the
   failure flag are kept for the final write-back. A failing row keeps zero
   positions, count and bit-63 flag.

A row with five errors is always detected at level 4. A row with six or more
can be miscorrected without a flag, because B_4 has distance 10, so the
uncorrectable flag is exact only within the capacity below and for single rows
of five errors.

Outer decoding
~~~~~~~~~~~~~~

Outer decoding of level i (1 to 3) corrects the frame's column of 64 estimates
with A_i. It computes Z_0 .. Z_(2T-1) as the estimates arrive, with T = T_i, and
then tries two hypotheses.

1. Row 63 is correct. Berlekamp-Massey over Z_0 .. Z_(2T-1) gives a locator
   with register length L. The hypothesis holds when L is at most T and the
   locator has exactly L roots among alpha^-r, r = 0 to 62. The error values follow from
   Forney's formula for syndromes that start at power 0:
   e_r = X_r Omega(X_r^-1) / Lambda'(X_r^-1), with X_r = alpha^r and
   Omega(z) = Z(z) Lambda(z) mod z^(2T).
2. Row 63 is wrong. Berlekamp-Massey over Z_1 .. Z_(2T-1) gives a locator
   with register length L. The hypothesis holds when L is at most T - 1 and
   the locator has exactly L roots among rows 0 to 62. The values follow from Forney's formula
   for syndromes that start at power 1, with Omega(z) = Z'(z) Lambda(z) mod
   z^(2T-1) and Z'(z) = Z_1 + Z_2 z + ... + Z_(2T-1) z^(2T-2). The error at
   row 63 is Z_0 plus the sum of the other error values.

The first hypothesis that holds gives the corrections, at most T entries of row
and error value. When neither holds, the frame's outer decoding fails, no
symbol is changed, and the page is marked uncorrectable. Either hypothesis, when
it holds, finds the only pattern of at most T wrong symbols with the frame's
syndromes, because A_i has distance 2T + 1. Two wrong bits in row 63 alone,
which give Z_0 = Delta and Z_1 .. Z_15 = 0, are corrected by the second
hypothesis with L = 0. The register length, not the degree, is compared: the
first hypothesis then gives the locator 1 with L = 1 and no root, and is
rejected, where a test of the degree would accept it and leave row 63 wrong.

The decided symbol of a row is its estimate plus its correction.

Update
~~~~~~

The update of level i (1 to 3) re-encodes each decided symbol a_i into
L_i(a_i), adds it into the row's accumulated coset leader, and recomputes
S_1, S_3, S_5, S_7 and p of the new residual, the received row minus the new
accumulated leader. At level 1 the accumulated leader read from memory is taken
as zero, so nothing carries over from the previous page and no memory needs
clearing. The received rows stay intact in the page buffer until level 4.

After level-4 row decoding, the final update writes the received row with its
error pattern removed back into the page buffer, which then holds the corrected
page. A row that failed at level 4 is written back unchanged.

Page status
~~~~~~~~~~~

Each page leaves with a 16-bit status (``out_status``):

=======  ===========================================================
Bits     Meaning
=======  ===========================================================
5:0      Symbols corrected by outer decoding at level 1 (0 to 32)
10:6     Symbols corrected by outer decoding at level 2 (0 to 16)
14:11    Symbols corrected by outer decoding at level 3 (0 to 8)
15       Uncorrectable: an outer decoding failed, or a row failed at level 4
=======  ===========================================================

A failed outer decoding adds nothing to its level's count. Two more page
figures go to the registers: the bits flipped by the final write-back (0 to
1,024), and the rows that failed row decoding at one or more of levels 1 to 3
(0 to 256).

A page's corrections are the sum of its three level figures and its flipped
bits, at most 1,080. The APB registers judge each page that is not
uncorrectable against REFRESH_THRESHOLD on the pclk edge that loads
PAGE_STATUS, with the threshold held before that edge, so a threshold write on
that same edge applies from the next page. A page whose corrections reach a
non-zero threshold sets STATUS.REFRESH with PAGE_DONE. So does a page one or
more of whose rows failed row decoding at levels 1 to 3 (its FAILED_ROWS value
is not 0), whatever its corrections, while the threshold is not 0: a threshold
of 0 turns the whole check off, and an uncorrectable page never asks
(Thornbill-ECC interface, section APB).

Schedule
--------

The schedule is fixed, so the latency never depends on the errors. P is
CHIEN_POSITIONS (16, 32 or 64, a parameter of thornbill_pkg) and x = 64 / P.

=======  =============  ================================================
Phase    Cycles         What runs
=======  =============  ================================================
Fill     256            One row a cycle into the fill buffer. Syndromes
                        are written as the rows arrive.
Decode   1024 (x + 1)   16 row-decoding bursts of 64x cycles and 16
                        update bursts of 64 cycles
Drain    256            One corrected row a cycle to the east port
=======  =============  ================================================

Burst D(i,f) reads the syndrome word of one row of frame f every x cycles and
row-decodes it at level i. Burst U(i,f) updates frame f at one row a cycle.
Levels 1 to 3 run their bursts in the order D0 D1 D2 U0 D3 U1 U2 U3 (the
number is the frame), and level 4 in the order D0 U0 D1 U1 D2 U2 D3 U3. The
bursts are issued back to back, so one level takes 256 (x + 1) cycles.

The row decoder delivers a row's result K cycles after it reads the row's
syndromes, with K below 64. Its last K cycles of results therefore spill into
the next burst, and every shared port is planned with that overlap. The outer
decoder has at least 128 - K cycles from a frame's last estimate to the start
of that frame's U burst, which happens for frame 3 (D3 is followed by U1 and
U2). A U(4,f) burst reads row r of frame f at least 64x + r - (x r + K) cycles
after the row decoder wrote it, which is positive for every row because K is
below 64.

Latency and page period
~~~~~~~~~~~~~~~~~~~~~~~

Decode of a page starts a fixed number of cycles after its last row arrives,
and drain starts a fixed number of cycles after its decode ends. The latency,
from the cycle in which a page's row 0 is accepted to the cycle in which it is
presented at the east port, is therefore

    latency = 256 + 1024 (x + 1) + tail.

Every row of every page leaves exactly that many cycles after it arrived. The
256 fill cycles end on the edge that takes row 255 into the input registers of
row_input, and the 1024 (x + 1) decode cycles are the sequencer's slots. The
RTL builds a tail of 9 cycles at every P, made up as follows.

=======================  ======  ================================================
Stage                    Cycles  Edges
=======================  ======  ================================================
Syndrome pipeline        2       Syndrome register of row 255 (row_syndrome),
                                 then its syndrome memory write, on which the
                                 sequencer starts decode
Final update             4       Read of row 255 from the decode buffer, the
                                 wrapper's read register and the band register,
                                 then the write-back, on whose edge row_output
                                 registers the first drain read
Drain read-out           2       Read of row 0 from the drain buffer and the
                                 wrapper's read register
Output register          1       out_valid, out_first, out_data and out_status
=======================  ======  ================================================

The built latency was measured by the bench's workload run (make test) on the RTL of
commit dce423e, and at P = 64 also on its final netlist (make latency-final).
At P = 16 and P = 32 it was measured on the RTL only, with CHIEN_POSITIONS
changed in a copy outside the repository.

=====  ===========  ==================  =============  ============  ==========  =============
P      Page period  256 + 1024 (x + 1)  Latency limit  Tail allowed  Built tail  Built latency
=====  ===========  ==================  =============  ============  ==========  =============
16     5,120        5,376               5,450          74            9           5,385
32     3,072        3,328               3,400          72            9           3,337
64     2,048        2,304               2,380          76            9           2,313
=====  ===========  ==================  =============  ============  ==========  =============

The testbench expects this built latency, with the tail for the P in use, and
fails a run in which any row of any page leaves at another cycle.

The input accepts a new page at most once a page period, counted from the
first row of the last complete page, so the decoder is always free when a
page's decode starts. At the maximum rate, decode runs without a gap from one
page to the next.

Memories
--------

===============  =========================================  =====  ==========================
Memory           Macro                                      Count  Word
===============  =========================================  =====  ==========================
Page buffers     RM_IHPSG13_2P_256x32_c2_bm_bist            6      One 64-bit row over a pair
Row syndromes    RM_IHPSG13_2P_256x32_c2_bm_bist            2      Syndromes and row status
Coset leaders    RM_IHPSG13_2P_256x32_c2_bm_bist            2      64-bit accumulated leader
                                                                   over the pair
Decided symbols  RM_IHPSG13_1P_256x32_c2_bm_bist            1      Four rows' estimates
===============  =========================================  =====  ==========================

Every memory is addressed by page row (64f + r) except the decided-symbol
memory. Each macro sits behind a wrapper (sram_2p_256x32 or sram_1p_256x32)
that gates each port's clock while the port is idle, ties the BIST inputs off
and the delay selects to 1, and registers the read data beside the macro. Read
data is therefore available two cycles after the request. The single-port
wrapper has a read request and a write request, and its assertion fails when
both come in one cycle.

Page buffers
~~~~~~~~~~~~

Three buffers, each a pair of macros (bits 31:0 in the lo macro, 63:32 in the
hi macro), take the roles fill, decode and drain. A buffer's role follows the
page in it: a page is filled, decoded and drained in one buffer, and the next
complete page takes the next buffer in turn. A page dropped for a framing error
leaves its buffer to the page that follows. Port B writes (fill, and the final
update at level 4), and port A reads (updates, and drain).

Row syndromes
~~~~~~~~~~~~~

Two macros, Y0 and Y1, serve the page being filled and the page being decoded,
and swap at each complete page. Port A reads (D and U bursts) and port B writes
(fill, U bursts at levels 1 to 3, and the row decoder's results at level 4).

=========  ==================================  ====================================
Bits       Levels 1 to 3 (from fill on)        After level-4 row decoding
=========  ==================================  ====================================
5:0        S_1                                 Error position 0
11:6       S_3                                 Error position 1
17:12      S_5                                 Error position 2
23:18      S_7                                 Error position 3
24         p                                   Bit 63 in error
27:25      zero                                Number of errors in bits 0 to 62
28         zero                                Row failed at level 4
29         Row failed at an earlier level      Row failed at an earlier level
31:30      zero                                zero
=========  ==================================  ====================================

Unused error positions are zero. Bit 29 is cleared at fill, set by the update
of any level whose row decoding failed for the row, and carried through level 4
by the row decoder.

Coset leaders
~~~~~~~~~~~~~

The pair C holds each row's accumulated leader for the page being decoded.
Port A reads and port B writes, both in U bursts: the accumulated leader is
written at levels 1 and 2 and read at levels 2 and 3. No level reads the
leader accumulated at level 3, so it is not written.

Decided symbols
~~~~~~~~~~~~~~~

The single-port macro holds the estimates of four rows in a word, at address
{level - 1, frame, row[5:2]} (levels 1 to 3). Row 4k + m takes bits
7m + 6 .. 7m, with the failure flag above the 6-bit symbol; bits 31:28 are
zero. A D burst writes one word every four rows, and a U burst reads one word
every four rows. A one-word holding register collects the four estimates and
keeps a finished word until the port is free, so the spill of a D burst into
the next U burst never needs two accesses in one cycle. The outer decoder
never accesses this macro. It keeps one correction table per frame, of up to 8
entries, and a U burst reads only its own frame's table while the decoder
writes another.

Row update timing
~~~~~~~~~~~~~~~~~

U(i,f) reads the row word, the coset word, the syndrome word and the decided
symbol of one row a cycle. From those registered reads, one cycle computes the
leader, the new coset word, the new residual's syndromes and the row status,
and drives the write ports of the coset pair and the syndrome memory. Because
each row is touched once a burst, the read of the row word may take one more
register stage to come from its buffer's band. At level 4 the write goes to the
decode buffer, and that loop closes in the buffer's own band.

Units
-----

=================  =========================================  ===================================================
Unit               Module                                     Job
=================  =========================================  ===================================================
Input stage        row_input                                  in_ready rule, page framing, input registers
Row syndromes      row_syndrome                               S_1, S_3, S_5, S_7 and p of each arriving row
Page buffers       page_buffers                               Three buffer pairs, role rotation, read registers
Row decoder        row_decoder, error_locator, chien_array    Locator for up to four errors, Chien search over P
                                                              positions a cycle, checks, estimate
Outer decoder      outer_decoder                              Outer syndromes, both hypotheses, correction tables
Coset re-encoder   coset_reencoder                            Leader, accumulation, syndrome recompute, final
                                                              write-back
Sequencer          sequencer                                  Burst schedule, level, frame and row counters,
                                                              fixed latency, page status
Output stage       row_output                                 Drain read, out_valid, out_data, out_status
Registers          apb_registers                              APB slave, counters, interrupt, crossings
Memory test        mbist_controller, mbist_port               Passes, command, fail lines, first failure;
                                                              BIST pins, background, compare
Wrappers           sram_2p_256x32, sram_1p_256x32,            Kit cells and macros
                   clock_gate, clock_mux, synchronizer,
                   reset_synchronizer
=================  =========================================  ===================================================

Row decoder
~~~~~~~~~~~

The row decoder takes one syndrome word every x cycles during D bursts, with
its level, frame and row, and returns for each row, exactly K cycles later, the
estimate and failure flag (levels 1 to 3), or the error positions, their count,
the bit-63 flag, the failure flag and the carried row status (level 4).
error_locator is a pipeline that accepts a new row every cycle. chien_array
holds one locator for x cycles and evaluates P positions a cycle: in Chien cycle
c, evaluator e tests position cP + e. The locator's 24 bits (Lambda_1 to
Lambda_4) pass a step register and then eight copies, and each copy feeds four
pairs of evaluators through buffers that the layout sizes to the fanout limit
of 8. A register clocked at every row costs more than a buffer that switches
only when the locator does. The row decoder's registers sit behind a clock gate
that runs only while a row is in flight, and each pipeline stage behind a gate
of its own that runs only while a row passes it.

Outer decoder
~~~~~~~~~~~~~

The outer decoder watches the row decoder's results at levels 1 to 3 and
accumulates Z_0 .. Z_(2T-1) of the current frame as its estimates arrive in row
order. Once row 63 is in, it decides the two hypotheses and fills the frame's
correction table within 64 cycles, while the next frame's syndromes accumulate.
One Berlekamp-Massey run serves both: it takes the syndromes from Z_(2T-1) down
to Z_0, so the locator before the last iteration is that of the second
hypothesis and the last one that of the first. The second is searched when its
register length is at most T - 1, and the first otherwise, which gives the same
corrections as trying both in turn because A_i has distance 2T + 1. An error
value of zero at row 63 makes no table entry.
A U burst looks up (frame, row) and gets the error value one cycle later (zero
when the row has no entry). At the end of each solve it reports the level,
frame, failure flag and number of corrections to the sequencer's page status.
Its registers sit behind a clock gate that runs only while it has work.

Memory test
-----------

The memory built-in self-test (MBIST) runs March C- over every port of the 11
SRAM macros through their BIST pins. Software starts it over APB while the
decoder is idle, and reads back pass or fail, the macros that failed and the
place of the first failure. A passing test takes 20,509 clk cycles from the
start write to the answer, about 128 us at 160 MHz, and a failing one about 40
cycles more for the unload.

Algorithm
~~~~~~~~~

Each port runs the six elements of March C- twice, first over the solid
background and then over the checkerboard background. "0" in the table is the
background and "1" its complement.

=======  =========  ====================  ======================
Element  Order      Operations            Accesses
=======  =========  ====================  ======================
1        Up         Write 0               256
2        Up         Read 0, write 1       512
3        Up         Read 1, write 0       512
4        Down       Read 0, write 1       512
5        Down       Read 1, write 0       512
6        Up         Read 0                256
=======  =========  ====================  ======================

Up runs from address 0 to 255 and down from 255 to 0. Both operations of an
element are made at one address, read first, before the next address. The
solid background is 0x00000000. The checkerboard background of address a is
0xFFFFFFFF where a[0] XOR a[2] is 1 and 0x00000000 where it is 0, which
alternates between neighbouring cells along the macro's rows and columns.

The macros run in two groups, one after the other, and in each group port A
before port B. The decoder writes the two-port macros through port B and reads
them through port A, so port B's passes write through port B and read through
port A, and port A's passes both read and write through port A. Port B's read
path is not used by the decoder and is not tested. The one-port macro has no
port B and rests in port B's passes. One access is made a cycle, in every
macro of the group at once, so the order of passes is:

=====  =====  ====  ==================================================
Pass   Group  Port  Macros that act
=====  =====  ====  ==================================================
1      0      A     0 to 5
2      0      B     0 to 5
3      1      A     6 to 10
4      1      B     6 to 9
=====  =====  ====  ==================================================

========  =============================================
Macro     Instance
========  =============================================
0, 1      Page buffer 0, lo and hi (u_buffer0_lo, u_buffer0_hi)
2, 3      Page buffer 1, lo and hi
4, 5      Page buffer 2, lo and hi
6, 7      Row syndromes Y0 and Y1 (u_syndrome_memory0, 1)
8, 9      Coset leaders, lo and hi (u_coset_memory_lo, hi)
10        Decided symbols (u_symbol_memory, one port)
========  =============================================

Every read is compared with the value that the algorithm last wrote there. A
macro fails when any read differs. The first failure is taken from the first
cycle in which any compare fails: the lowest-numbered macro that failed in that
cycle, the port of the pass (A or B), the address of the read, and the failing
bits (the read data XOR the expected data). The test runs to the end after a failure, so
FAIL_MAP lists every macro that failed anywhere.

After a test that ran to its end, every word holds its checkerboard value. The
decoder writes every word of a page before it reads it, so the first page after
a test decodes as after reset.

Structure
~~~~~~~~~

A controller (mbist_controller) in the clk domain runs the passes and
broadcasts a registered command of 11 bits to a local interface (mbist_port)
beside each macro, inside its wrapper. The command's wire and the local
decode share one cycle. The local interface keeps its own address counter,
makes the background, and drives the macro's BIST pins from registers. Every
bit of a word takes the same value in both backgrounds, so one register
drives all 32 BIST_DIN pins. Each port's clock gate opens for a
functional access or a BIST access, and the BIST clock pin takes the same
gated clock as the port's functional clock pin, so a BIST read is timed as a
functional one. The read data register beside the macro loads on a BIST read
too, and the compare works on it. The local interface holds the failing bits
of its first failure and raises its fail line. The controller registers the 11
fail lines, keeps the port and address of each read until its compare can show
on them, and after the last compare shifts the first failed macro's failing
bits in over its fail line. No multiplexer enters the functional address, data
or enable pins of the macros. The BIST access enters only the enables of the
port clock gate and of the read data register's gate, through an OR gate
each.

BIST_EN rises three cycles before the first access and falls three cycles
after the last, with no access in between, as the datasheet asks. An assertion
in each wrapper fails when a port clock edge comes in the cycle before or
after a BIST_EN change, or when a functional access is requested while BIST_EN
is high. In test mode BIST_EN is held low, so scan shift never switches a
macro to BIST mode. A test started with test_mode at 1 therefore reaches no
macro: it runs to its end, and every macro fails (FAIL_MAP is 0x7FF).

Starting and ending
~~~~~~~~~~~~~~~~~~~

A write of 1 to MBIST_CTRL.START is taken when CTRL.ENABLE is 0, MBIST_STATUS
shows no test busy, the core reset is not seen in the APB domain, and, since
the last presetn, the core has once reported no test in progress. The core
reset is seen in the APB domain from the second pclk edge after rst_n falls to
the fourth after it rises, while the event detectors are blanked. With the core
idle, the report of no test in progress holds from the sixth pclk edge after
presetn's release, and a start before then is refused. Outside presetn the
request and answer handshake alone orders a start after the end of the previous
test, since the core takes a start only on a rising request and the request
falls at the answer. A taken start clears DONE, FAIL, ABORTED, REFUSED and
STATUS.MBIST_DONE, sets BUSY, and raises a request to the core. A write of 1 at
any other time sets REFUSED and STATUS.MBIST_DONE and changes nothing else, so
every write of 1 to START ends in exactly one MBIST_DONE. A write of 1 that
completes on the pclk edge on which a test ends, or on which the core reset
aborts it, is dropped, and that edge's MBIST_DONE stands for both.

The core takes the request on its rising edge. If a page is being filled,
decoded or drained, or the core's copy of ENABLE is 1, it runs nothing and
answers at once with the start refused. The core counts a page as in flight
until 64 clk cycles after the last cycle in which a row of a page was accepted,
a page completed its fill, decoded or drained. rst_n ends the count, so the
core is idle once its reset is released. Otherwise it runs the test. in_ready
is 0 from the moment the core takes the request until it answers, so no row is
accepted during a test, and a write of 1 to CTRL.ENABLE during a test takes
effect only after the test.

When the answer reaches the APB domain, BUSY falls, STATUS.MBIST_DONE is set,
and MBIST_STATUS, MBIST_FAILURE and MBIST_FAIL_BITS load the result on the
same edge. A test that ran sets DONE, with FAIL if any macro failed. A start
refused by the core sets REFUSED with DONE at 0. The test passes when DONE is 1
and FAIL is 0, and both stay until the next taken start. FAIL_MAP,
MBIST_FAILURE and MBIST_FAIL_BITS load with each answer, and are 0 after a
passing test or a refusal by the core. They keep their values through a taken
start and an abort.

===========================  ==================================================
Event during a test          Effect
===========================  ==================================================
rst_n alone                  The core and the BIST pins return to their reset
                             state at once, so the test stops. In the APB
                             domain BUSY falls and ABORTED and
                             STATUS.MBIST_DONE are set, in the cycle in which
                             the core reset reaches it. The memories hold an
                             undefined mix of the backgrounds.
presetn alone                The APB registers return to reset (BUSY, DONE,
                             FAIL and the result fields 0). The core runs the
                             test to its end and its answer is dropped. A
                             start is refused until the core has answered and
                             the request has fallen. If presetn clears the
                             request before the core has taken it, no test
                             runs, and a start is taken as after any presetn.
A write of 1 to START        Sets REFUSED, which stays set until the next
                             taken start, and STATUS.MBIST_DONE. The running
                             test goes on.
A write of 1 to CTRL.ENABLE  Takes effect after the test.
===========================  ==================================================

Clocks, resets and modes
------------------------

=========  ======  ==============================================  =================================
Clock      Port    Period                                          Drives
=========  ======  ==============================================  =================================
``clk``    clk     6.25 ns in func and capture, 40 ns in shift     Everything but the APB registers
``pclk``   pclk    20 ns in func, asynchronous to ``clk``          APB registers
=========  ======  ==============================================  =================================

The modes are ``func``, ``shift`` and ``capture``. In func, test_mode and
scan_en are 0. In shift and capture, test_mode is 1 and the clock mux
(clock_mux) clocks the APB domain from clk, so one clock runs every register.
In shift, scan_en is 1 and every chain shifts at 40 ns. In capture, the tester
lowers scan_en, gives a launch and a capture pulse 6.25 ns apart, and raises
scan_en again for the next shift, so scan_en is a live input on the tester's
40 ns cycle.

=========  =========  =======  ==============================================
Mode       test_mode  scan_en  Timed paths
=========  =========  =======  ==============================================
func       0          0        Functional paths on clk and pclk, crossings
                                bounded to one clk period
shift      1          1        Scan chains on clk at 40 ns
capture    1          free     Functional and scan paths on clk at 6.25 ns,
                                ports and scan_en on a multicycle of six
                                periods (37.5 ns)
=========  =========  =======  ==============================================

scan_en is timed in capture only, since the other modes hold it by case
analysis. In capture every port, scan_en among them, keeps the test modes'
budget of 10 ns and has six core periods to its register, because the tester
moves inputs and strobes outputs on its own 40 ns cycle and holds them from
the launch pulse through the capture pulse. The launch-on-capture bench
asserts that no input moves within 37.5 ns of a pulse. scan_en's buffer tree
is repaired for setup and hold with the rest of the design.

Every register bank of 8 bits or more that holds between its loads sits
behind a clock gate of its own (the clock_gate wrapper around the kit's
integrated clock gate), opened by the bank's load condition, whose test enable
is scan_en: in shift every gate is open, and in capture each follows its
functional enable. A gate below a unit gate takes the unit's gated clock.
APB banks have gates on pclk opened only by pclk registers. The SRAM port
gates and the read-data gates behind them open one cycle apart: the read-data
register's gate follows the registered read.

The SRAM clock pins are the only intended clock offset. They are clocked 0.7 ns
ahead of the mean arrival at the clk registers at the slow corner, because the
5.6 ns read access leaves too little of the 6.25 ns period for the register that
takes the read data. That register stands beside the macro's read data pin and
loads on its gated clock alone, with no load multiplexer after the access. The
earlier edge also covers most of the input hold that the macros need, and it is
paid for in setup at the SRAM inputs. Every other
branch of clk (the registers behind the unit and bank clock gates, and the
APB registers behind the clock mux in test) is balanced with the ungated
registers, so you should read any offset between them as skew.

rst_n resets the core and presetn the APB domain. Each is active low, asserted
asynchronously, and released through a reset synchronizer in its own domain,
which test_mode bypasses. The APB domain also sees rst_n through a two-flop
synchronizer, which both asserts and releases on pclk edges. rst_n lasts at
least 16 clk cycles and presetn at least 4 pclk cycles, so each spans three
cycles of the other clock and clears every pipeline and handshake behind it.

=================  ===============================================================
Reset              Effect
=================  ===============================================================
rst_n alone        The core stops at once: pages being filled, decoded or drained
                   are lost, out_valid falls, and in_ready stays low until the
                   reset and the enable synchronizer have been released. Rows are
                   then dropped until in_first. The APB registers keep their
                   values, and a page result in flight is dropped.
presetn alone      The registers return to their reset values (enable 0,
                   counters 0, interrupt low), and no APB transfer completes
                   while the APB domain is in reset. The core finishes the pages
                   it holds, and their results are dropped while the result
                   crossing is blanked. Because enable reads 0, the core accepts
                   no new page until software sets it again, except the page
                   that an in_first inside a page being filled starts.
Both               The whole block starts from its reset state.
=================  ===============================================================

Crossings
~~~~~~~~~

=========================  ==============  ========================================================
Signal                     Direction       Scheme
=========================  ==============  ========================================================
Enable                     pclk to clk     Two-flop synchronizer, reset by the core reset; takes
                                           effect between pages
Page result                clk to pclk     Held data (not reset) qualified by a toggle, three-flop
                                           synchronizer, edge detector; loaded into PAGE_STATUS and
                                           judged against REFRESH_THRESHOLD on the same edge
Framing error event        clk to pclk     Toggle, three-flop synchronizer, edge detector; an
                                           error less than eight clk cycles after a counted one is
                                           not counted
rst_n                      to pclk         Two-flop synchronizer that blanks the edge detectors
=========================  ==============  ========================================================

The core loads the held result and then flips the result toggle when a page's
decode ends. At P = 64 the toggle flips 2,311 clk cycles after the page's row 0
is accepted, and PAGE_STATUS loads on the fourth or fifth pclk edge after that.
While either reset is asserted, and for two pclk cycles after the later
release, each edge detector follows its synchronizer, so no event is made up
when a toggle returns to zero in reset. Because the rst_n copy in the pclk
domain takes two flops and the toggle three, the blanking always arrives before
a toggle that the core reset has cleared. The held data has no reset, so a load
that coincides with a core reset takes a whole result or none. A page whose
decode has not ended when rst_n asserts is lost with its result. A result whose
toggle has already flipped is counted once, whole, or dropped if the blanking
reaches the edge detector first; it is never counted twice, and a toggle that
the reset returns to zero makes no event. The interrupt is driven from a pclk
register. Every crossing is bounded by set_max_delay of one core period,
6.25 ns, within the 7.5 ns that the limits allow.

Test
----

Every flip-flop but the spare cells' is a scan flop, in eight chains balanced
to one flop and stitched by placement. Clock gates are clock_gate (sg13g2_slgcp_1) with their
test enable on scan_en. They gate each SRAM port's clock and the row and outer
decoders' registers when idle. Scan ports are declared in the RTL: scan_in and
scan_out (8 bits each), scan_en and test_mode. No chain ends on the first stage
of a synchronizer. The memory test's flops are scan flops on the chains like
every other, and its BIST enables are held at 0 while test_mode is 1.
