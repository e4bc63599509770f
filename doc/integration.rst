Thornbill-ECC integration notes
===============================

Thornbill-ECC is delivered as one hard block, ``thornbill_ecc``, of 2,176.80 by
1,394.82 um in IHP SG13G2. It holds 11 SRAM macros and about 36,900 cells,
routes its signals and clock on Metal2 to Metal5 (the clock may also use
Metal1, and in release 5.2 none of it does), and carries its power grid on
TopMetal1 and TopMetal2, with supply pins on TopMetal2. Signal pins are on
Metal3 on the west and east edges and on Metal4 on the north and south
edges. This guide tells you what the chip top must provide, where you may
route over the block, and which views you get.

Release 4.0 adds a memory built-in self-test of the 11 SRAMs and at-speed
scan capture to release 3.0, with release 3.0's function, core clock (160 MHz),
latency, page period, ports, pin shapes, pin order, outline, power grid,
supply taps and macro places, so it drops into the chip top in place of
release 3.0 without a change to the top's floorplan, routing or supply
connections. The APB register map grows (the interface document, section
Register map). You must take the new timing models into the chip's timing,
give the chip's test program the memory test and the launch-on-capture
protocol (the scan and test hand-off), and take the test power figures below
into the supply plan.

Release 5.1 is a new layout from synthesis on, with one correction in the row
input stage (runs/release_5_1.rst). It keeps release 4.0's ports, pins, pin
order, outline, power grid, supply taps, clocks, constraints, modes and
registers, so it replaces release 4.0 without a change to the chip top's
floorplan, routing or supply connections. Sign-off's frozen check holds the
ports, pins, pin order and outline to the release 4.0 layout. You must time
the chip top again with the new timing models and make new scan patterns for
the new chains.

Release 5.2 lays the block out again from synthesis on, with release 5.1's
RTL, and keeps everything that the paragraph above lists. Its grid adds two
straps beside the decided-symbol macro, in a column that a chip top could not
route through before (Power), and the clk root stands on a strap 120 um from
the pin.
Take release 5.2's timing models in place of release 5.1's, and make scan
patterns for its chains.

Figures that the layout sets come from the whole sign-off run of release 5.2
with --release from a clean clone (runs/signoff_release_5_2.rst), unless a row
says otherwise. The sign-off command passed with a worst setup slack of
+0.311 ns (func and capture, slow) and a worst hold slack of +0.110 ns (fast).
Where this guide says that a figure is unchanged from an earlier release, the
5.2 run gave the same value or release 5.2 keeps that part of the layout.

Clocks
------

=====================  ======  =========  ===================  ======================================
Clock                  Port    Edge       Period               Drives
=====================  ======  =========  ===================  ======================================
Core clock             clk     west       6.25 ns (160 MHz)    Every register but the APB registers
APB clock              pclk    north      20 ns (50 MHz)       APB registers
Test clock             clk     west       40 ns (25 MHz), and  Every register, in shift and capture
                                          two capture pulses
                                          6.25 ns apart
=====================  ======  =========  ===================  ======================================

clk and pclk are asynchronous to each other. Every path between them passes a
synchronizer or a toggle-qualified hold register and is bounded to one core
period, 6.25 ns. You may run clk slower than 160 MHz; the block met 6.25 ns
with 0.311 ns to spare at the slow corner, so its highest core clock there is
about 168.4 MHz (5.939 ns).

