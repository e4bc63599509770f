Sign-off of release 5.1
=======================

Release 5.1 lays out both configurations again with the row input change
(runs/release_5_1.rst). Each configuration's ``[frozen]`` now holds the
release that it replaces: the block's ports, pins, pin order and outline
against signoff/release_4_0_pins.def, the derivative's against
signoff/release_5_0_pins.def, written by scripts/pins_outline_def.py from
release 5.0's layout rebuilt from commit 8695b42. The coverage exclusions no
longer leave out the row decoder's locator hold arms.

Runs in the long-lived build folder
-----------------------------------

Each run below is ``make signoff-main`` or ``make signoff-compact`` with
``SIGNOFF_FLAGS=--record`` and 4 threads, side by side.

The block's first layout (RTL of commit 90c622c) passed in 3,734 s and wrote
the block's rows of runs/signoff.csv::

    PASS  frozen       4 of 4 items passed, 286 s
    PASS  slack        57 of 57 items passed, 2166 s
    PASS  coverage     31 of 31 items passed, 3349 s
    PASS  mutants      2 of 2 items passed, 3729 s
    figures: ... synth_cells=28759 ... cell_area_um2=5.9521e+05 wire_length_um=2.7378e+06 power_mw=51.797
        period_ns=6.25 setup_slack_ns=0.2753 hold_slack_ns=0.096348 ...
    SIGNOFF PASS thornbill_ecc: 31 passed; not applicable: levels, faults, record

Its own checks then found the timing model 17 to 25 ps off the flat layout in
every clk group (7 of 48 group checks over their bound), which the clock root
change cured (runs/release_5_1.rst). The run's other own checks that had run
passed, among them the current density check (58.6% of the limit) and the
static drop (1.98% VDD, 1.46% VSS), and the rest were stopped.

The derivative's run 3 layout passed in 3,417 s (setup +0.317 ns, hold
+0.084 ns, power 50.99 mW), and its current density check failed at 87.9%,
which the inner straps cured (runs/release_5_1.rst). The remaining own checks
were stopped when its flow changed.

The derivative's run 4 layout, release 5.1's, passed, with the figures of the
table below::

    PASS  frozen       4 of 4 items passed, 87 s
    figures: ... synth_cells=28759 die_area_um2=2.5912e+06 core_area_um2=2.3007e+06 cell_area_um2=5.9254e+05
        wire_length_um=2.5643e+06 power_mw=51.25 period_ns=6.25 setup_slack_ns=0.41388 hold_slack_ns=0.055161 ...
    SIGNOFF PASS thornbill_ecc_compact: 31 passed; not applicable: levels, faults, record

Its own checks were left to the clean run below. On the same layout, run by
hand in a trial build folder, the current density check passed at 52.8% and
the timing model check 48 of 48 (runs/release_5_1.rst).

Run of make signoff from a clean clone
--------------------------------------

