Sign-off of release 5.2
=======================

Release 5.2 lays out the block again with the joined channel straps and the
clk root on a VSS strap (runs/release_5_2.rst), and keeps release 5.1's
derivative. The block's ``[frozen]`` still holds release 4.0's ports, pins,
pin order and outline (signoff/release_4_0_pins.def), the derivative's
release 5.0's (signoff/release_5_0_pins.def). ``make check-em`` now fails on
a static drop over 2% at 1.25 times the highest figure.

Run in the long-lived build folder
----------------------------------

The sign-off command on the block's run 2 layout, with ``--record`` and 8
threads, passed in 2,614 s and wrote the block's rows of runs/signoff.csv;
the derivative's rows are release 5.1's, whose layout it is::

    PASS  frozen       4 of 4 items passed, 114 s
    PASS  ir           2 of 2 items passed, 2232 s
    figures: ... synth_cells=28759 die_area_um2=3.0362e+06 core_area_um2=2.7211e+06 cell_area_um2=5.9692e+05
        wire_length_um=2.727e+06 power_mw=51.045 period_ns=6.25 setup_slack_ns=0.31074 hold_slack_ns=0.11049 ...
    SIGNOFF PASS thornbill_ecc: 31 passed; not applicable: levels, faults, record

Run 1's whole sign-off run had passed too (setup +0.226 ns, hold +0.108 ns),
before its own current density check failed (runs/release_5_2.rst).

Run of make signoff from a clean clone
--------------------------------------

Release 5.2 is declared on commit 8f75927, whose layouts are the block's run
2 and the derivative of release 5.1. ``make signoff SIGNOFF_FLAGS=--release``
ran on it from a clean clone with an empty build folder and 4 threads, with
CI beside it on the machine: 7,622 s in all, of which the sign-off command
took 3,097 s for the block and 2,682 s for the derivative. The release bars
ran on both configurations' final layouts, and both passed, 32 checks each,
with record 25 of 25 against runs/signoff.csv among them. Every own check and
bad case of both configurations passed (36 bad cases of the block's, 31 of
the derivative's, each caught), and releases 1.0 to 3.0, 4.0, 5.0 and 5.1
rebuilt equal to their release notes. Lines of the run::

    SIGNOFF PASS thornbill_ecc: 32 passed; not applicable: levels, faults
    figures: ... cell_area_um2=5.9692e+05 wire_length_um=2.727e+06 power_mw=51.045 period_ns=6.25
        setup_slack_ns=0.31074 hold_slack_ns=0.11049 ...
    check_em: IR VDD: 0.553% at run power, 1.82% at 1.25 x the power judged (target 2%)
    check_em: IR VSS: 0.425% at run power, 1.4% at 1.25 x the power judged (target 2%)
    check_em: rail VDD: worst 55.2% of the limit, 14.8 points under 70%, 102.2% of the 125 C estimate (Metal1 at VDD 1555.97,699.3)
    check_em: rail VSS: worst 55.2% of the limit, 14.8 points under 70%, 102.3% of the 125 C estimate (Metal1 at VSS 1438.39,60.48)
    check_em: PASS (worst 55.2% of the limit, Metal1 at VSS 1438.39,60.48; static drop at most 1.82%)
    check-em-case: the good case with its VDD drop at run power doubled to 1.8%, 2.25% at 1.25 x the highest figure
    check-em-case: PASS, the bad case is caught (exit 1)
    check_timing_model: PASS, 48 group checks over 3 corners agree within 15 ps + 0.5%
    rtl-equivalence: pass, release 3.0 RTL = its netlist = current netlist register by register, 94 changed flops cut
    release-4.0: the rebuilt GDS and netlist are those of the release notes
    pins-outline: PASS, signoff/release_4_0_pins.def holds the 255 pins and the outline of .../release_4_0/build/final.def
    check-at-speed: PASS, 283456 bits compared (283456 expected), 0 mismatches, 0 latch differences, 4 seeds of 16 patterns
    mbist-mutants: 9 of 9 caught
    signoff: thornbill_ecc: the sign-off command and every project script and bad case passed
    SIGNOFF PASS thornbill_ecc_compact: 32 passed; not applicable: levels, faults
    check_eco_entry: PASS (within 0.1 ns of the period, no slew or capacitance miss)
    check_em: IR VDD: 0.445% at run power, 1.6% at 1.25 x the power judged (target 2%)
    check_em: rail VSS: worst 52.8% of the limit, 17.2 points under 70%, 97.8% of the 125 C estimate (Metal1 at VSS 909.77,506.52)
    release-5.0: the rebuilt GDS and netlist are those of the release notes
    pins-outline: PASS, signoff/release_5_0_pins.def holds the 255 pins and the outline of .../release_5_0/build/compact/final.def
    signoff: thornbill_ecc_compact: the sign-off command and every project script and bad case passed
    release-5.1: the rebuilt GDS and netlist are those of the release notes
    signoff: both configurations and the earlier releases passed

The block's hand-off views equal those of the long-lived build folder (the
MANIFEST.txt files agree but for the commit in their first line), and so do
the derivative's, which are release 5.1's. The derivative's sign-off figures
equal release 5.1's record (setup +0.414 ns, hold +0.055 ns, 51.25 mW). The
release notes give the block's views' SHA-256.

=======================================  ===================  ===================  ===================
Figure                                   Block, 5.2           Block, 5.1           Block, 4.0
=======================================  ===================  ===================  ===================
Setup slack, worst mode and corner       +0.311 ns            +0.303 ns            +0.293 ns
Hold slack, worst mode and corner        +0.110 ns            +0.090 ns            +0.083 ns
Sign-off power over the window           51.04 mW             51.77 mW             51.73 mW
Measured functional peak, typ            39.843 mW            40.564 mW            40.536 mW
Worst launch-to-capture cycle, typ       134.601 mW           135.558 mW           123.801 mW
Static drop at 1.25 x the highest        1.82% and 1.40%      2.01% and 1.52%      1.35% and 1.37%
Current density at 1.25 x the highest    55.2%                59.4%                52.5%
Wire length                              2.727 m              2.714 m              2.700 m
Final cell area                          596,925 um2          593,706 um2          594,218 um2
=======================================  ===================  ===================  ===================

``.ci/run`` on commit 8f75927, from a fresh clone with no HOME set and 4
threads, passed its 16 steps in 1,711 s, with the clean-clone run beside it;
its sign-off groups lock, design, bench, mutants and coverage took 1,295 s.
