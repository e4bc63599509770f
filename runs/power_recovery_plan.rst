Release 2.0 power recovery: analysis and plan
=============================================

What was measured
-----------------

Release 1.2 rebuilt from its declared commit 6fdc5e6 (``make release-1.2``,
GDS and netlist equal to the release notes), with ``make peak-power`` on its
final netlist: the workload's steady state of 15 page periods (15,701 ns to
246,101 ns, 30,720 cycles of ``clk``), traced on the final netlist with the
kit's cell functions, and reported by the router's power engine with the
final parasitics and the SRAM correction of the peak-power record (each SRAM
clock edge weighed by the port's control pins at that edge).
``scripts/power_breakdown.py`` splits that report by unit, group, register
bank and SRAM port. The figures below are its output on that run.

Peak at typ: 42.210 mW (slow: 35.095 mW).

Power by unit and group, typ (mW)
---------------------------------

=====================  ======  ======  ==========  =============  ======
unit                   macro   clock   sequential  combinational  total
=====================  ======  ======  ==========  =============  ======
u_page_buffers          7.016   0.029       1.129          0.520   8.694
clock tree              0       6.827       0              0       6.827
u_row_decoder           0       0.005       5.084          1.283   6.372
u_syndrome_memory1      3.115   0.006       0.137          0.022   3.281
top-level cells         0       0           0              2.980   2.980
u_syndrome_memory0      2.815   0.006       0.130          0.012   2.963
u_coset_memory_lo       2.601   0.006       0.112          0.003   2.722
u_coset_memory_hi       2.546   0.006       0.102          0       2.654
u_outer_decoder         0       0.005       1.806          0.421   2.231
u_sequencer             0       0           1.329          0.071   1.400
u_symbol_memory         0.626   0.003       0.095          0.014   0.737
u_row_input             0       0           0.359          0.008   0.367
u_apb_registers         0       0           0.360          0.001   0.361
u_row_output            0       0           0.340          0.018   0.357
u_row_syndrome          0       0           0.139          0.044   0.183
others                  0       0           0.074          0.007   0.081
total                  18.720   6.895      11.195          5.401  42.210
=====================  ======  ======  ==========  =============  ======

"Top-level cells" are the buffers that placement and repair added (port,
fanout and hold buffers), which carry no unit's name. The clock tree is 6.83
mW: 92 buf_16 (2.69 mW), 430 inv_4 (1.84 mW), 85 buf_4 (1.01 mW), 67 buf_2
(0.57 mW), 26 buf_8 (0.52 mW), and 23 clock gates (0.07 mW).

Sequential power is 11.20 mW over 4,253 scan flops. A flop whose clock runs
and whose data holds draws about 3.2 uW at typ, and one whose clock is stopped
draws leakage only. The RTL has two logic clock gates (one for each decoder)
and one for each SRAM port; no other register bank has a gate.

Register banks
--------------

A bank is the flops of one RTL register (its bits and array rows). "E" marks
a bank that synthesis built with a load enable (a feedback multiplexer ahead
of the flop), "P" one that loads on every clock edge that reaches it. The
change share is the share of clock cycles in the window in which a bank's
outputs change, averaged over its bits; it bounds the share of cycles in which
the bank must load from below. The load shares of the new gates are measured
on the 2.0 RTL by the gating check (the share of cycles in which each gate
opens).

================================================  ====  =====  =====  ======  ====================
bank                                              kind  flops  mW     change  gate above it
================================================  ====  =====  =====  ======  ====================
u_row_decoder.u_chien_array.locator_copy          P       768  1.751  0.078   row decoder
u_row_decoder.request_hold                        E       396  1.399  0.197   row decoder
u_row_decoder.u_chien_array.locator_step          P       192  0.457  0.078   row decoder
u_page_buffers.decode_data                        E        64  0.336  0.250   none
u_outer_decoder.u_table.entry_row                 E       192  0.308  0.000   outer decoder
u_outer_decoder.u_table.entry_value               E       192  0.308  0.000   outer decoder
u_outer_decoder.u_syndromes.accumulator           E        96  0.300  0.187   outer decoder
u_outer_decoder.u_solver.line                     E       144  0.270  0.024   outer decoder
u_row_output.out_data                             P        64  0.247  0.063   none
u_row_input.row_data                              P        64  0.233  0.063   none
u_row_decoder.u_chien_array.group_roots           P       120  0.213  0.020   row decoder
u_row_decoder.u_error_locator.stage_2_syndrome    P        36  0.143  0.247   row decoder
u_row_decoder.u_error_locator.stage_1_syndrome    P        36  0.137  0.247   row decoder
u_syndrome_memory1.a_read_data                    E        30  0.134  0.172   none
u_page_buffers.u_buffer*_{lo,hi}.a_read_data      E      6x32  0.751  0.104   none
u_sequencer.request_word                          E        26  0.127  0.234   none
u_syndrome_memory0.a_read_data                    E        30  0.126  0.155   none
u_outer_decoder.u_chien.evaluator                 E        54  0.120  0.060   outer decoder
u_row_decoder.u_chien_array.hit                   P        64  0.114  0.017   row decoder
u_coset_memory_{lo,hi}.a_read_data                E      2x32  0.208  0.031   none
u_row_syndrome.write_data                         E        32  0.107  0.047   none
u_outer_decoder.u_solver.locator                  E        48  0.106  0.063   outer decoder
u_row_decoder.u_error_locator.stage_3_lambda      P        48  0.105  0.062   row decoder
u_sequencer.result_data                           E        36  0.103  0.000   none
u_sequencer.level4_word                           E        32  0.101  0.020   none
u_symbol_memory.read_data                         E        28  0.091  0.041   none
u_apb_registers (counters, status)                E       277  0.296  0.000   none
================================================  ====  =====  =====  ======  ====================

Of the 4,300 flops (4,253 scan flops and the 47 plain spare flops), 2,271 are
E and 2,029 P, the spares among the P. The banks under the decoders' gates draw 1.6 to 2.4 uW a flop, since
their gate is shut for part of the window; the others draw 3.4 to 5.3 uW.

SRAM accesses
-------------

Accesses are counted as rising ``clk`` edges at which a port's macro enable is
high, over the window and per page period (2,048 cycles). Each page buffer
holds one page for three page periods (fill, decode, drain), so its counts per
page it holds are three times those per period.

==========================  ====  ==========  ===========  ======================
macro                       port  reads/page  writes/page  per page held
==========================  ====  ==========  ===========  ======================
page buffers (each of six)  A          426.7            0  1,280 reads
page buffers (each of six)  B              0        170.7  512 writes
syndrome memory 0           A          853.5            0
syndrome memory 0           B              0        605.9
syndrome memory 1           A          938.5            0
syndrome memory 1           B              0        674.1
coset memory lo and hi      A            512            0
coset memory lo and hi      B              0          768
symbol memory               A            192          192
==========================  ====  ==========  ===========  ======================

Each access costs about 30 pJ at typ (4.0 mW for one access a cycle). The
4.69 accesses a cycle give the 18.72 mW of the macros. What the function needs
follows from the specification: a page buffer takes 256 row writes in fill
and 256 in the level-4 write-back, and gives 256 row reads at each of the four
levels and 256 in drain, which is the 512 and 1,280 measured. The syndrome,
coset and symbol counts are judged against the sequencer's schedule by the
SRAM item below; an access whose read data is not taken is a saving at 30 pJ.

Plan
----

Savings are estimates at typ over the same window, from the per-flop figures
above (3.2 uW for a clocked flop that holds, of which about 2.6 uW goes with
the clock) and a share of the leaf clock power for each sink whose clock
stops.

1. **Bank clock gates on enable registers.** Each E bank of eight bits or
   more gets a gate of its own, the clock gate wrapper around the kit's
   integrated clock gate (sg13g2_slgcp_1), enabled by the bank's load
   condition, with scan enable as its test enable. The RTL keeps each bank's
   own load condition under the gated clock, so a gate that opens too often
   changes power only. Banks: request_hold by stage, the outer decoder's
   table, solver, syndromes and Chien registers, the SRAM read-data
   registers, decode_data, the sequencer's words, row syndrome write data,
   the APB counters and status. Expected: 3.0 mW of sequential power and
   0.8 mW of leaf clock.
2. **Row decoder pipeline by row valid.** The P banks of the row decoder
   (locator copies and steps, hits, group roots, the error locator's stages:
   1,498 flops, 3.53 mW) load on every edge of the decoder's gated clock, and
   the decoder runs whenever a row is in flight. Each stage gets a gate
   opened by the valid bit of the row it holds, and row input and output
   data registers (P, 128 flops) get one opened by their valid. Between rows
   these registers then hold instead of loading values that no stage takes.
   This changes their state: the registers are listed in the release notes,
   and that part rests on the locked bench, the mutants and the equivalence
   of all other registers. Expected: 2.0 mW sequential and 0.6 mW leaf clock.
3. **Gates at the branch.** Where a group of banks shares an enable (the
   request_hold stages and the locator stages that follow the same row, the
   six page buffer read registers of one buffer), one gate drives the group
   and the tree builder builds the branch below it, in place of a gate at
   each leaf. The unit gates stay above the new gates; a gate below a gate
   takes its enable from registers on the unit's gated clock, so its enable
   path starts and ends on the same branch.
4. **SRAM accesses whose data is not used.** Count each port's accesses in the
   sequencer's schedule against the reads whose data a register takes and the
   writes that change a word, and drop the others (reads issued ahead of a
   stall or on a cycle whose result is discarded). Expected: 0 to 1.5 mW; a
   read that the function takes is never dropped, and read data is taken only
   on the cycle after an access that happened.
5. **Operand isolation.** With the locator copies held between rows, the
   Chien evaluators' multiplier trees (the largest combinational block of the
   row decoder, 1.28 mW) stop toggling; no extra gating logic is needed.
   Expected: 0.4 mW.
