Coverage and mutants
====================

``signoff run signoff/thornbill_ecc.toml --only bench,mutants,coverage -j 4``
ran on commit 9d4c1bd, which adds the page refresh threshold to the APB
registers, together with the testbench, the unit testbench of the APB
registers and the reference model brought to the threshold. The bench has its
twelve runs at P = 64. All three checks passed.

::

    PASS  bench        16 of 16 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 91 s
            note: 15 points in constant functions, or in code that constants switch off, are not counted
    PASS  mutants      2 of 2 items passed, 255 s

Coverage counts lines and branches over all runs. The parts switched off at
P = 64 (the multi-cycle Chien branch) are not counted. Every line and branch of
the refresh logic is reached. The points that stay uncovered are those of
release 1.0: rtl/sram_2p_256x32.sv:92 and 93, rtl/chien_array.sv:51 and 226,
and rtl/coset_reencoder.sv:119.

The bench and coverage checks were also run on commit 12b6d92, the last one
before the threshold, to compare:

=======================================  ============  ==============
Figure                                   12b6d92       9d4c1bd
=======================================  ============  ==============
Lines covered                            898 of 900    912 of 914
Branches covered                         320 of 324    327 of 331
Mutants caught, all modules              not run       28 of 30
Mutants caught, control logic            not run       16 of 20
Simulation of the twelve runs            3.3 s         4.0 s
Simulated time of test=registers         187 us        358 us
=======================================  ============  ==============

The simulation times are the sign-off figure rtl_simulation_s of one run
each, on a machine shared with other jobs. Most of the increase is the ten
pages of the threshold cases in test=registers, which take about 0.2 s more.

Refresh threshold
-----------------

The bench checks the threshold in these runs:

====================  ============================================================
Run                   Checks
====================  ============================================================
test=registers        Reads back the 11 bits and writes with no pslverr. Ten pages,
                      all at the phase of pclk of the result calibration, so that
                      each load edge of PAGE_STATUS is known: threshold one above,
                      at, one below and 1,024 above the page's corrections, 0, and
                      1 on an uncorrectable page. Then a write on the load edge that
                      lowers the threshold and one that raises it, each judged
                      against the old value and applied to the next page, and a
                      write on the edge before a load, which applies at once.
                      IRQ_REFRESH written on the edge that sets REFRESH (irq follows
                      one edge later), writes of 1 to STATUS bits 2 to 0 keep
                      REFRESH and a write of 1 to bit 3 clears it. The STATUS writes
                      on and one edge after the result edge include REFRESH.
test=random (seeds)   Threshold 220 with IRQ_REFRESH, which the case pages of each
                      seed both reach and miss
test=uncorrectable    Threshold 1, so that every correctable page with a correction
                      asks for a refresh and no uncorrectable page does
test=apb_reset        Threshold 1 and REFRESH cleared by the APB reset
test=test_mode        The threshold and IRQ_REFRESH in scan capture
====================  ============================================================

Every register check compares REFRESH_THRESHOLD and STATUS.REFRESH with the
bench's model, and the irq monitor follows IRQ_REFRESH. The model judges each
page against the threshold held before its load edge, and fails the bench if a
test writes the threshold while a result whose load edge it has not timed may
load.

Of the draw, one mutant falls in the refresh logic (apb_registers.sv:238,
threshold_write inverted), and test=both_resets catches it. Two more draws of
the mutants check alone, with ``--seed 2`` and ``--seed 3``, drew refresh_due
stuck at 0 (line 178) and threshold_write stuck at 0 (line 238), and
test=test_mode caught both. None of the three draws leaves a survivor in the
APB registers other than the release_delay constant below. Each of the two
extra draws left five survivors in other modules, within the bars, which were
not analysed.

A draw reaches few of the new points, so eleven changes of the refresh logic
were also made by hand on copies of the RTL and run on the top-level bench
(built by Verilator as the sign-off command builds it) and on the unit bench.
Both benches fail every one:

===================================================  =======================================
Change in apb_registers.sv                           Top-level runs that fail
===================================================  =======================================
Uncorrectable pages not excluded                     uncorrectable, registers, test_mode
Threshold 0 does not turn the check off              nine of the twelve runs
Level-3 figure left out of the sum                   registers
irq without STATUS bit 3                             both random, uncorrectable, registers
REFRESH not cleared by a write of 1                  random seed 2, uncorrectable,
                                                     registers, test_mode
Threshold bit 10 not stored                          registers
Threshold not reset                                  apb_reset, test_mode
Page judged on the edge that sets PAGE_DONE          registers
A clearing write wins over the setting event         registers
Threshold taken one edge late                        registers
IRQ_REFRESH taken from pwdata[5]                     both random, uncorrectable, registers,
                                                     test_mode
===================================================  =======================================

The two changes that the threshold's definition turns on are kept as patches in
tests/cases/refresh_threshold: above_only.patch asks for a refresh only above
the threshold, and same_edge_new.patch judges a page against a threshold
written on its load edge. On either, test=registers ends in BENCH FAIL and the
other runs pass, both in Verilator and in the simulator with the command line
of ``make test``, which report the same cycles. The first fails the cases at
the threshold:

::

    ERROR cycle 28256 pclk 10596: refresh case 1: register 004 reads 00000001, expected 00000009
    ERROR cycle 44640 pclk 16740: refresh case 9: register 004 reads 00000001, expected 00000009

The second fails both writes on a load edge:

::

    ERROR cycle 38496 pclk 14436: refresh case 6: register 004 reads 00000009, expected 00000001
    ERROR cycle 40544 pclk 15204: refresh case 7: register 004 reads 00000001, expected 00000009

No make target applies these patches yet.

Survivors
---------

Of the draws, 21 over all modules and 97 in control logic were set aside by the
command's rule (a RAM's idle pins, unused reads, word order or scan mode) and
redrawn. Six survivors remain, the same six as in release 1.0, within the bars
(26 of 30 and 14 of 20 must be caught):

=========================================================  ===========================================
Survivor                                                   Reading
=========================================================  ===========================================
sequencer.sv:250, the update term of the syndrome read     The syndrome memories are read in every
stuck at 1                                                 cycle; the read data is taken only in the
                                                           cycles that the schedule reads, so the
                                                           extra reads reach no output
row_output.sv:36, read_valid never reset                   Its input is reset, so it clears on the
                                                           first edge in reset, while out_valid is
                                                           held low by its own reset
outer_control.sv:48, step never reset                      step only counts while busy, which is reset
outer_decoder.sv:66, input_valid never reset               Cleared on the first edge in reset from the
                                                           row decoder's reset result_valid
apb_registers.sv:116, release_delay reset value bit 1      No effect: presetn also resets the core
                                                           reset's two-flop copy, which holds the
                                                           blanking on and clears release_delay at
                                                           the first edge after release
sequencer.sv:224, update_valid never reset                 Cleared on the first edge in reset; a write
                                                           it allows in reset goes to a page that the
                                                           reset has already dropped
=========================================================  ===========================================

Four of the six are lost resets on registers whose inputs are reset, which no
run that keeps the resets at their specified minimum length can tell apart.
The release_delay mutant changes no output for the reason in the table. The
syndrome-read mutant adds reads that no output sees. None of the six is
reachable by a test that keeps to the interface specification, so no run was
added for them; the command could not prove them equivalent within its time.
