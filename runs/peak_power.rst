Peak power of the steady state, and the supply at 1.25 times that peak
======================================================================

The specification takes its IR and EM limits at 1.25 times the peak power of a
continuous stream of peak pages. Until now the supply analysis was scaled from
the workload's average, which also counts the start-up, the first page's fill
and the last page's drain. This run measures the power of the steady state
alone on the final netlist, scales the sign-off run's currents and drop from
it, and types the process specification's current limits into the
current-density check.

The layout is that of commit dce423e. The first ``make`` in this worktree
redid synthesis through the ECO, because the stage digests hold the build
folder's path in the command line. The rebuilt ``final.v`` and
``final.slow.spef`` are byte for byte those of the hand-off folder, so the
layout is unchanged. The bench is that of 450f76b, which runs 16 peak pages
back to back and prints its steady-state window. The figures below come from
``make THREADS=4 peak-power`` and ``make check-em
EM_RUN_DIR=/var/cache/thornbill/power_so_peak`` on commit 312fae6, after
``signoff run signoff/thornbill_ecc.toml --only power,ir -j 4 --out
/var/cache/thornbill/power_so_peak`` on the same layout and bench.

Window and method
-----------------

The bench prints the window from row 0 of the second page to one page period
after row 0 of the last page. In it, every period fills one peak page, decodes
without a gap and drains the peak page before. The run printed::

    FIGURE peak_from_ns 15701
    FIGURE peak_to_ns 246101
    FIGURE peak_pages 15

That is 230,400 ns, or 15 periods of 2,048 cycles at 7.5 ns. The final netlist
runs in the simulator with the kit's cell functions and no cell delays, so
glitch power is not counted. A harness dumps the nets of the design under the
bench over the window, and over the whole run of 251,823 ns for comparison.
The router's power report then reads each dump with the final database and its
parasitics at two corners. The slow corner uses ``final.slow.spef``. For the
typical corner no SPEF is extracted, so the slow SPEF is read with its
capacitance unit of 1.12 pF set back to 1 pF, which gives the extraction's
nominal values. Every one of the 109,870 cell pins takes its activity from the
dump. Clock pins take it from the clock, whose rate equals the dumped one.

The SRAMs need one correction. The power engine weighs the energy of a clock
edge by the share of time that the pins of each Liberty condition are high.
The port clocks run only while the port is enabled, so the memory enable is
high at every port clock edge (144,000 edges in the window, all counted in the
dump), while its share of time is only 0.2 to 0.5. An SRAM read costs 26.0 pJ
and a write 33.4 pJ at the typical corner. Weighed by time, the macros drew
5.825 mW. With the control pins set to their states at the clock edges they
draw 18.718 mW, which matches 144,000 accesses at those energies. The tables
below include the correction.

Power in the window
-------------------

=============  ===================  ===================
Group (mW)     slow_1p08V_125C      typ_1p20V_25C
=============  ===================  ===================
Macros         15.694               18.718
Clock          5.809                7.242
Sequential     9.317                11.233
Combinational  4.385                5.174
Leakage        0.054                0.070
Total          35.205               42.367
Whole run      34.510               41.536
=============  ===================  ===================