6. **The clock tree's own power.** After gating, leaves serve fewer active
   sinks. The tree builder chose buf_16 for 92 cells and 430 inv_4 for
   balancing; a buffer list of buf_2 to buf_8 at the leaves, and bounded
   skew that does not ask for delay cells, cut the tree's capacitance.
   Expected: 1.0 mW.

Total expected: about 8 mW, for a peak near 34 mW at typ against the bound of
35.9 mW and the aim of 33.8 mW.

Checks that follow the plan
---------------------------

- The locked bench on the RTL and the final netlist (function, latency 2,313
  cycles, page period 2,048 cycles).
- An own gating check: the workload on the RTL counts, for each gate, the
  edges it passes and the cycles in which its bank loads, and fails where a
  gate passes more edges than its bank loads or shuts on a cycle of a load. Its
  bad case is a gate forced open.
- Equivalence of the 2.0 RTL with release 1.2's RTL, register for register,
  for every bank of items 1, 3 and 4; the registers of item 2 are named as
  changed.
- Scan: each gate is transparent in shift (test enable is scan enable); in
  capture each gate works functionally, as the decoders' gates do in 1.2.

Review and revision
-------------------

The review of this plan (doc/design_review.rst, rows 38 to 60) recomputed the
savings from the figures above at 3.3 to 5.2 mW, not 8: rows reach the row
decoder every second cycle, so item 2 saves about a tenth of its stages' edges,
and items 1 and 5 were taken at their ceilings. The recovery that was built
therefore also gates every bank of 8 bits or more in every unit, drops the
coset memories' level-3 writes (no level reads them), keeps the row decoder's
requests in a ring of nine entries, feeds the Chien evaluators from eight
locator copies in place of 32, and builds the clock tree from buffers with a
leaf slew aim. runs/power_recovery.rst gives what each change saved.
