Release 4.0 production test
============================

Release 4.0 adds a memory built-in self-test of the 11 SRAMs and launch-on-capture
scan at the functional clock to release 3.0, with release 3.0's function,
clock, latency, page period, pins and outline. The plan is in
runs/production_test_plan.rst and its review in doc/design_review.rst (rows 83
to 107). This record holds the runs that decided the design, in the order they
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

Decoder idle
------------

The top-level bench's start-during-page run found that a start made soon after
a page had left was refused: the core took a page as in flight for 2,560
cycles after its last row. The core now counts 64 quiet cycles after its last
accepted row, fill completion, decode or drain. The same bench found that a
start refused in the APB domain set STATUS.MBIST_DONE, which the specification
did not yet say. The RTL had done so since the plan's review (row 95), and the
specification now says it.
