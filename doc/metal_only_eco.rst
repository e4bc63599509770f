Metal-only ECO with spare cells
===============================

The final layout of Thornbill-ECC holds 47 groups of spare cells in its
standard-cell rows. That is 517 cells, 1.6% of the block's 32,309 other cells.
Every cell of the block lies within 150 um of a group's centre, so a small
logic fix can be built from spares by changing only metal and vias. The cells,
their places and the fill stay as they are, and the base layers of the
released masks can be used again. This guide tells you how to find spares,
rewire them in the database, route the change and check it.

Spare groups
------------

Each group holds the 11 cells below. Their inputs are tied by the group's own
tie cells, and their outputs are open. No tie cell drives more than eight
pins, the kit's fanout limit, so a group needs three of them.

==========  =================  ==========================================
Cell        Master             Inputs
==========  =================  ==========================================
dff0        sg13g2_dfrbpq_1    RESET_B on high0, D and CLK on low0
nand0       sg13g2_nand2_1     A and B on high0
nor0        sg13g2_nor2_1      A and B on low0
aoi0        sg13g2_a22oi_1     A1, A2, B1 and B2 on high0
xor0        sg13g2_xor2_1      A and B on low1
mux0        sg13g2_mux2_1      A0, A1 and S on low0
inv0        sg13g2_inv_1       A on low1
buf0        sg13g2_buf_2       A on low1
hi0         sg13g2_tiehi       drives high0
lo0, lo1    sg13g2_tielo       drive low0 and low1
==========  =================  ==========================================

The mix follows the fixes that this design is likely to need. The XOR2 serves
the GF(2^m) arithmetic, and with the inverter it makes an XNOR, the most
common gate of the netlist. The AOI22 is the complex gate that synthesis uses
most here. The mux, NAND2 and NOR2 serve selects and enables, the flop is a
plain register with reset, and the buffer can drive a slow or long net.

A group is named ``spare_ROW_SITE`` after its grid point, counted in rows from
the bottom edge of the core and in sites from its west edge. Its cells are
named after the group and the cell (``spare_154_2265_xor0``), and so are its
tie nets (``spare_154_2265_low1``). Group ``spare_154_2265``, for example,
lies at x 1132.3 um, y 629.4 um, in the band between the syndrome and coset
memory strips.

Every spare cell and tie net is set dont_touch, so that timing repair leaves
them alone. The database then also refuses to rewire them until you clear the
flag.

The final layout stage places the groups with ``create_spare_groups`` from
eco/1_1/spare_cells.tcl. It lays a grid over each region of rows clear of the
SRAMs and their halos. The grid aims at 145 um, since placement shifts a
group's centre a little. The SRAM strips cut the rows into bands 177 to 193 um
tall, so each band takes one row of groups at a pitch of about 206 um. The
west column takes 2 by 7 groups at 201 by 186 um, the east edge five, and the
rows around the symbol memory seven more. That is why the block needs 47
groups rather than the 30 that 1% of its cells would give. Each group's cells
go into the free sites nearest its point, the widest first. In the crowded
channels beside the macros the flop can lie up to 50 um from its point.

Spare listing
-------------

The listing views/thornbill_ecc_spares.txt has one line for each group: its
name, its centre (x and y in um), then each cell with its master, its location
and whether it is free or used. A cell is used once any of its pins is on a
net other than its group's tie nets. ``make handoff-1.2`` writes the listing from
the final DEF with eco/1_1/spare_cells.py, and ``make views`` copies it into
views/, where sign-off's rebuilt check compares it with the rebuilt one.
Commit it with every layout change.

The 1.1 ECO stage writes the same lines to build/release_1_1/reports/spare_cells.txt
through ``report_spare_groups``. It stops the stage if any other standard cell
lies more than 150 um from the nearest group's centre, if a spare is unplaced
or overlaps an SRAM or its halo, if a spare lies more than 60 um from its
group's point, or if a group lacks one of its cells.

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
the whole change. A gate whose other input carries the register's enable also
keeps the hazards of a new OR away from the register outside its loading
edge.

Count the two-input gates before you pick groups. Each group has one NAND2,
NOR2, AOI22 and MUX2, and an AOI22 or a MUX2 with an input on a tie serves as
a NOR2, NAND2, AND2 or OR2, but the XOR2, the inverter and the buffer add no
OR. A wide OR therefore needs a tree that can span two or three groups.

