Metal-only ECO with spare cells
===============================

The layout of Thornbill-ECC release 3.0 holds 47 groups of spare cells in its
standard-cell rows, 517 cells in all. Every other standard cell lies within
139.8 um of a group's centre (views/thornbill_ecc_spares.txt, commit
570ae97), inside the 150 um reach that the flow checks. A small logic fix can
therefore be built from spares by changing only metal and vias. The cells,
their places and the fill stay as they are, and the base layers of the
released masks can be used again. This guide tells you how to find spares,
rewire them in the database, route the change and check it.

Spare groups
------------

Each group holds the 11 cells below. The logic cells' inputs are tied by the
group's own tie cells, and their outputs are open. No tie cell drives more
than eight pins, the kit's fanout limit, so a group needs three of them.

==========  =================  ==================================================
Cell        Master             Inputs
==========  =================  ==================================================
dff0        sg13g2_sdfrbpq_1   RESET_B on high0, D on low0, CLK on clk, SCE on
                               scan_en, SCD and Q on a scan chain
nand0       sg13g2_nand2_1     A and B on high0
nor0        sg13g2_nor2_1      A and B on low0
aoi0        sg13g2_a22oi_1     A1, A2, B1 and B2 on high0
xor0        sg13g2_xor2_1      A and B on low1
mux0        sg13g2_mux2_1      A0, A1 and S on low0
inv0        sg13g2_inv_1       A on low1
buf0        sg13g2_buf_2       A on low1
hi0         sg13g2_tiehi       drives high0
lo0, lo1    sg13g2_tielo       drive low0 and low1
==========  =================  ==================================================

The mix follows the fixes that this design is likely to need. The XOR2 serves
the GF(2^m) arithmetic, and with the inverter it makes an XNOR, the most
common gate of the netlist. The AOI22 is the complex gate that synthesis uses
most here. The mux, NAND2 and NOR2 serve selects and enables, and the buffer
can drive a slow or long net.

The flop is the kit's scan flop with reset, the same cell as the design's own
registers. It hangs on the core clock tree like any other sink, and the scan
stitch puts it behind the functional flops at the end of a chain, so scan
tests it and the chains stay balanced to one flop. With its D tied low it
captures 0. Its clock runs in every cycle, which costs about 2.8 uW at typ
for each flop. A spare clock gate with GATE tied low was tried and dropped,
because timing then sees the spare flops unclocked in the functional mode and
leaves their scan inputs and the scan outputs unconstrained.

A group is named ``spare_ROW_SITE`` after its grid point, counted in rows from
the bottom edge of the core and in sites from its west edge. Its cells are
named after the group and the cell (``spare_154_2265_xor0``), and so are its
tie nets (``spare_154_2265_low1``). Group ``spare_154_2265``, for example,
lies at x 1132.7 um, y 627.7 um in release 3.0, in the band between the
syndrome and coset memory strips.

Every spare logic cell, tie cell and tie net is set dont_touch, so that
timing repair leaves them alone. The database then also refuses to rewire
them until you clear the flag. The flop is left without the flag, because the
clock tree builder must reach its clock pin and hold repair its scan path. Its
SCD net can therefore hold a hold buffer, and its CLK sits on a leaf net of
the tree.

The spares stage (flow/spares.tcl) places the groups after global placement
with ``create_spare_groups`` from flow/spare_cells.tcl, and the scan stitch
that follows picks up their flops. It lays a grid over each region of rows
clear of the SRAMs and their halos. The grid aims at 145 um, since placement
shifts a group's centre a little. The SRAM strips cut the rows into bands 177
to 193 um tall, so each band takes one row of seven groups at a pitch of
about 206 um. The west column takes 2 by 7 groups at 201 by 186 um, the east
edge five, and the rows around the symbol memory seven more. That is why the
block needs 47 groups rather than the 30 that 1% of its cells would give. Each
group's cells go into the free sites nearest its point, the widest first, and
legal placement moves them a little.

Spare listing
-------------

The listing has one line for each group: its name, its centre (x and y in
um), then each cell with its master, its location and whether it is free or
used. A cell is used once any of its pins is on a net other than its group's
tie nets. For the flop only D and RESET_B count, since its CLK, SCE, SCD and Q
are the flow's own wiring.

