SRAM clock power in the sign-off power check
============================================

Each SRAM port clock of Thornbill-ECC runs only while its port is enabled, so
every port clock edge is a read or a write. The sign-off command's power check
weighs the energy of a clock edge by the share of time that each Liberty
condition holds, and the memory enable is high for only 8% to 46% of the time.
Over the steady-state window its macros draw 5.823 mW, against 18.717 mW with
the control pins at their states at the clock edges (runs/peak_power.rst).
Its ir check solves the grid at that lower power. The ``macro_mw`` setting of
the command's ``[power]`` table adds a fixed power to every instance of a
master, and the figures below cover the difference for both SRAM masters.

The layout is that of release 1.0 (commit ed12461, ``final.v`` with SHA-256
ac3d882c67f8b78f), as built by ``make signoff`` on that commit. The bench is
that of release 1.0.

Access energies
---------------

The kit's typical Liberty of both masters
(``RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C`` and
``RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C``) gives the same clock
energies to every port clock (A_CLK and B_CLK), all of them on the rising
edge:

==========================  ==========
Condition at the edge       Energy
==========================  ==========
MEN, REN (read)             26.0060 pJ
MEN, WEN (write)            33.4496 pJ
MEN, WEN and REN            37.7280 pJ
MEN alone                   0
REN without MEN             0.3024 pJ
WEN without MEN             0.5036 pJ
==========================  ==========

The falling edge costs nothing. The slow Liberty gives 21.9513 pJ for a read
and 28.0075 pJ for a write. Sign-off's power check runs at the typical corner,
as its report states (``corner typ_1p20V_25C``), so the typical energies are
used throughout.

Counts and method
-----------------

The window runs from 15,701 to 246,101 ns (230,400 ns, 15 page periods). The
counts come from the window dump of ``make peak-power`` in that build, which
gives each port's clock edges and the share of them with each control pin
high. Counting MEN, WEN and REN together at each edge of the same dump showed
that every edge is exactly one read (MEN and REN) or one write (MEN and WEN).
The dual-port memories read on port A and write on port B. The symbol memory
alternates reads and writes on its single port.

The correction of an instance is its edge-weighed power minus its time-weighed
power, both over the window at the typical corner:

- Edge-weighed is the router's power report of the window with each control
  pin at its state at the clock edges (the instance table of peak-power). On
  a dual-port memory each port only reads or only writes, so this equals the
  counts times the energies above, plus the power of the data and address
  pins (0.007 to 0.076 mW). On the symbol memory the engine takes WEN and REN,
  each high at half of the edges, as independent, which weighs an edge at
  24.30 pJ. Its edge-weighed figure is therefore the counts' 0.743 mW plus
  the 0.018 mW of its other pins.
- Time-weighed is sign-off's own figure for the instance, from
  ``power/instances.tsv`` of the release 1.0 sign-off run over the window
  (runs/signoff_release_1_0.rst). The trial below gave the same figures to
  every digit.

===================================  ======  ======  ========  ========  ==========
Instance                             Reads   Writes  Edge-     Time-     Correction
                                                     weighed   weighed   (mW)
                                                     (mW)      (mW)
===================================  ======  ======  ========  ========  ==========
u_syndrome_memory1.u_macro           14,076  10,112  3.116     1.295     1.820
u_syndrome_memory0.u_macro           12,804  9,088   2.815     1.067     1.748
u_coset_memory_lo.u_macro            7,680   11,520  2.601     0.930     1.671
u_coset_memory_hi.u_macro            7,680   11,520  2.546     0.875     1.671
u_page_buffers.u_buffer0_lo.u_macro  6,400   2,560   1.170     0.270     0.900
u_page_buffers.u_buffer0_hi.u_macro  6,400   2,560   1.169     0.269     0.900
u_page_buffers.u_buffer1_hi.u_macro  6,400   2,560   1.169     0.268     0.900
u_page_buffers.u_buffer2_hi.u_macro  6,400   2,560   1.169     0.268     0.900
u_page_buffers.u_buffer2_lo.u_macro  6,400   2,560   1.168     0.268     0.900
u_page_buffers.u_buffer1_lo.u_macro  6,400   2,560   1.168     0.268     0.900
u_symbol_memory.u_macro              2,880   2,880   0.761     0.045     0.716
Total                                83,520  60,480  18.853    5.823     13.030
===================================  ======  ======  ========  ========  ==========

The symbol memory is the only instance of RM_IHPSG13_1P_256x32_c2_bm_bist.
All others are RM_IHPSG13_2P_256x32_c2_bm_bist.

Figures chosen
--------------

Each master takes the correction of its largest instance, rounded up to the
next 0.05 mW:

================================  ===================  ========  ========
Master                            Largest instance     Measured  Chosen
================================  ===================  ========  ========
RM_IHPSG13_2P_256x32_c2_bm_bist   u_syndrome_memory1   1.820     1.85 mW
RM_IHPSG13_1P_256x32_c2_bm_bist   u_symbol_memory      0.716     0.75 mW
================================  ===================  ========  ========

