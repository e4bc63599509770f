Release 1.2: the failed-rows refresh as a metal-only ECO
========================================================

Release 1.2 changes one register of the APB block. refresh_due now also asks
for a refresh when any bit of the page's failed rows field (result_data[35:27])
is set, while the threshold is not 0 and the page is correctable. The change
is made on the signed-off 1.1 layout, as make rebuilds it, from spare cells
alone. No cell is added, removed, moved or resized, fill stays, and only the
wires of the nets whose pins change are routed again, on Metal1 to Metal4.

The figures come from ``make release-1.2`` on commit 0aa311d in an empty
release folder, whose final DEF, netlist, SPEF and GDS were byte for byte those
of a development run of the same scripts before it, and from the sign-off
run ``signoff_whole_release_1_2_record`` on commit b30ecf9, whose test patch
left every layout file as it was.

Steps
-----

``make release-1.2`` runs the steps of eco/1_2/steps.mk on the 1.1 layout,
which ``start-1.2`` copies in after checking its GDS and netlist against the
1.1 release notes.

==============  ========================================  ===============================
Step            Script                                    Output in build/release_1_2/
==============  ========================================  ===============================
plan-1.2        spare_plan.py, held to the committed      spare_plan.tcl
                eco/1_2/spare_plan.tcl
proof-1.2       check_plan.py on the 1.1 netlist          reports/proof.rpt
apply-1.2       apply_plan.tcl on the 1.1 database        patched.def, changed_nets.txt
hold-1.2        hold_wires.py                             scratch.def
route-1.2       route_changed.tcl                         scratch_routed.def
splice-1.2      splice_routes.py                          spliced.def
final-1.2       write_final.tcl, start_timing.tcl         final.odb, .def, .v, SPEF
final-proof     check_plan.py on the final netlist        reports/final_proof.rpt
layers-1.2      compare_layers.py against the 1.1 DEF     reports/eco_layers.rpt
check-route     check_route.tcl on the final DEF          logs/check-route-1.2.log
gds-1.2         the 1.0 stream step in the release copy   final.gds
synth_eco.v     synth_patch.py on the 1.1 synthesis       synth_eco.v
==============  ========================================  ===============================

Each check also runs once on a bad input, and the step stops unless the check
fails there with its own finding. The bad inputs are a plan that leaves
field bit 27 on its tie, a changed net that still has wires, a route with a
cell moved, a held net with one Metal5 wire moved by 0.48 um, and a changed
net shorted to a held one. All five failed as they should.

Plan from the 1.1 netlist
-------------------------

In the 1.1 netlist the D pin of ``u_apb_registers.refresh_due$_DFFE_PN0P_`` is
driven by an inverter on the a22oi ``eco_u_apb_registers._2835_``. Its A pair
holds the register's own output while result_event is low. Its B pair ANDs
the condition on B1 (result_event, threshold not 0, bit 15 clear) with the
comparison of the corrections against the threshold on B2. The plan moves B2
onto the OR of the comparison and the nine field bits. An OR of ten inputs
takes nine two-input gates, and the two groups nearest the logic hold eight,
so a third group gives one. The a22oi serves as a NOR (A2 and B2 on the high
tie), and the mux as an OR (A1 on the high tie) or an AND (A0 on the low tie).

======================  ========  ====================  ===========================================
Net                     Function  Spare cell            Inputs
======================  ========  ====================  ===========================================
eco_1_2_refresh_reason  NAND      spare_271_628_nand0   eco_1_2_refresh_or_1, eco_1_2_refresh_or_3
eco_1_2_refresh_or_1    NOR       spare_271_628_nor0    comparison (eco_u_apb_registers._1411_),
                                                        result_data[27]
eco_1_2_refresh_or_2    NOR       spare_271_628_aoi0    result_data[34], result_data[33]
eco_1_2_refresh_or_3    AND       spare_271_628_mux0    eco_1_2_refresh_or_2, eco_1_2_refresh_or_6
eco_1_2_refresh_or_4    NOR       spare_246_1001_aoi0   result_data[30], result_data[31]
eco_1_2_refresh_or_5    OR        spare_246_1001_mux0   result_data[32], result_data[29]
eco_1_2_refresh_or_6    NOR       spare_221_628_aoi0    result_data[28], eco_1_2_refresh_or_8
eco_1_2_refresh_or_7    NOR       spare_246_1001_nor0   eco_1_2_refresh_or_5, result_data[35]
eco_1_2_refresh_or_8    NAND      spare_246_1001_nand0  eco_1_2_refresh_or_4, eco_1_2_refresh_or_7
======================  ========  ====================  ===========================================

The spares used are four of group spare_271_628 (nand0, nor0, aoi0, mux0),
four of spare_246_1001 (aoi0, mux0, nor0, nand0) and one of spare_221_628
(aoi0). No spare flop is used. The plan makes 49 edits.