``make handoff`` writes the listing from the final DEF with
scripts/spare_cells.py into build/handoff/thornbill_ecc_spares.txt. It fails,
and writes no listing, if a spare is unplaced or if any other standard cell
lies more than 150 um from the nearest group's centre. ``make
check-spares-case`` sees it fail on a layout with a cell 289.1 um from its
only group. ``make views`` copies the listing into views/thornbill_ecc_spares.txt,
where sign-off's rebuilt check compares it with the one that make handoff
writes. Commit it with every layout change.

Legal placement (flow/place.tcl) writes the same lines to
build/reports/spare_cells.txt through ``report_spare_groups``. It stops the
stage if a cell lies more than 150 um from the nearest group's centre, if a
spare is unplaced or overlaps an SRAM or its halo, if a spare lies more than
60 um from its group's point, if a group lacks one of its cells, or if a
spare flop is not clocked by clk.

Planning a fix
--------------

Work the fix out first as a change to the final netlist: the nets to cut, and
the spare gates that replace or add to the logic. Then take a free cell of
each kind from the group whose centre lies nearest to the cells that the gate
joins, and keep the gates of one path in one group where you can. A spare can
lie 150 um from the cells it joins, so a path through it can gain about
300 um of wire.

Look in the netlist for the gate where the change meets the existing logic,
rather than for the RTL's expression. In release 1.2 the register's D pin came
from an a22oi whose B pair already ANDed the loading condition with the
threshold comparison, so moving that one comparison pin onto a spare OR was
the whole change (runs/eco_1_2.rst). A gate whose other input carries the
register's enable also keeps the hazards of a new OR away from the register
outside its loading edge.

Count the two-input gates before you pick groups. Each group has one NAND2,
NOR2, AOI22 and MUX2, and an AOI22 or a MUX2 with an input on a tie serves as
a NOR2, NAND2, AND2 or OR2, but the XOR2, the inverter and the buffer add no
OR. A wide OR therefore needs a tree that can span two or three groups.

Using a spare flop
------------------

The flop's clock needs no edit. Its CLK is already a sink of the clk tree,
so the tree keeps its sinks and its balance. Leave CLK where it is also for a
register that the RTL puts under a clock gate, and build the load condition
from the group's mux ahead of D instead (A0 from Q, A1 from the new value, S
from the enable). Moving CLK onto a gated net would change the tree. Move its
RESET_B from high0 to the reset net of the registers beside it, and its D from
low0 to the new logic.

The flop stands on a scan chain, so the change must also decide its place in
the chain. Find its chain and position in the scan listing
(build/handoff/thornbill_ecc_scan.txt, section ``spare flops``), and do one of
the following, in metal only:

* Keep it on the chain. Leave SCD, SCE and the net from Q to the next
  position's SCD (or to the scan_out buffer) as they are, and add the new
  loads to Q. The chains keep their lengths, and scan now tests the logic
  that the flop captures. Prefer this unless the new loads on Q break the
  shift timing.
* Take it off the chain. Join the net on its SCD to the next position's SCD
  (or to the scan_out buffer), move its SCD to its group's low net, and
  leave SCE on scan_en. The chain becomes one flop shorter, so the chains are
  no longer balanced to one flop if it was one of the shorter ones, and scan
  no longer reaches the logic that the flop captures. The direct join can also
  lose hold margin in shift, which only a spare buffer can restore.

Either way, the scan checks see the change. ``make scan-description`` fails a
spare flop that drives anything but the chain (``spare flop ... drives ...,
which is no scan input``) and, off the chain, one that stands on no chain, and
it compares each chain's length and spare count with the stitch stage's chain
report. Update the checks of scripts/scan_description.py for the used flop,
so that it may drive logic and no longer counts as a spare that captures 0,
and keep the bad case of a spare that drives logic failing (``make
scan-description-case``). A flop taken off its chain also needs a new chain
report for ``make check-scan`` and the tester.

Rewiring in the database
------------------------

Release 1.2 made the first change from spares (runs/eco_1_2.rst). Its steps
are the procedure, in eco/1_2 at commit 6fdc5e6 (``git show
6fdc5e6:eco/1_2/steps.mk``). Write the plan as a list of edits, one
``eco_connect`` or ``eco_disconnect`` line for each pin, with its generator
beside it (eco/1_2/spare_plan.py at commit 6fdc5e6), so that the plan is made
again from the netlist on every run and compared with the committed one.
Then prove the edited cone against the fixed RTL on the netlist before any
layout work (eco/1_2/check_plan.py at commit 6fdc5e6), and see the proof fail
on a wrong plan.

