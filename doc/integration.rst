Thornbill-ECC integration notes
===============================

Thornbill-ECC is delivered as one hard block, ``thornbill_ecc``, for the chip
top. This page tells you what the block needs from the top, which views you
get, and how the floorplan, clocks and power grid were sized.

Hand-off views
--------------

``make handoff`` writes the views into build/handoff/ from the final
database. They are rebuilt from the committed files, never committed.

=================================  ==================================================
File                               Contents
=================================  ==================================================
thornbill_ecc.gds                  Layout with the kit's cells and SRAMs
thornbill_ecc.lef                  Abstract: outline, pins, obstructions
thornbill_ecc_slow.lib             Timing model, slow corner (1.08 V, 125 C)
thornbill_ecc_fast.lib             Timing model, fast corner (1.32 V, -40 C)
thornbill_ecc.v                    Final netlist with scan chains
thornbill_ecc.slow.spef,           Extracted parasitics for each corner
thornbill_ecc.fast.spef
thornbill_ecc.func.sdc,            Constraints for each mode
thornbill_ecc.shift.sdc,
thornbill_ecc.capture.sdc
em_report.txt, ir_report.txt       Current density and static drop at 1.25 times
                                   peak power, from the project's own checks
latency_report.txt                 Latency and page period of the workload run
                                   on the final netlist (make latency-final)
=================================  ==================================================

Each timing model is written in a session with one corner loaded, from a copy
of the constraints without the set_driving_cell lines, so that the port driver
is not counted into every arc. The SRAM timing in both models comes from the
kit's Liberty, which has slow, typical and fast views.

What the top provides
---------------------

- clk at 133 MHz and pclk at 50 MHz, asynchronous to each other, both on the
  west and north edges. In scan shift, clk alone at 25 MHz.
- rst_n for at least 16 clk cycles and presetn for at least 4 pclk cycles.
  Both may assert asynchronously.
- test_mode and scan_en held at 0 in use.
- Every input driven by a cell no weaker than sg13g2_buf_4, and every output
  loaded with at most 15 fF, within the port budgets of the specification
  (west 3.4 ns, east 3.0 ns, APB 10 ns, scan 25% of the period).
- Supply on the five TopMetal2 pins of each rail, three on the north edge and
  two on the south. The block's grid ends on TopMetal2, and the top's straps
  must keep 5 um from a block TopMetal2 line wider than 5 um where they run
  side by side for more than 50 um.
- No top-level wiring over the block on Metal1 to Metal5. The block routes
  signals on Metal1 to Metal5 and never on Metal5 over its SRAM strips.

RTL freeze and outline
----------------------

The RTL is frozen from commit 9667d47 on: the last change before the freeze
assigned the outer Chien stage registers lane by lane, so that the sign-off
reading of the RTL names them as the netlist does. After the freeze an RTL
change needs a reason from a report, a review or a failing test, and its
commit names it.

The outline is fixed with the RTL, from the synthesized netlist of that
commit (build/reports/floorplan.rpt of the floorplan stage):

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

Floorplan
---------

The outline is a rectangle of 1.6:1, long west to east, sized for 53%
utilization of cells and macros over the core at the floorplan. With 0.427
mm2 of standard cells after synthesis and 1.012 mm2 of macros, the core is
2,086.6 by 1,304.1 um and the die 2,176.8 by 1,394.8 um, which leaves 45 um
all round for the power ring (run placement_p64). Repair, the clock trees and
the scan tree raise utilization to about 58% by the final layout. The flow
now takes the core as fixed sites and rows and only reports the size that the
targets would give for the current netlist.

The ten two-port macros lie in strips against the north edge, 80 um from the
east edge, with a 20 um channel between the two macros of a strip. Their pins
face the three logic bands (204 um each) that run the full width of the block.
The decided-symbol macro sits in the west column (581 um) beside band 2 with
its pins toward it. Rows flow west to east along the bands and change band
only round the west ends of the strips or through the channels.

Clocks
------

Each clock has its own tree: clk from the west edge and pclk from the north
edge, through the clock mux that lets clk take over the APB registers in test
mode. No clock net drives more than 8 pins, the kit's fanout limit.

The SRAM clock pins are clocked about 0.7 ns ahead of the mean register
arrival at the slow corner, and the tree builds that as real skew. An earlier
SRAM edge serves both sides of each macro. It adds to the read margin, since
the 5.3 ns access of the 7.5 ns period leaves little for the register beside
the macro, and it takes up most of the input hold that the macros need at the
slow corner (about 1.05 ns on write data and masks, 0.95 ns on addresses).
The cost falls on setup at the SRAM inputs, because the row update writes back
in the same cycle as its reads. Without the advance, the read paths showed
-0.11 to +0.16 ns of slack and the inputs missed hold by about 0.6 ns after
placement. On the final layout (flow extraction, run route_p64_final):

=========================================  ===============  ===============
Path                                       Slow             Fast
=========================================  ===============  ===============
SRAM clock ahead of the register mean      0.62 to 0.78 ns  0.22 to 0.31 ns
Read data into its register, setup         +0.50 ns         +4.82 ns
SRAM inputs, setup                         +0.16 ns         +4.48 ns
SRAM inputs, hold (0.1 ns repair margin)   +0.29 ns         +0.09 ns
=========================================  ===============  ===============

The clk registers sit at 1.83 to 2.12 ns of insertion delay at the slow
corner and the pclk registers at 0.86 to 0.89 ns. ``make clock-report`` lists
skew and insertion delay over every register and macro clock pin of each
clock, since the sign-off figures count the registers only.

Note that the SRAM advance is built by an option that only the project's
router takes. With another router, the SRAMs are balanced with the registers
and the flow removes the pin latency, so no ideal latency is left in the
database.

Power grid
----------

The core grid is TopMetal1 vertical and TopMetal2 horizontal straps over the
Metal1 rails, with a ring. Over each strip, horizontal Metal5 straps cross the
macros' vertical Metal4 supply pins (VDD!, VDDARRAY! and VSS!) and rise to
TopMetal1. The decided-symbol macro is turned 90 degrees, so its straps are on
TopMetal1. The ring lines, 10 um wide, are 6 um apart, 1 um more than the
TopMetal2 rule asks of wide lines side by side; the ring's outer edge lies
31 um outside the core, within the 45 um margin.

Static IR drop and current density are judged at 1.25 times the power of the
peak workload. Drop is linear in current, so the sign-off limit is 1.6% at the
workload's own power. The project's check reads the sign-off run's current
files, scales them by 1.25 and holds every wire and via under 70% of the
technology LEF's DC limit. Via limits are read as a current per cut, as the
technology LEF's values for the kit are stated; if the kit meant a density per
square micron, the via limits would be about 28 times lower, and this has not
been confirmed against the kit's rules document.

Test
----

Every flip-flop is a scan flop, in eight chains of 529 or 530 flops stitched
by placement, from scan_in[k] to scan_out[k]. scan_en has its own buffer tree,
also to the clock gates' test enables. ``make check-scan`` shifts a pattern
through every chain of the final netlist. The capture mode (test_mode 1,
scan_en 0, every register on clk at 40 ns, no crossing exceptions) is timed by
``make capture`` at both corners, because the locked limits state no capture
mode for the sign-off command.