Because result_event is an input of B1, the B pair is 0 whenever result_event
is low, whatever the OR does while the held result changes. The new term
reaches the register only on the loading edge, where the held result is
stable.

check_plan.py simulates the register's D cone on 1,048,576 random patterns,
weighted so that a threshold of 0, an empty field and a single field bit are
common. The old cone equals the 1.1 RTL and the new cone the 1.2 RTL on every
pattern, and the new term decides 21,721 of them. The plan with bit 27 left on
its tie fails after 1,432 patterns. The same proof passes on the final
netlist. This is simulation, not a formal proof; ``make equivalence`` gives
the proof of the whole netlist.

Routing with every other wire held
----------------------------------

Sign-off's notes on closing (section ECOs) report that an incremental route
on the database moves neighbouring wires and clock trunks whatever their wire
type or dont_touch flag, and that a scratch session read from the database
crashes. The route therefore runs in a scratch session read from a DEF in
which every net but the changed ones is special, with its own shapes as
special wires. Special wires end flush, so each segment is drawn to the half
width past its end points that a regular wire has. The route runs without
timing, with metal bridges as the only antenna cure, since the other cures
add cells. The routed wires of the changed nets are then spliced into the
patched DEF, and the final database is read from that DEF.

The 24 rerouted nets are the nine field bits, the comparison, five tie nets
that lost pins and the nine new nets, 2,424 um of wire in all.

::

    eco check: 0 router violations, 0 antenna violations, 0 wiring faults in build/release_1_2/final.def
    compare: nets with changed wires: 24, of which 0 not among the 24 changed nets
    compare: frozen layers TopMetal1,TopMetal2,TopVia1,TopVia2,Metal5,Via4: unchanged

Masks changed
-------------

Shapes of each layer in the 1.1 and 1.2 DEF. The masks that change are Metal1
to Metal4 and Via1 to Via3. Via4, Metal5 and the two top metals with their
vias are unchanged, and so is every base layer.

==========  =======  =======  =====  =======
Layer       1.1      1.2      Added  Removed
==========  =======  =======  =====  =======
Metal1      40413    40396    15     32
Via1        112138   112150   51     39
Metal2      160225   160201   77     101
Via2        111558   111581   72     49
Metal3      97838    97917    125    46
Via3        24082    24143    67     6
Metal4      18225    18272    50     3
Via4        18153    18153    0      0
Metal5      14117    14117    0      0
TopVia1     5442     5442     0      0
TopMetal1   63       63       0      0
TopVia2     878      878      0      0
TopMetal2   40       40       0      0
==========  =======  =======  =====  =======

Timing
------

Worst slack on the flow's own extraction, in ns. Shift and capture setup at
slow lost 1 ps. No scene has a setup, hold, slew, capacitance or fanout miss,
before or after.

============  =========  =========  ========  ========
Scene         Setup 1.1  Setup 1.2  Hold 1.1  Hold 1.2
============  =========  =========  ========  ========
func_slow     0.275      0.275      0.290     0.290
func_fast     2.650      2.650      0.099     0.099
shift_slow    2.148      2.147      0.282     0.282
shift_fast    5.464      5.464      0.093     0.093
capture_slow  2.148      2.147      0.282     0.282
capture_fast  5.464      5.464      0.093     0.093
============  =========  =========  ========  ========

The crossing from result_data into refresh_due is bounded by the 7.5 ns
maximum delay between clk and pclk. Its worst path still starts at
result_data[0] and runs through the comparison, which now passes the NOR and
the NAND of the plan.

=====================================  ======  =====  =====
Crossing into refresh_due, slack (ns)  Corner  1.1    1.2
=====================================  ======  =====  =====
worst path, flow's extraction          slow    2.939  2.327
worst path, flow's extraction          fast    5.829  5.616
from the failed rows field, flow's     slow    none   4.498
from the failed rows field, flow's     fast    none   6.396
=====================================  ======  =====  =====

Sign-off
--------

Sign-off's frozen check on the record run passed 12 of 12 items (ports, pins,
pin order, outline, placement, base layers, and the six held layers, each
with 0 changes), with cells_added, cells_removed, cells_resized and
cells_moved at 0 and nets_rerouted at 24. Its goals hold the four cell
figures at 0 (runs/signoff_release_1_2.rst).

Limits
------

* The final database is read back from the spliced DEF, so it holds no global
  routing guides. A later ECO on it must route globally first.
* The leaf from spare_221_628 runs about 190 um south of the logic and back,
  since the two nearest groups hold only eight gates.
* The gate and tree choice of spare_plan.py is a search on weighted wire
  length with a fixed seed. It repeats exactly, but is not shown to be the
  best.
