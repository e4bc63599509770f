Sign-off of release 2.0
=======================

Release 2.0 is a new layout of the block, from synthesis on, with release
1.2's function, ports, pins and outline and less power
(runs/power_recovery.rst). The limits are unchanged. signoff/thornbill_ecc.toml
includes them, names the design thornbill_ecc, holds ports, pins, pin order
and outline with ``[frozen]`` against signoff/release_1_2_pins.def (release
1.2's header, die area, rows, macros and pins, written by
scripts/pins_outline_def.py from its final DEF), bounds sign-off's power at
46.6 mW with a goal, keeps ``[power] macro_mw`` at 1.85 and 0.75 mW (derived
again, runs/power_recovery.rst), and leaves out of coverage the hold arms of
banks under gates of their own (runs/mutants_coverage.rst).

First whole run
---------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 0871f1a, in the long-lived
build folder, ended in SIGNOFF FAIL (1,129 s for the sign-off command), with
29 checks passed and two failed::

    ERROR rtl          0 of 1 items passed
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
    FAIL  coverage     2 of 3 items passed
            fail branches: 89.773 % (at least 90), 316 of 352 covered; ...

The rtl check's RTL reading left four register arrays as memories, since each
was written on several gated clocks (the correction tables by frame, the
locator holds by stage and the request ring by entry), and such a memory has
no map. Commit a86c7b9 gives each array one clock: one gate for the four
frames' tables, one for the locator holds, and a register of its own for each
ring entry. Coverage fell under 90% because each bank under a gate that opens
exactly on its load takes its hold arm only in scan shift; commit 1b4bf15
leaves those arms out by ``[[coverage.exclude]]``, with their reason.
``--only coverage,rtl,design`` then passed all three. The crossing entry of a
scan chain that ended on an APB register matched nothing any more and was
dropped before the run (commit 0871f1a).

Whole run with --record
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 45b296f (run
signoff_record_2_0), from a clean clone with an empty build folder, ended in
SIGNOFF PASS with 31 checks, the sign-off command taking 1,193 s on 8 threads
beside other runs, and runs/signoff.csv was renewed from it (commit
4a85a45)::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  coverage     35 of 35 items passed
    PASS  slack        57 of 57 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS thornbill_ecc: 31 passed; not applicable: levels, faults, record

Four of the own checks that follow failed, each for a reason of its own:

- check-floorplan held the floorplan's utilization to 53% within 0.5%, which
  the smaller 2.0 netlist (51.63%) misses on release 1.2's outline; it now
  passes from 45.1% to 53.5% and its bad case (35.55%) still fails it
  (commit abc5c9f).
- latency-case and refresh-case: four patches of their bad copies no longer
  applied to the gated RTL; they were written again with the same change
  (commit 97dad5a).
- check-scan-case looked for a chain's last flop by an escaped instance name,
  which the spare flops at the chains' ends do not have (commit eb438ca).

Every other own check and bad case passed in that run, among them
check-gating, rtl-equivalence, check-release-pins with release 1.2's rebuild,
check-em, check-timing-model and peak-power.

Runs on the declared commit
---------------------------

Both runs started on commit eb438ca, each from a clean clone with an empty
build folder, side by side on one machine:

- ``make signoff SIGNOFF_FLAGS=--record`` (run signoff_whole_release_2_0):
  SIGNOFF PASS with 31 checks (levels, faults and record not applicable), the
  sign-off command taking 1,318 s, and runs/signoff.csv came out unchanged.
  Every own check and bad case passed: "signoff: the sign-off command and
  every project script and bad case passed", 38 minutes in all.
- ``make signoff SIGNOFF_FLAGS=--release`` (run signoff_release_2_0): SIGNOFF
  PASS with 32 checks, record among them (23 of 23 figures within 2% of
  runs/signoff.csv), the sign-off command taking 914 s, and every own check
  and bad case passed, 32 minutes in all. Its ``make release-1.2``, which the
  pins check needs, rebuilt release 1.2 from commit 6fdc5e6 equal to the
  release notes' SHA-256.

The hand-off manifests of signoff_record_2_0 and of both runs are equal, file
for file. Lines of the release run::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      8 of 8 items passed
    PASS  frozen       4 of 4 items passed
    PASS  slack        57 of 57 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS thornbill_ecc: 32 passed; not applicable: levels, faults

Lines of the own checks of the whole run::

    peak_power: peak 33.107 mW at typ, window 15701.00 to 246101.00 ns
    check_em: PASS (worst 23.1% of the limit, Metal1 at VSS 937.755,226.8)
    check_timing_model: PASS, 48 group checks over 3 corners agree within 15 ps + 0.5%
    check-gating: PASS, 91 gates within their enables and ceilings
    rtl-equivalence: pass, release 1.2 RTL = its netlist = current netlist register by register, 1349 changed flops cut
    pins-outline: PASS, signoff/release_1_2_pins.def holds the 255 pins and the outline of .../release_1_2/final.def

``.ci/run`` from a fresh clone with no HOME passed its 17 steps on commit
4a85a45 in 1,224 s, beside the two runs; the commits after it change a bad
case's helper script and documents.

Figures
-------

============================================  ===============================================
Figure                                        signoff_record_2_0
============================================  ===============================================
Setup slack, func, slow / typ / fast          +0.281 / +2.219 / +2.827 ns
Setup slack, shift and capture, slow          +3.545 ns
Hold slack, func, slow / typ / fast           +0.312 / +0.218 / +0.098 ns
Hold slack, shift, fast                       +0.098 ns
Sign-off power, typical                       42.597 mW (goal 46.6 mW)
Static drop at sign-off's power               0.398% (4.77 mV)
Clock skew (sign-off) and clock slew          0.318 ns, 97.1 ps
Port skew                                     0.193 ns
Cells after synthesis, placed cells           25,832, 32,496
Cell area, utilization                        506,038 um2, 55.8%
Wire length                                   2.356 m
DRC violations, router violations             0, 0
Mutants caught                                28 of 30, 16 of 20
Lines and branches covered                    100%, 99.0% (68 points left out)
============================================  ===============================================

What was not run
----------------

The strict antenna deck of sign-off's notes on closing, which is meant for a
top's GDS, was not run on the block. Sign-off's antenna check and the
router's own check of the whole layout passed.
