Whole sign-off run on the routed layout
=======================================

``make signoff SIGNOFF_FLAGS=--record`` on commit dce423e (the frozen RTL,
with the power ring lines 6 um apart) rebuilt the block from synthesis to GDS
and the hand-off views, ran the whole sign-off command and then the
project's own checks. Excerpt of the sign-off report:

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
            note: the design has 24437 of the 62000 cells planned
    PASS  structure    7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  bench        16 of 16 items passed
    PASS  crossings    7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      12 of 12 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  clocks       13 of 13 items passed
    PASS  macros       11 of 11 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 167 of 16087 compare points rest on 20000 random cycles
    PASS  lvs          11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS thornbill_ecc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    figures: synth_cells=26107 cell_area_um2=5.4623e+05 wire_length_um=2.3795e+06
    power_mw=33.682 setup_slack_ns=0.35514 hold_slack_ns=0.11919
    page_cycles_margin=0 latency_margin=67

Slack by mode and corner, with extracted parasitics and 5% OCV (ns):

=====================  ==========  =========  ===========  ==========
Corner                 func setup  func hold  shift setup  shift hold
=====================  ==========  =========  ===========  ==========
slow, 1.08 V, 125 C    +0.355      +0.330     +2.910       +0.330
typical, 1.20 V, 25 C  +2.035      +0.213     +4.696       +0.213
fast, 1.32 V, -40 C    +2.687      +0.130     +5.666       +0.119
=====================  ==========  =========  ===========  ==========

The worst setup path at the slow corner runs from the sequencer's slot
register to a page buffer's write data (u_sequencer.d_slot[0] to
u_page_buffers.u_buffer2_lo.u_macro/B_DIN[15]). The worst hold at the fast
corner is an input (in_data[25] to its row register) in func, and a scan path
in shift.

gatesim ran all twelve bench runs, test_mode among them, on the synthesized
and on the final netlist from three random start states and from ones. The
static drop is 0.345% on VDD and 0.318% on VSS at the workload's own power
(33.7 mW), against the locked limit of 1.6% there (2% at 1.25 times). DRC ran
the kit's main and extra rules, density aside. The rtl check rests 167
compare points (register bits of the outer solver, the row syndromes and the
error locator, and write-data pins of the syndrome memories, all GF(2^6)
datapaths) on its random runs, which found no difference; the project's
equivalence check proves them.

The project's own checks in the same make signoff:

::

    check_floorplan: 10 passed, 0 failed (utilization 52.88%, 1.600:1, chains 529 to 530, pins, keep-outs)
    clock report: clk at slow, 3918 registers, insertion 1.829 to 2.098 ns, skew 0.517 ns
    clock report: clk at slow, 21 macro pins, insertion 1.110 to 1.278 ns
    clock report: pclk at slow, 320 registers, insertion 0.857 to 0.885 ns, skew 0.162 ns
    clock report: 796 clock nets, 0 over a fanout of 8
    capture_slow   setup   2.870 ns  tns    0.000 ns  hold   0.282 ns
    capture_fast   setup   5.670 ns  tns    0.000 ns  hold   0.091 ns
    check_topmetal2: closest such pair: space 6.000 um over 2116.6 um: VSS ring+via and VDD ring+via
    check_topmetal2: PASS (no pair closer than 5 um)
    check_em: IR VDD: 0.345% at run power, 0.431% at 1.25 x peak (target 2%)
    check_em: IR VSS: 0.318% at run power, 0.397% at 1.25 x peak (target 2%)
    check_em: TopMetal1: worst 8.8% of the limit at VDD 768.07,6.83 (6 um wide, 7.886 mA)
    check_em: cell and macro pins: 567523 segments not judged, worst 34.6% (Metal1 at VDD 561.31,1326.11), 0 over 70%
    check_em: PASS (worst 20.4% of the limit, Metal1 at VDD 561.445,1326.78)
    scan_shift_tb: PASS, 8 chains
    reset_tb: PASS, six control outputs known at 97 checks (RTL and synthesized netlist)
    latency-final: PASS, latency 2313 cycles, page period 2048 cycles, netlist build/final.v
    signoff: the sign-off command and every project script passed

The equivalence check then proved the synthesized netlist equal to the RTL
and the final netlist equal to the synthesized one, register by register.
The capture mode is the project's own timing run (flow extraction), since the
locked limits state no capture mode. The IR and EM reports at 1.25 times peak
power and the latency report are written to build/handoff/ (ir_report.txt,
em_report.txt, latency_report.txt).

Earlier whole runs
------------------

=========  ==========================================  ======  ======  =========
Commit     Layout                                      Setup   Hold    Verdict
=========  ==========================================  ======  ======  =========
68b92e7    ring lines 5.000 um apart                   +0.413  +0.105  FAIL (rtl)
ca1e107    the same layout, frozen RTL                 +0.413  +0.105  PASS
92402e5    the same layout, --release                  +0.413  +0.105  PASS (30)
dce423e    ring lines 6 um apart                       +0.355  +0.119  PASS
a2e2f0b    the same layout, --release                  +0.355  +0.119  PASS (30)
=========  ==========================================  ======  ======  =========

The run on 68b92e7 failed the rtl check; its cause and fix are in
runs/rtl_equivalence.rst. The release run (``signoff run --release``, with
its own output folder) also compared the recorded figures (record, 20 of 20)
and left out the kit's extra DRC rules, as a release of over 10,000 cells
does. Moving the ring cost 58 ps of setup slack at the slow corner, since the
placement changed with the grid, and kept every check passing.

Bad cases of the own checks
---------------------------

``make own-check-cases`` on commit 0127c5a (the commit that added
the latency case) ran each own check on a bad input, and each failed as it
should:

::

    check_topmetal2: FAIL (2 pairs closer than 5 um)
    check_em: FAIL (1 item over 70% of their limit)
    scan_shift_tb: chain 3 FAILS, 133 of 256 bits wrong, the pattern never comes out
    reset_tb: FAIL, 8 unknown values in 97 checks
    BENCH FAIL 12 checks failed in workload       (latency-final on swapped output pins)

The equivalence check's bad case is in runs/rtl_equivalence.rst, and the
floorplan check's runs in CI.
