Sign-off of release 3.0
=======================

Release 3.0 is the 160 MHz speed grade of release 2.0, a new layout from
synthesis on with the core clock at 6.25 ns (runs/speed_grade.rst). The
locked limits are unchanged and keep 7.5 ns as the longest core period.
signoff/thornbill_ecc.toml includes them, holds ports, pins, pin order and
outline with ``[frozen]`` against signoff/release_2_0_pins.def (release 2.0's
header, die area, rows, macros and pins, written by scripts/pins_outline_def.py
from its final DEF), adds the goals ``period_ns`` at most 6.25 and
``power_mw`` at most 53.6, and sets ``[power] macro_mw`` to 2.20 and 0.90 mW,
derived again at 160 MHz. design.json states the 6.25 ns core clock for the
bench.

First whole run
---------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 99152a1, in the long-lived
build folder, with the SRAM clocks by port (read ports 1.0 ns, write ports
0.4 ns ahead), ended in SIGNOFF FAIL (1,271 s for the sign-off command), with
30 checks passed and one failed::

    PASS  slack        57 of 57 items passed
    FAIL  goals        6 of 7 items passed
    figures: ... power_mw=53.675 period_ns=6.25 setup_slack_ns=0.21741 hold_slack_ns=0.080733 ...

Sign-off's power was 0.075 mW over its goal, and the measured peak of the same
run, 42.466 mW at typ, over the 41.7 mW bound: the tree had come out 2.6 mW
heavier than in the plan's trial. Of the own checks, peak-power-case also
failed, since the window check read a 7.5 ns run's page at the new default
period. Commit d991ba5 places the read registers at their pins and keeps one
SRAM clock advance of 0.7 ns (design review row 82), and commit 20fd2f4 takes
the window's period from the run's own first line.

Whole run with --record
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 570ae97 (run
signoff_record_3_0), in the long-lived build folder, ended in SIGNOFF PASS with
31 checks, the sign-off command taking 1,329 s on 8 threads, and every own
check and bad case passed. runs/signoff.csv was renewed from it (commit
1efb159)::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      8 of 8 items passed
    PASS  frozen       4 of 4 items passed
    PASS  slack        57 of 57 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     32 of 32 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS thornbill_ecc: 31 passed; not applicable: levels, faults, record

Lines of its own checks::

    peak_power: peak 39.788 mW at typ, window 13116.00 to 205116.00 ns
    check_em: PASS (worst 26.4% of the limit, Metal1 at VDD 1167.2,638.82)
    latency-final: PASS, latency 2313 cycles, page period 2048 cycles, netlist .../final.v
    check_timing_model: PASS, 48 group checks over 3 corners agree within 15 ps + 0.5%
    check-gating: PASS, 91 gates within their enables and ceilings
    rtl-equivalence: pass, release 2.0 RTL = its netlist = current netlist register by register, 0 changed flops cut
    pins-outline: PASS, signoff/release_2_0_pins.def holds the 255 pins and the outline of .../release_2_0/build/final.def
    port-spacing-case: PASS, the bench fails the copy whose syndrome reads meet the same cycle's writes (exit 1)
    signoff: the sign-off command and every project script and bad case passed

Runs on the declared commit
---------------------------

Both runs started on commit 1efb159, each from a clean clone with an empty
build folder, side by side on one machine (the release run nine minutes
after the other):

- ``make signoff SIGNOFF_FLAGS=--record`` (run signoff_whole_release_3_0):
  SIGNOFF PASS with 31 checks (levels, faults and record not applicable), the
  sign-off command taking 1,318 s, and runs/signoff.csv came out unchanged.
  Every own check and bad case passed: "signoff: the sign-off command and
  every project script and bad case passed", 38 minutes in all.
- ``make signoff SIGNOFF_FLAGS=--release`` (run signoff_release_3_0): SIGNOFF
  PASS with 32 checks, record among them (23 of 23 figures within 2% of
  runs/signoff.csv), the sign-off command taking 755 s, and every own check
  and bad case passed, 29 minutes in all.

In both, ``make release-2.0``, which the pins check needs, rebuilt release
2.0 from commit eb438ca in about 210 s, equal to the release notes' SHA-256.
The hand-off manifests of signoff_record_3_0 and of both runs are equal, file
for file. Lines of the release run::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      8 of 8 items passed
    PASS  frozen       4 of 4 items passed
    PASS  slack        57 of 57 items passed
    PASS  clocks       18 of 18 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS thornbill_ecc: 32 passed; not applicable: levels, faults

and of its own checks::

    release-2.0: the rebuilt GDS and netlist are those of the release notes
    pins-outline: PASS, signoff/release_2_0_pins.def holds the 255 pins and the outline of .../release_2_0/build/final.def
    peak_power: peak 39.788 mW at typ, window 13116.00 to 205116.00 ns
    rtl-equivalence: pass, release 2.0 RTL = its netlist = current netlist register by register, 0 changed flops cut
    signoff: the sign-off command and every project script and bad case passed

``.ci/run`` from a fresh clone with no HOME passed its 18 steps on commit
1efb159 in 1,372 s, with 4 threads, beside the first of these runs.

Figures
-------

============================================  ===============================================
Figure                                        signoff_record_3_0
============================================  ===============================================
Core clock, func                              6.25 ns (goal at most 6.25, limit at most 7.5)
Setup slack, func, slow / typ / fast          +0.226 / +1.295 / +1.752 ns
Setup slack, shift and capture, slow          +1.420 ns
Hold slack, func, slow / typ / fast           +0.291 / +0.204 / +0.090 ns
Hold slack, shift, fast                       +0.090 ns
Highest core clock at slow                    6.024 ns, 166.0 MHz (6.25 ns less 0.226 ns)
Sign-off power, typical                       50.988 mW (goal 53.6 mW)
Static drop at sign-off's power               0.513% (6.15 mV)
Clock skew (sign-off) and clock slew          0.215 ns, 111.3 ps
Port skew                                     0.153 ns
Cells after synthesis, placed cells           25,091, 32,100
Cell area, utilization                        503,338 um2, 55.7%
Wire length                                   2.291 m (none on Metal1)
DRC violations, router violations             0, 0
Mutants caught                                28 of 30, 16 of 20
Lines and branches covered                    100%, 99.0%
============================================  ===============================================

What was not run
----------------

The strict antenna deck of sign-off's notes on closing, which is meant for a
top's GDS, was not run on the block. Sign-off's antenna check and the
router's own check of the whole layout passed. A first attempt at the record
run from a clean clone was started with HOME unset and stopped: sign-off's
LVS extraction crashed at start-up there (Magic exited with -11 before it read
its technology), and the run was started again with a home folder. ``.ci/run``
gives the tools a home of its own when none is set.