The rounding adds 0.030 mW (1.6%) and 0.034 mW (4.7%). The counts are those
of one bench run, and the syndrome memories' accesses depend on the errors of
the pages (memory 0 has 9.5% fewer than memory 1), so the margin covers a few
percent more accesses with other pages. To set the figures, you add these
lines under ``[power]`` of signoff/thornbill_ecc.toml::

    macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 1.85
    macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 0.75

Because one figure goes to every instance of a master, the command adds
10 x 1.85 + 0.75 = 19.25 mW where the instances need 13.03 mW. Most of the
excess lies on the six page buffers, which need 0.90 mW each. The command's
power and drop are therefore judged 6.2 mW above the steady-state peak on its
own basis, which errs on the safe side.

Trial
-----

A copy of signoff/thornbill_ecc.toml with the two lines added, which was not
kept, ran the power and ir checks on the release 1.0 build::

    signoff run signoff/power_trial.toml --only power,ir -j 3 \
        -D build=/var/cache/thornbill/h_power --out /var/cache/thornbill/h_power/so_power

Both checks passed (110 s and 328 s). The report gave::

    PASS  power        4 of 4 items passed, 110 s
    PASS  ir           2 of 2 items passed, 328 s
    figures: power_mw=54.706

=====================  ====================  ====================
Figure                 Release 1.0           With macro_mw
=====================  ====================  ====================
power_mw               35.456 mW             54.706 mW
macro_power_mw         5.823 mW              25.073 mW
Other groups           29.633 mW             29.633 mW
workload_energy_nj     8,169.0               12,604.2
Drop, VDD              0.387% (4.65 mV)      0.510% (6.12 mV)
Drop, VSS              0.364% (4.37 mV)      0.474% (5.69 mV)
=====================  ====================  ====================

The drop limit of the ir check is 1.6%. The worst point is the same clock
buffer in both runs (clkbuf_3_2_0_u_row_decoder__0056_). The solver's input
gives each macro its time-weighed power plus the master's figure (3.145 mW
for syndrome memory 1, about 2.12 mW for a page buffer and 0.795 mW for the
symbol memory), 25.073 mW in all. So the SRAM current now enters the grid at
the memories' own supply pins.

Current density and drop at 1.25 times peak
-------------------------------------------

``make check-em`` now scales the sign-off run's currents and drop by 1.25
times the run's own power, since that power carries the SRAM clock edges.
Before, it took the larger of the measured peak and sign-off's power plus the
SRAM correction, and spread that correction over every current in the grid.
The check still reads the peak-power figures, and refuses a run that covers
any span other than the window or whose power lies below the measured peak
(42.11 mW at the typical corner). The release 1.0 sign-off run, which has no
such figures (35.46 mW), is refused in this way. The run below is ``make check-em
EM_RUN_DIR=/var/cache/thornbill/h_power/so_power`` on the trial.

=====================================  ====================  =============  ==========
At 1.25 x peak                         Before (release 1.0)  After (trial)  Limit
=====================================  ====================  =============  ==========
Peak power taken                       48.35 mW              54.71 mW
Scale factor on the run's currents     1.705                 1.25
Static drop, VDD                       0.66%                 0.637%         2%
Static drop, VSS                       0.621%                0.593%         2%
Worst Metal1 rail (0.44 um)            27.8%                 23.9%          under 70%
Worst Via1 to Via4                     2.8%                  2.9%           under 70%
Worst Metal5 strap                     10.5%                 12.7%          under 70%
Worst TopVia1                          5.4%                  6.3%           under 70%
Worst TopMetal1                        12.7%                 13.7%          under 70%
Worst TopVia2                          7.6%                  8.2%           under 70%
Worst TopMetal2                        2.5%                  2.7%           under 70%
=====================================  ====================  =============  ==========

The cells' current is now scaled by 1.25 instead of 1.705, so the Metal1
rails carry less. The memories' current runs on Metal4 and above, which carry
a little more. The bound of runs/peak_power.rst, which took every current
there at 4.20 times sign-off's (Metal5 25.6%, TopMetal1 30.7%), is replaced
by the solved figures.

``make check-em-case`` passes its good case, which now reads peak figures of
its own window, and catches every bad case: a Metal5 wire at 75.0%, a
TopVia1 at 85.7% with the copy of the technology LEF, a run of 82,863.3 ns
against the window of 230,400 ns, and a new case in which the run's 4.68 mW
lies below a measured peak of 5.00 mW.

Not checked
-----------

- No whole sign-off run was made. Only the power and ir checks ran, with the
  figures in a copy of the configuration.
- The counts come from one bench run. Other pages, seeds or a changed bench
  were not run, and a later layout must be measured again.
- The guard against a run without the figures compares totals from two
  engines, whose other groups differ by about 6 mW (runs/peak_power.rst). It
  catches a run with no figures, but not one with figures a few mW too low.
- The slow corner was not used, since sign-off's power check runs at the
  typical one.
