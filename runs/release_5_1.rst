Release 5.1: early in_first with the enable clear
==================================================

Release 5.0's row input stage started a page on an early in_first only while
the enable was set. An in_first on rows 1 to 255 of a page is taken, since
in_ready is 1 for the page in progress, so with ENABLE cleared, or presetn
pulsed, during a page the new page's row 0 transferred, the page in progress
was dropped and counted, and in_ready fell from the next cycle. The new page
stalled in mid-page, never left the east port, and no counter, status bit or
interrupt reported it. ``start`` in rtl/row_input.sv now takes every in_first
that transfers (commit 90c622c). Nothing else acts on a page whose row 0 has
transferred: between pages in_ready already holds the enable, and the memory
test starts only after 64 quiet cycles with the enable clear, which no page in
progress allows.

Bench
-----

The core smoke bench adds two pages, each started by an in_first on row 120
of a broken page, after a CTRL write of 0 that completes about 70 cycles
earlier (page 8) or a presetn pulse of three pclk cycles (page 9). It checks
on every page that in_ready stays 1 after row 0, that both pages leave
decoded with the latency of the others, and the counters before presetn
(PAGE_COUNT 9, FRAMING_COUNT 3) and after it (PAGE_COUNT 1, FRAMING_COUNT 1).
On release 5.0's RTL::

    FAIL at cycle 16674: in_ready 0 in mid-page, page 8 row 1
    FAIL at cycle 19377: 8 pages received before page 9, expected 9
    FAIL at cycle 19388: PAGE_COUNT 8 before presetn
    FAIL at cycle 19552: in_ready 0 in mid-page, page 9 row 1
    FATAL: tests/units/core_smoke_tb.sv:691: core_smoke: time-out after 8 pages

With the change it passes 35,417 checks, and ``make test`` passes 38 of 38.

Equivalence with release 3.0
----------------------------

``make rtl-equivalence`` proves the current netlist register by register
against release 3.0's, with the registers changed on purpose cut
(tests/cases/equivalence/changed_registers.txt). Without the input stage's
registers in that list, the proof fails on the 16 bits of row_count and
row_index; with only those two cut, on in_page, in_ready and row_valid. With
the five listed it passes, 94 flops cut in all.

Layouts
-------

Both configurations were laid out again from synthesis, with 8 threads each;
synthesis gave 28,759 cells without macros.

The block's flow ran unchanged. Its global route ended at -0.499 ns (release
4.0: -2.294 ns), its routed database entered the ECO at -0.065 ns with one
setup and one capacitance miss (4.0: -0.789 ns with 7 setup, 4 slew and 1
capacitance), and after the ECO the flow read +0.169 ns setup (func and
capture, slow) and +0.098 ns hold (fast). Ports, pins and outline equal
signoff/release_4_0_pins.def.

The derivative's first run stopped in global route: round 2's incremental
route left one track of overflow at the gcell west of ``u_coset_memory_lo``'s
lower corner, where band 2 meets the west column::

    [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 463. Rerouting them with the nets around the congestion, in up to 50 passes.
    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    Error: global_route.tcl, 121 global route: the routes of round 2's repair left overflow

Giving the incremental route 100 passes, as the first route has, left the same
track. The same stage, run by hand past the error, showed round 2 at
-3.507 ns, on page buffer write data: ``u_page_buffers._1339_``, an xnor2_1,
took 3.59 ns to drive 0.374 pF after the route had moved that net round the
congestion it cleared. Round 1 had ended at -0.693 ns on a net of the same
kind, a flop of ``u_page_buffers.decode_data`` driving 0.380 pF into
``u_syndrome_memory1``. No repair followed those moves. A third round repaired them and ended at
+0.332 ns with no overflow, and two more changed nothing. The stage now
repairs until a round from the second on ends with no overflow and no setup
miss, up to four (commit a654ae4).

Clock root of the block
-----------------------

The whole sign-off run of the block's first layout passed (SIGNOFF PASS,
setup +0.275 ns, hold +0.096 ns), but ``make check-timing-model`` failed 7 of
48 group checks::

    check_timing_model: FAIL west_inputs slow hold: flat -1.459 ns, model -1.482 ns, difference -22.8 ps over 18.7 ps
    check_timing_model: FAIL scan_in slow setup: flat +4.977 ns, model +4.998 ns, difference +20.9 ps over 19.3 ps
    check_timing_model: FAIL scan_in slow hold: flat -1.550 ns, model -1.574 ns, difference -23.9 ps over 17.7 ps
    check_timing_model: FAIL, 7 of 48 group checks disagree or are missing

