Release 4.0 production test
============================

Release 4.0 adds a memory built-in self-test of the 11 SRAMs and launch-on-capture
scan at the functional clock to release 3.0, with release 3.0's function,
clock, latency, page period, pins and outline. The plan is in
runs/production_test_plan.rst and its review in doc/design_review.rst (rows 83
to 110). This record holds the runs that decided the design, in the order they
were made. The sign-off figures of the release are in
runs/signoff_release_4_0.rst.

Capture at 6.25 ns
------------------

Sign-off's timing group was run on release 3.0's final layout with capture at
6.25 ns and the port paths on a six-period multicycle. Only capture failed:
-5.454 ns at slow and -0.989 ns at typ, with 135 endpoints at slow, all in
the seven APB counters. Synthesis had built their 32-bit adders for the 20 ns
APB clock, and in capture the clock multiplexer runs them from clk.

.. code-block:: text

    fail setup/capture/slow_1p08V_125C: -5.4543 ns (at least 0), u_apb_registers.clear_write$_DFF_PN0_/Q
         to u_apb_registers.level4_count[31]$_DFFE_PN0P_/D; 135 of 11343 endpoints miss, by 307.8 ns in all

Each counter now adds its contribution to the low 12 bits and selects the high
20 bits or their increment by the low carry, with the clear ahead of both. The
function is unchanged (``make rtl-equivalence`` proves the counters equal to
release 3.0's). The first layout with the memory test met capture at every
corner, and so does every layout since.

Memory test power and the clock tree
------------------------------------

The first layout of the memory test (commit 886b2fc) met timing in every mode
(sign-off slack +0.074 ns setup, +0.078 ns hold) but drew 43.233 mW in the
functional peak at typ, against the 41.7 mW bound, and 54.607 mW in
sign-off's power against the 53.6 mW goal. The breakdown put 2.7 mW of the
3.4 mW rise in the clock tree, although every new flop sits behind a clock
gate that stays closed in function. The tree builder balances the gated
branches with the rest, and with 1,350 more sinks spread along the eleven
macros' pin edges it built one more level (12 against 11) and padded the
decoder's open branches.

Each trial below is a whole layout from synthesis, with the peak measured by
``make peak-power`` at typ. The tree's figures are from its own log.

=====================================================  ======  =======  =======  ========
Trial                                                  Sinks   Tree     Clock    Peak
                                                               cells    (mW)     (mW)
=====================================================  ======  =======  =======  ========
Release 3.0                                            3,585   781      6.099    39.788
First layout: three gates a port, two of them nested   4,932   1,326    8.833    43.233
Gates a port all on clk                                4,932   1,313    8.527    43.008
One gate for every local interface                     4,932   1,289    9.195    43.803
One gate, fewer flops, gated compare                   4,607   1,207    8.366    42.662
Gates on clk, fewer flops, gated compare               4,476   1,047    6.112    40.215
=====================================================  ======  =======  =======  ========

A single gate ahead of all local interfaces made the tree worse, because its
branch must reach every macro from one point. What worked was fewer flops at
the macros: the local interface no longer registers the command (its wire and
the local decode share a cycle) and no longer carries the read's port and
address to the compare, which the controller follows for six cycles instead.
That took 456 flops from the first layout. The compare also takes the read data
through AND gates, so it stays still while the decoder reads. The tree came
back to release 3.0's power.

The tree's weight still moved with the layout. The same RTL as the last row
with only the decoder idle fix below (a few gates) drew 42.504 mW, the tree
8.328 mW, so the margin of the last row was luck of the layout. Each trial
below is a layout of that RTL from its placement, changing one thing:

=====================================================  ======  =======  =======  ========
Trial, from the same placement                         Sinks   Tree     Clock    Peak
                                                               cells    (mW)     (mW)
=====================================================  ======  =======  =======  ========
Skew bound 0.15 ns (release 3.0's options)             4,471   1,215    8.328    42.504
Spare flops hung on tree leaves after the tree         4,424   1,115    8.087    42.335
BIST clock pins given the SRAM clock advance too       4,471   1,097    8.420    42.646
Tree cells buf_2 to buf_8, buf_16 at the root          4,471   1,309    8.125    42.394
Skew bound 0.25 ns                                     4,471   1,143    6.254    40.536
=====================================================  ======  =======  =======  ========

A further RTL trial took the sinks under 4,096 (the read register holding the
first failure, the compare sent from the controller, the APB side reading the
core's held result): 4,074 sinks and 42.427 mW, no better. The release 3.0
RTL with the present flow gives release 3.0's tree, and the release 4.0 RTL
without any local interface still gave latencies of 1.60 to 2.33 ns against
1.00 to 1.78 ns, so the deeper tree does not come from the local interfaces
alone. What the trials show is that the 0.15 ns skew bound made the builder
pad the open decoder branches and the root to one arrival. At 0.25 ns the tree
drew 6.254 mW, and sign-off's setup (+0.293 ns) and hold (+0.083 ns) were met
at every corner of every mode. The release takes the 0.25 ns bound.

Decoder idle
------------

The top-level bench's start-during-page run found that a start made soon after
a page had left was refused: the core took a page as in flight for 2,560
cycles after its last row. The core now counts 64 quiet cycles after its last
accepted row, fill completion, decode or drain. The same bench found that a
start refused in the APB domain set STATUS.MBIST_DONE, which the specification
did not yet say. The RTL had done so since the plan's review (row 95), and the
specification now says it.

Memory test
-----------

The top-level bench's memory test runs (``make mbist-rtl`` and ``make
mbist-final``) pass on the RTL and on the final netlist. A passing test takes
20,509 cycles from the start write's completion to BUSY falling (the bench's
FIGURE mbist_cycles), and 20,493 from the first rise of BIST_EN at the macro
pins to its last fall. The ten fault cases each report the macro, port,
address and failing bits that the bench's March C- reference predicts:

=============================================  =====  ====  ===========================
Fault, injected in the kit's SRAM model        Macro  Port  Class
=============================================  =====  ====  ===========================
A cell stuck at 0                              3      A     stuck-at
A cell stuck at 1                              10     A     stuck-at
A cell that cannot rise                        6      A     transition
A cell that cannot fall                        10     A     transition
An address bit stuck on port A                 2      A     address decoder
An address bit stuck on port B                 7      B     address decoder
A data input bit stuck on port B               0      B     stuck-at (write path)
A rise that inverts the next word's bit        9      A     coupling (inversion)
A rise that clears the previous word's bit     10     A     coupling (idempotent)
Faults in four macros at once                  3      A     first failure and FAIL_MAP
=============================================  =====  ====  ===========================

``make mbist-mutants`` applies hand mutants to copies of the RTL (the
comparator, the address order and the backgrounds), and the memory tests
catch all eight of them on commit 71ab550. A ninth, added after that commit,
holds one local interface's port B access at 1, as sign-off's surviving
control mutant does (runs/mutants_coverage.rst), and all six memory tests
catch it. The comparator that looks at bits 15:0 only is caught by the
fault cases alone.

Power, by pass of 5,120 cycles at typ on the final netlist (``make
mbist-power``):

==================  ============  ============
Pass                typ (mW)      slow (mW)
==================  ============  ============
1, group 0, port A  38.023        31.206
2, group 0, port B  43.777        36.393
3, group 1, port A  31.997        26.247
4, group 1, port B  31.063        25.775
Group 0 average     40.900        33.800
Group 1 average     31.530        26.011
==================  ============  ============

The busiest pass, 43.777 mW, is 3.2 mW above the functional peak (40.536 mW),
and each group's average stays near or below it, as the plan's grouping meant. The power engine weighs an SRAM port's clock edges by its
control pins as if they were independent, so the port A passes, which mix
reads and writes on one port, read low: pass 1 would be about 5 mW higher
with each edge's own state. Pass 2 is exact, and stays the highest.

At-speed capture and test power
-------------------------------

``make check-at-speed`` simulates launch-on-capture on the final netlist: each
of four seeds loads 16 random patterns into the eight chains of 553 or 554
flops, gives the launch and capture pulses 6.25 ns apart and unloads. The
reference is the synthesized netlist set to the same state by flop name, with
the SRAM arrays and read registers copied from the final netlist's run.

.. code-block:: text

    check-at-speed: seed 1: 70864 bits compared, 0 mismatches, 930.5 flops change at launch and 679.2 at capture, mean a pattern
    check-at-speed: PASS, 283456 bits compared (283456 expected), 0 mismatches, 0 latch differences, 4 seeds of 16 patterns

Its bad cases invert the D input of u_row_output.read_valid[0] in a copy of
the netlist, and move an input into the 37.5 ns hold window: both fail. The
simulation has no delays, so timing at speed rests on sign-off's capture mode,
which met 6.25 ns at every corner (+0.293 ns at slow, the memory test's
command broadcast).

``make test-power`` traces the same bench, seed 1, on the final netlist:

=====================================================  ==========  ==========
Figure                                                 typ (mW)    slow (mW)
=====================================================  ==========  ==========
Shift at 40 ns, a whole load of 554 cycles             25.017      20.918
Launch to capture, mean of 16 patterns                 103.482     86.502
Launch to capture, worst (pattern 10)                  123.801     103.279
=====================================================  ==========  ==========

A pattern's launch-to-capture power is its energy from 1 ns before the launch
pulse to 1 ns before the capture pulse, over 6.25 ns. The SRAMs draw 56 mW of
the mean at typ, since random scan data enables their ports.

Drop and current density
------------------------

``make check-em`` judges static drop and current density at 1.25 times the
highest of the four measured figures, here the worst launch-to-capture cycle
(123.8 mW at typ, pattern 10): a scale of 2.991 on sign-off's IR run at its
own 51.73 mW.

.. code-block:: text

    check_em: the highest is the scan test's worst launch-to-capture cycle, 123.8 mW
    check_em: IR VDD: 0.453% at run power, 1.35% at 1.25 x the power judged (target 2%)
    check_em: IR VSS: 0.457% at run power, 1.37% at 1.25 x the power judged (target 2%)
    check_em: Metal1: worst 52.5% of the limit at VDD 545.125,1334.34 (0.44 um wide, 0.2311 mA)
    check_em: TopMetal1: worst 31.7% of the limit at VSS 1418.07,6.83 (6 um wide, 28.52 mA)
    check_em: PASS (worst 52.5% of the limit, Metal1 at VDD 545.125,1334.34)

This is a static view of one 6.25 ns cycle that a tester repeats once in every
shift of 554 cycles, so it overstates the average current that sets
electromigration. Dynamic drop in that cycle is not analysed. The cell and
macro supply pins are listed and not judged (worst 76.3%, three over 70%).