A synchronizer's first stage has one period less its clock-to-output and the
second stage's setup to settle: at 160 MHz and the slow corner about 5.5 ns
(6.25 ns less about 0.39 ns and 0.33 ns for the kit's scan flop), against
6.8 ns at 133 MHz. The pclk synchronizers keep 19.3 ns at 50 MHz. The kit
gives no metastability constants for its flops, so no MTBF is stated; if your
safety analysis needs one, take the settling time above with your own
figures for the flop.
The constraints add 0.2 ns of setup and 0.05 ns of hold uncertainty to every
clock. In test mode the clock multiplexer feeds clk to the APB registers, so
the test clock alone shifts and captures the whole block, and pclk may be
held at 0.

The APB clock, the shift clock, the uncertainties, the derates and the clock
multiplexer are unchanged from release 3.0. Capture now runs at the core
period, and the tree is built with a skew bound of 0.25 ns (release 3.0:
0.15 ns).

Each clock has its own tree, from its pin, built from buffers alone. The
insertion delays in the functional mode at the slow corner are:

==============================  ==================  ========  ======================
Pins                            Insertion           Skew      Insertion, release 4.0
==============================  ==================  ========  ======================
clk, 4,021 registers            2.214 to 2.489 ns   0.539 ns  2.257 to 2.559 ns
clk, 21 SRAM clock pins         1.500 to 1.635 ns   0.310 ns  1.541 to 1.642 ns
pclk, 408 registers             1.334 to 1.397 ns   0.221 ns  1.333 to 1.465 ns
==============================  ==================  ========  ======================

Skew here is the latest late arrival less the earliest early one, so it
holds the 5% OCV derate. The clk registers include the 47 spare flops. In
shift the APB registers run on clk too, and the 4,429 registers then arrive
at 2.214 to 2.489 ns with 0.539 ns of skew. The clk tree is longer than
release 3.0's, by 0.2 to 0.3 ns, because the block has 37 more gated branches
and 1,000 more registers than release 3.0.

The block holds 118 clock gates, each the kit's integrated clock gate
(sg13g2_slgcp_1) with its test enable on scan_en. 92 of them gate register
banks on clk (36 of them the memory test's, closed in function), 5 gate the
APB register banks on pclk and 21 gate the SRAM ports. The tree builder
balances every gated branch with the ungated registers, and each branch's
mean arrival lies within 0.115 ns of theirs. The SRAM clock pins are clocked
0.683 to 0.818 ns ahead of the mean of the registers on purpose. The early
edge gives the 5.3 ns read access more of the period and covers most of the
input hold that the macros need at the slow corner. ``make clock-report``
lists every register, macro clock pin and gated branch.

Resets
------

The resets are unchanged from release 1.2.

=========  ===========  ==========  ===============  ==========================================
Reset      Port, edge   Active      Minimum length   Release
=========  ===========  ==========  ===============  ==========================================
Core       rst_n, west  low         16 clk cycles    Through a two-flop synchronizer on clk
APB        presetn,     low         4 pclk cycles    Through a two-flop synchronizer on pclk
           north
=========  ===========  ==========  ===============  ==========================================

Both resets may assert asynchronously. Each minimum spans three cycles of the
other clock, which the block needs to clear the crossings between the
domains. rst_n also reaches the APB domain, through a two-flop synchronizer
that blanks the result and framing event detectors. What each reset clears is
given in the Thornbill-ECC specification, section Clocks, resets and modes.

In test mode (test_mode at 1) each synchronizer is bypassed, so the reset pins
act directly on the registers in both assertion and release. The scan and
test hand-off describes their use on the tester.

Lockstep checker
----------------

The schedule is fixed, so a lockstep checker can predict every output cycle
from the input alone. Every row of an accepted page leaves on the east port
exactly the latency after the cycle in which it was accepted on the west
port, whatever the errors. The 256 rows of a page leave on consecutive
cycles with out_valid set, row 0 with out_first set.

=========================================  ===============  ===================================
Figure (CHIEN_POSITIONS = 64)              Value            Source
=========================================  ===============  ===================================
Latency, row accepted to row presented     2,313 clk        ``make latency-final`` on the final
                                           cycles           netlist, commit 45b296f
Latency limit                              2,380 cycles     specification
Page period                                2,048 cycles     ``make latency-final``, specification
=========================================  ===============  ===================================

The input accepts a new page at most once a page period, counted from the
first row of the last complete page. in_ready stays low until then, so your
source must wait for in_ready before it offers row 0 of the next page. A
page dropped for a framing error leaves no output rows and does not restart
the page period. After rst_n the period starts afresh. The latency holds for
CHIEN_POSITIONS = 64 only, the value in this layout.

Ports and budgets
-----------------

The drive, load and budgets are unchanged from release 1.2, and so are the
constraints. Every input must be driven by a cell no weaker than
sg13g2_buf_4, and every output may be loaded with at most 15 fF. Each budget
is the part of the clock period that the chip top may use outside the block. An input's figure is the
latest arrival after the clock edge, and an output's figure is the time that
the top needs before the next edge. Budgets count from the mean clock arrival
at the block's registers, and every minimum is 0 ns.

=======  =====  ==================================================  ========  =========
Mode     Clock  Ports                                               Input     Output
=======  =====  ==================================================  ========  =========
func     clk    in_valid, in_first, in_data                         3.4 ns
func     clk    in_ready                                                      3.4 ns
func     clk    out_valid, out_first, out_data, out_status                    3.0 ns
func     clk    scan_in, scan_out                                   1.875 ns  1.875 ns
func     pclk   psel, penable, pwrite, paddr, pwdata                10.0 ns
func     pclk   prdata, pready, pslverr, irq                                  10.0 ns
shift    clk    every data port, APB and scan ports included        10.0 ns   10.0 ns
capture  clk    every data port, APB and scan ports included        10.0 ns   10.0 ns
=======  =====  ==================================================  ========  =========

rst_n and presetn are bounded to 6.25 ns from their pins in every mode, with no
hold check. test_mode is constant in each mode, and so is scan_en in func and
shift. In use, drive test_mode and scan_en to 0 from power-up on. scan_en
changes between shift and capture, so its paths to every scan flop's select
and every clock gate's test enable must settle within one test clock period.

Power
-----

Supply taps
~~~~~~~~~~~

Each rail has five pins on TopMetal2, three on the north edge and two on the
south edge. Each pin is a 10 by 10 um square at the die edge, over the end of
a TopMetal1 strap of its own net, to which a field of TopVia2 cuts joins it.
Coordinates are in um from the block's lower-left corner. They are unchanged
from release 1.2, and the 3.0 run's build/final.def holds the same shapes.

=====  =====  ==========  ======================================
Net    Edge   Centre x    Rectangle (x0, y0) to (x1, y1)
=====  =====  ==========  ======================================
VSS    north  520.12      (515.12, 1384.82) to (525.12, 1394.82)
VDD    north  570.12      (565.12, 1384.82) to (575.12, 1394.82)
VDD    north  1,070.12    (1065.12, 1384.82) to (1075.12, 1394.82)
VSS    north  1,120.12    (1115.12, 1384.82) to (1125.12, 1394.82)
VSS    north  1,620.12    (1615.12, 1384.82) to (1625.12, 1394.82)
VDD    north  1,670.12    (1665.12, 1384.82) to (1675.12, 1394.82)
VSS    south  720.12      (715.12, 0.00) to (725.12, 10.00)
VDD    south  770.12      (765.12, 0.00) to (775.12, 10.00)
VSS    south  1,420.12    (1415.12, 0.00) to (1425.12, 10.00)
VDD    south  1,470.12    (1465.12, 0.00) to (1475.12, 10.00)
=====  =====  ==========  ======================================

Ring and straps
~~~~~~~~~~~~~~~

The ring and straps are unchanged from release 1.2, and the figures below
were read again from the 2.0 run's build/final.def; release 3.0 keeps them. The ring runs round the
core in the 45 um margin, with its west and east sides on TopMetal1 and its
south and north sides on TopMetal2. VDD is the inner line and VSS the outer
one.

==============================  ==========================================================
Ring figure                     Value (flow settings and build/final.def)
==============================  ==========================================================
Line width                      10 um
Spacing between VDD and VSS     6 um
Offset from the core            5 um (VDD inner edge to the core edge)
VSS line, west and east         x 14.12 to 24.12 and 2152.68 to 2162.68, TopMetal1
VDD line, west and east         x 30.12 to 40.12 and 2136.68 to 2146.68, TopMetal1
VSS line, south and north       y 14.36 to 24.36 and 1370.46 to 1380.46, TopMetal2
VDD line, south and north       y 30.36 to 40.36 and 1354.46 to 1364.46, TopMetal2
Core                            x 45.12 to 2131.68, y 45.36 to 1349.46
==============================  ==========================================================

=========  ==========  =====  ========  =================================  ==================================
Layer      Direction   Width  Pitch     Centre lines                       Extent
=========  ==========  =====  ========  =================================  ==================================
TopMetal1  vertical    6 um   100 um    VDD at x = 70.12 + 100 n (to       die edge to die edge, south to
                              per net   2,070.12), VSS at x = 120.12 +     north
                                        100 n (to 2,120.12)
TopMetal2  horizontal  6 um   100 um    VDD at y = 70.36 + 100 n (to       between the sides of the ring of
                              per net   1,270.36), VSS at y = 120.36 +     its net
                                        100 n (to 1,320.36)
TopMetal1  vertical    3 um   25 um     VDD at x = 463.21 to 563.21, VSS   y 417.36 to 832.99, over the
                              per net   at x = 475.71 to 575.71            decided-symbol macro
=========  ==========  =====  ========  =================================  ==================================

Straps of the two nets alternate, so neighbouring centre lines of one layer
are 50 um apart. Over the decided-symbol macro the core straps at x = 470.12,
520.12 and 570.12 stop between y = 405 and 419 and resume between y = 850 and
854, and two short 6 um TopMetal1 straps lie beside the macro at x = 596.72
(VDD) and 605.84 (VSS), from about y = 404 to 855. Over the SRAM strips
the macros' supply is carried on Metal5 straps (3 um at 25 um pitch) that
rise to TopMetal1.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

You may not route over the block on Metal1 to Metal5. The block routes
signals on all five and carries the SRAM supply on Metal5.

On TopMetal1 and TopMetal2 you may route in the gaps between the block's
straps and outside the decided-symbol macro's area, vertically on TopMetal1
and horizontally on TopMetal2. The gaps are 44 um wide between straps 50 um
apart. Your wires must keep these spaces from the block's shapes:

=========  ===================================================  ===========
Layer      Case                                                 Space
=========  ===================================================  ===========
TopMetal1  every line                                           1.64 um
TopMetal2  lines side by side for 50 um or less                 2 um
TopMetal2  lines side by side for more than 50 um where one is  5 um
           wider than 5 um (every block strap and ring line)
=========  ===================================================  ===========

The spaces come from the technology LEF, and the 5 um rule is the kit's
TM2.bR. On the 5.2 layout, ``make check-topmetal2`` found no pair of wide
TopMetal2 lines closer than 6.000 um (the ring lines). The abstract
obstructs exactly the block's straps and ring on TopMetal1 and TopMetal2, and
leaves the supply taps and the gaps between the straps free, so a router that
reads it sees the same room as these tables give.

Fill and density
~~~~~~~~~~~~~~~~

The block has filler and decap cells in its rows but no metal fill, and
density was not checked on the block. The sign-off configuration leaves the
kit's density rules off, and sign-off's DRC of the 5.2 run notes "density was
not checked". Without fill those rules would judge bare wiring, and the
density windows (200 um, stepped by 100 um) reach beyond the block's edge
into the chip. You must fill the chip, the block's area included, and close
density there. The technology LEF asks for 35% to 60% on Metal1 to Metal5
and 25% to 70% on TopMetal1 and TopMetal2 in each window. The block's own TopMetal
grid covers about 12% of each layer (6 um straps every 50 um).

Grid sizing and supply plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Static IR drop and current density are judged at 1.25 times the highest of
four measured figures: the functional peak, the memory test's busiest pass,
scan shift and the worst launch-to-capture cycle, each at typ on the final
netlist. ``make peak-power`` measures the functional peak over the workload's
steady state, in which 15 page periods of peak pages fill, decode and drain
back to back (13,116 to 205,116 ns of the workload run at 6.25 ns), and weighs
each SRAM clock edge by its port's control states. ``make mbist-power``
measures each pass of the memory test (5,120 cycles) the same way, and ``make
test-power`` the shift of a whole load at 40 ns and each launch-to-capture
cycle (6.25 ns) of 16 random patterns. Sign-off takes its power and static
drop over the functional window, with ``[power] macro_mw`` adding each SRAM
master's largest missing edge power (2.20 mW dual-port, 0.90 mW single-port).
``make check-em`` scales sign-off's currents and drop to 1.25 times the
highest figure and holds every wire and via under 70% of its DC limit.

=============================================  ===============================  ===============================
Figure, typical corner                         Release 5.2, 160 MHz             Release 4.0, 160 MHz
=============================================  ===============================  ===============================
Functional peak, measured                      39.843 mW                        40.536 mW
Functional peak, measured, slow corner         33.358 mW                        33.943 mW
Sign-off power over the window                 51.045 mW                        51.734 mW
Memory test, busiest pass (group 0, port B)    43.764 mW                        43.777 mW
Memory test, group 0 and group 1 averages      40.887 and 31.287 mW             40.900 and 31.530 mW
Scan shift at 25 MHz, a whole load             24.934 mW                        25.017 mW
Launch to capture, mean and worst of 16        100.347 and 134.601 mW           103.482 and 123.801 mW
Figure used for scaling                        134.601 mW (launch to capture)   123.801 mW (launch to capture)
Static drop at 1.25 times it, VDD and VSS      1.82% and 1.40%                  1.35% and 1.37%
Worst current density at 1.25 times it         55.2% of the limit (Metal1)      52.5% of the limit (Metal1)
=============================================  ===============================  ===============================

The launch-to-capture figure is the energy of one pattern from the launch
pulse to the capture pulse over 6.25 ns. About 60% of it is in the SRAMs,
whose enables random scan data sets. Judged statically it is a worst case,
since a tester repeats the pair only once every shift of 554 cycles, and the
shift itself draws 24.934 mW. For the chip's supply plan, take the functional
peak as the block's draw in its steady state at 160 MHz, and the memory test's
busiest pass (43.764 mW) while the key-on test runs. At a slower core
clock the draw falls in proportion to the clock, less the leakage (about
0.07 mW at typical). The block's grid was judged at 168.3 mW.

The current limits are those of the SG13G2 Process Specification, section
Maximum Current Densities, where they are lower than the technology LEF's,
and the LEF's otherwise. The document states vias per cut, as the LEF does.
It gives its limits for 105 C, and none at 125 C, the slow corner's
temperature, so the check uses the 105 C figures. An estimate by Black's
equation, with an assumed activation energy of 0.8 eV and a current exponent
of 2, puts the 125 C limit at 54% of the 105 C figure, and the worst wire
then at 102.3% of it at 1.25 times the worst launch-to-capture cycle. That
figure is an estimate on an estimate and is not judged: the launch-to-capture
power lasts one 6.25 ns cycle in each shift of 554 cycles, so its average
current, which sets electromigration, is far lower.

Compact derivative
------------------

Release 5.0 adds ``thornbill_ecc_compact``, the same block in a smaller
outline for a second chip: release 4.0's RTL, function, clocks, modes, memory
test and launch-on-capture, with release 4.0's ports, pin sides, pin layers
and pin order. Its cell name in every view stays ``thornbill_ecc``, the RTL's,
so a chip takes one of the two, never both. Its views are written into
build/compact/handoff by ``make handoff CONFIG=compact``, and its LEF,
Liberty, SDC and spare listing are committed in views/compact/. Everything
else in this guide applies to it too, except the figures below, which come
from its sign-off runs (runs/signoff_release_5_0.rst).

========================================  ================================================
Figure                                    Compact derivative
========================================  ================================================
Die                                       2,010.24 x 1,288.98 um, 2,591,159 um2
Core                                      1,920.00 x 1,198.26 um (4,000 sites by 317 rows),
                                          x 45.12 to 1,965.12, y 45.36 to 1,243.62
Aspect ratio of the core                  1.602:1, long west to east
Strips                                    the five of release 4.0, against the north edge
                                          and 80 um from the east edge, with a 40 um channel
                                          between the two macros of a strip
Bands and west column                     168.5 um each; 394.3 um
West pins (Metal3)                        69, y 55.44 to 1,233.54
East pins (Metal3)                        82, y 55.44 to 1,233.54
North pins (Metal4)                       84, x 55.20 to 419.04, over the west column
South pins (Metal4)                       18, x 84.96 to 1,925.28
========================================  ================================================

The pins keep release 4.0's order along each edge and are spread by the same
rules over the shorter edges; in_data[31:0] and out_data[31:0] stay in the
upper half. The supply taps are 10 by 10 um squares on TopMetal2 at the die
edge, as in release 4.0, at the strap nearest a quarter of the width (north)
and a third (south):

=====  =====  ==========  ======================================
Net    Edge   Centre x    Rectangle (x0, y0) to (x1, y1)
=====  =====  ==========  ======================================
VDD    north  470.12      (465.12, 1278.98) to (475.12, 1288.98)
VSS    north  520.12      (515.12, 1278.98) to (525.12, 1288.98)
VDD    north  970.12      (965.12, 1278.98) to (975.12, 1288.98)
VSS    north  1,020.12    (1015.12, 1278.98) to (1025.12, 1288.98)
VDD    north  1,470.12    (1465.12, 1278.98) to (1475.12, 1288.98)
VSS    north  1,520.12    (1515.12, 1278.98) to (1525.12, 1288.98)
VSS    south  620.12      (615.12, 0.00) to (625.12, 10.00)
VDD    south  670.12      (665.12, 0.00) to (675.12, 10.00)
VSS    south  1,320.12    (1315.12, 0.00) to (1325.12, 10.00)
VDD    south  1,370.12    (1365.12, 0.00) to (1375.12, 10.00)
=====  =====  ==========  ======================================

The ring keeps release 4.0's widths and spacing: VSS outer at x 14.12 to
24.12 and 1,986.12 to 1,996.12 (TopMetal1) and y 14.36 to 24.36 and 1,264.62
to 1,274.62 (TopMetal2), VDD inner at x 30.12 to 40.12 and 1,970.12 to
1,980.12 and y 30.36 to 40.36 and 1,248.62 to 1,258.62. The TopMetal1 and
TopMetal2 straps keep their 6 um width and 100 um pitch for each net, from
the same offsets: TopMetal1 VDD at x = 70.12 + 100 n (to 1,870.12) and VSS at
x = 120.12 + 100 n (to 1,920.12), TopMetal2 VDD at y = 70.36 + 100 n (to
1,170.36) and VSS at y = 120.36 + 100 n (to 1,220.36). Short 6 um TopMetal1
straps lie beside macros at x = 407.48 and 1,930.52 (VDD) and 1,159.88 (VSS).
Between them lie 2 um TopMetal1 inner straps over the core alone, from about
y = 45 to 1,244: VDD at x = 107.62 + 100 n (to 1,907.62) and VSS at x =
157.62 + 100 n (to 1,957.62), so that every Metal1 rail meets a via stack at
least every 62.5 um. Those at x = 307.62 and 357.62 stop over the
decided-symbol macro, between y = 352 and 801. The Metal5 straps over the SRAM strips are release 4.0's.

The rules for routing over the block are release 4.0's, with narrower
TopMetal1 gaps: between the 6 um and 2 um straps they are 33.5 um and 8.5 um
wide in turn, in place of 44 um. The abstract obstructs the inner straps, so a
chip top that routed TopMetal1 over release 5.0's derivative must route again
around them.

Hand-off views
--------------

``make handoff`` and the measurement targets write the views into
build/handoff/ from the final database. They are rebuilt from the committed
files. The LEF, Liberty and SDC views are also committed under views/, and
sign-off compares them with the rebuilt ones. MANIFEST.txt gives the size and
SHA-256 of the GDS, the abstract, the models, the constraints, the netlist and
the SPEF files. In the 5.2 run, sign-off's rebuilt check found the committed
views equal to the rebuilt ones.

=================================  ======================================================
File                               Contents
=================================  ======================================================
thornbill_ecc.gds                  Layout with the kit's cells and SRAMs
thornbill_ecc.lef                  Abstract: outline, pins, obstructions
thornbill_ecc_slow.lib             Timing model, slow corner (1.08 V, 125 C)
thornbill_ecc_typical.lib          Timing model, typical corner (1.20 V, 25 C)
thornbill_ecc_fast.lib             Timing model, fast corner (1.32 V, -40 C)
thornbill_ecc.v                    Final netlist with scan chains
thornbill_ecc.slow.spef,           Extracted parasitics for each corner
thornbill_ecc.typical.spef,
thornbill_ecc.fast.spef
thornbill_ecc.func.sdc,            Constraints for each mode
thornbill_ecc.shift.sdc,
thornbill_ecc.capture.sdc
thornbill_ecc_scan.txt             Scan chains in order, with the netlist's SHA-256
                                   (``make scan-description``)
thornbill_ecc_spares.txt           Spare cell groups, each cell with its master and
                                   place, free or used (``make handoff``)
latency_report.txt                 Latency and page period of the workload run on the
                                   final netlist (``make latency-final``)
peak_power_report.txt              Steady-state peak power of the workload run at the
                                   slow and typical corners, by group, with the ten
                                   largest macros and cells (``make peak-power``)
em_report.txt, ir_report.txt       Current density and static drop at 1.25 times the
                                   peak, with the window and the figures they were
                                   scaled from (``make check-em``)
MANIFEST.txt                       Size and SHA-256 of the views above it
=================================  ======================================================

Each timing model is written with one corner loaded, from a copy of the
constraints without the set_driving_cell lines, so that the port driver is
not counted into every arc. The SRAM timing in every model comes from the
kit's Liberty.

The 5.2 timing models have the same pins as release 4.0's and the same 463
arcs of the same kinds and related pins, but every arc's values are new,
because the layout and the clock tree inside the block are. Replace the
earlier models with the 5.2 ones and time the chip top again at every corner,
with the core clock at 160 MHz. A top path that met timing against the earlier
models is not thereby met. The port budgets in ns are unchanged and still hold
inside the block, as sign-off's constrained and slack checks show. ``make
check-timing-model`` timed the ports of the 5.2 models against the flat
netlist at the three corners, and all 48 group checks agreed within 15 ps
plus 0.5% of the path delay, the largest difference being 9.9 ps (west
inputs, setup, slow).

Outline and floorplan
---------------------

The outline was fixed with the RTL at commit 9667d47, from the synthesized
netlist of that commit, which filled 52.88% of the core at the floorplan.
Every release since keeps it, and releases 2.0 to 5.2 also keep the macro
places. The cell figures below are release 5.2's (the floorplan stage's
report, the spare listing and sign-off's size figures), with release 4.0's
beside them.

=========================================  ======================================  ==========================
Figure                                     Release 5.2                             Release 4.0
=========================================  ======================================  ==========================
Standard cells after synthesis             28,759 cells                            28,877 cells
Standard cells in the final layout         36,924 cells, 0.5969 mm2                36,674 cells, 0.5942 mm2
                                           (scan, trees, spares, repair)
Macros (10 two-port, 1 single-port)        1.0122 mm2                              the same
Core                                       2,086.56 x 1,304.10 um                  the same
                                           (4,347 sites by 345 rows), 2.721 mm2
Die                                        2,176.80 x 1,394.82 um, 3.036 mm2       the same
Margin for the power ring                  45.12 um west and east,                 the same
                                           45.36 um south and north
Utilization at the floorplan               53.95% of the core                      53.97%
Utilization of the final layout            59.13% of the core                      59.03%
Aspect ratio                               1.600:1, long west to east              the same
=========================================  ======================================  ==========================

The ten two-port macros lie in five strips against the north edge, 80 um
from the east edge, with a 20 um channel between the two macros of a strip.
Their pins face three logic bands (204 um each) that run the full width of
the block. The decided-symbol macro is turned a quarter and sits in the west
column (581 um) beside band 2. Rows flow west to east along the bands.

Spare cells
-----------

The layout carries 47 groups of 11 spare cells (a scan flop with reset,
NAND2, NOR2, AOI22, XOR2, MUX2, an inverter, a buffer and their three tie
cells), 517 cells in all. The flow places the groups after global placement
so that every standard cell lies within 150 um of a group's centre, and in
release 5.2 the farthest lies 140.4 um away. The logic cells' inputs are tied
and their outputs open. Each spare flop is an sg13g2_sdfrbpq_1 on the clk tree
without a gate, with its D tied low, and the scan stitch puts it at the end of
a chain, so scan tests it and a fix that uses it can stay on its chain.
thornbill_ecc_spares.txt lists each group, and the metal-only ECO guide tells
you how to build a fix from them without changing the base layers. No spare
is used in release 5.2.

Test
----

Every flip-flop is a scan flop: 4,382 functional flops and the 47 spare flops,
4,429 in all, in eight chains of 553 or 554 flops with the spares at the
chains' ends. Each chain's last flop is a spare, which captures 0, so
scan_out stays at 0 in use. All 118 clock gates take their test enable from
scan_en. Capture runs at the core period (launch-on-capture). In the 5.2
runs ``make check-scan`` shifted every chain of the final netlist at 25 MHz,
``make check-at-speed`` simulated the launch-on-capture protocol, and ``make
scan-description`` wrote the tester's listing.

The memory test checks the 11 SRAMs in 20,509 clk cycles, 128.2 us at
160 MHz, plus the APB write that starts it and the read that ends it. Budget
about 130 us of the key-on self-test for it at 160 MHz, and proportionally
more at a slower core clock. The decoder must be idle and disabled while it
runs.
The scan and test hand-off gives the chains, the tester protocol, the
behaviour of the clock gates, the clock multiplexer and the resets in test,
how to run the memory test, and what the tests do not cover.

Open items and known weaknesses
-------------------------------

These are as of the whole sign-off run of release 5.2 with --release
(runs/signoff_release_5_2.rst).

- One ``macro_mw`` figure applies to every instance of an SRAM master, so
  sign-off's power (51.04 mW) lies 11.2 mW above the measured peak of
  39.843 mW, mostly in the macros.
- No synchronizer MTBF is stated, since the kit gives no metastability
  constants; the settling time is under Clocks.
- The current limits at 125 C are an estimate, since the process
  specification gives its limits at 105 C only.
- The memory test reaches the SRAMs through their BIST pins, so their
  functional pins, port B's read path and the 3,536 cells that only the
  macros observe are tested by neither test. It makes no retention pause and
  does not sensitize coupling between bits of one word.
- A stuck-at-1 fault on the enable of a bank clock gate whose bank keeps its
  own load multiplexer cannot be found by scan. Such a gate stuck open costs
  power only. The scan and test hand-off lists these gates.
- Capture is timed at 6.25 ns, but no transition-fault patterns or their
  coverage are made here; the at-speed check is a zero-delay simulation of the
  protocol. The APB registers are tested at 6.25 ns in capture, three times
  their functional rate.
- The worst launch-to-capture cycle draws 134.601 mW at typ, about three
  times the functional peak, 60% of it in SRAMs that random scan data
  enables. Drop and current density are judged statically at 1.25 times it;
  dynamic drop in that cycle is not analysed.
- Density was not checked on the block, which has no metal fill.
- Sign-off's rtl check rests 185 of 16,519 compare points on random runs.
  ``make equivalence`` proves the whole netlist, RTL to synthesis to the
  final netlist.
- Sign-off's mutants: 27 of 30 and 14 of 20 caught. The six survivors of releases 1.2 to 3.0
  are not reachable by a test that keeps to the interface specification
  (runs/mutants_coverage.rst).
- The coset memories are redundant in function, since syndromes are linear.
  They are kept because the requirements list them.
- The timing models hold the reset and crossing bounds against the clock at
  the block's pin, so a top that times the resets against the models must
  count the clock's insertion delay (runs/handoff_views.rst).
- The core reset reaches its registers through a chain of 21 buffers that
  repair built for slew, about 4.4 ns at the slow corner. Recovery keeps
  0.73 ns of slack in func (the flow's final timing report).
