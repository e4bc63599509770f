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

``make refresh-case`` now applies both patches to the release's copy of the RTL.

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

Release 1.2, failed rows
------------------------

In release 1.2 a correctable page that has failed rows asks for a refresh
whatever its corrections, while REFRESH_THRESHOLD is not 0. The model, the
top-level bench, the unit bench and the refresh bad cases were brought to that
rule, in eco/1_2/design.patch. The CI step ``signoff run
eco/1_2/thornbill_ecc.toml --only lock,design,bench,mutants,coverage`` ran on
the patched 1.2 copy in a fresh clone of commit 6fdc5e6, and all five checks
passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 32 s
    PASS  coverage     3 of 3 items passed, 36 s
    PASS  mutants      2 of 2 items passed, 176 s

=======================================  ============  ==============
Figure                                   9d4c1bd       6fdc5e6
=======================================  ============  ==============
Lines covered                            912 of 914    912 of 914
Branches covered                         327 of 331    327 of 331
Mutants caught, all modules              28 of 30      28 of 30
Mutants caught, control logic            16 of 20      16 of 20
Simulation of the twelve runs            4.0 s         3.1 s
Simulated time of test=registers         358 us        435 us
=======================================  ============  ==============

The uncovered points are the five of release 1.0. The twelve runs are still
the only runs. The five added pages of test=registers lengthen it by 77 us of
simulated time, and the shorter simulation time reflects the load of the
shared machine more than the bench (a run of the commit before took 4.7 s).

Most pages of the bench have failed rows, because every row with two or more
errors fails row decoding at level 1. The threshold comparisons of release 1.1
are therefore made on pages of single errors, which have no failed rows, and
the bench checks each page's failed rows against its plan. The refresh cases
of test=registers are now these:

=====  ============================================  ================================  =======
Case   Page                                          Threshold                         REFRESH
=====  ============================================  ================================  =======
0      Single errors                                 Corrections + 1                   0
1      Single errors                                 Corrections                       1
2      Single errors                                 Corrections - 1                   1
3      Single errors                                 Corrections + 1,024               0
4      Random, with failed rows                      0                                 0
5      Uncorrectable case page, 9 failed rows        1                                 0
6      Single errors                                 Above, lowered on its load edge   0
7      Single errors                                 Raised on its load edge           1
8      Single errors                                 The raised value                  0
9      Single errors                                 Written one edge before its load  1
10     One two-error row, 3 corrections, 1 failed    Corrections + 1                   1
       row, after a page without failed rows
11     Single errors, after case 10                  Corrections + 1                   0
12     Peak page, 32 failed rows                     2,047, written to 0 on its load   1
                                                     edge
13     Random, with failed rows                      0                                 0
14     Two errors 21 bits apart in every row, 512    Corrections + 1                   1
       corrections, 256 failed rows
=====  ============================================  ================================  =======

Both random runs must also see a page ask on its failed rows alone (six of
seven asking pages with seed 1, two with seed 2), and in test=uncorrectable
the uncorrectable pages with 1 to 9 failed rows do not ask at a threshold of 1.
The unit bench covers the same cases, each FAILED_ROWS bit alone, and a sweep
of a threshold write of 0 across the load edge of a page with failed rows.

``make refresh-case`` now applies seven patches, and test=registers fails
each of them with a refresh case's STATUS read. The two first new ones fail at
the same cycles in Verilator, built as the sign-off command builds the bench:

============================  ====================================================================  ==============
Patch                         Change                                                                Refresh cases
============================  ====================================================================  ==============
above_only.patch              Refresh only above the threshold                                      1, 7, 9
same_edge_new.patch           Threshold written on the load edge applies                            6, 7, 12
drop_failed_rows.patch        Failed rows left out, as in release 1.1                               10, 12, 14
previous_failed_rows.patch    Failed rows taken from FAILED_ROWS, which holds the previous page's   6, 10, 11, 12
unguarded_failed_rows.patch   Failed rows ask while the threshold is 0                              4, 13
unmasked_failed_rows.patch    Failed rows ask on an uncorrectable page                              5
narrow_failed_rows.patch      FAILED_ROWS bit 8 left out of the term                                14
============================  ====================================================================  ==============

::

    ERROR cycle 46688 pclk 17508: refresh case 10: register 004 reads 00000001, expected 00000009
    ERROR cycle 48736 pclk 18276: refresh case 11: register 004 reads 00000009, expected 00000001

On all twelve runs, drop_failed_rows.patch also fails test=random with seed 2,
and previous_failed_rows.patch fails that run and test=uncorrectable. The unit
bench fails the first four; the last three were run on test=registers only,
the run that make refresh-case judges.

