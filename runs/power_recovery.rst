Release 2.0 power recovery
==========================

Release 2.0 keeps release 1.2's function, latency, page period, ports, pins
and outline, and draws less power. This record gives the peak before and
after, what each change saved, the clock tree before and after, and the
supply at 1.25 times the new peak. The plan and its review are in
runs/power_recovery_plan.rst and doc/design_review.rst (rows 38 to 60).

How it was measured
-------------------

Every figure of peak power is ``make peak-power`` on a final netlist: the
workload's steady state of 15 page periods (15,701 to 246,101 ns, 30,720
cycles), traced on the final netlist with the kit's cell functions and
reported by the router's power engine with the layout's own parasitics, with
each SRAM clock edge weighed by the port's control pins at that edge.
``scripts/power_breakdown.py`` splits a run by unit, group, register bank and
SRAM port. Release 1.2 is its layout rebuilt from commit 6fdc5e6 (``make
release-1.2``, equal to the release notes). Release 2.0 is the layout of the
whole sign-off run signoff_record_2_0 on commit 45b296f, whose RTL and flow
are those of the release; its peak report names the netlist (SHA-256
0dd2172c5dcc2273...).

Peak by group
-------------

====================  ======  ======  ======  ======
Power (mW)            1.2             2.0
--------------------  --------------  --------------
group                 slow    typ     slow    typ
====================  ======  ======  ======  ======
macros                15.696  18.720  14.768  17.611
clock tree            5.600   6.959   4.021   4.977
sequential            9.271   11.195  4.694   5.549
combinational         4.528   5.337   4.210   4.970
total                 35.095  42.210  27.692  33.107
====================  ======  ======  ======  ======

At typ the peak is 33.107 mW, 21.6% below release 1.2's 42.210 mW: within
the release's bound of 35.9 mW and its aim of 33.8 mW. The whole workload run
gives 32.384 mW at typ, and the window is 1.0223 times that.

Peak by unit
------------

"Top-level cells" are the buffers that placement and repair add, which carry
no unit's name, and in 2.0 the 47 spare flops (0.134 mW at typ). The unit
rows hold their own clock gates; the tree's buffers are the clock tree row.

======================  =====  =====  =====  =====
Power (mW)              1.2           2.0
----------------------  ------------  ------------
unit                    slow   typ    slow   typ
======================  =====  =====  =====  =====
page buffers            7.276  8.694  6.905  8.214
clock tree              5.530  6.827  3.841  4.700
row decoder             5.309  6.372  3.073  3.691
syndrome memory 1       2.756  3.281  2.718  3.235
top-level cells         2.552  2.980  2.405  2.833
syndrome memory 0       2.488  2.963  2.465  2.933
coset memory lo         2.279  2.722  1.759  2.097
coset memory hi         2.227  2.654  1.703  2.027
outer decoder           1.824  2.231  0.966  1.154
sequencer               1.153  1.400  0.837  0.998
symbol memory           0.606  0.737  0.551  0.667
row input               0.299  0.367  0.162  0.193
row output              0.294  0.357  0.155  0.180
APB registers           0.289  0.361  0.055  0.067
row syndrome            0.148  0.183  0.072  0.087
coset re-encoder        0.052  0.065  0.013  0.016
others                  0.013  0.016  0.014  0.016
======================  =====  =====  =====  =====

The changes and what each saved
-------------------------------

The changes landed in three steps, each measured on a full layout. The
savings within a step are split by unit from the breakdown of that step's run
against the one before.

=====  ==========================================================  ========  =======
Step   Change                                                      Saved     Peak
                                                                   (mW)      (mW)
