Sign-off of release 1.2
=======================

Release 1.2 is the release 1.1 layout with the failed-rows refresh made from
spare cells by a metal-only ECO (runs/eco_1_2.rst). The limits are unchanged.
The configuration eco/1_2/thornbill_ecc.toml includes them, names the design
thornbill_ecc, and holds the layout to release 1.1 with ``[frozen]`` (ports,
pins, pin order, outline, placement and base layers kept, and TopMetal1,
TopMetal2, TopVia1, TopVia2, Metal5 and Via4 held as layers) and with goals of
0 cells added, removed, resized and moved. files.synth is the 1.1 synthesized
netlist with the nine spare gates of the plan (eco/1_2/synth_patch.py).

Whole run with --record
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit b30ecf9 (run
signoff_whole_release_1_2_record), in the long-lived build folder, ended in
SIGNOFF PASS with 31 checks, the sign-off command taking 1,328 s on 8
threads, and runs/signoff.csv was renewed from it (commit 6fdc5e6). Lines of
its report (the release run below lists every check)::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       12 of 12 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        9 of 9 items passed
    N/A   record       21 figures were written to runs/signoff.csv, not compared

Three own checks failed after it: own-checks, own-check-cases and
check-timing-model-case. Each runs a sub-make, to which make does not pass
the ``-o`` that keeps the ECO's final database from the 1.0 stages, so the
sub-makes started the 1.0 flow on the 1.2 RTL in the release's build folder
and stopped at its global route. The final database was not touched. Commit
1aa02fa runs their leaf targets instead, and the timing model's bad case from
GNUmakefile. ``make release-checks`` and the five top-level checks then passed
on the same build, every check and bad case among them. ``make equivalence``
proved both steps, the 1.2 RTL against a new synthesis (7.0 s) and that
against the final netlist (0.9 s). Lines of the other checks::

    check_topmetal2: PASS (no pair closer than 5 um)
    peak_power: peak 42.210 mW at typ, window 15701.00 to 246101.00 ns
    check_em: IR VDD: 0.511% at run power, 0.639% at 1.25 x peak (target 2%)
    check_em: IR VSS: 0.475% at run power, 0.594% at 1.25 x peak (target 2%)
    check_em: PASS (worst 24.1% of the limit, Metal1 at VDD 519.205,1326.78)
    check-scan: PASS, netlist build/release_1_2/final.v
    check-reset: PASS, RTL and synthesized netlist
    latency-final: PASS, latency 2313 cycles, page period 2048 cycles, netlist build/release_1_2/final.v
    check-timing-model-case: PASS, the bad case is caught (exit 2)
    release-compare-case: PASS, the changed hash fails the comparison (exit 1)

Figures of the record run
-------------------------

==========================================  ===========================  ===========================
Figure                                      Release 1.1                  Release 1.2
==========================================  ===========================  ===========================
Setup slack, func, slow                     +0.395 ns                    +0.395 ns
Setup slack, shift and capture, slow        +2.232 ns                    +2.232 ns
Hold slack, shift and capture, fast         +0.095 ns                    +0.095 ns
Hold slack, func, fast                      +0.120 ns                    +0.120 ns
Cells added, removed, resized, moved        933, 96, 47, 0               0, 0, 0, 0
Nets rerouted                               1,333                        24
Frozen items                                7 of 7                       12 of 12
Power over the window, typical              54.82 mW                     54.83 mW
Static drop at 1 x, sign-off                0.511%                       0.511%
rtl, points on random cycles                183 of 16,132                179 of 16,132
DRC, LVS, antenna                           clean                        clean
==========================================  ===========================  ===========================

Sign-off's equiv check proved 4,274 of 4,274 registers' next states and 118
of 118 outputs of the final netlist against files.synth.


Whole run and release run
-------------------------

Both runs are on commit 6fdc5e6, each in a clean clone with an empty build
folder, side by side on 6 threads:

- ``make signoff`` (run signoff_whole_release_1_2) took 2,439 s in all, of
  which 1,561 s in the sign-off command. It rebuilt release 1.0 with the
  ``Makefile`` (synth 3.7 s up to final 31.1 s), release 1.1 (final-1.1 in
  63.0 s) and release 1.2 (the route of the changed nets in 3.5 s), and both
  comparisons with the release notes passed.
- ``make signoff SIGNOFF_FLAGS=--release`` (run signoff_release_1_2) took
  1,919 s in all, 1,035 s of it in the sign-off command under the release
  bars.

Both ended in SIGNOFF PASS with 32 checks, record among them (23 of 23
figures within their bounds of runs/signoff.csv), and with "signoff: the
sign-off command and every project script and bad case passed". Both hand-off
manifests equal that of the record run file for file, and so do the SHA-256
of the release notes. The release run's report::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      8 of 8 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    10 of 10 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  frozen       12 of 12 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  corners      15 of 15 items passed
    PASS  slack        57 of 57 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  lvs          11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       18 of 18 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          33 of 33 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed
    SIGNOFF PASS thornbill_ecc: 32 passed; not applicable: levels, faults

What was not run
----------------

The strict antenna deck of sign-off's notes on closing, which is meant for a
top's GDS, was not run on the block. Sign-off's antenna check and the
router's own check of the whole layout passed.