The spares' dont_touch flags refuse the edits, so eco/1_2/apply_plan.tcl at
commit 6fdc5e6 lifts the flags of each cell and net for the edit and sets
them again after it. Leave the fill in place: remove_fillers,
detailed_placement, filler_placement and timing repair all move or add cells,
which a metal-only change must not do. Take the wires off every net whose
pins changed, tie nets included, and list those nets.

Routing the changed nets
------------------------

Do not route the change with an incremental route on the database. The router
then moves the wires of neighbouring nets and clock trunks too, whatever
their wire type or dont_touch flag, and a held mask would change. Instead,
with the 1.2 scripts at commit 6fdc5e6:

1. Write the patched DEF, and from it a scratch DEF in which every net but
   the changed ones is special, with its own shapes as special wires
   (eco/1_2/hold_wires.py). Special wires end flush, so draw each segment to
   the half width past its end points that a regular wire has.
2. Route that scratch design on Metal1 to Metal4 (eco/1_2/route_changed.tcl),
   with metal bridges as the only antenna cure, since diodes are cells. The
   router sees the held wires as obstructions and leaves them alone.
3. Splice the changed nets' routed wires into the patched DEF
   (eco/1_2/splice_routes.py), which also refuses a route that moved a cell.
4. Read the spliced DEF, write the database, netlist and SPEF of each corner,
   and time the result against the start (eco/1_2/write_final.tcl). The
   database is read back from the DEF, so it holds no global routing guides,
   and a later ECO on it must route globally first.

The 24 nets of the 1.2 change routed in about 5 s.

Checks
------

Run ``make signoff``, which signs off the newest release and runs every own
check with its bad case. The change's sign-off configuration holds the fix to
the released layout. Release 1.2's (eco/1_2/thornbill_ecc.toml at commit
6fdc5e6) is the model, with its start on the 1.1 layout::

    [frozen]
    start = "$build/release_1_2/start.def"
    keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
    layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2", "Metal5", "Via4"]

For a change on release 3.0, start names the 3.0 layout as it is rebuilt
from its declared commit (releases/README.rst), and reason says what the
fix is. ``base_layers`` holds every cell, fill included, to its
master and its place, and that is what makes the change metal-only.
``layers`` holds the masks that the change must not touch, named as in the
technology LEF. Leave out netlist and logic, which the fix changes, and add
goals of 0 for cells_added, cells_removed, cells_resized and cells_moved.

files.synth is the previous release's synthesized netlist with the same
gates added (eco/1_2/synth_patch.py at commit 6fdc5e6), since the layout's
netlist outside the change is that release's. ``make equivalence`` proves the
final netlist against a new synthesis of the fixed RTL.

For a fix from spares, look closely at these results:

* equiv and rtl, and ``make equivalence``, prove the rewired netlist against
  the fixed RTL.
* slack at both corners in every mode, since the spares' wires are new, and
  the crossing paths that the change joins. A used spare flop adds paths in
  func and capture, and a change to its Q or SCD changes the shift paths.
* The layer comparison (eco/1_2/compare_layers.py at commit 6fdc5e6), which
  lists every net whose wires changed, and fails if one lies outside the
  changed nets or if a held layer changed.
* routing and antenna. A rerouted long net can break the antenna rule. Split
  such a net with a spare buffer, since a diode is a cell.
* ``make clock-report``, which counts the spare flops on the clock tree. A
  change that uses a spare flop leaves the count at 47.
* ``make scan-description`` and ``make check-scan``, with the checks updated
  for a used spare flop as above.

Finally regenerate the spare listing (``make handoff``, then ``make views``),
check that the cells you used are marked used, and commit
views/thornbill_ecc_spares.txt with the fix.

Limits
------

There is one spare flop in each group, 47 in all, each on clk without a
gate and with an asynchronous reset only. A register of the APB domain
cannot be built from one in metal only without moving its clock pin onto the
pclk tree, which changes the sinks and skew of both trees and must be timed
as a clock change. A register with a set value takes a spare inverter on D
and one on Q.

The flop's scan connections are fixed by the stitch. A used flop that stays
on its chain keeps the chain's length but adds its new loads to a shift path,
and one taken off the chain leaves its logic untested and the chains one
flop less balanced. Hold buffers are cells, so a shift or functional path
that loses hold margin can be mended only with a spare buffer.

An OR or AND of more than two inputs takes a tree of spare gates. The 1.2
change needed nine two-input gates, more than the two groups nearest the logic
hold, so one leaf came from a third group about 190 um away.