=====  ==========================================================  ========  =======
1.2    Release 1.2 (6fdc5e6)                                                 42.210
1      Bank gates in every unit, level-3 coset writes dropped      5.681     36.529
       (RTL of 8f1d3eb, release 1.2's flow)
1a     outer decoder and sequencer gates                           1.51
1b     coset memories: level-3 writes dropped (macros)             1.11
1c     storage gates: SRAM read data, page buffers, row input      1.40
       and output, APB, row syndrome, re-encoder
1d     row decoder stage gates (12 gates)                          0.23
1e     clock tree below the new gates                              1.10
1f     top-level cells (repair buffers of the new netlist)         0.32
2      Request ring, buffer-only tree with a leaf slew aim, scan   1.264     35.265
       spare flops on the tree (f107632)
3      Eight locator copies in place of 32 (6f7c6da)               2.210     33.055
4      One clock for each register array (a86c7b9), the release     -0.052    33.107
=====  ==========================================================  ========  =======

Savings and peaks are at typ; 1a to 1f split step 1 by unit.

Step 2 by group at typ: clock 5.981 to 5.290 mW, sequential 7.905 to 6.969
mW, combinational 5.033 to 5.393 mW. Step 3: sequential 6.969 to 5.541 mW,
clock 5.290 to 4.724 mW, combinational 5.393 to 5.189 mW; the row decoder has
10,701 cells for 11,610.

Two changes were also measured alone, by taking each back out of the
release's RTL and flow (commit 0871f1a, with the one change reverted in the
work tree and a full layout and peak-power run each):

=====================================  =========  ================================
Taken out                              Peak at    Against the release (33.055 mW)
                                       typ (mW)
=====================================  =========  ================================
The request ring (row decoder of       34.677     +1.622: clock +0.728, sequential
fc22ba8's parent)                                 +0.785
The tree's buffer list and leaf slew   33.227     +0.172: clock +0.125
aim (release 1.2's tree options)
=====================================  =========  ================================

The ring saves more than its registers' clock edges alone suggested (about
0.35 mW), since each of its entries loads once in nine rows and the tree below
its gates runs as seldom. Within step 2, the 47 spare flops on the clock tree
add 0.134 mW.

Gates
-----

The 2.0 RTL has 91 clock gates, 23 of them release 1.2's (two unit gates and
21 SRAM port gates); the netlist has 81 (77 on clk, 4 on pclk), since the ten
port-B read-data gates have no register behind them. ``make check-gating`` counts, over the
workload, the edges each gate passes against its enable and its committed
ceiling. Mean open share of each unit's gates over the whole run:

======================  =====  ===========
unit                    gates  open share
======================  =====  ===========
row decoder             23     0.570
syndrome memories       8      0.290
outer decoder           11     0.244
coset memories          8      0.183
sequencer               6      0.164
row input               1      0.145
page buffers            25     0.137
symbol memory           2      0.137
row output, row         3      0.122
syndrome, re-encoder
APB registers           4      0.001
======================  =====  ===========

The share is that of each gate's own input edges; the gates below a unit gate
count the unit's edges.
The row decoder's gates sit under its unit gate (open 54.5% of all edges) and
each stage holds a row 50% of the time, since rows come every second cycle.
The ring's nine entry gates open on 9.9% of the unit's edges each, 5.4% of all.

Clock tree
----------

``scripts/clock_tree_stats.py`` on the two final netlists, and the clock
group of the peak at typ:

===========================  ===========================  ===========================
                             1.2                          2.0
===========================  ===========================  ===========================
Sinks on clk                 3,939 (3,918 flops, 21 SRAM  3,250 (3,229 flops, 21 SRAM
                             clock pins)                  clock pins)
Behind a clock gate          2,900 (73.6%)                2,970 (91.4%)
Buffers and inverters        674: 385 inv_4, 91 buf_16,   728: 254 buf_2, 239 buf_8,
                             85 buf_4, 67 buf_2, 26       131 buf_4, 58 buf_1, 46
                             buf_8, 20 others             buf_16
Clock gates on clk           23                           77
Levels, port to sink         5 to 10, mean 9.9            5 to 11, mean 10.6
Clock power at typ           6.959 mW                     4.977 mW
===========================  ===========================  ===========================

Release 1.2's tree chose inv_4 leaves with buf_16 above them, since with no
slew aim the tree builder aims at the library's 0.104 ns; the 1.1 ECO's
balancing added inverter pairs. The 2.0 tree is built from buffers only with
a leaf slew aim of 0.15 ns. The 47 spare flops, now scan flops on the
chains, hang on the core clock and cost 0.134 mW.

SRAM accesses
-------------

Only the coset memories' accesses changed: their port B writes 512 words a
page period in place of 768, since the level-3 leaders, which no later level
reads, are no longer written. Every other port reads and writes what it did
(per page period: page buffers 426.7 reads and 170.7 writes each, syndrome
memories 853.5 and 938.5 reads, 605.9 and 674.1 writes, symbol memory 192 and
192). In all, 4.438 accesses a cycle, against 4.688.

