Release 5.2: the block's static drop
====================================

Release 5.1's block gave a static drop of 2.01% on VDD at 1.25 times the
highest measured figure, its worst launch-to-capture cycle of 135.6 mW, over
the 2% that every layout since release 4.0 meets (release 4.0: 1.35%). The
current density and drop check reported the drop as missed and passed. It
now fails on a drop over 2% (commit bb374be). Run by hand on release 5.1's
sign-off run of the block, before that run's folder was emptied by the next::

    check_em: IR VDD: 0.614% at run power, 2.01% at 1.25 x the power judged (target 2%)
    check_em: IR VSS: 0.463% at run power, 1.52% at 1.25 x the power judged (target 2%)
    check_em: rail VDD: worst 59.4% of the limit, 10.6 points under 70%, 110.0% of the 125 C estimate (Metal1 at VDD 1762.43,1024.38)
    check_em: over 2%: the static drop of VDD, 2.01% at u_sequencer._1147_ (604.561, 691.406)
    check_em: FAIL (the static drop of VDD over 2%)

Its bad case, ``make check-em-case``, is the good case with its drop at run
power doubled to 1.8% (2.25% at 1.25 times its highest figure) and its
currents unchanged; it fails on the drop alone.

Cause
-----

In release 5.1's sign-off drop map of VDD (51.77 mW), the instances' drop
averaged 4.18 mV and stayed under 5.3 mV in every 100 um square but one. The
worst, 7.36 mV, lay on the Metal1 rails of rows 170 and 171, from 586 to
625 um, among sequencer and memory test cells and ``clkbuf_leaf_82_clk``,
east of the decided-symbol memory (456.96 to 575.74 um, 420.6 to 837.2 um).

The core straps of VDD stand 100 um apart on TopMetal1 (at 67.12 + 100k um);
the one at 567.12 um stops at the memory's halo (405.1 to 849.9 um). In the
20 um channel between the memory and the strips, pdngen drew a VDD strap at
593.72 um and a VSS strap at 602.84 um, each in two pieces only, along the
syndrome strip (403.8 to 541.2 um) and the coset strip (713.8 to 851.1 um).
The rows between the two strips, from 541 to 717 um, run east from the
memory's halo at 586 um with no VDD via stack before the strap at 667 um:
their VDD rails were fed from one side, 80 um from the cells at the hot spot.
Release 4.0 has the same grid; its placement had put no such load there.

Changes
-------

- The grid stage joins a net's TopMetal1 pieces in one column across a gap
  that no macro or halo lies in, with the pieces' own via stack at every rail
  of the net in the gap (commit 754f41f): 22 stacks for VDD at 596.72 um and
  22 for VSS at 605.84 um. The derivative has no such gap, and its grid, and
  its whole layout, came out byte for byte as release 5.1's. The pieces above
  and below already closed the column to a chip top's TopMetal1.
- Run 1's layout then failed on current density at clk's root buffer, which
  the tree stage had moved to the core's edge beside the pin (release 5.1's
  rule). There the rails of a row are fed from the east only, the VDD rail
  from the strap at 70.12 um and the VSS rail from the one at 120.12 um. The
  tree builder had given the root, a buf_8, five loads on 3.8 mm of wire
  (release 5.1: three on 2.3 mm), and it drew 0.122 mW in the workload, the
  most of any cell. At 1.25 times the worst launch-to-capture cycle its
  current alone put 18 rail segments over 70% of the limit::

      check_em: rail VDD: worst 76.1% of the limit, -6.1 points under 70%, 141.0% of the 125 C estimate (Metal1 at VDD 61.15,714.42)
      check_em: rail VSS: worst 77.3% of the limit, -7.3 points under 70%, 143.2% of the 125 C estimate (Metal1 at VSS 111.005,718.2)
      check_em: over 70%: 77.3% Metal1 wire at VSS 111.005,718.2 (0.44 um wide, 0.3402 mA)
      check_em: FAIL (18 items over 70% of their limit)

  A moved root now goes onto the supply strap nearest the pin that has
  straps of the other rail on both sides (commit c981fd8): in the block the
  VSS strap at 120.12 um, so that the root's VSS current goes up the stack
  under it and its VDD current splits between the stacks 50 um to each side.
  The root stands at (117.12, 714.42), 120 um from the pin.

Runs
----

Each run is the block's flow from the grid stage on, with 8 threads, then the
sign-off command's power and ir checks and ``make check-em`` on its layout.
Each run's sign-off command also ran whole with ``--record`` in the
long-lived build folder (SIGNOFF PASS, 31 checks, for both). Run 1's own
checks ran until the current density check had failed; run 2's record wrote
the block's rows of runs/signoff.csv.

==========================  ======================  ======================  ======================
Figure                      Release 5.1             Run 1                   Run 2
==========================  ======================  ======================  ======================
Commit                      cb39659                 eca7021                 c981fd8
Change                                              channel straps joined   root on a VSS strap
Global route WNS            -0.139 ns               -1.039 ns               -2.813 ns
Into the ECO                -0.003 ns; 1 setup,     28 setup, 8 slew,       3 setup, 3 slew
                            2 capacitance           4 capacitance
After the ECO, flow         +0.167 ns, +0.097 ns    +0.084 ns, +0.093 ns    +0.148 ns, +0.096 ns
Sign-off setup and hold     +0.303 ns, +0.090 ns    +0.226 ns, +0.108 ns    +0.311 ns, +0.110 ns
Sign-off power              51.77 mW                51.04 mW                51.04 mW
Drop at run power, VDD/VSS  0.614%, 0.463%          0.469%, 0.472%          0.553%, 0.425%
Drop, 1.25 x highest        2.01%, 1.52%            1.54%, 1.55%            1.82%, 1.40%
Worst rail, 1.25 x highest  59.4% (VDD)             77.3% (VSS)             55.2% (VSS and VDD)
==========================  ======================  ======================  ======================

Setup is the worst of func and capture at the slow corner, hold the worst at
the fast corner. The figure judged is the worst launch-to-capture cycle in
every column: 135.6 mW for release 5.1, 134.3 mW for run 1 and 134.6 mW for
run 2. The global route stage of the block still routes every net again after
its last repair (doc/design_review.rst, row 122), so its slack moves between
layouts that differ in little; the ECO cleared every miss in both runs.

In the drop maps of both runs the rows east of the symbol memory, from 585 to
667 um and 541 to 717 um, stay at 4.85 mV or less, against 7.36 mV in release
5.1's. Run 2's map averages 4.13 mV. Its worst VDD point, 6.63 mV, lies on
rows 170 and 171 from 877 to 895 um, among sequencer flops and
``clkbuf_leaf_98_clk``, 7 to 25 um east of the VDD strap at 870.12 um in the
band between the syndrome and coset strips, where the grid's own drop is
highest; its worst VSS point is ``_2361_`` at (1,474.23, 703.35). Its worst rails are at 102.2% (VDD)
and 102.3% (VSS) of the 125 C estimate of the current limit (release 5.1:
110.0% and 105.1%). Segments on the cells' own supply pins, listed and not
judged, reach 90.1%, 6 of them over 70%.

Run 2 is the block's layout of release 5.2. runs/signoff_release_5_2.rst
records its sign-off runs.
