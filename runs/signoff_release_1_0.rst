Sign-off of release 1.0
=======================

These runs close the block on the limits as they now stand: scan capture is a
mode of the specification, the outline frozen at RTL freeze is held by the
die_area_um2 goal, and the planned size is 26,000 cells at 64 Chien positions.
The layout has the clock tree balanced on extraction-like estimates
(runs/clock_skew.rst), scan_en timed in capture (runs/capture_scan_enable.rst),
and the abstract with the grid's own top-layer obstructions
(runs/handoff_views.rst). The bench holds every run to the built latency and
runs 16 peak pages, and sign-off takes its power over the steady-state window
(runs/peak_power.rst).

Whole run
---------

``make signoff SIGNOFF_FLAGS=--record`` on commit ea59bdd rebuilt the layout
to GDS and the hand-off views, ran the whole sign-off command (1,547 s on 8
threads) and then every own check and bad case. runs/signoff.csv was renewed
from this run. Excerpt of the report:

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
            note: the design has 24437 of the 52000 cells planned
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    10 of 10 items passed
    PASS  placement    3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  corners      15 of 15 items passed
    PASS  slack        57 of 57 items passed
    PASS  grid         7 of 7 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       18 of 18 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          33 of 33 items passed
    PASS  lvs          11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
            note: activity is counted from 15701 to 246101 ns of the run's 251823
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 177 of 16087 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS thornbill_ecc: 30 passed; not applicable: frozen, levels, faults, record

    figures: bench_latency_cycles=2313 bench_page_cycles=2048 synth_cells=26107
    die_area_um2=3.0362e+06 cell_area_um2=5.4354e+05 wire_length_um=2.3807e+06
    power_mw=35.456 setup_slack_ns=0.16993 hold_slack_ns=0.12247
    page_cycles_margin=0 latency_margin=67

Slack by mode and corner, with extracted parasitics and 5% OCV (ns):

=====================  ======  ======  ======  ======  =======  =======
Corner                 func    func    shift   shift   capture  capture
                       setup   hold    setup   hold    setup    hold
=====================  ======  ======  ======  ======  =======  =======
slow, 1.08 V, 125 C    +0.170  +0.343  +2.257  +0.343  +2.257   +0.343
typical, 1.20 V, 25 C  +2.102  +0.222  +4.305  +0.220  +4.305   +0.220
fast, 1.32 V, -40 C    +2.730  +0.125  +5.473  +0.122  +5.473   +0.122
=====================  ======  ======  ======  ======  =======  =======

Worst paths of each mode:

=========  =======  =====  ======================================================================
Mode       Check    Slack  Path
=========  =======  =====  ======================================================================
func       setup    0.170  page buffer 2 (low) read data A_DOUT[27] to its read register, slow
func       hold     0.125  u_sequencer.syndrome_read_address[1] to syndrome memory 1 A_ADDR[1],
                           fast
shift      setup    2.257  rst_n to u_row_decoder.row_valid[10], recovery, slow
shift      hold     0.122  u_apb_registers.result_seen to u_sequencer.result_data[27] scan input,
                           fast
capture    setup    2.257  rst_n to u_row_decoder.row_valid[10], recovery, slow
capture    hold     0.122  u_apb_registers.result_seen to u_sequencer.result_data[27] scan input,
                           fast
=========  =======  =====  ======================================================================

The func setup path runs from the macro's read port through a size-1 buffer
that the repair put on a 255 fF net to the read register, which sits near
its other fanout. It is the read margin that the SRAM clock advance serves.
In shift and capture the worst setup figure is the reset's recovery, which
test mode takes from the pin, and the worst register-to-register setup there
is over 20 ns. Capture shows the same worst paths as shift, since scan_en is
free in capture and both the shift and the functional paths are timed.

Own checks
----------

The own checks and their bad cases in the same make signoff:

