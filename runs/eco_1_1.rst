Release 1.1: the refresh threshold as a functional ECO
======================================================

Release 1.1 adds the page refresh threshold (REFRESH_THRESHOLD, STATUS.REFRESH
and CTRL.IRQ_REFRESH) to the signed-off layout of release 1.0 without a new
floorplan or placement. The figures below come from ``make final`` on commit
9e33753 in a fresh build folder, from ``signoff run ... --only
logic,timing,layout,decks,rebuilt`` on that build (run ``v11_so2``), and from
the equivalence check after commit b540b8f. The final database did not change
between these commits.

Start
-----

``make release-1.0`` extracts commit ed12461 with ``git archive`` into
build/release_1_0/source and runs that commit's own ``make final gds`` there,
with its pinned thread count. The rebuilt files match the release notes::

    final.gds: OK
    final.v: OK

``make start`` copies that layout (database, DEF, netlist, SPEF of both
corners and the 1.0 synthesis netlist) into the build as ``start``. The
``[frozen]`` table of the sign-off configuration compares the final layout
with start.def.

Patch
-----

Synthesis of the new RTL gives 26,286 cells against 26,107 for release 1.0.
It restructures far more than the APB registers: 2,754 register inputs
differ in structure between the two netlists, nearly all in units whose RTL
did not change. ``scripts/eco_patch.py`` therefore compares functions. For
each input of an APB register it evaluates both netlists' cones from the same
registers and ports, on every pattern where the cone has at most 20 inputs
(800 inputs) and on 49,152 random patterns of three densities otherwise. The
run printed::

    eco patch: 15 registers added, 13 endpoints changed; of the unchanged ones, 800 were compared on every input pattern and the rest on 49152 random patterns
    eco patch: 330 cone cells, 180 leaf nets, written to build/eco_patch.tcl

The 13 changed inputs are the D pins of irq, pslverr and prdata[10:0]. The 15
added registers are REFRESH_THRESHOLD (11), refresh_due, status[3],
irq_enables[3] and threshold_write. The script also writes
build/synth_eco.v, the release 1.0 synthesis netlist with the same patch (84
cells swept), which is the netlist that sign-off's equivalence check compares
with the final one.

ECO stage
---------

``flow/functional_eco.tcl`` opens the start database with its extraction and
works in this order: copy the cones, hand the 13 changed pins their new cones,
sweep what then drives nothing, place each new cell at the mean of the cells
it connects to, hang the added flops on the clock, reset and scan enable
trees, stitch them into the shortest chains, buffer the newly read pwdata
inputs, mend the SRAM read buffers (runs/read_path_1_1.rst), add the spare
groups, legalize with every start cell locked, repair, legalize again, fill,
and route the changed nets incrementally. It took 62 to 82 s on 8 threads.

The clock leaves near the APB registers each drive eight sinks, the kit's
fanout limit, so the stage clones the nearest leaf buffer on the first net
up the tree with room, five clones in all. pwdata[10:4], unread in release
1.0, had no port buffer and got one each.

=====================================  ======
Cells added                            933
  cones of the changed registers       330
  added registers (scan flops)         15
  cloned clock leaf buffers            5
  port buffers on pwdata[10:4]         7
  SRAM read data buffers               40
  spare cells, 47 groups               517
  repair and hold buffers              19
Cells removed (old cones swept)        96
Cells resized in place (read buffers)  47
Start cells moved                      0
Nets rerouted (sign-off's count)       1,333
Router violations                      0
=====================================  ======

The chains hold 532 flops (chains 0 to 4) and 531 (chains 5 to 7), balanced
to one flop as before, against 530 and 529 in release 1.0.

Sign-off's frozen check passed 7 of 7 items (ports, pins, pin order, outline,
placement and clock tree), with the except list that ``make frozen-except``
writes from the stage's list of changes: the 96 swept cells, the 15 added
flops and 5 clones on the clock tree, and the spare flops, whose clock pins
are tied low but which the clock tree item counts as added sinks.

Timing
------

================================================  ================  ================
Figure                                            Release 1.0       Release 1.1
================================================  ================  ================
Worst setup, func slow, flow's extraction         +0.118 ns         +0.275 ns
Worst setup, func slow, sign-off                  +0.170 ns         +0.395 ns
Worst hold, every mode and corner, sign-off       +0.122 ns         +0.095 ns
Page buffer 2 (low) A_DOUT[27] path, flow         +0.12 ns          +1.18 ns
================================================  ================  ================

For comparison, ``make route repaired`` on commit 70943ea laid out the 1.1 RTL
afresh through the full flow, with no spares and no read buffer repair. It
ended at +0.133 ns setup and +0.101 ns hold in the flow's extraction, with no
router violation, against the ECO layout's +0.275 and +0.093 ns.

The worst setup path of release 1.1 runs from u_sequencer.lookup_frame[1] to
u_outer_decoder.lookup_value[2]. The worst hold is in shift and capture at the
fast corner. The refresh judgement's crossing path, bounded by set_max_delay
of 7.5 ns, has 3.13 ns of slack at slow.

In run v11_so2 every check of the groups logic, timing, layout and decks
passed except equiv, which found the added registers' clock and reset
undriven in build/synth_eco.v. Commit b540b8f mended the patched netlist, and
equiv then passed 6 of 6 items. The hand-off views were renewed from this
layout, and sign-off's rebuilt check passed 8 of 8.

Picture
-------

.. image:: eco_1_1.png

The ECO's cells are in the first highlight colour, in the north-west where
the APB registers sit, and the read buffers along the page buffer strips. The
spare cells are in the second colour, one group a grid point over every band.
``make eco-picture`` draws this and a close view of the spare group nearest
the ECO's cells (runs/eco_spare_group.png).

Not checked here
----------------

The whole sign-off run, the release run and the power and current checks on
this layout are recorded in runs/signoff_release_1_1.rst. The random patterns
of the cone comparison are no proof: a changed input that they miss would
keep its old cone. ``make equivalence`` (new synthesis against the RTL, then
the final netlist against the new synthesis) and sign-off's rtl check cover
that case.