Each group's figure holds its own leakage. The leakage is lower at the slow
corner because the decap cells, which are most of it, leak 197 pW each there
against 791 pW at the typical corner (the kit's Liberty). The window draws
1.020 times the power of the whole 16-page run at both corners, since fill
and drain are a small share of that run.

The ten largest contributors are the same instances at both corners:

=========================================  ======  ======
Macro (mW)                                 slow    typ
=========================================  ======  ======
u_syndrome_memory1.u_macro                 2.617   3.116
u_syndrome_memory0.u_macro                 2.367   2.817
u_coset_memory_lo.u_macro                  2.181   2.601
u_coset_memory_hi.u_macro                  2.140   2.546
u_page_buffers.u_buffer0_lo.u_macro        0.981   1.171
u_page_buffers.u_buffer1_lo.u_macro        0.979   1.169
u_page_buffers.u_buffer0_hi.u_macro        0.979   1.169
u_page_buffers.u_buffer2_lo.u_macro        0.978   1.168
u_page_buffers.u_buffer1_hi.u_macro        0.978   1.168
u_page_buffers.u_buffer2_hi.u_macro        0.978   1.168
=========================================  ======  ======

=====================  ===============  ======  ======
Cell (mW)              Master           slow    typ
=====================  ===============  ======  ======
clkbuf_3_1__f_clk      sg13g2_buf_16    0.075   0.087
clkbuf_6_2_0_clk       sg13g2_buf_16    0.064   0.076
clkbuf_5_0_0_clk       sg13g2_buf_8     0.055   0.063
clkbuf_6_0_0_clk       sg13g2_buf_16    0.047   0.056
clkbuf_leaf_0_clk      sg13g2_buf_16    0.045   0.053
clkbuf_7_0_0_clk       sg13g2_buf_16    0.039   0.048
clkbuf_7_2_0_clk       sg13g2_buf_16    0.039   0.048
clkbuf_7_1_0_clk       sg13g2_buf_16    0.039   0.048
clkbuf_leaf_12_clk     sg13g2_buf_16    0.040   0.047
clkbuf_2_1_0_clk       sg13g2_buf_16    0.038   0.045
=====================  ===============  ======  ======

The measured peak is 42.367 mW at the typical corner, the larger of the two.
``build/handoff/peak_power_report.txt`` holds these tables with each
instance's internal, switching and leakage power.

The peak that scales the supply
-------------------------------

Sign-off's power check gave 34.988 mW for the whole 16-page run at the typical
corner, of which 5.571 mW for the macros. The router, weighing by time, gave
5.572 mW for the macros of the same run, so sign-off's check is taken to miss
the same SRAM power. Its other groups lie 6.1 mW above the router's, nearly all of it in
the scan flops' internal power (tools/README.rst gives one flop's figures).
The two engines are not reconciled, so the check scales from the larger of
two figures. One is the measured peak, 42.37 mW. The other is sign-off's
power times the window's ratio to the whole run, plus the SRAM correction,
34.988 x 1.020 + 12.89 = 48.58 mW. The check takes 48.58 mW, which scales the
sign-off run's currents and drop by 1.25 x 48.58 / 34.99 = 1.736. Where
sign-off's own power check covers the window (once its power table names the
window's figures), its power stands in for the ratio, and a sign-off run of
any other span is refused.

IR and EM at 1.25 times peak
----------------------------

Before, the dce423e run's currents at its workload average (33.68 mW over the
5-page run) were scaled by 1.25. After, the currents of the 16-page run are
scaled by 1.736, as above.

=====================================  ========  ========  ===========
At 1.25 x peak                         Before    After     Limit
=====================================  ========  ========  ===========
Peak power taken                       33.68 mW  48.58 mW
Static drop, VDD                       0.431%    0.617%    2%
Static drop, VSS                       0.397%    0.576%    2%
Worst wire, Metal1 rail (0.44 um)      20.4%     29.2%     under 70%
Worst Metal5 strap                     7.4%      10.6%     under 70%
Worst TopMetal1                        8.8%      12.7%     under 70%
Worst TopMetal2                        1.7%      2.5%      under 70%
Worst TopVia1                          3.8%      5.4%      under 70%
Worst TopVia2                          5.3%      7.6%      under 70%
Worst Via1 to Via4                     2.2%      2.9%      under 70%
=====================================  ========  ========  ===========

The static drop is sign-off's, solved at its own power and scaled linearly.
``build/handoff/ir_report.txt`` and ``build/handoff/em_report.txt`` give the
window and the figures that they were scaled from.

Scaling every current by one factor spreads the SRAM correction over the
whole grid, while the memories draw it through their own straps. A bound
covers that. The SRAMs' supply pins are on Metal4, so their current runs only
on Metal4 and above. If every current there is taken at 1.25 times the
measured macro power over sign-off's, 1.25 x 18.718 / 5.571 = 4.20 times the
run's own, the worst Metal5 strap comes to 25.6%, TopMetal1 to 30.7%, TopVia2
to 18.4%, TopVia1 to 13.1% and Via4 to 7.0%. The drop at 4.20 times would be
1.50% on VDD and 1.39% on VSS. Metal1 to Metal3 carry only the cells' current,
which the factor of 1.736 already covers. These bounds are arithmetic on the
reports' figures, not a solver run.