The spare flop is on no scan chain and on no clock tree. Join its CLK to a
leaf net of the clock tree that has fewer than eight loads, and its RESET_B to
the reset net of the registers beside it. Scan does not reach it, so the logic
that it captures is not tested by scan.

Rewiring in the database
------------------------

Release 1.2 made the first change from spares (runs/eco_1_2.rst), and its
steps in eco/1_2 are the procedure. Write the plan as a list of edits, one
``eco_connect`` or ``eco_disconnect`` line for each pin, with its generator
beside it, so that the plan is made again from the netlist on every run and
compared with the committed one. Then prove the edited cone against the fixed
RTL on the netlist before any layout work (check_plan.py), and see the proof
fail on a wrong plan.

The spares' dont_touch flags refuse the edits, so apply_plan.tcl lifts the
flags of each cell and net for the edit and sets them again after it. Leave
the fill in place: remove_fillers, detailed_placement, filler_placement and
timing repair all move or add cells, which a metal-only change must not do.
Take the wires off every net whose pins changed, tie nets included, and list
those nets.

Routing the changed nets
------------------------

Do not route the change with an incremental route on the database. The router
then moves the wires of neighbouring nets and clock trunks too, whatever
their wire type or dont_touch flag, and a held mask would change. Instead:

1. Write the patched DEF, and from it a scratch DEF in which every net but
   the changed ones is special, with its own shapes as special wires
   (hold_wires.py). Special wires end flush, so draw each segment to the half
   width past its end points that a regular wire has.
2. Route that scratch design on Metal1 to Metal4 (route_changed.tcl), with
   metal bridges as the only antenna cure, since diodes are cells. The router
   sees the held wires as obstructions and leaves them alone.
3. Splice the changed nets' routed wires into the patched DEF
   (splice_routes.py), which also refuses a route that moved a cell.
4. Read the spliced DEF, write the database, netlist and SPEF of each corner,
   and time the result against the start (write_final.tcl). The database is
   read back from the DEF, so it holds no global routing guides, and a later
   ECO on it must route globally first.

The 24 nets of the 1.2 change routed in about 5 s.

Checks
------

Run ``make signoff``, which signs off the newest release and runs every own
check with its bad case. The release's sign-off configuration holds the fix
to the released layout::

    [frozen]
    start = "$build/release_1_2/start.def"
    keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
    layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2", "Metal5", "Via4"]
    reason = "metal-only fix of ... from spare cells on the released layout"

``base_layers`` holds every cell, fill included, to its master and its place,
and that is what makes the change metal-only. ``layers`` holds the masks that
the change must not touch; the names are the technology LEF's. Leave out
netlist and logic, which the fix changes, and add goals of 0 for
cells_added, cells_removed, cells_resized and cells_moved. If a spare flop
joins a clock, the tree gains a sink, so keep clock_tree out or name the flop
under except with the reason.

files.synth is the previous release's synthesized netlist with the same
gates added (synth_patch.py), since the layout's netlist outside the change
is that release's. ``make equivalence`` proves the final netlist against a
new synthesis of the fixed RTL.

For a fix from spares, look closely at these results:

* equiv and rtl, and ``make equivalence``, prove the rewired netlist against
  the fixed RTL.
* slack at both corners in every mode, since the spares' wires are new, and
  the crossing paths that the change joins.
* The layer comparison of make release-1.2, which lists every net whose
  wires changed, and fails if one lies outside the changed nets or if a held
  layer changed.
* routing and antenna. A rerouted long net can break the antenna rule. Split
  such a net with a spare buffer, since a diode is a cell.
* ``make clock-report``, if a spare flop joined a clock.
* ``make scan-description``, which passes spare flops that stand on no chain
  only while they drive nothing, and so reports one that the fix used.

Finally regenerate the spare listing (``make views``), check that the cells
you used are marked used, and commit it with the fix.

Limits
------

The spare flop is sg13g2_dfrbpq_1, a plain flop, although the kit has the
scan flop sg13g2_sdfrbpq_1. A spare flop that a metal-only change uses stays
off the scan chains, so the logic that it captures is not tested by scan. The
next change that opens the base layers should place sg13g2_sdfrbpq_1 spares,
clocked from the tree and stitched at the ends of the chains with their D
held by their own output, so that a later metal-only change can use one
without leaving the chains.

An OR or AND of more than two inputs takes a tree of spare gates. The 1.2
change needed nine two-input gates, more than the two groups nearest the logic
hold, so one leaf comes from a third group about 190 um away.