No mutant of the draws falls on the changed line (apb_registers.sv:184), so
six more changes of the failed-rows term were made by hand on copies of the
RTL and run on the twelve runs and the unit bench:

============================================  =================================================  =========
Change in apb_registers.sv                    Top-level runs that fail                           Unit bench
============================================  =================================================  =========
Only FAILED_ROWS bit 0 judged                 registers                                          fails
FAILED_ROWS bit 8 left out                    registers                                          fails
&& in place of ||                             random seed 2, registers                           fails
Term inverted                                 random seed 2, uncorrectable, registers            fails
Failed rows ask at a threshold of 0           nine of the twelve runs                            fails
Failed rows ask on an uncorrectable page      uncorrectable, registers, test_mode                fails
============================================  =================================================  =========

Before case 14 was added, no top-level run failed the copy without bit 8,
because no page of the bench had more than 32 failed rows. The page of error
pairs 21 bits apart fails row decoding in every row at level 1 and is still
corrected, because such a pair leaves S_3 and so the level-1 symbol
unchanged. Its FAILED_ROWS value is 256, bit 8 alone, and case 14 now fails
that copy.

Three unit bench cases were then added. In the first, REFRESH_THRESHOLD is
written from 0 to a value above the corrections of a page with failed rows.
When the write lands on the page's load edge, the page is judged against 0 and
must not ask, and the next such page must ask. In the second, a page has failed
rows and corrections at or above the threshold, and must ask. In the third, a
STATUS write of 1 to REFRESH meets the edge on which a page with failed rows
alone sets it, and REFRESH must stay 1, with irq following it under IRQ_REFRESH
and staying 0 without. Each case failed on a copy of the RTL with one change:
the first with same_edge_new.patch, the second with the two terms joined by an
exclusive or, and the third when the clearing write wins over the set and when
irq takes REFRESH without IRQ_REFRESH. Leaving the failed-rows term out fails
the first and third cases but not the second, whose corrections ask on their
own.

The draw keeps the six survivors of release 1.1, at the same lines. Two more
draws of the mutants check alone passed, ``--seed 2`` with 28 of 30 and 17 of
20 caught and ``--seed 3`` with 28 of 30 and 16 of 20. Of the refresh logic
they drew refresh_due stuck at 0 (line 179) and threshold_write stuck at 0
(line 239), both caught by test=test_mode. The seed 3 draw leaves one
survivor in the APB registers, the load enable of framing_count stuck at 1
(line 311). It changes no value, because the counter then reloads its own
count. Its other survivors and those of seed 2 lie in other modules, within
the bars, and were not analysed.

Release 2.0, clock gates
------------------------

The whole sign-off run of release 2.0 with --record (signoff_record_2_0, on
commit 45b296f, whose RTL is the release's) ran bench, coverage and mutants on
the gated RTL::

    PASS  coverage     35 of 35 items passed, 160 s
    PASS  bench        16 of 16 items passed, 176 s
    PASS  mutants      2 of 2 items passed, 992 s

Coverage leaves out 68 of 532 branch points by ``[[coverage.exclude]]``: the
hold arm of each bank that sits under a gate of its own, which opens exactly
on the bank's load, so the hold arm runs only in scan shift (the bench holds
scan_en at 0), and the port-B read registers of the two-port memories, which
no memory reads. Without them branches stood at 316 of 352 (89.8%), under the
bar of 90%.

Mutants: 28 of 30 caught over all modules and 16 of 20 in control logic, the
same figures as release 1.2. One control mutant was proved to change no output
and replaced, and one (coset_read stuck at 1) was set aside by the command's
rule for unused reads. The six survivors are those of release 1.0 above, at
the lines of the 2.0 RTL: sequencer.sv:264 (the update term of the syndrome
read stuck at 1), row_output.sv:39 (read_valid never reset),
outer_control.sv:51 (step never reset), outer_decoder.sv:66 (input_valid
never reset), apb_registers.sv:126 (release_delay's reset value, bit 1) and
sequencer.sv:238 (update_valid never reset), for the reasons in the table.

No mutant on a gate's enable was drawn. A gate forced open changes power only,
and the command replaces such a mutant when its proof shows that no output
changes; the bench cannot see it, so ``make check-gating`` covers the gates:
it fails a gate that passes an edge that its enable and test enable do not ask
for, or more of its input edges than its committed ceiling, and its three bad
cases (the symbol memory's port gate and read gate, and the row decoder's
stage gates, each forced open) fail it while the bench passes them.

Release 3.0, read registers without a load multiplexer
------------------------------------------------------

Release 3.0 drops the ``if (read_load)`` and ``if (a_read_load)`` arms of the
SRAM read registers, which load on their gated clock alone, so the two
coverage exclusions that gave those hold arms their reason are gone with them.
The port B read register of the two-port memories keeps its exclusion, since
no memory reads on port B. In the whole sign-off run with --record
(signoff_record_3_0):

.. code-block:: text

    lines 100 % (at least 90), 870 of 870 covered
    branches 98.955 % (at least 90), 284 of 287 covered; not rtl/chien_array.sv:248 (cond_then),
        rtl/chien_array.sv:60 (cond_then), rtl/coset_reencoder.sv:134 (cond_then)
    all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control 80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 1 set aside)

