Sign-off of release 5.0
=======================

Release 5.0 adds the compact derivative, ``thornbill_ecc_compact``, and keeps
release 4.0 as released (runs/compact_outline.rst). Each configuration has
its own sign-off configuration, which includes its own locked limits:
signoff/thornbill_ecc.toml and signoff/thornbill_ecc_compact.toml share the
power workload, macros, scan, crossings and coverage exclusions in
signoff/thornbill_ecc_design.toml. The derivative's ``[frozen]`` holds ports
and pin order against signoff/release_4_0_pins.def, written by
scripts/pins_outline_def.py from release 4.0's final DEF, and its goals are a
die of at most 2,600,000 um2, a period of at most 6.25 ns and a power of at
most 53.6 mW.

First whole runs of the derivative
----------------------------------

The whole run on trial 5's layout (commit b4f1321) ended in SIGNOFF FAIL on
hold, by 0.011 ns at the fast corner on three BIST inputs, and on record,
which had no row for the derivative yet. The ECO's hold pad followed
(runs/compact_outline.rst, commit 62e42e6). The whole run with --record on
that layout, in the long-lived build folder, then passed in 1,982 s on 6
threads and wrote the derivative's rows of runs/signoff.csv::

    PASS  frozen       2 of 2 items passed, 96 s
    PASS  slack        57 of 57 items passed, 1038 s
    PASS  power        4 of 4 items passed, 1789 s
    PASS  ir           2 of 2 items passed, 1890 s
    PASS  drc          3 of 3 items passed, 1755 s
    PASS  mutants      2 of 2 items passed, 1982 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... die_area_um2=2.5912e+06 ... cell_area_um2=5.9297e+05 ... power_mw=51.462 period_ns=6.25
        setup_slack_ns=0.19488 hold_slack_ns=0.065395 ...
    SIGNOFF PASS thornbill_ecc_compact: 31 passed; not applicable: levels, faults, record

The own checks of the derivative on the same layout (``make CONFIG=compact``
with each target, 4 threads) all passed::

    check_floorplan: outline: pass 1.602:1, long west to east, within 0.008 of 1.6; die 2,591,159 um2, at most 2,600,000
    check_eco_entry: PASS (within 0.1 ns of the period, no slew or capacitance miss)
    peak_power: peak 40.283 mW at typ, window 13116.00 to 205116.00 ns
    test-power: typ: shift 26.937 mW over 553 cycles at 40 ns; launch to capture 101.802 mW mean, 139.964 mW worst
        (pattern 10) over 16 patterns
    mbist_power: typ: group 0 41.253 mW, group 1 31.710 mW; highest 44.121 mW in pass 2
    check_em: IR VDD: 0.48% at run power, 1.63% at 1.25 x the power judged (target 2%)
    check_em: IR VSS: 0.413% at run power, 1.4% at 1.25 x the power judged (target 2%)
    check_em: rail VDD: worst 55.9% of the limit, 14.1 points under 70%, 103.6% of the 125 C estimate
    check_em: rail VSS: worst 59.9% of the limit, 10.1 points under 70%, 111.0% of the 125 C estimate
    check_topmetal2: PASS (no pair closer than 5 um)
    check-scan: PASS
    latency-final: PASS, latency 2313 cycles, page period 2048 cycles
    eqcheck: pass, RTL = synthesized netlist = final.v
    check_timing_model: PASS, 48 group checks over 3 corners agree within 15 ps + 0.5%
    check-at-speed: PASS, 282752 bits compared (282752 expected), 0 mismatches, 0 latch differences
    mbist-final: 6 passed, 0 failed

The current density check was judged at 1.25 times the worst launch-to-capture
cycle, 140.0 mW, the highest of the three measured figures. The bad cases of
these checks were not run in this pass; they run in every ``make signoff``.

=======================================  ===================  ===================
Figure                                   Compact              Release 4.0
=======================================  ===================  ===================
Die                                      2,591,159 um2        3,036,244 um2
Setup slack, worst mode and corner       +0.195 ns            +0.293 ns
Hold slack, worst mode and corner        +0.065 ns            +0.083 ns
Sign-off power over the window           51.46 mW             51.73 mW
Measured functional peak, typ            40.283 mW            40.536 mW
Worst launch-to-capture cycle, typ       139.964 mW           123.801 mW
Static drop at 1.25 x the highest        1.63% and 1.40%      1.35% and 1.37%
Current density at 1.25 x the highest    59.9%                52.5%
Wire length                              2.600 m              2.700 m
Final cell area                          592,966 um2          594,218 um2
=======================================  ===================  ===================