::

    check_floorplan: 10 passed, 0 failed
    clock report: clk in func at slow, 3918 registers, insertion 1.715 to 1.843 ns, skew 0.357 ns
    clock report: clk in func at fast, 3918 registers, insertion 0.729 to 0.783 ns, skew 0.159 ns
    clock report: 748 clock nets, 0 over a fanout of 8
    check_topmetal2: PASS (no pair closer than 5 um)
    peak_power: slow: 35.008 mW in the window (macro 15.694, clock 5.578, sequential 9.256, combinational 4.480, leakage 0.054)
    peak_power: typ: 42.106 mW in the window (macro 18.717, clock 6.934, sequential 11.176, combinational 5.279, leakage 0.070)
    check_em: scale factor 1.25 x 48.35 / 35.46 = 1.705
    check_em: IR VDD: 0.387% at run power, 0.66% at 1.25 x peak (target 2%)
    check_em: IR VSS: 0.364% at run power, 0.621% at 1.25 x peak (target 2%)
    check_em: PASS (worst 27.8% of the limit, Metal1 at VSS 1713.65,687.96)
    scan_shift_tb: PASS, 8 chains
    reset_tb: PASS, six control outputs known at 97 checks
    latency-final: PASS, latency 2313 cycles, page period 2048 cycles
    check_timing_model: PASS, 48 group checks over 3 corners agree within 15 ps + 0.5%
    scan description: PASS, 8 chains of 529 to 530 flops from scan_in to scan_out, 4238 scan flops

``make equivalence`` proved both steps, the RTL against the synthesized
netlist and that against final.v. Every bad case was caught (check-topmetal2,
check-em, peak-power, check-scan,
check-reset, latency-final, check-floorplan, equivalence for both steps,
latency, check-abstract, check-timing-model and scan-description), except
that clock-report-case failed on its own expectation: the report fails on
both planted faults, but its log names the first fault only, and the target
looked for the second in the log. The target now matches the fault count in
the log and the fanout fault in the report, and passes (commit 660cb55); the
release run below runs it again.

The check_em figure takes 48.35 mW as the peak, the larger of the measured
42.11 mW and sign-off's window power plus the SRAM clock edges that its
power engine weighs by time (runs/peak_power.rst).

Release run
-----------

Commit ed12461 declares release 1.0. It differs from ea59bdd in the run
records and documents, the clock report's bad case, and the GDS writer, which
no longer writes time stamps (the layout is the same). On that commit:

- ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout with an
  empty build folder. It rebuilt the block from synthesis, ran the sign-off
  command under the release bars, and then every own check and bad case. It
  took 1,933 s in all on 8 threads, of which 1,089 s in the sign-off command,
  and ended with "signoff: the sign-off command and every project script and
  bad case passed". Its hand-off manifest equals, file for file, the SHA-256
  given in the release notes.
- ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` on the build of the
  working checkout ran the whole command once more beside it (1,844 s in the
  command) and ended in SIGNOFF PASS with 30 checks, and every own check
  and bad case passed after it. Its figures left runs/signoff.csv
  unchanged, so the record that the release run compared against is that of
  the same commit.

Excerpt of the release run's report:

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    10 of 10 items passed
    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  corners      15 of 15 items passed
    PASS  slack        57 of 57 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       18 of 18 items passed
    PASS  sdc          33 of 33 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS thornbill_ecc: 31 passed; not applicable: frozen, levels, faults

The figures are those of the whole run above (setup +0.170 ns, hold
+0.122 ns, power 35.456 mW over the window). The own checks gave the same
lines as in the whole run, and the clock report's bad case now passes:

::

    clock-report-case: PASS, the bad case is caught (exit 1)
    clock-report-case: both faults are reported
    equivalence-case-rtl: PASS, step 1 found out_valid unequal in frame 36 of its counterexample (exit 1, 31.1 s)
    check_timing_model: PASS, 48 group checks over 3 corners agree within 15 ps + 0.5%
    check_em: PASS (worst 27.8% of the limit, Metal1 at VSS 1713.65,687.96)
    signoff: the sign-off command and every project script and bad case passed

Not run here: the kit's extra DRC rules, which a release of over 10,000
cells leaves out (the whole runs ran them and passed), and the density rules,
since the block carries no fill.
