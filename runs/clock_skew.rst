Clock skew of clk by branch
===========================

``make clock-report`` had clk at a skew of 0.517 ns over its 3,918 registers at the slow corner on the
final layout, while the tree stage reported 0.303 ns. These runs broke the skew down by branch, found
where the difference comes from, and mended it in the clock tree stage. Every layout run went from
synthesis to the final stage with ``make THREADS=4 final``, then ``make clock-report`` with
``CLOCK_STAGE`` set to tree, cts and final, and ``make capture``. Timing was judged by
``signoff run signoff/thornbill_ecc.toml --only slack,clocks,electrical -j 4``.

The before figures come from the flow of 5e987d0 with the report of c56bc8a, rebuilt from synthesis
(its placed database was identical to that of the earlier build). The after figures come from
beee976. A rebuild of that commit gave a final DEF and netlist identical byte for byte to the run that
was signed off.

Figures
-------

The report reads the rising arrival of clk at every register and macro clock pin, early and late,
with the 5% OCV derates of the constraints. Insertion and mean are late arrivals. Skew is the latest
late arrival less the earliest early one, so it holds the derate, about 0.18 ns of the figure at the
slow corner. Spread is the latest less the earliest late arrival. Offset is a branch's mean less the
mean of the ungated registers. A branch is the part of the tree behind a clock gate or the clock mux,
and the 21 SRAM clock pins (each behind its port gate) form one branch. The mux branch carries clk in
shift mode only.

Final stage, extracted, slow corner (ns):

===================  =====  =========================  =====  ======  =========================  =====  ======
Branch               Pins   Before min / mean / max    Skew   Offset  After min / mean / max     Skew   Offset
===================  =====  =========================  =====  ======  =========================  =====  ======
Ungated              1039   1.829 / 1.930 / 2.098      0.471  0       1.739 / 1.781 / 1.817      0.276  0
Outer decoder gate   914    1.894 / 1.914 / 1.948      0.307  -0.016  1.728 / 1.747 / 1.815      0.323  -0.034
Row decoder gate     1965   1.833 / 1.852 / 1.884      0.303  -0.079  1.728 / 1.743 / 1.789      0.291  -0.038
Mux (shift)          320    1.817 / 1.837 / 1.845      0.264  -0.093  1.719 / 1.727 / 1.742      0.251  -0.054
SRAM clock pins      21     1.110 / 1.187 / 1.278      0.287  -0.743  1.002 / 1.047 / 1.086      0.195  -0.734
All registers, func  3918   1.829 to 2.098             0.517          1.728 to 1.817             0.325
===================  =====  =========================  =====  ======  =========================  =====  ======

Final stage, extracted, fast corner (ns):

===================  =========================  =====  ======  =========================  =====  ======
Branch               Before min / mean / max    Skew   Offset  After min / mean / max     Skew   Offset
===================  =========================  =====  ======  =========================  =====  ======
Ungated              0.742 / 0.769 / 0.863      0.209  0       0.732 / 0.745 / 0.764      0.121  0
Outer decoder gate   0.761 / 0.769 / 0.776      0.128  -0.000  0.733 / 0.752 / 0.786      0.160  +0.007
Row decoder gate     0.757 / 0.763 / 0.769      0.127  -0.007  0.738 / 0.748 / 0.781      0.151  +0.003
Mux (shift)          0.737 / 0.747 / 0.750      0.116  -0.023  0.726 / 0.730 / 0.736      0.115  -0.015
SRAM clock pins      0.461 / 0.480 / 0.549      0.144  -0.289  0.422 / 0.444 / 0.469      0.098  -0.301
All registers, func  0.742 to 0.863             0.221          0.732 to 0.786             0.160
===================  =========================  =====  ======  =========================  =====  ======

Tree stage, slow corner (ns). Before the change the stage estimated wires with ``set_wire_rc`` alone.
The report now estimates as the tree stage does, from the kit's extraction rules, so both estimates
are given for the tree of 5e987d0:

=================================  ===============  ===============  ===============
Branch, min / max                  Before, plain    Before, rules    After, rules
=================================  ===============  ===============  ===============
Ungated                            1.878 / 1.938    1.684 / 1.815    1.647 / 1.677
Outer decoder gate                 1.897 / 1.937    1.788 / 1.862    1.652 / 1.696
Row decoder gate                   1.895 / 1.911    1.750 / 1.781    1.650 / 1.687
SRAM clock pins                    1.179 / 1.206    1.062 / 1.140    0.938 / 1.023
All registers, skew                0.303            0.367            0.272
=================================  ===============  ===============  ===============

Cause
-----

The gated branches were tight on the final layout (spread about 0.05 ns), and the whole spread lay in
the ungated registers, in two halves of the tree:

::

    ungated under clkbuf_2_0__f_clk   546 registers  tree 1.896  final 1.865 (1.829..1.887)  x 129..1244
    ungated under clkbuf_3_1__f_clk   493 registers  tree 1.906  final 2.003 (1.960..2.098)  x 874..1913

The late half hung behind one sg13g2_buf_8 (clkbuf_5_0_0_clk) in the middle band, whose net reached a
buffer in the north band across the coset and page buffer 1 strip pair. A vertical wire cannot cross a
strip over the macros, so it routed through the 20 um channel, which the signals that change band
already fill, and went round:

::

    clknet_5_0_0_clk   half perimeter 910 um   routed 1825 um   wire capacitance 0.121 pF estimated, 0.249 pF extracted
    clknet_3_1__f_clk  half perimeter 1236 um  routed 2336 um   wire capacitance 0.218 pF estimated, 0.309 pF extracted

The tree builder clusters sinks and places its buffers by distance, and balanced the tree on
``set_wire_rc`` estimates, which put the wire capacitance of these trunks at half of what extraction
found. Estimating the same tree from the kit's extraction rules gave a spread of 0.178 ns instead of
0.060 ns, so the estimate was the larger part of the error and the route round the macros the rest.
The SRAM clock pins spread for the same reason, from 1.179 to 1.206 ns in the tree stage to 1.110 to
1.278 ns once extracted.

Fix
---

The clock tree stage now works on the wires that routing will give it:

- The layout hook reads the kit's extraction rules, so that placement and global-route estimates
  foretell extraction. The tree stage, clock repair, global routing and the clock report on a stage
  without SPEF all estimate this way, so that repair sees the tree as it was balanced.
- Leaf clusters are limited to 200 um across, less than the 278 um of a strip pair.
- Once the tree is built, every clock net is limited to its pins' half perimeter plus 750 um of wire,
  which leaves the way round to the nearest channel or strip end. The router takes such nets
  first. After routing, one clock net exceeds that length (clknet_leaf_2_clk, 1,346 um on 573 um),
  against two before (the two trunks above).

Ideas that were tried on the way, each through to the final stage:

=============================================  ======  ======  =============================================
Tree stage                                     Skew    Spread  Result
=============================================  ======  ======  =============================================
Rules-based estimates in the tree stage only   0.421   0.167   Global routing left 1 to 2 tracks of overflow
                                                               with all three seeds, and passed with the
                                                               fifth seed in a trial. Sign-off then failed
                                                               the clock slew at the typical corner
                                                               (152.7 ps, a leaf across a strip pair, 1,323
                                                               um of wire), and setup fell to +0.163 ns.
Same, with leaf clusters of 100 um             0.622   0.406   One mid-level branch crossed a strip pair
                                                               twice and arrived at 2.281 ns.
Rules, 200 um leaves, clock nets held short    0.362   0.133   Sign-off passed with setup +0.312 ns. Clock
                                                               repair and global routing still estimated
                                                               with ``set_wire_rc`` and added 204 more delay
                                                               cells for hold than before.
The same, rules also in repair and routing     0.325   0.089   Kept (beee976).
=============================================  ======  ======  =============================================

Skew and spread are those of the final stage at the slow corner, in ns.

Without the length limit on the clock nets (all else as kept), the skew was 0.610 ns, with three clock
nets over the limit, so the limit is needed.

Timing
------

