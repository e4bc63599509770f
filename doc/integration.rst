Thornbill-ECC integration notes
===============================

Thornbill-ECC is delivered as one hard block, ``thornbill_ecc``, of 2,176.80 by
1,394.82 um in IHP SG13G2. It holds 11 SRAM macros and about 26,000 cells,
routes its signals on Metal1 to Metal5, and carries its power grid on
TopMetal1 and TopMetal2, with supply pins on TopMetal2. Signal pins are on
Metal3 on the west and east edges and on Metal4 on the north and south
edges. This guide tells you what the chip top must provide, where you may
route over the block, and which views you get.

Figures that a later layout can move name the run that measured them. Runs
are recorded under runs/ (runs.csv gives each run's commit). Unless a row
says otherwise, they come from release 1.0's whole sign-off run,
signoff_whole_release_1_0 on commit ea59bdd (runs/signoff_release_1_0.rst).
The ECO of release 1.1 kept the outline, pins, grid, floorplan and placement
of release 1.0, so those figures hold for it. The clock, power and test
figures below come from the 1.1 layout (runs/signoff_release_1_1.rst), as
their rows say. Release 1.2 changed only Metal1 to Metal4 and Via1 to Via3 of
the 1.1 layout, and its whole sign-off run (runs/signoff_release_1_2.rst) gave
the same clock, power, drop and test figures.

Clocks
------

=====================  ======  =========  ===================  ======================================
Clock                  Port    Edge       Period               Drives
=====================  ======  =========  ===================  ======================================
Core clock             clk     west       7.5 ns (133 MHz)     Every register but the APB registers
APB clock              pclk    north      20 ns (50 MHz)       APB registers
Test clock             clk     west       40 ns (25 MHz)       Every register, in shift and capture
=====================  ======  =========  ===================  ======================================

clk and pclk are asynchronous to each other. Every path between them passes a
synchronizer or a toggle-qualified hold register and is bounded to 7.5 ns.
The constraints add 0.2 ns of setup and 0.05 ns of hold uncertainty to every
clock. In test mode the clock multiplexer feeds clk to the APB registers, so
the test clock alone shifts and captures the whole block, and pclk may be
held at 0.

Each clock has its own tree, from its pin. The insertion delays at the slow
corner are:

==============================  ==================  ===========  ================================
Pins                            Insertion           Skew         Run
==============================  ==================  ===========  ================================
clk, 3,918 registers            1.710 to 1.849 ns   0.367 ns     ``make clock-report``, db6aefa
clk, 21 SRAM clock pins         1.001 to 1.075 ns   0.186 ns     ``make clock-report``, db6aefa
pclk, 335 registers             0.731 to 0.812 ns   0.201 ns     ``make clock-report``, db6aefa
==============================  ==================  ===========  ================================

Skew here is the latest late arrival less the earliest early one, so it
holds the 5% OCV derate. The ECO of release 1.1 clocks its 15 added pclk
registers from five cloned leaf buffers, which widened the pclk skew from
0.147 ns. The SRAM clock pins are clocked about 0.7 ns ahead
of the mean of the ungated registers on purpose. The early edge gives the 5.3 ns read access more of the
period and covers most of the input hold that the macros need at the slow
corner. ``make clock-report`` lists every register and macro clock pin.

Resets
------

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
                                           cycles           netlist, commit ea59bdd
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

Every input must be driven by a cell no weaker than sg13g2_buf_4, and every
output may be loaded with at most 15 fF. Each budget is the part of the clock
period that the chip top may use outside the block. An input's figure is the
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

rst_n and presetn are bounded to 7.5 ns from their pins in every mode, with no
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
Coordinates are in um from the block's lower-left corner (build/final.def of
commit ea59bdd, unchanged since dce423e).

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

The ring runs round the core in the 45 um margin, with its west and east
sides on TopMetal1 and its south and north sides on TopMetal2. VDD is the
inner line and VSS the outer one.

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
(VDD) and 605.84 (VSS), from about y = 404 to 545 and 714 to 855. Over the SRAM strips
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
TM2.bR. On the block, ``make check-topmetal2`` found no pair of wide
TopMetal2 lines closer than 6.000 um (the ring lines). The abstract
obstructs exactly the block's straps and ring on TopMetal1 and TopMetal2, and
leaves the supply taps and the gaps between the straps free, so a router that
reads it sees the same room as these tables give.

Fill and density
~~~~~~~~~~~~~~~~

The block has filler and decap cells in its rows but no metal fill, and
density was not checked on the block. The sign-off configuration leaves the
kit's density rules off, and sign-off's DRC notes "density was not checked".
Without fill those rules would judge bare wiring, and the density windows
(200 um, stepped by 100 um) reach beyond the block's edge into the chip. You
must fill the chip, the block's area included, and close density there. The technology LEF asks for 35% to 60% on Metal1 to Metal5 and 25% to
70% on TopMetal1 and TopMetal2 in each window. The block's own TopMetal
grid covers about 12% of each layer (6 um straps every 50 um).

Grid sizing
~~~~~~~~~~~

Static IR drop and current density are judged at 1.25 times the peak power,
the power of the workload's steady state, in which 15 page periods of peak
pages fill, decode and drain back to back (the bench's window, 15,701 to
246,101 ns of the workload run). Sign-off takes its power and static drop
over that window. Its power check weighs each SRAM clock edge by the time
that the port is enabled, so ``[power] macro_mw`` adds each SRAM master's
largest missing edge power (1.85 mW dual-port, 0.75 mW single-port). The
project's check scales sign-off's currents and drop to 1.25 times sign-off's
power, which must reach the peak that the project measures with the edges
weighed by their control states, and holds every wire and via under 70% of
its DC limit.

