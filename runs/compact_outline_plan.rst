Plan of the compact outline
===========================

Release 5.0 adds ``thornbill_ecc_compact``, release 4.0's RTL, function,
clocks, modes, ports, pin sides, pin order, memory test and launch-on-capture
in an outline of at most 2,600,000 um2 at 1.6:1, for a second chip. This plan
sizes that layout from release 4.0's layout and reports (the rebuilt
``make final`` of commit 71ab550, its global route and its sign-off run). The
trials that decided it are in runs/compact_outline.rst, and the review of this
plan is rows 111 to 121 of the design review. The plan was revised after the
review: the outline's ratio, the grid's currents, the congestion estimate, and
the sections on scan, spares and views.

Outline and core
----------------

The floorplan report counts cell and macro area over the core, and the core
lies 45 um inside the die, on the site grid of 0.48 by 3.78 um. As in every
release, the core is the 1.6:1 rectangle. With the die at most 2,600,000 um2:

==============================  ===================  ===================
Figure                          Release 4.0          Compact
==============================  ===================  ===================
Core, sites by rows             4,347 by 345         4,000 by 317
Core                            2,086.56 x 1,304.10  1,920.00 x 1,198.26
Core ratio                      1.600                1.602
Die                             2,176.80 x 1,394.82  2,010.24 x 1,288.98
Die area                        3,036,244 um2        2,591,159 um2
Utilization at the floorplan    53.97%               63.83%
==============================  ===================  ===================

At 317 rows the exact 1.6:1 would be 3,994 sites; 4,000 sites keeps the
ratio within 0.2% and gives the west column 3 um more. A core of 318 rows by
4,000 sites (1.597:1, a die of 2,598,758 um2) also fits the outline; the
layout keeps 317 rows, since one row of 3.78 um adds 1.26 um to each band. As
in every release, the ratio is the core's: release 4.0's core is 1.600:1 in a
die of 1.561:1. The cell area is release 4.0's
456,434 um2 after synthesis and the macros' 1,012,155 um2.

Macro arrangement
-----------------

The arrangement follows the data flow, as in release 4.0, because the flow
does not change:

- Rows enter on the west edge and the page buffers P0 to P2 take them in turn.
  Each page buffer is a pair of two-port macros (the low and high halves of a
  row), so each pair forms a strip, with its signal pins on one long edge.
- Band 1 lies between P0 and P1, whose pins face it, and carries the fill,
  drain and decode of both. P2 faces band 3 on the south edge.
- The row update loop reads the coset word, the syndrome word and the decided
  symbol of a row in one cycle, and writes the coset pair and the syndrome
  memory. So the coset pair C and the syndrome memories Y0, Y1 face band 2
  from either side, and the decided-symbol macro stands at band 2's west end,
  turned a quarter with its pins toward the band. All three macros of the
  loop then reach the same band.
- The east column holds the drain multiplexer and the output registers.

Release 4.0's vertical budget is kept: five strips of 136.97 um and two 4 um
gaps between the strips that lie back to back leave three bands of
(1,198.26 - 692.85) / 3 = 168.47 um, against 203.75 um in release 4.0. Across
the width, the east gap stays at 80 um, and the strip is two macros of
702.83 um and the channel between them. The west column takes the rest:
1,920.00 - 80 - 1,405.66 - channel, so 414.3 um with a 20 um channel and
394.3 um with 40 um (580.8 um in release 4.0). The decided-symbol macro
(118.78 um wide turned) keeps its 50 um gap to the strips.

The cell area that release 4.0 placed in the west column must now fit in
about 68% of its width, so the west column's cells stand denser than the
bands'. Global placement targets 60% density, as in release 4.0.

Channels
--------

No signal crosses a strip: the macros block Metal1 to Metal4 and the grid
blocks Metal5 over them. A net whose pins lie on both sides of a strip row
crosses it in the channel between the two macros, round the west end of the
strips or through the east gap. Release 4.0's global route gives, for each
strip row, the nets with a route guide across the row's middle:

====================  =======  ===========  ========  =======================
Strip row             Channel  West column  East gap  Nets with pins on both
                      (20 um)  (580.8 um)   (80 um)   sides and in neither
                                                      column
====================  =======  ===========  ========  =======================
P1                    74       255          174       332 of 413
C                     74       511          168       332 of 437
Y                     69       568          117       221 of 368
P2                    69       517          201       209 of 302
====================  =======  ===========  ========  =======================

P0 lies on the north edge and nothing crosses it. A 20 um channel holds about
41 tracks on each of Metal2 and Metal4, and release 4.0 used 69 to 74 of those
82: the channels were full, and 200 to 330 nets a row that have no pin in
either column went round a strip end, up to 1.6 mm out of their way. In the
compact outline the strip rows are as wide as before, so the same nets cross
them, while the bands and the west column that carry the detours are 17% and
29 to 32% narrower.

The channel is therefore widened to 40 um, which holds about 166 tracks, for
the cost of 20 um of the west column. That still leaves most of the nets
without a pin in a column on a way round; a channel wide enough for all of
them (about 330 nets at 70% use of the tracks, about 115 um) would take the
west column under 320 um, where release 4.0's west column logic would not fit
at the placement density. The trials compare 20 and 40 um.

Pins
----

Ports, pin sides, pin layers and pin order are release 4.0's, spread by the
same rules over the shorter edges:

=====  ================================  ==================  ==================
Edge   Pins                              Release 4.0         Compact
=====  ================================  ==================  ==================
West   in_data, clk, rst_n, in_valid,    69 over 1,284 um    69 over 1,178 um
       in_first, in_ready (Metal3)
East   out_data, out_valid, out_first,   82 over 1,284 um    82 over 1,178 um
       out_status (Metal3)
North  APB and irq, over the west        84 over 551 um,     84 over 364 um,
       column (Metal4)                   6.6 um apart        4.4 um apart
South  test_mode, scan_en and the        18 over 2,007 um    18 over 1,840 um
       chains' ends (Metal4)
=====  ================================  ==================  ==================

in_data[31:0] and out_data[31:0] stay in the upper half and bits 63:32 in the
lower half. The APB pins stay over the west column, where the APB registers
are, 4.4 um apart on Metal4, whose pitch is 0.48 um. The derivative's sign-off
holds ports and pin order to the committed DEF of release 4.0's pins, and the
floorplan check holds the sides, the layers and the bit order.

Power grid
----------

The grid is release 4.0's: Metal1 rails, TopMetal1 and TopMetal2 straps of
6 um at a 100 um pitch, a TopMetal1 and TopMetal2 ring, and over each strip
Metal5 straps of 3 um at a 25 um pitch across the macros' Metal4 supply pins,
joined up to TopMetal1. Signals keep off Metal5 over the strips. Each rail has
five taps on TopMetal2, three on the north edge and two on the south, each at
the strap nearest an even share of the die width (a quarter and a third of
2,010.24 um).

The straps keep their pitch, so the compact grid has about 8% fewer straps
each way over 15% less area. The currents are measured again on the
derivative: its functional peak, memory test and scan shift and capture, the
highest of which is taken at 1.25 times. The drop along a strap
grows with the square of its length from a tap, and the straps are shorter
(1,289 against 1,395 um from the north edge to the south), so static drop should stay
near release 4.0's 1.35% (VDD) and 1.37% (VSS) at 1.25 times the worst
capture cycle. Current density rises with the cells' own density along a rail.
Release 4.0 reached 52.5% of the DC limit on a Metal1 rail in the west
column, under the north tap, where standard cells covered 31% of the free
area after the ECO; in the derivative's trials they cover about 50% of the
narrower column, so that rail could pass 70% (design review row 111). The derivative is
judged on its own currents, and a denser TopMetal1 strap pitch over the west
column is the fix held in reserve. Each tap carries a fifth of the rail's
current in both layouts.