=================================  ==============  =============  =================================
Figure                             Before          After          Source
=================================  ==============  =============  =================================
Setup, worst                       +0.355 ns       +0.451 ns      sign-off, func, slow
Hold, worst                        +0.119 ns       +0.118 ns      sign-off, shift, fast
clock_skew_ns                      0.306           0.150          sign-off
port_skew_ns                       0.231           0.109          sign-off
clock_latency_ns                   1.815           1.716          sign-off
clock_slew_ps                      68.5            79.5           sign-off, typical
Setup, worst (flow extraction)     +0.199 ns       +0.149 ns      final stage report, func, slow
Hold, worst (flow extraction)      +0.091 ns       +0.100 ns      final stage report, fast
Capture setup / hold               +2.87 / +0.09   +1.98 / +0.10  make capture
Delay cells                        64              113            final DEF
Clock tree cells                   770             722            tree stage log
Clock wire                         101.2 mm        106.1 mm       final database
=================================  ==============  =============  =================================

The before sign-off figures are those of the whole sign-off run on dce423e. Setup, hold, clock and
electrical checks passed after the change in every mode and corner. The worst setup path is now
update_symbol[3] into the B_DIN pins of the second syndrome memory, against d_slot[0] into page buffer
2 before, and the SRAM advance, 0.73 ns at the slow corner, is kept.

Open points
-----------

- Only the slack, clocks and electrical groups of sign-off were run. The whole run was not, so DRC,
  LVS, power, IR drop and the record check, whose figures have moved, are unchecked on beee976. On
  its final netlist ``make equivalence`` proved both steps (exit 0), ``make check-scan`` passed all
  eight chains, and ``make latency-final`` gave 2,313 cycles of latency and a page period of 2,048,
  as before.
- The flow's own extraction reads the worst setup 0.05 ns lower than before, while sign-off reads it
  0.10 ns higher, on the same path into the second syndrome memory. The two extractions disagree by
  0.30 ns on this layout, against 0.16 ns before. The routed ECO repairs setup only below +0.10 ns,
  so it left this path.
- Capture setup is now set by the reset's bound from rst_n to the row decoder's valid flags, 1.98 ns
  against 2.87 ns before. The reset net is buffered by repair and takes no clock, so this follows the
  changed repair and not the tree.
- The estimates from the rules still read about 0.09 ns less insertion than extraction at the slow
  corner. The flow scales wire capacitance by 1.12 there, and the estimate does not, so branches with
  more wire come out a little later. The gated branches and the mux branch end 0.03 to 0.05 ns early
  of the ungated registers at the slow corner.
- The clock report's bad case (tests/cases/clock_bad) builds a copy of the tree stage with one leaf
  net driving nine registers and one register cut off the tree, and the report fails on it (exit 1)
  with both findings. No make target runs it yet. A pin that no traced clock net reaches, which the
  breakdown also fails on, has no bad case.

On the final layout
-------------------

With scan_en timed in capture too, the repair after the tree works on a third
mode and the placement behind it differs a little. ``make clock-report`` on
the final layout of release 1.0 (commit ea59bdd, extracted):

===================  =====  =========================  =====  ======  =========================  =====  ======
Branch               Pins   Slow min / mean / max      Skew   Offset  Fast min / mean / max      Skew   Offset
===================  =====  =========================  =====  ======  =========================  =====  ======
Ungated              1039   1.731 / 1.776 / 1.843      0.310  0       0.729 / 0.742 / 0.759      0.120  0
Outer decoder gate   914    1.726 / 1.745 / 1.810      0.319  -0.031  0.732 / 0.750 / 0.783      0.158  +0.008
Row decoder gate     1965   1.715 / 1.731 / 1.774      0.288  -0.046  0.731 / 0.741 / 0.772      0.148  -0.001
Mux (shift)          320    1.718 / 1.726 / 1.742      0.254  -0.051
SRAM clock pins      21     1.005 / 1.046 / 1.080      0.187  -0.731  0.421 / 0.443 / 0.470      0.100  -0.299
All registers, func  3918   1.715 to 1.843             0.357          0.729 to 0.783             0.159
===================  =====  =========================  =====  ======  =========================  =====  ======

Sign-off gave clock_skew_ns 0.144 and setup +0.170 ns there
(runs/signoff_release_1_0.rst).

Each commit named here is the one on main that carries the change. The runs
were made before the other changes of release 1.0 joined it, and
runs/signoff_release_1_0.rst gives the figures of the final layout.
