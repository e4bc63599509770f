Release 3.0 speed grade
=======================

Release 3.0 runs the core clock at 6.25 ns (160 MHz) at the slow corner with
release 2.0's function, registers, latency (2,313 cycles), page period (2,048
cycles), ports, pins and outline. Its energy per page is 0.2% above release
2.0's. The study of release 2.0's layout at 6.25 ns and the plan are in
runs/speed_grade_plan.rst, and the review in doc/design_review.rst (rows 61
to 82).

Every sign-off figure below is from the whole run with --record,
signoff_record_3_0 (commit 570ae97, runs/signoff_release_3_0.rst), and every
measured peak from ``make peak-power`` on a final netlist: the workload's
steady state of 15 page periods (13,116 to 205,116 ns, 30,720 cycles at
6.25 ns), with the SRAM correction of the peak-power record. Release 2.0's
figures are its release layout (133 MHz) unless a row says otherwise.

Failing endpoints by class
--------------------------

Func setup at slow, from sign-off's endpoint table (``scripts/timing_classes.py``).
Before is release 2.0's layout with only the period changed; after is the
release's worst slack over the same class, or over the same endpoints where
their worst path now starts elsewhere (``in_first`` for the west input,
``d_slot`` for the re-encoder's figures).

=================================================  ======  ======  ============
class                                              before  worst   after, worst
=================================================  ======  ======  ============
write u_sequencer -> u_syndrome_memory1 (data)         25  -0.969  +0.388
write u_syndrome_memory0 -> u_page_buffers (data)      21  -0.735  +0.325
write u_sequencer -> u_syndrome_memory0 (data)         17  -0.696  +0.541
read u_page_buffers -> u_page_buffers                  66  -0.478  +0.741
write u_row_input -> u_page_buffers (enable)            2  -0.420  +0.873
port in_valid -> u_row_input                            4  -0.258  +0.875
logic u_row_input -> u_page_buffers (gate enable)       2  -0.237  +0.958
write u_page_buffers -> u_page_buffers (address)        4  -0.191  +0.486
logic u_row_decoder -> u_row_decoder                    3  -0.173  +0.325
read u_syndrome_memory0 -> u_syndrome_memory0           2  -0.160  +0.855
read u_syndrome_memory1 -> u_syndrome_memory1           6  -0.105  +0.891
logic u_sequencer -> u_outer_decoder                    6  -0.098  +0.644
logic u_syndrome_memory0 -> u_coset_reencoder           1  -0.064  +0.610
logic u_outer_decoder -> u_outer_decoder                1  -0.037  +0.585
total failing                                         160          0
=================================================  ======  ======  ============

In the release, 11 endpoints lie under +0.4 ns, all in func at slow:

.. code-block:: text

    write   u_syndrome_memory1 -> u_page_buffers (data)     2   0.226  a_read_data[27] -> u_buffer1_lo B_DIN[7]
    write   u_page_buffers -> u_syndrome_memory1 (data)     1   0.261  decode_data[53] -> u_syndrome_memory1 B_DIN[15]
    write   u_syndrome_memory0 -> u_page_buffers (data)     3   0.325  a_read_data[4] -> u_buffer0_lo B_DIN[10]
    logic   u_row_decoder -> u_row_decoder                  2   0.325  error_sum_7[3] -> result_symbol[0]
    write   u_page_buffers -> u_page_buffers (enable)       1   0.345  decode_buffer[0] -> u_buffer2_lo B_MEN
    write   u_sequencer -> u_syndrome_memory1 (data)        1   0.388  d_slot[10] -> u_syndrome_memory1 B_DIN[16]
    write   u_sequencer -> u_page_buffers (data)            1   0.395  d_slot[0] -> u_buffer2_hi B_DIN[4]

The reads, which failed by up to 0.48 ns, are no longer among them.

The changes and their effect
----------------------------

Each row is a full layout from synthesis at 6.25 ns. "Flow" is the final
stage's own func slow setup, "sign-off" the timing group's setup and hold
over every mode and corner, and the peak is at typ.

=====================================================  =======  ===============  ==========
Layout                                                 Flow     Sign-off setup,  Peak (mW)
                                                       (ns)     hold (ns)
=====================================================  =======  ===============  ==========
Release 2.0's layout, period only                      ..       -0.969, +0.098   ..
2.0 RTL, flow at 6.25 ns                               -0.114   -0.129, +0.097   39.663
Read registers without the load multiplexer (fix 1)    +0.081   +0.014, +0.101   39.560
Fix 1, SRAM clocks by port (read 1.0, write 0.4 ns)    overflow on Metal1 in global route
-----------------------------------------------------  ------------------------------------
Signals and clock from Metal2                          +0.109   +0.149, +0.097   41.622
Clock from Metal1 (the plan's trial)                   +0.133   +0.111, +0.104   39.773
First whole run (scan ports at 1.875 ns)               +0.125   +0.217, +0.081   42.466
Read registers at their pins, one advance of 0.7 ns    +0.109   +0.226, +0.090   39.788
=====================================================  =======  ===============  ==========

- Synthesis and repair at 6.25 ns took 136 of the 160 endpoints off with no
  change to the RTL (a first run of the 2.0 RTL at 6.25 ns left 24, at
  -0.513 ns; the run in the table, which differs only in the scan ports'
  output budget, left -0.114 ns). The two show how far one placement moves
  the flow's own figure.
- Fix 1 took the load multiplexer off 344 read registers, 741 cells in all
  (25,091 against 25,832 after synthesis), and saved 0.10 mW.
- The clock by port met timing but the tree came out 2.6 mW heavier in the
  first whole run, and that run's peak broke the 41.7 mW bound (design
  review row 82). With the same options the tree's power moved between runs,
  since the builder adds a level and larger buffers once the registers must
  come much later than the macros.
- The read registers at their pins took the wire off the access and gave the
  best setup of all the layouts with the lightest tree.

The clock tree
--------------

From ``make clock-report`` on the final layouts, func at slow, and the tree
builder's own report.

============================================  ===============  ===============
Figure                                        Release 2.0      Release 3.0
============================================  ===============  ===============
Tree cells                                    800              781
Levels                                        11               11
Register insertion                            1.941-2.179 ns   1.839-2.039 ns
Skew over 3,229 registers, with OCV           0.479 ns         0.423 ns
SRAM clock pins                               1.236-1.411 ns   1.091-1.168 ns
SRAM pins ahead of the register mean          0.61-0.79 ns     0.74-0.82 ns
Register insertion at fast                    0.758-0.911 ns   0.740-0.849 ns
============================================  ===============  ===============

Both trees are built from buffers alone with a leaf slew aim of 0.15 ns; the
release's has 60 ``buf_16``, 353 ``buf_8``, 106 ``buf_4``, 195 ``buf_2`` and 67
``buf_1``.

Power and energy per page
-------------------------

Release 2.0 at 133 MHz against release 3.0 at 160 MHz, typ, in the peak window
(``scripts/power_breakdown.py``). A page period is 15.36 us at 133 MHz and
12.80 us at 160 MHz, so the energy per page is the power times that.

=====================  ============  ============  =============  =============
Group                  2.0 (mW)      3.0 (mW)      2.0 (nJ/page)  3.0 (nJ/page)
=====================  ============  ============  =============  =============
Macros                 17.611        21.086        270.5          269.9
Clock tree and gates   4.909         6.028         75.4           77.2
Sequential             5.549         6.724         85.2           86.1
Combinational          5.038         5.950         77.4           76.2
Total                  33.107        39.788        508.5          509.3
=====================  ============  ============  =============  =============

=====================  ============  ============  =============  =============
Unit                   2.0 (mW)      3.0 (mW)      2.0 (nJ/page)  3.0 (nJ/page)
=====================  ============  ============  =============  =============
Page buffers           8.214         9.958         126.2          127.5
Clock tree             4.700         5.774         72.2           73.9
Row decoder            3.691         4.338         56.7           55.5
Syndrome memory 1      3.235         3.871         49.7           49.5
Top-level cells        2.833         3.353         43.5           42.9
Syndrome memory 0      2.933         3.512         45.1           45.0
Coset memories         4.124         4.949         63.3           63.3
Outer decoder          1.154         1.382         17.7           17.7
Sequencer              0.998         1.198         15.3           15.3
Symbol memory          0.667         0.790         10.2           10.1
Others                 0.559         0.663         8.6            8.5
Total                  33.107        39.788        508.5          509.3
=====================  ============  ============  =============  =============

The measured peak is 39.788 mW at typ (33.292 mW at slow), against the bound
of 41.7 mW (release 2.0's 33.107 mW times 160/133.33 times 1.05). The energy
per page is 0.2% above release 2.0's. The SRAMs' accesses per page period are
the same in both, to within 0.1 on a port, and so is the macros' energy. The
tree and the flops draw a little more for the repair's larger cells, and the
combinational logic a little less without the read multiplexers.

Sign-off's power is 50.988 mW against its goal of 53.6 mW. Its ``macro_mw``
(2.20 mW for the two-port master, 0.90 mW for the single-port one) was
derived again by ``scripts/macro_mw.py`` from the trial's peak-power run and
its sign-off power check, by the method of runs/sram_clock_power.rst::

    python3 scripts/macro_mw.py --edge build/checks/power/instances_window_typ.tsv \
        --time <sign-off out>/power/instances.tsv \
        --edges build/checks/power/edges_window.txt --window-ns 192000

which gave a largest correction of 2.185 mW (syndrome memory 1) and 0.857 mW
(symbol memory), 1.2 times release 2.0's 1.820 and 0.715 mW, as the clock
rate is.

IR drop and current density
---------------------------

``make check-em`` scales sign-off's own static analysis by 1.25 times its
power (50.99 mW, which lies above the measured peak):

.. code-block:: text

    check_em: run power 50.99 mW, peak 50.99 mW (... at or above the measured peak of 39.79 mW at typ)
    check_em: IR VDD: 0.513% at run power, 0.641% at 1.25 x peak (target 2%)
    check_em: IR VSS: 0.43% at run power, 0.538% at 1.25 x peak (target 2%)
    check_em: Metal1: worst 26.4% of the limit at VDD 1167.2,638.82 (0.44 um wide, 0.1163 mA)
    check_em: TopMetal1: worst 13.0% of the limit at VSS 1418.07,6.83 (6 um wide, 11.73 mA)
    check_em: PASS (worst 26.4% of the limit, Metal1 at VDD 1167.2,638.82)

The drop is 0.641% on VDD and 0.538% on VSS against the 2% target, and the
worst current density 26.4% of the limit against 70%. Release 2.0 had 0.497%
and 0.442% of drop and 23.1% of the current limit at 1.25 times 42.6 mW.
Sign-off's own ir check passed at 1 times its power.

What was not checked, or failed
-------------------------------

- The first plan's clock by port failed the power bound in the first whole
  run and was replaced; its runs are in the table above.
- The flow's own setup figure moved by up to 0.4 ns between layouts that
  differ in little, so only sign-off's timing of the built layout is taken.
- No synchronizer MTBF is computed: the kit gives no metastability constants
  for its flops. The settling time is in the integration notes.
- Capture is still timed at 40 ns only.