TopMetal2 lines wider than 5 um that run side by side for more than 50 um
must be 5 um apart (TM2.bR). The ring's two rails are 6 um apart, as in
release 4.0, where the closest such pair was the ring; check-topmetal2
measures the compact layout.

Clock tree
----------

The tree keeps release 4.0's options: the SRAM clock pins are placed ahead of
the registers by the latency set on them (0.71 to 0.81 ns ahead of the
register mean at the slow corner in release 4.0), the skew bound is 0.25 ns,
the leaves aim at 0.15 ns of slew, and the tree is built of buffers alone.
The register tree's insertion delay was 2.26 to 2.56 ns in release 4.0; the
compact outline's shorter trunks should give less, and the hold margins at
the SRAM inputs stay as they are.

Congestion
----------

Release 4.0's global route used 15.1% of the tracks in all, 20.7% of Metal5
and 18.1% of Metal3, with its tightest gcell at 120% of what detailed routing
can fill and 1.2% of the die over 100%. The compact outline carries about the
same wire (3.48 m in release 4.0) over 75% of release 4.0's area outside the
macros, so about 20% of the tracks in all and 27% of Metal5 are expected, with
the strip channels, the gap beside the decided-symbol macro and the east gap
the tightest. The first routes of release 4.0 overflowed on 20,280
tracks before the router's extra passes cleared them; the compact outline
should start higher, and its global route must still end with none.

Worst paths of release 4.0
--------------------------

Sign-off's worst setup path of release 4.0 is the memory test command to a
local interface, +0.293 ns in func and capture at the slow corner, and its
worst hold path a memory test record into the scan input of an output
register, +0.083 ns at the fast corner. The ECO stage's own timing of the
final layout, on its extraction, gives the worst slack of each class of path:

==========================================  ===========  ===================================
Class, corner                               Release 4.0  In the compact outline
==========================================  ===========  ===================================
APB counters (level and page counts),       +0.133 ns    In the west column, which is
capture, slow                                            narrower and denser
Syndrome memory write data (B_DIN of Y0,    +0.177 ns    Band 2, from the row update loop;
Y1), func, slow                                          the loop's three macros stay
                                                         together, so about the same
Outer decoder solver, func, slow            +0.295 ns    West column
Memory test command to the local            +0.301 ns    The broadcast to all 11 macros
interfaces, capture, slow                                crosses every strip row; the
                                                         strips are as wide and the bands
                                                         closer, so about the same
Page buffer write data (B_DIN of P0 to      +0.339 ns    Fanned out to P0 and P1 in band 1
P2), func, slow                                          and P2 in band 3, across the C
                                                         and Y strips: the nets that went
                                                         round a strip end, and the first
                                                         to suffer from narrower channels
==========================================  ===========  ===================================

Scan and spare cells
--------------------

The spare cell groups are placed again by the same stage on the derivative's
placement, about 1% of the cells within about 150 um of any logic, and the
eight chains are stitched again by placement, balanced to one flop, with the
spare flops at their ends. No chain ends on a synchronizer's first stage.

Hand-off views
--------------

The derivative keeps the RTL's cell name, ``thornbill_ecc``, in its GDS, LEF,
Liberty, netlist, SPEF and SDC, which ``make handoff CONFIG=compact`` writes
into build/compact/handoff and ``make views CONFIG=compact`` copies into
views/compact/. Its timing models are checked against its own flat layout, and
its latency and page period are measured on its own final netlist.

Flow
----

The derivative has its own settings (flow/compact/settings.tcl) and its own
global route stage. Release 4.0's global route stage routes every net again
after its last repair, which left round 2 at +0.427 ns and its routed
database 0.789 ns short with slew and capacitance misses. The derivative's
stage routes again only around what each repair touched, and repairs the
buffers of timing repair against slew and capacitance, so that its routed
database enters the ECO within about 0.1 ns of the period with no slew or
capacitance miss. Every other stage is release 4.0's, and the block's own
layout is built unchanged.
