Read path from page buffer 2 (low)
==================================

In the release 1.0 layout the worst functional setup path at the slow corner
runs from the A_DOUT[27] pin of page buffer 2 (low), instance
u_page_buffers.u_buffer2_lo.u_macro, to its read register, at +0.170 ns in
sign-off. These runs found why that read data bit drives 255 fF, and mended
it with a buffer rule that the ECO stage can run. Every figure was measured
on a copy of the release 1.0 layout (final.odb, final.slow.spef and
final.fast.spef from the main build) in /var/cache/thornbill/h_path. The
layout tool opened it as the flow does (open_libraries, read_modes,
read_corner_spefs) on 2 threads. "Flow extraction" below means the SPEF that
write_corner_spefs writes, and "sign-off" means ``signoff run
signoff/thornbill_ecc.toml --only slack`` with ``-D build=`` set to a folder
that holds the DEF under test.

Cause
-----

The path on the release's own extraction (func_slow, ns and pF):

::

    Fanout  Cap    Slew   Delay  Time
         1  0.006  0.070  5.567  6.631 ^ u_page_buffers.u_buffer2_lo.u_macro/A_DOUT[27]
                   0.053  0.000  6.631 ^ max_cap3815/A (sg13g2_buf_1)
         1  0.257  1.615  1.182  7.812 ^ max_cap3815/X (sg13g2_buf_1)
                   1.636  0.156  7.968 ^ u_page_buffers.u_buffer2_lo._374_/A1 (sg13g2_a22oi_1)
         1  0.004  0.303  0.418  8.386 v u_page_buffers.u_buffer2_lo._374_/Y (sg13g2_a22oi_1)
         1  0.004  0.089  0.122  8.508 ^ u_page_buffers.u_buffer2_lo._375_/Y (sg13g2_inv_1)
                                 0.118   slack (MET)

net3815 has one load. It is no distant register, mux tree or fanout but the
enable mux of the bit's own read register (a22oi with the register's
Q on B1, then an inverter into D). The buffer stands just below the macro's
south pin edge at (1236.0, 232.6) um. The mux and the register
a_read_data[27] stand at (1283.2, 568.3) and (1279.2, 570.8), in the middle
band above the strip pair of page buffer 2 (y 249 to 386) and the syndrome
memories (y 390 to 527). The register's Q feeds u_row_output and the page
buffers' read mux at y of about 700, which drew the read logic there.
Placement counts the wire as if it crossed the strip pair. No signal can cross
it, because the macros block Metal1 to Metal4 and a routing blockage covers
Metal5 above them. The router took the wire round the west end of the strip
pair and the symbol memory, 1,993 um in all: 600 um of Metal1 along the
macro's south edge, then Metal4 north at x = 440 um and 841 um of Metal5 east
to the mux.

Repair inserted max_cap3815 at placement for the SRAM output's capacitance
limit of 64 fF. No later stage sized it for the routed wire:

=============  =====  =========  =========  ==========  =======================================
Stage          Cell   Load (fF)  Slew (ns)  Slack (ns)  Why the cell stayed
=============  =====  =========  =========  ==========  =======================================
Placement      buf_2  65         0.215      +0.913      inserted for the 64 fF pin limit
Clock repair   buf_1  64         0.412      +1.264      sized down for area on a path that met
Global route   buf_1  199        1.256      +0.565      no limit broken with the 20% and 30%
                                                        margins, and setup repair runs only on
                                                        a failing worst slack (+0.027)
Routed, final  buf_1  257        1.615      +0.118      0.257 pF is under buf_1's 0.3 pF less
                                                        10%, and +0.118 clears the ECO's 0.1 ns
                                                        setup margin
Sign-off       buf_1  255        1.609      +0.170
=============  =====  =========  =========  ==========  =======================================

The first three rows were estimated on that stage's database (placement
estimates, then global routes). The clock repair's timing repair reports 902
cells sized down, and says that before detailed routing it sizes every cell
for slack and area together.