=============================================  ======================
Figure                                         Value
=============================================  ======================
Sign-off power over the window, typical        54.824 mW
Measured peak, slow and typical                35.094 and 42.209 mW
Peak used for scaling                          54.82 mW
Static drop at 1.25 times peak, VDD and VSS    0.639% and 0.594%
Worst current density at 1.25 times peak       24.1% of the limit
                                               (Metal1 rail)
Worst current density on TopMetal1             13.7% of the limit
=============================================  ======================

The current limits are those of the SG13G2 Process Specification, section
Maximum Current Densities, where they are lower than the technology LEF's,
and the LEF's otherwise. The document states vias per cut, as the LEF does.
It gives its limits for 105 C, and none at 125 C, the slow corner's
temperature, so the check uses the 105 C figures. An estimate by Black's
equation, with an assumed activation energy of 0.8 eV and a current exponent
of 2, puts the 125 C limit at 54% of the 105 C figure, and the worst wire
then at 52% of it.

Hand-off views
--------------

``make handoff`` and the measurement targets write the views into
build/handoff/ from the final database. They are rebuilt from the committed
files. The LEF, Liberty and SDC views are also committed under views/, and
sign-off compares them with the rebuilt ones. MANIFEST.txt gives the size and
SHA-256 of the GDS, the abstract, the models, the constraints, the netlist and
the SPEF files.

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
not counted into every arc. ``make check-timing-model`` checks the models.
The SRAM timing in every model comes from the kit's Liberty.

Outline and floorplan
---------------------

The outline was fixed with the RTL at commit 9667d47, from the synthesized
netlist of that commit (the floorplan stage's report):

=========================================  =============================
Figure                                     Value
=========================================  =============================
Standard cells after synthesis             26,107 cells, 0.4268 mm2
Standard cells in the final layout         0.5460 mm2 (scan, trees, repair)
Macros (10 two-port, 1 single-port)        1.0122 mm2
Core                                       2,086.56 x 1,304.10 um
                                           (4,347 sites by 345 rows), 2.721 mm2
Die                                        2,176.80 x 1,394.82 um, 3.036 mm2
Margin for the power ring                  45.12 um west and east, 45.36 um
                                           south and north
Utilization at the floorplan               52.88% of the core
Aspect ratio                               1.600:1, long west to east
=========================================  =============================

The ten two-port macros lie in five strips against the north edge, 80 um
from the east edge, with a 20 um channel between the two macros of a strip.
Their pins face three logic bands (204 um each) that run the full width of
the block. The decided-symbol macro is turned a quarter and sits in the west
column (581 um) beside band 2. Rows flow west to east along the bands. Repair,
the clock trees and the scan flops raise utilization to about 58% by the
final layout.

Spare cells
-----------

The layout carries 47 groups of 11 spare cells (a flop with reset, NAND2,
NOR2, AOI22, XOR2, MUX2, an inverter, a buffer and their tie cells), 517 cells
in all, so that every cell lies within 150 um of a group. Their inputs are
tied and their outputs open. thornbill_ecc_spares.txt lists each group, and
the metal-only ECO guide tells you how to build a fix from them without
changing the base layers. Release 1.2 uses nine of them (marked used in the
listing), in groups spare_271_628, spare_246_1001 and spare_221_628 near the
APB registers. The spare flops are plain flops, so a fix that uses one leaves
it off the scan chains.

Test
----

Every flip-flop but the spares is a scan flop, in eight chains of 531 or 532
flops. The scan and test hand-off gives the chains, the tester protocol, the behaviour of the
clock gates, the clock multiplexer and the resets in test, and what the scan
does not test. The SRAMs bring no memory test, because their BIST inputs are
tied off.

Open items and known weaknesses
-------------------------------

These are as of release 1.2, whose whole sign-off runs and release run are
recorded in runs/signoff_release_1_2.rst. No item is pending.

- The 1.2 database is read back from a DEF and holds no global routing
  guides, so a later ECO on it must route globally first.
- The spare flops are plain flops (sg13g2_dfrbpq_1), not scan flops.

- One ``macro_mw`` figure applies to every instance of an SRAM master, so
  sign-off's power (54.82 mW) lies about 6 mW above the peak, mostly on the
  page buffers, and the drop and current figures carry that margin.
- Sign-off's equiv check compares the final netlist with release 1.0's
  synthesis patched like the 1.1 and 1.2 layouts. ``make equivalence`` proves
  the final netlist against a new synthesis of the 1.2 RTL, and that against
  the RTL.
- The current limits at 125 C are an estimate, since the process
  specification gives its limits at 105 C only.
- Sign-off's rtl check rests 179 of 16,132 compare points on random runs. The
  equivalence check proves the whole netlist.
- The first equivalence step decides a bad case that shows within a few
  clocks of reset (out_valid tied). A fault that shows only after a page
  drains ends inconclusive there and is left to the second step.
- Six mutants survive the benches. None is reachable by a test that keeps to
  the interface specification (runs/mutants_coverage.rst).
- The coset memories are redundant in function, since syndromes are linear.
  They are kept because the requirements list them.
- Density was not checked on the block, which has no metal fill.
- The SRAMs are not tested, and 2,856 cells that only the macros observe are
  not tested by scan (scan and test hand-off).
- The capture is timed at the 40 ns test clock only, so the scan finds no
  delay fault at 133 MHz. Power during shift, with every SRAM port clocked,
  has not been measured.
- The timing models hold the reset and crossing bounds against the clock at
  the block's pin, so a top that times the resets against the models must
  count the clock's insertion delay (runs/handoff_views.rst).
- The core reset reaches its registers through a chain of about twenty
  buffers that repair built for slew, about 4.4 ns at the slow corner. Recovery
  keeps 2.05 ns of slack in func.