Current limits
--------------

The kit's SG13G2 Process Specification, Rev. 1.2, section 2.15 "Maximum
Current Densities", gives these figures for 11 years at 105 C. The SG13G2
Layout Rules, Rev. 0.4, were searched and have no current-density section.

==========  ===================================  ===================  ========
Layer       Process specification                Technology LEF       Used
==========  ===================================  ===================  ========
Metal1      0.36 mA to 0.36 um, then 1 mA/um     1 mA/um              LEF
Metal2 to   0.6 mA to 0.3 um, then 2 mA/um       2 mA/um              LEF
Metal5
TopMetal1   15 mA/um                             15 mA/um             LEF
TopMetal2   16 mA/um                             16 mA/um             LEF
Via1 to     0.4 mA per via                       0.4 mA per cut       LEF
Via4
TopVia1     1.4 mA per via                       1.4 mA per cut       LEF
TopVia2     10 mA per via                        10 mA per cut        LEF
Contact     0.3 mA per contact                   none                 not met
==========  ===================================  ===================  ========

The LEF's DCCURRENTDENSITY is per um of width for metals and per cut for
vias, and the document's via figures are per via, so the per-cut reading is
confirmed. Above the narrow widths the two agree. Below 0.36 um (Metal1) and
0.3 um (Metal2 to Metal5) the document allows a constant current, which lies
above the LEF's density times the width, so the LEF's lower figure stands. No
limit changed. The check now takes the lower of the two at every width, and
fails on a layer that the document does not cover. Contacts are inside the
cells, and the grid has none. check-em-case gains a bad case in which a copy
of the LEF raises TopVia1 to 2.8 mA per cut. The check then judges a
single-cut TopVia1 at 1.2 mA against the document's 1.4 mA and fails it at
85.7%.

The document gives no figure at 125 C, the slow corner's temperature, and the
check uses the 105 C figures there. As an estimate only, and not the kit's
figure, Black's equation with an assumed activation energy of 0.8 eV and a
current exponent of 2 gives the same lifetime at 125 C at 54% of the 105 C
limit. The worst wire then stands at 54% of that estimate, and the bound's
TopMetal1 at 57%.

Not run and open
----------------

- No whole sign-off run was made. Only the power and ir groups ran, on the
  new bench. The power check there still averages the whole run, since its
  power table does not yet name the window, and it weighs the SRAM clock
  edges by time.
- The router's and sign-off's power engines differ by about a third on a scan
  flop's power (10.37 against 13.61 uW for one flop with equal activity,
  Liberty and SPEF). Which engine reads the Liberty's conditional power groups
  as intended was not settled.
- The single-port symbol memory's write and read enables are each high at
  half of its clock edges, and the engine still takes them as independent.
  That weighs an edge at 24.3 pJ instead of 29.7 pJ, so its 0.626 mW at the
  typical corner is about 0.1 mW low.
- The IR and EM figures scale sign-off's current distribution. No solver ran
  with the SRAMs' corrected power in place, and the bound above stands in.
- Activity comes from a zero-delay simulation, so glitch power is not counted
  in either figure.
- The typical corner's parasitics are the nominal extraction, not a typical
  extraction of its own.
- The figures are those of the dce423e layout, and the final layout must be
  run again.

On the final layout
-------------------

``make signoff`` on commit ea59bdd ran peak-power and check-em on the final
layout of release 1.0, with sign-off's power taken over the same window
(35.456 mW, workload_ns 230,400):

====================================  ==========================================
Figure                                Value
====================================  ==========================================
Power in the window                   35.008 mW at slow, 42.106 mW at typical
Macros in the window                  15.694 mW at slow, 18.717 mW at typical
Peak used for scaling                 48.35 mW (sign-off's window power plus
                                      12.89 mW for the SRAM clock edges)
Scale factor on sign-off's currents   1.25 x 48.35 / 35.46 = 1.705
Static drop at 1.25 x peak            VDD 0.66%, VSS 0.621% (target 2%)
Worst current density                 27.8% of the limit (Metal1 rail at VSS)
====================================  ==========================================

Each commit named here is the one on main that carries the change. The runs
were made before the other changes of release 1.0 joined it, and
runs/signoff_release_1_0.rst gives the figures of the final layout.