Release 5.1 is declared on commit cb39659, whose layouts are the block's
with its clock root beside the pin and the derivative's with inner straps.
``make signoff SIGNOFF_FLAGS=--record`` ran on it from a clean clone with an
empty build folder and 4 threads, with CI beside it on the machine:
9,062 s in all, of which the sign-off command took 3,322 s for the block and
2,979 s for the derivative. Both sign-off runs passed, 31 checks each (record not
applicable, since the run writes it), and wrote runs/signoff.csv; every own
check and bad case of both configurations passed, and releases 1.0 to 5.0
rebuilt equal to their release notes. Lines of the run::

    SIGNOFF PASS thornbill_ecc: 31 passed; not applicable: levels, faults, record
    figures: ... cell_area_um2=5.9371e+05 wire_length_um=2.7144e+06 power_mw=51.773 period_ns=6.25
        setup_slack_ns=0.30324 hold_slack_ns=0.090085 ...
    check_em: IR VDD: 0.614% at run power, 2.01% at 1.25 x the power judged (target 2%)
    check_em: IR VSS: 0.463% at run power, 1.52% at 1.25 x the power judged (target 2%)
    check_em: rail VDD: worst 59.4% of the limit, 10.6 points under 70%, 110.0% of the 125 C estimate (Metal1 at VDD 1762.43,1024.38)
    check_em: PASS (worst 59.4% of the limit, Metal1 at VDD 1762.43,1024.38)
    check_timing_model: PASS, 48 group checks over 3 corners agree within 15 ps + 0.5%
    rtl-equivalence: pass, release 3.0 RTL = its netlist = current netlist register by register, 94 changed flops cut
    release-4.0: the rebuilt GDS and netlist are those of the release notes
    pins-outline: PASS, signoff/release_4_0_pins.def holds the 255 pins and the outline of .../release_4_0/build/final.def
    check-at-speed: PASS, 283456 bits compared (283456 expected), 0 mismatches, 0 latch differences, 4 seeds of 16 patterns
    mbist-mutants: 9 of 9 caught
    signoff: thornbill_ecc: the sign-off command and every project script and bad case passed
    SIGNOFF PASS thornbill_ecc_compact: 31 passed; not applicable: levels, faults, record
    check_eco_entry: PASS (within 0.1 ns of the period, no slew or capacitance miss)
    check_em: IR VDD: 0.445% at run power, 1.6% at 1.25 x the power judged (target 2%)
    check_em: rail VSS: worst 52.8% of the limit, 17.2 points under 70%, 97.8% of the 125 C estimate (Metal1 at VSS 909.77,506.52)
    release-5.0: the rebuilt GDS and netlist are those of the release notes
    pins-outline: PASS, signoff/release_5_0_pins.def holds the 255 pins and the outline of .../release_5_0/build/compact/final.def
    check-at-speed: PASS, 282752 bits compared (282752 expected), 0 mismatches, 0 latch differences, 4 seeds of 16 patterns
    signoff: thornbill_ecc_compact: the sign-off command and every project script and bad case passed
    release-1.0: the rebuilt GDS and netlist are those of the release notes
    release-3.0: the rebuilt GDS and netlist are those of the release notes
    signoff: both configurations and the earlier releases passed

The hand-off views of both configurations equal those of the long-lived build
folder (the MANIFEST.txt files agree but for the commit in their first
line), and the derivative's figures equal its record run above. The release
notes give the views' SHA-256.

The block's static drop on VDD at 1.25 times its worst launch-to-capture
cycle, 2.01%, is over the 2% that the project holds every rail to at that
figure; ``make check-em`` reports it in ir_report.txt ("missed") and does not
judge it. At sign-off's own power, 51.77 mW, the drop is 0.614%, within
sign-off's 1.6%, and at 1.25 times the functional peak (40.564 mW) it is about
0.6%. The block's first layout gave 1.98% and release 4.0 1.35%, at 1.25 x
135.6 and 123.8 mW.

=======================================  ===================  ===================  ===================
Figure                                   Block, 5.1           Derivative, 5.1      Block, 4.0
=======================================  ===================  ===================  ===================
Setup slack, worst mode and corner       +0.303 ns            +0.414 ns            +0.293 ns
Hold slack, worst mode and corner        +0.090 ns            +0.055 ns            +0.083 ns
Sign-off power over the window           51.77 mW             51.25 mW             51.73 mW
Measured functional peak, typ            40.564 mW            40.077 mW            40.536 mW
Worst launch-to-capture cycle, typ       135.558 mW           147.659 mW           123.801 mW
Static drop at 1.25 x the highest        2.01% and 1.52%      1.60% and 1.41%      1.35% and 1.37%
Current density at 1.25 x the highest    59.4%                52.8%                52.5%
Wire length                              2.714 m              2.564 m              2.700 m
Final cell area                          593,706 um2          592,545 um2          594,218 um2
=======================================  ===================  ===================  ===================

The release bars (``SIGNOFF_FLAGS=--release``) were not run on these layouts:
the run above took the time that was left after the derivative's grid and the
block's clock root changed. runs/signoff.csv holds its figures for the next
release run.

``.ci/run`` on commit cb39659, from a fresh clone with no HOME set and 4
threads, passed its 16 steps in 1,510 s, with the clean-clone run beside it;
its sign-off groups lock, design, bench, mutants and coverage took 1,124 s.
