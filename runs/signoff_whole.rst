Whole sign-off run on the routed layout
=======================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the block from synthesis to GDS
and the hand-off views on commit 68b92e7, ran the whole sign-off command and
then the project's own checks. Excerpt of the sign-off report:

::

    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  crossings    7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  rtl          4 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF FAIL thornbill_ecc (not signed off): 28 passed; failed: rtl

    figures: synth_cells=26107 cell_area_um2=5.4599e+05 power_mw=33.683
    setup_slack_ns=0.41334 hold_slack_ns=0.10493 ir_drop_pct=0.345
    page_cycles_margin=0 latency_margin=67

Modes func and shift were timed at the slow, typical and fast corners with
extracted parasitics. The static drop of 0.345% is at the workload's own power
(33.7 mW); scaled to 1.25 times, it is 0.43% against the 2% target (the locked
limit is 1.6% at the workload's power). DRC ran the kit's main and extra rules,
density aside.

The rtl check failed:

::

    fail registers: 232 of 4259 registers' next states differ from the RTL:
    u_outer_decoder.u_chien.stage_root[0], ... and 227 more
    error macros: 50 of 3234 macro inputs are undecided

The equiv check of the final netlist with the synthesized one passed, so the
layout is not the cause. The item stands in signoff/pending.

Of the project's own checks, the floorplan check, the TopMetal2 check (closest
wide pair 5.000 um, the ring), the scan shift (eight chains of 529 and 530
flops) and the four-state reset check passed. The current-density check
first failed because 4 of about 1.4 million current rows could not be placed on
the layout's shapes: the solver joins a Metal5 strap node up to about 1.2 um
outside a TopVia1 array to it, and the check looked only 0.1 um beyond each
array. With a reach of 2 um every row was placed, and the check passed at 1.25
times the workload's power:

::

    check_em: TopMetal1: worst 8.8% of the limit at VDD 768.07,6.83 (6 um wide, 7.89 mA)
    check_em: TopVia2: worst 5.3% of the limit at VDD 768.07,0.95 (15 x TopVia2EWNS, 15 cuts, 0.526 mA per cut)
    check_em: cell and macro pins: 569375 segments not judged, worst 34.5% (Metal1 at VDD 561.31,1326.11), 0 over 70%
    check_em: PASS (worst 23.9% of the limit, Metal1 at VDD 1278.91,1031.94)

The IR report at 1.25 times peak gives 0.432% on VDD and 0.395% on VSS. Capture-mode timing (make capture) met setup by 2.60 ns and
hold by 0.09 ns at both corners on the flow's extraction.