The other bits of the macro and the other macros show the same pattern. Page
buffers 0 (high), 1 (high), 2 (high) and 2 (low) have their read logic on the
far side of a strip pair. Of their 128 read data bits, 97 route over 1 mm,
behind buffers of size 2 or 4. Bit 27 was the only one at size 1 on such a
route, and at 2,014 um from the pin one of the longest. The A_DOUT bits before the fix
(B_DOUT is unconnected everywhere):

====================  ================  ==================  ================  ===============
SRAM                  Bits over 100 fF  Longest route (um)  Worst slack (ns)  Bits under 1 ns
====================  ================  ==================  ================  ===============
page buffer 2 (low)   30                2,014               +0.170            16
page buffer 1 (high)  32                2,239               +0.680            16
page buffer 0 (high)  32                2,137               +0.767            13
page buffer 2 (high)  31                1,912               +0.922            9
coset memory (high)   0                 307                 +0.817            1
page buffer 1 (low)   9                 637                 +1.232            0
page buffer 0 (low)   5                 746                 +1.334            0
syndrome memory 0     14                764                 +1.184            0
syndrome memory 1     1                 546                 +1.321            0
coset memory (low)    0                 263                 +1.407            0
symbol memory         0                 479                 +1.443            0
====================  ================  ==================  ================  ===============

The loads, routes and bit counts come from the flow extraction and the worst
slack from sign-off. Only bit 27 was within 0.5 ns of failing.

Fix
---

An ECO can't move the read logic to the pin side, so the fix gives the routed
wire a driver of the size it needs. flow/read_path_repair.tcl defines
``repair_read_paths ?scene?`` (default func_slow). It follows every output of
every macro through the lone sg13g2_buf cells that it drives, and reads each
buffer's load from the parasitics in memory. A buffer whose load exceeds a
quarter of its Liberty capacitance limit (0.3 pF times the drive strength)
needs the smallest larger buffer that carries the load within an eighth of its
limit. Start cells may not move, so the buffer is resized only where the larger
cell fits in the free sites at its place (fill removed). Elsewhere a new buffer
of that size is inserted after it, at its place, for legalization to settle.
Resized and new buffers are set dont_touch, so that a later repair's sizing
for area can't take them back down. The procedure stops with an error if none
of the nets carries wire capacitance, since the rule would then see only pin
loads. Without a SPEF it stopped so: "none of the 218 SRAM output buffer nets
has wire parasitics".

The ECO must call it after it records the start cells and the nets' pins,
after ``remove_fillers`` and ``global_route -start_incremental``, and before
legalization, so that the new buffers are placed and the changed nets routed
again. A first form of the rule resized every buffer. 30 of those 87 cells
then had to move by more than 5 um (up to 40 um) to legalize, which start
cells may not do.

On the release the rule changed 87 of the 218 buffers on SRAM outputs, for
1,591 um2 of cell area. It resized 47 in place (46 from buf_2 to buf_8, one
from buf_1 to buf_4) and inserted 40 (37 buf_8 and 3 buf_4). max_cap3815 had
no room, so read_buffer9434 (buf_8) now drives net3815 after it. Of the 87,
85 lie on the four page buffers above (24, 24, 21 and 16), and one each on
coset memory (high) and syndrome memory 0.

The copy then went through the ECO stage's steps without its repairs. Every
start cell was held in place while legalization placed the 40 new buffers
(11 um from their drivers on average, 40.4 um at most), and check_placement
passed with no start cell moved. Then came fill, the removal of the wires of
the 174 touched nets, the incremental global route and detailed routing, which
ended with 0 violations after 3 antenna jumpers. The router took net3815 round
the west end of the strip pair again (2,012 um, 277 fF). Last, the copy was
extracted with write_corner_spefs.

Results
-------

The path:

===================================  =======================  =========  ==========
Layout                               Driver of the wire       Load (fF)  Slack (ns)
===================================  =======================  =========  ==========
Release, flow extraction             max_cap3815 (buf_1)      257        +0.118
Release wires, buffer inserted       read_buffer9434 (buf_8)  257        +1.226
ECO copy, rerouted, flow extraction  read_buffer9434 (buf_8)  277        +1.180
ECO copy, sign-off                   read_buffer9434 (buf_8)             +1.195
===================================  =======================  =========  ==========