What bounds the figure
----------------------

Of the 33.107 mW at typ, the macros draw 17.611 mW (53%) for accesses that
the function needs; the review found no other access whose data is unused for
all pages. The top-level cells (2.83 mW, most of it slew and fanout buffers)
and the combinational logic follow the data. The largest sequential banks
left are the row decoder's pipeline (2.34 mW), which holds a row half the
time at the peak, and the page buffers' read and decode registers (0.68 mW),
which load on every read. The clock tree (4.70 mW) is what the gated sinks
leave: 91% of the sinks sit behind gates, and the tree above the gates runs
every cycle.

A further change would use the syndromes' linearity: the coset re-encoder can
update a row's syndromes from the stored ones and the leader's, without the
row and the accumulated leaders. That drops the page buffers' row reads at
levels 1 to 3 and leaves the coset memories without use, about 7.5 mW at
typ. It was not made: the requirements give the coset memories the job of
keeping the received rows intact, and the change would alter the memory set
that they fix.

Sign-off's power
----------------

Sign-off's power check with ``[power] macro_mw`` at 1.85 and 0.75 mW
(derived again by ``scripts/macro_mw.py``, below) gave 42.597 mW at typ in
signoff_record_2_0 (clock 4.850, sequential 8.346, combinational 5.024,
macros 24.378 mW), against 54.83 mW for release 1.2 and the goal of 46.6 mW.

macro_mw
~~~~~~~~

``scripts/macro_mw.py`` takes the edge-weighed SRAM power of the peak-power
run of signoff_record_2_0 and the time-weighed power of its sign-off power
check, by the method of runs/sram_clock_power.rst (the single-port memory
weighed from its edge counts)::

    python3 scripts/macro_mw.py --edge build/checks/power/instances_window_typ.tsv \
        --time build/signoff/thornbill_ecc/power/instances.tsv \
        --edges build/checks/power/edges_window.txt --window-ns 230400


==================================  ====================  ==========
Instance                            Correction (mW)       Before
==================================  ====================  ==========
u_syndrome_memory1.u_macro          1.820                 1.820
u_syndrome_memory0.u_macro          1.748                 1.748
u_coset_memory_lo.u_macro           1.466                 1.671
u_coset_memory_hi.u_macro           1.465                 1.671
page buffers (six)                  0.900 to 0.901        0.900
u_symbol_memory.u_macro             0.715                 0.716
==================================  ====================  ==========

The figures stay 1.85 mW (largest: syndrome memory 1) and 0.75 mW, and add
19.25 mW where the instances need 12.62 mW.

Supply at 1.25 times the new peak
---------------------------------

``make check-em`` on signoff_record_2_0 scales the sign-off run's currents and
drop by 1.25 times that run's own power (42.60 mW), which lies above the
measured peak of 33.11 mW, as runs/sram_clock_power.rst set it up:

=============================  =======================  =================  ==========
At 1.25 times the peak         Release 1.2              Release 2.0        Limit
=============================  =======================  =================  ==========
Power taken                    54.83 mW                 42.60 mW
Static drop, VDD               0.639%                   0.497%             2%
Static drop, VSS               0.594%                   0.442%             2%
Worst Metal1 rail              24.1%                    23.1%              under 70%
Worst Metal5 strap             12.7%                    10.2%              under 70%
Worst TopMetal1                13.7%                    10.8%              under 70%
Worst TopVia2                  8.2%                     6.5%               under 70%
Worst TopMetal2                2.7%                     2.2%               under 70%
=============================  =======================  =================  ==========

The pins of cells and macros, which the check reports apart, reach 33.4% at
worst (Metal1). The drop at sign-off's own power is 0.398% (VDD) and 0.353%
(VSS); sign-off's
ir check passed at 0.3975% (4.77 mV). The grid, its taps and the macro places
are release 1.2's: with less current there was no reason to change them.

Not run
-------

- The savings of each step are measured; the split within step 1 is by unit
  between two runs, not by a run for each change.
- No run with other pages, seeds or a bench other than the workload's.
- Glitch power is not counted (no cell delays in the trace).
