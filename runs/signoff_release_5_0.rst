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

Runs on commit 8695b42
----------------------

Release 5.0 is declared on commit 8695b42. Its layouts are those of commit
62e42e6, and the commits between change the documents, the run records and
the order of the own checks in ``make signoff``. Two runs were made on it,
side by side, each with 4 threads for the sign-off command:

- ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone with an empty
  build folder: SIGNOFF PASS for both configurations, 32 checks each with
  record 25 of 25 among them (2,715 s for the block's sign-off command and
  2,363 s for the derivative's), and every own check and bad case of both
  passed, with the rebuilds of releases 1.0 to 3.0. The whole target took
  7,035 s, from the clean clone's first synthesis to its last bad case.
- ``make signoff SIGNOFF_FLAGS=--record`` in the long-lived build folder:
  SIGNOFF PASS for both, 31 checks each (record not applicable, since the
  run writes it), in 3,142 s and 2,750 s; every own check and bad case
  passed, and runs/signoff.csv came out unchanged.

Both runs wrote the same hand-off views for each configuration (the
MANIFEST.txt files are equal). The
block's views equal the release notes' 4.0 table, so release 4.0 is rebuilt
byte for byte, and the derivative's equal the 5.0 table. Lines of the
release run::

    SIGNOFF PASS thornbill_ecc: 32 passed; not applicable: levels, faults
    check-release-4.0: the GDS, netlist and pins are release 4.0's
    release-3.0: the rebuilt GDS and netlist are those of the release notes
    rtl-equivalence: pass, release 3.0 RTL = its netlist = current netlist register by register, 75 changed flops cut
    mbist-mutants: 9 of 9 caught
    signoff: thornbill_ecc: the sign-off command and every project script and bad case passed
    SIGNOFF PASS thornbill_ecc_compact: 32 passed; not applicable: levels, faults
    check_floorplan: outline: pass 1.602:1, long west to east, within 0.008 of 1.6; die 2,591,159 um2, at most 2,600,000
    check_eco_entry: PASS (within 0.1 ns of the period, no slew or capacitance miss)
    peak_power: peak 40.283 mW at typ, window 13116.00 to 205116.00 ns
    check_em: IR VDD: 0.48% at run power, 1.63% at 1.25 x the power judged (target 2%)
    check_em: rail VSS: worst 59.9% of the limit, 10.1 points under 70%, 111.0% of the 125 C estimate
    check-at-speed: PASS, 282752 bits compared (282752 expected), 0 mismatches, 0 latch differences
    mbist-final: 6 passed, 0 failed
    signoff: thornbill_ecc_compact: the sign-off command and every project script and bad case passed
    release-1.0: the rebuilt GDS and netlist are those of the release notes
    release-1.1: the rebuilt GDS and netlist are those of the release notes
    release-1.2: the rebuilt GDS and netlist are those of the release notes
    release-2.0: the rebuilt GDS and netlist are those of the release notes
    signoff: both configurations and the earlier releases passed

The block's own checks gave release 4.0's figures again: peak 40.536 mW,
launch to capture 123.801 mW worst, drop 1.35% and 1.37%, current density
52.5%, at-speed 283,456 bits with none differing. Every figure of the
derivative equals the first runs above.

``.ci/run`` on commit 8695b42, from a fresh clone with no HOME set and 4
threads, passed its 16 steps in 1,262 s, with these two runs beside it on the
machine; on commit 3a4de5f, alone, the same steps took 1,112 s, and on
commit 094462e, which records these runs, 1,204 s.