Sign-off's worst setup slack rose from +0.170 to +0.377 ns, and its worst hold
slack stayed at +0.122 ns (flow extraction, fast corner: +0.099 ns before and
after). The worst A_DOUT path of page buffers 2 (low), 1 (high), 0 (high) and
2 (high) went from +0.170, +0.680, +0.767 and +0.922 to +1.168, +0.973,
+1.061 and +1.233 ns in sign-off. The flow extraction of the copy shows no
setup, hold, slew or capacitance miss in any scene, as on the release.

The path and the next ten worst func-slow setup paths, before and after
(slack in ns):

======================================  ======================================  ======  ======  ========  ========
Start                                   End                                     Flow    Flow    Sign-off  Sign-off
                                                                                before  after   before    after
======================================  ======================================  ======  ======  ========  ========
u_buffer2_lo.u_macro/A_DOUT[27]         u_buffer2_lo.a_read_data[27]/D          +0.118  +1.180  +0.170    +1.195
u_sequencer.lookup_frame[1]/Q           u_outer_decoder.lookup_value[2]/D       +0.218  +0.261  +0.332    +0.377
u_sequencer.lookup_frame[1]/Q           u_outer_decoder.lookup_value[5]/D       +0.401  +0.419  +0.477    +0.495
u_sequencer.d_slot[0]/Q                 u_buffer2_lo.u_macro/B_DIN[17]          +0.407  +0.377  +0.555    +0.526
u_sequencer.update_symbol[2]/Q          u_syndrome_memory1.u_macro/B_DIN[12]    +0.435  +0.433  +0.697    +0.697
u_sequencer.d_slot[0]/Q                 u_buffer2_lo.u_macro/B_DIN[5]           +0.465  +0.449  +0.623    +0.606
u_sequencer.update_symbol[2]/Q          u_syndrome_memory1.u_macro/B_DIN[18]    +0.488  +0.502  +0.746    +0.760
u_sequencer.update_symbol[2]/Q          u_syndrome_memory1.u_macro/B_DIN[24]    +0.497  +0.494  +0.813    +0.810
u_sequencer.update_symbol[2]/Q          u_syndrome_memory0.u_macro/B_DIN[24]    +0.511  +0.513  +0.810    +0.813
u_outer_decoder.u_solver.locator[26]/Q  u_outer_decoder.u_solver.locator[19]/D  +0.543  +0.543  +0.884    +0.884
u_sequencer.d_slot[10]/Q                u_syndrome_memory0.u_macro/B_DIN[9]     +0.549  +0.552  +0.869    +0.872
======================================  ======================================  ======  ======  ========  ========

The u_page_buffers prefix and the registers' $_DFF suffixes are left out. The
list is ranked by the flow extraction. Before the fix, sign-off ranked four
more read paths among its eleven worst: A_DOUT[3] of page buffer 1 (high) at
+0.680, A_DOUT[5] and [6] of page buffer 0 (high) at +0.767 and +0.779, and
A_DOUT[18] of page buffer 2 (low) at +0.780. After it they are at +1.098,
+1.150, +1.173 and +1.244, and lookup_value[3] (+0.839) and B_DIN[3] of page
buffer 2 (low) (+0.852) take their places. Paths that the fix does not touch
moved by up to 0.045 ns either way, because the detailed router also reroutes
parts of neighbouring nets, clock nets among them (clkbuf_7_5__f_clk went from
143 to 155 fF).

Not checked
-----------

The procedure was not run inside the ECO stage of a full ``make final``,
which starts from the routed database rather than the release and reroutes
the touched nets itself. Sign-off ran the slack group only, so the
electrical, antenna, DRC, LVS and equivalence checks were not run on the
copy. No picture was drawn, since the routed wire's segments in the DEF showed
the detour. The B_DIN write paths of page buffer 2 (low) and the lookup_value
paths, now the worst, were left as they are.