The mutant figures are those of releases 1.2 and 2.0, and the six survivors are
the same six, at the same lines of the RTL: sequencer.sv:264, row_output.sv:39,
outer_control.sv:51, outer_decoder.sv:66, apb_registers.sv:126 and
sequencer.sv:238, for the reasons in the table above. The core smoke bench's
new port spacing monitor is judged by its own bad case
(``make port-spacing-case``), not by the mutants.

Release 4.0
-----------

The whole sign-off runs of release 4.0 on commit 71ab550 caught 27 of 30
mutants over all modules and 15 of 20 in control logic, and covered 99.82% of
lines and 98.74% of branches with the twelve design bench runs, the
registers run ending with the memory test's port-level steps. Eight mutants
survive: the six of releases 1.2 to 3.0 and two new ones.

- Bit 3 of level-3 count's high incrementer stuck at 1 (rtl/apb_registers.sv,
  the carry-select count): it shows only when the counter's low 12 bits
  carry, which needs more than 4,095 level-3 rows, and no top-level run comes
  near that. The APB unit bench already forces every counter to just below
  its wrap and counts on. A copy of the RTL with this mutation alone (a copy
  of the count function that only level-3 count uses) failed that bench's
  run at 51,970 ns with its first read of the wrapped counters: 0x0000800a
  against the model's 0x0000000a. The run was made by hand; the unit bench
  is in ``make test``, outside sign-off's mutant runs.
- Buffer 1's high-half local interface with its port B access stuck at 1
  (rtl/mbist_port.sv:81): in function it only opens the port B clock gate,
  with the macro's functional enable low, and in the memory test port B
  repeats each port A access at the same address with the same data, so no
  block output changes. tests/cases/mbist_mutants/port_b_access_stuck.patch
  makes the same change through a wrapper parameter on that instance alone,
  and ``make mbist-mutants`` (this patch alone, on the RTL of 71ab550)
  caught it in all six memory tests: the bench's pin probes report BIST_MEN
  at a port B clock edge with BIST_EN low from cycle 2, and the wrapper's
  assertion reports a port clock edge next to the BIST_EN change. Sign-off's
  mutant runs build the bench without those probes and without assertions,
  so the draw still counts it as a survivor.

The uncovered points of the memory test are the controller's default state,
which no state code reaches, and the hold arm of its result bank, which only
scan shift reaches. ``make mbist-mutants`` adds hand mutants of the comparator,
the address order and the backgrounds, eight on commit 71ab550, which the
memory tests catch, and the port B access mutant above as the ninth.

Release 5.1
-----------

The whole sign-off run of the block with --record, after the row input change
and with the row decoder's locator hold arms counted, covered 99.82% of lines
and 98.75% of branches, and caught 27 of 30 mutants over all modules and 14 of
20 in control logic (one more in each draw proved equivalent by the command).
The row input change moved the draw: two of its mutants fall in
rtl/row_input.sv, and both are caught (``'in_page & transfer'`` stuck at 1 by
test=both_resets, ``framing_holdoff[2]`` stuck at 1 by test=framing). Nine
mutants survive: the eight of release 4.0 and one new one in control logic.

- ``compare_stage.compare`` stuck at 1 in ``compare_stage.compare &&
  (mismatch != '0)`` (rtl/mbist_port.sv:138, buffer 2's low-half local
  interface). The mutant is equivalent to the design: ``mismatch`` is already
  gated by ``compare_stage.compare``, so it is zero whenever the compare bit
  is 0, and ``failing`` keeps its value. No test can catch it. Yosys's SAT
  solver proved the two forms equal for every read word, compare bit and
  expected bit, on this module::

      module m(input [31:0] read_data, input compare, input expected, output ok);
        wire [31:0] mismatch = (read_data & {32{compare}}) ^ {32{expected & compare}};
        wire failing = compare && (mismatch != 32'd0);
        wire failing_mutant = 1'b1 && (mismatch != 32'd0);
        assign ok = (failing == failing_mutant);
      endmodule

      yosys -p "read_verilog m.v; prep -top m; sat -prove ok 1 -verify"

  The proof passed; with ``mismatch`` replaced by ``read_data`` in the mutant
  line the same command failed ("Called with -verify and proof did fail!").
  The proof was run by hand and is not part of make.