Every group timed on clk was 15 to 25 ps apart, the model's clock arriving
later, while the pclk groups agreed within 7 ps. The tree builder had placed
clk's root buffer, ``clkbuf_0_clk``, among the sinks at (1,037.76, 638.82),
1,131 um from the clk pin, so that the port itself drove 1.1 mm of wire with an
antenna diode on it. Release 4.0's root stood about 190 um from the pin, where
the model agreed within 4.8 ps. The tree stage now moves a root farther than
300 um from its port to the core's edge beside the pin (commit c7d2782). The
block's root went to (45.12, 714.42), the flow read +0.167 ns setup and
+0.097 ns hold after the ECO, and the timing model check passed all 48 group
checks. The derivative's root stands 178 um from its pin, and its tree came
out byte for byte as before.

Current density of the derivative
---------------------------------

The whole sign-off run of run 3's layout passed (SIGNOFF PASS, setup
+0.317 ns, hold +0.084 ns), but its own current density check failed. At 1.25
times the worst launch-to-capture cycle (147.1 mW, pattern 6), three Metal1
segments of one VSS rail were over the specification's 70% of the limit::

    check_em: rail VSS: worst 87.9% of the limit, -17.9 points under 70%, 162.8% of the 125 C estimate (Metal1 at VSS 930.365,635.04)
    check_em: over 70%: 87.9% Metal1 wire at VSS 930.365,635.04 (0.44 um wide, 0.3867 mA)
    check_em: FAIL (3 items over 70% of their limit)

The rail lies in band 2 under ``u_coset_memory_lo``. Within 50 um of it, on the
two rows that share it, stand six slew buffers (buf_4 and buf_8) on the page
buffers' write data, each drawing about 10 uW in the workload, 88 uW in all
over the 50 um. The check scales the workload's current map by 3.607 to the
judged figure, and the rail fed all of them through the via stack at x
920.12 um, since the TopMetal1 straps of each net, and so the stacks along a
rail, stand 100 um apart. Release 5.0 passed at 59.9% with the same grid; its
placement had not put such a row of buffers on one rail.

The derivative now adds a pair of 2 um TopMetal1 straps in each gap of the
grid, over the core alone, 62.5 um from the first straps' edge (commit
48c5527). A rail then has a via stack at least every 62.5 um, and the straps
at the edge that carry the supply pins are unchanged, so the pins equal
release 5.0's. The added stacks block 4 um more of each 100 um on Metal2 to
Metal5.

==========================  ===================  ===================  =================  ====================  ====================
Figure                      Block, run 1         Block, run 2         Derivative, run 1  Derivative, run 3     Derivative, run 4
==========================  ===================  ===================  =================  ====================  ====================
Change                                           root at the pin                                               inner straps
Global route, rounds        2                    2                    2, overflow left   3                     3
Global route WNS            -0.499 ns            -0.139 ns            -3.507 ns          +0.332 ns             +0.127 ns
Into the ECO                -0.065 ns; 1 setup,  -0.003 ns; 1 setup,  (stopped)          +0.124 ns; no setup,  +0.066 ns; no setup,
                            1 capacitance        2 capacitance                           slew or capacitance   slew or capacitance
After the ECO, setup        +0.169 ns            +0.167 ns                               +0.124 ns             +0.139 ns
After the ECO, hold         +0.098 ns            +0.097 ns                               +0.062 ns             +0.105 ns
Detailed route violations   0                    0                                       0                     0
Timing model check          7 of 48 over         48 of 48 within                                               48 of 48 within
Worst rail, 1.25 x highest  58.6% (VDD)                                                  87.9% (VSS)           52.8% (VSS)
Static drop, VDD and VSS    1.98%, 1.46%                                                 1.84%, 1.58%          1.60%, 1.41%
==========================  ===================  ===================  =================  ====================  ====================


Timing figures are the flow's own, setup at the slow corner and hold at the
fast one, worst of func and capture; rail and drop figures are those of ``make
check-em`` at 1.25 times the highest measured figure (135.6 mW for the block's
run 1, 147.1 and 147.7 mW for the derivative's runs 3 and 4); those of the
block's run 2 are in runs/signoff_release_5_1.rst. The derivative's run 2 was the 100-pass
trial, which stopped as run 1 did. Run 4's round 1 left overflow that round 2
cleared.

In run 4 the worst rails lie under the 125 C estimate of the limit (97.8% VSS,
95.7% VDD), which run 3 and release 5.0 passed. Segments on the cells' own
supply pins, which the check lists and does not judge, reach 129.9%, 4 of them
over 70% (release 5.0: 101.4%, 9). Run 4 is the derivative's layout: its
routed database passes ``make check-eco-entry``, and its ports, pins and
outline equal signoff/release_5_0_pins.def, written from release 5.0's layout
rebuilt from commit 8695b42 (GDS and netlist equal to the release notes).
runs/signoff_release_5_1.rst records the sign-off runs.
