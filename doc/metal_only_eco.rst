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
flow/spare_cells.tcl. It lays a grid over each region of rows clear of the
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
net other than its group's tie nets. ``make handoff`` writes the listing from
the final DEF with scripts/spare_cells.py, and ``make views`` copies it into
views/, where sign-off's rebuilt check compares it with the rebuilt one.
Commit it with every layout change.

The final layout stage writes the same lines to build/reports/spare_cells.txt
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

The spare flop is on no scan chain and on no clock tree. Join its CLK to a
leaf net of the clock tree that has fewer than eight loads, and its RESET_B to
the reset net of the registers beside it. Scan does not reach it, so the logic
that it captures is not tested by scan.

Rewiring in the database
------------------------

Make the edits in a router session on the released layout, the final
database of the release that you fix, and keep a copy of its DEF as the start
of the ``[frozen]`` check. Leave the fill in place. remove_fillers, detailed_placement, filler_placement and
timing repair all move or add cells, which a metal-only change must not do.

Open the database with its constraints and start an incremental route::

    source flow/corners.tcl
    open_libraries final
    set ::clock_tree_built 1
    read_modes $modes
    set block [ord::get_db_block]
    global_route -start_incremental

Clear dont_touch on each spare you use and on each tie net that it leaves,
then move the pins. This example puts an XNOR of nets ``a`` and ``b`` in front
of pin A of ``u_load``::

    set xor [$block findInst spare_154_2265_xor0]
    set inv [$block findInst spare_154_2265_inv0]
    set tie [$block findNet spare_154_2265_low1]
    foreach object [list $xor $inv $tie] {
        $object setDoNotTouch 0
    }
    set sum [odb::dbNet_create $block eco1_sum]
    set result [odb::dbNet_create $block eco1_result]
    foreach {pin net} [list A [$block findNet a] B [$block findNet b]] {
        [$xor findITerm $pin] disconnect
        [$xor findITerm $pin] connect $net
    }
    [$xor findITerm X] connect $sum
    [$inv findITerm A] disconnect
    [$inv findITerm A] connect $sum
    [$inv findITerm Y] connect $result
    set load [[$block findInst u_load] findITerm A]
    set cut [$load getNet]
    $load disconnect
    $load connect $result

Take the wires off every net whose pins changed: here ``a``, ``b``, the cut
net and the tie net. The new nets have no wires yet. Set dont_touch again on
the cells you used, so that no later step resizes them, then route::

    foreach net [list [$block findNet a] [$block findNet b] $cut $tie] {
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
        }
    }
    foreach inst [list $xor $inv] {
        $inst setDoNotTouch 1
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/metal_eco_drc.rpt -verbose 1

Write the database and the DEF before extraction, which drops the router's
patches. Then write the netlist, extract both corners and time the result::

    save_stage final 1
    write_verilog -remove_cells $physical_cells $build_dir/final.v
    write_corner_spefs final
    read_corner_spefs final $modes
    report_scenes $build_dir/reports/final.rpt $modes "metal eco"

Checks
------

Run ``make signoff``, which runs the sign-off and every own check with its bad
case. Name the netlist of the fixed RTL as files.synth, and hold the fix to
the released layout with a ``[frozen]`` section::

    [frozen]
    start = "$build/start.def"
    keep = ["base_layers", "ports", "pins", "pin_order", "outline",
            "clock_tree"]
    reason = "metal-only fix of ... from spare cells on the released layout"

``base_layers`` holds every cell, fill included, to its master and its place,
and that is what makes the change metal-only. Leave out netlist and logic,
which the fix changes. If a spare flop joins a clock, the tree gains a sink,
so name the flop under except with the reason. To prove that some metal masks
are unchanged too, name their layers under layers.

For a fix from spares, look closely at these results:

* equiv and rtl, and ``make equivalence``, prove the rewired netlist against
  the fixed RTL.
* slack at both corners in every mode, since the spares' wires are new.
* routing and antenna. A rerouted long net can break the antenna rule.
  repair_antennas adds diodes, which base_layers forbids, so split such a net
  with a spare buffer instead.
* ``make clock-report``, if a spare flop joined a clock.
* ``make scan-description``, which passes spare flops that stand on no chain
  only while they drive nothing, and so reports one that the fix used.

Finally regenerate the spare listing, check that the cells you used are
marked used, and commit it with the fix.
