Sign-off of release 1.1
=======================

Release 1.1 is the release 1.0 layout with the refresh threshold added by a
functional ECO (runs/eco_1_1.rst). The limits are unchanged. The sign-off
configuration adds ``[frozen]``, with the release 1.0 layout as its start, and
``[power] macro_mw`` for the SRAM clock edges (runs/sram_clock_power.rst).

Whole run with --record
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 89130d7 (run
signoff_whole_release_1_1_record) ended in SIGNOFF PASS with 31 checks in
1,421 s, and runs/signoff.csv was renewed from it (commit db6aefa). Two own
checks failed after it:

- The clock report failed the 47 spare flops, whose clock pins are tied low.
  It now passes a spare flop whose clock its group's tie cell holds low, and
  still fails any other register that no clock reaches.
- The scan bad case cut a flop of the wrong chain. The full flow's stitch
  stage, rebuilt for the clock report's bad case, had replaced the ECO's
  chain report. The ECO now writes final_scan_chains.rpt, which the scan
  checks read.

Commit 8efb5b8 mended both. Neither changed the layout: the ECO stage was
redone and gave the same final.v, final.def and final.slow.spef byte for byte.

Whole run and release run
-------------------------

Both runs are on commit 04958cb:

- ``make signoff`` in the long-lived build folder (run
  signoff_whole_release_1_1) took 2,192 s in all, of which 1,632 s in the
  sign-off command, on 6 threads beside the release run.
- ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone with an
  empty build folder (run signoff_release_1_1). It rebuilt release 1.0 from
  commit ed12461 (about 2.5 minutes of stages, GDS and netlist equal to the release
  notes), synthesized the new RTL, ran the ECO, wrote the hand-off views and
  ran the sign-off command under the release bars and then every own check
  and bad case, in 1,973 s on 6 threads, 1,078 s of it in the sign-off
  command.

Both ended with "signoff: the sign-off command and every project script and
bad case passed". The release run's hand-off manifest equals the whole run's
file for file, and its SHA-256 are those of the release notes. Excerpt of the
whole run's report (the release run's lists the same checks and figures):

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      8 of 8 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    3 of 3 items passed
    PASS  crossings    10 of 10 items passed
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 96 changes
            note: clock_tree: frozen.except allows 67 changes
    PASS  bench        16 of 16 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  antenna      1 of 1 items passed
    PASS  corners      15 of 15 items passed
    PASS  slack        57 of 57 items passed
    PASS  macros       11 of 11 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       18 of 18 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          33 of 33 items passed
    PASS  lvs          11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
            note: activity is counted from 15701 to 246101 ns of the run's 251983
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 183 of 16132 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed
    SIGNOFF PASS thornbill_ecc: 32 passed; not applicable: levels, faults

    figures: bench_latency_cycles=2313 bench_page_cycles=2048 synth_cells=26368
    die_area_um2=3.0362e+06 cell_area_um2=5.555e+05 wire_length_um=2.4185e+06
    power_mw=54.824 setup_slack_ns=0.3946 hold_slack_ns=0.094571
    page_cycles_margin=0 latency_margin=67

The frozen check's figures: 933 cells added, 96 removed, 47 resized, 0 moved,
1,333 nets rerouted.

Slack by mode and corner, with extracted parasitics and 5% OCV (ns):

=====================  ======  ======  ======  ======  =======  =======
Corner                 func    func    shift   shift   capture  capture
                       setup   hold    setup   hold    setup    hold
=====================  ======  ======  ======  ======  =======  =======
slow, 1.08 V, 125 C    +0.395  +0.341  +2.232  +0.295  +2.232   +0.295
typical, 1.20 V, 25 C  +2.105  +0.212  +4.291  +0.161  +4.291   +0.161
fast, 1.32 V, -40 C    +2.732  +0.120  +5.465  +0.095  +5.465   +0.095
=====================  ======  ======  ======  ======  =======  =======

Worst paths of each mode, read from the timing reports of sign-off run
v11_so2 on the same layout:

=========  =======  =====  ======================================================================
Mode       Check    Slack  Path
=========  =======  =====  ======================================================================
func       setup    0.395  u_sequencer.lookup_frame[1] to u_outer_decoder.lookup_value[2], slow
func       hold     0.120  u_row_input.row_count[2] to u_row_input.row_index[2], fast
shift      setup    2.232  rst_n to u_row_decoder.row_valid[10], recovery, slow
shift      hold     0.095  pwdata[4] to u_apb_registers.irq_enables[3], fast
capture    setup    2.232  rst_n to u_row_decoder.row_valid[10], recovery, slow
capture    hold     0.095  pwdata[4] to u_apb_registers.irq_enables[3], fast
=========  =======  =====  ======================================================================

The func setup path of release 1.0, from page buffer 2 (low) A_DOUT[27], now
has 1.18 ns of slack in the flow's extraction (runs/eco_1_1.rst). The worst
hold in shift and capture is the new input path of pwdata[4] to the added
IRQ_REFRESH register through its port buffer, which every port's
quarter-period budget in those modes times from 0 ns.

Own checks
----------

The own checks and their bad cases in the release run:

::

    release-1.0: the rebuilt GDS and netlist are those of the release notes
    frozen-except: the except list in signoff/thornbill_ecc.toml holds the 117 changes of .../reports/frozen_changes.txt
    clock report: clk in func at slow, 3918 registers, insertion 1.710 to 1.849 ns, skew 0.367 ns
    clock report: clk in func at fast, 3918 registers, insertion 0.726 to 0.782 ns, skew 0.161 ns
    clock report: 753 clock nets, 0 over a fanout of 8
    check_topmetal2: PASS (no pair closer than 5 um)
    peak_power: slow: 35.094 mW in the window (macro 15.696, clock 5.599, sequential 9.271, combinational 4.528, leakage 0.055); whole run 34.375 mW
    peak_power: typ: 42.209 mW in the window (macro 18.720, clock 6.958, sequential 11.195, combinational 5.337, leakage 0.069); whole run 41.350 mW
    check_em: scale factor 1.25 x 54.82 / 54.82 = 1.25
    check_em: IR VDD: 0.511% at run power, 0.639% at 1.25 x peak (target 2%)
    check_em: IR VSS: 0.475% at run power, 0.594% at 1.25 x peak (target 2%)
    check_em: PASS (worst 24.1% of the limit, Metal1 at VDD 519.205,1326.78)
    scan_shift_tb: PASS, 8 chains
    latency-final: PASS, latency 2313 cycles, page period 2048 cycles
    check_timing_model: PASS, 48 group checks over 3 corners agree within 15 ps + 0.5%
    scan description: PASS, 8 chains of 531 to 532 flops from scan_in to scan_out, 4253 scan flops, none twice, none missing

``make equivalence`` proved both steps, the RTL against the new synthesis and
that against final.v. Every bad case was caught: check-topmetal2, check-em (four cases, the new one
below the measured peak among them), peak-power, check-scan, check-reset,
latency-final, check-floorplan, clock-report, equivalence for both steps,
latency, check-abstract, check-timing-model, scan-description (four cases),
check-frozen-except and refresh-case (both patched copies).

Sign-off's power (54.82 mW) now lies above the measured peak (42.21 mW at
typical), since ``macro_mw`` carries the SRAM clock edges and one figure goes
to every instance of a master. check-em therefore scales by 1.25 alone.

What was not run
----------------

Density was not checked, as in release 1.0. The mutants check draws 30
mutants a run; the refresh logic's draws are in runs/mutants_coverage.rst.
Shift power, with every SRAM port clocked, was not measured.
