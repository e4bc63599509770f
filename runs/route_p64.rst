Clock tree to GDS at P = 64
===========================

These runs took the placed block through the clock trees, global and detailed routing and the routed
ECO to GDS, with eight threads. The first was made on a snapshot of the RTL at P = 32 (23,495 cells),
the others on the complete RTL at P = 64 (26,107 cells after synthesis). Slack is the worst over the
three modes, setup at the slow corner and hold at the fast one, from the flow's own estimates or
extraction unless sign-off is named.

Channels at capacity
--------------------

With the layer adjustments that suit an open die (0.65 on Metal2, 0.5 on Metal3, 0.15 above),
global routing of the P = 32 snapshot ended with 959 gcell edges over the adjusted capacity by
3,215 tracks. The congestion map put nearly all of it in the 20 um channels between the two macros of
the middle strips, along their whole height, and at the west ends of the strips:

::

    Vertical ('24', '28', '4') ('1281.6000', '712.8000', '1288.8000', '720.0000') 26 nets
    Vertical ('24', '28', '4') ('1288.8000', '712.8000', '1296.0000', '720.0000') 26 nets
    Vertical ('14', '16', '2') ('1296.0000', '748.8000', '1303.2000', '756.0000') 16 nets

About 65 nets change band through each channel, against 62 tracks left by the cuts. Lower cuts
everywhere still overflowed there (738 edges at 0.3 on Metal2 and Metal3). Cuts by region add to the
layer cuts rather than replace them, and regions that meet cut their shared gcell edges twice, so
the channels could not be given back their capacity alone. The stage now keeps the full capacity of
Metal2, Metal4 and Metal5, cuts 0.3 from Metal1 and 0.1 from Metal3, and routed with no overflow.

At P = 64 one gcell edge stayed one track over, in the 4 um gap between the strips that lie back to
back, where the channel crosses it. All three seeds of the router left it. The gaps are now closed to
signal wires on Metal1 to Metal5 over the macros' own width, which leaves the channels open, and
every global route since has ended with no overflow at the first seed.

Long nets that the estimate missed
----------------------------------

The first routed run at P = 64 read far worse on extracted wires than on the global routes:

::

    global route   func_slow  setup  0.058 ns
    routed         worst setup -1.834 ns, 41 setup, 35 slew and 37 capacitance misses
    u_page_buffers._1528_/Y (sg13g2_xnor2_1)  0.249 pF  3.17 ns slew

These nets fan write data out to the three page buffers, one in each of three strips, about a
millimetre apart. The global route stage repaired nothing for slew and capacitance, and the routes
moved after its timing repair. It now repairs slew and capacitance with margins of 30% and 20% on the
global routes, and does so twice, routing again in between. The misses before the ECO fell to 17
setup (worst -0.535 ns), 4 slew and 13 capacitance, which the ECO cleared.

Scan enable at the clock gates
------------------------------

Sign-off's electrical check then failed on seven pins:

::

    fail slew/func/slow_1p08V_125C: 7 pins over; worst u_row_decoder.u_clock_gate.u_cell/SCE 3.28 ns (at most 2.507)

Case analysis holds scan_en in every mode, and repair leaves such nets unbuffered, so the tree and
routing stages never saw the nets to the clock gates, which the clock tree had moved. Every repair
after placement now frees the mode pins in the functional mode, as placement does, and the ECO
counts slew that way. The check then passed.

Metal1 beside the SRAMs
-----------------------

The whole sign-off run on that layout (verdict SIGNOFF FAIL, see below) found one DRC marker:

::

    fail rule/M1.e: 1 of 'M1.e Min. space of Metal1 lines if, at least one line is wider than 0.15 um
    and the parallel run is more than 1.0 um is 0.22 um' at (575.83, 543.69)

A jog of u_symbol_memory._010_ on Metal1 lay 0.18 um from the east edge of the decided-symbol macro,
whose wide edge Metal1 the LEF shows only as one blanket obstruction. The global route stage now
keeps Metal1 wires 0.5 um off every macro (a keep-off of 1 um left one track of overflow beside the
same macro). With it, DRC, LVS, routing and antennas passed.

Results
-------

The final column is the layout that passed DRC (synthesis to GDS in 2 min 21 s; the same figures
came out with four threads and with eight).

=======================  ==============  ==============  ==============  ============
Figure                   Clock tree      Global route    Routed          Final (ECO)
=======================  ==============  ==============  ==============  ============
WNS                      +0.667 ns       +0.386 ns       -0.472 ns       +0.187 ns
TNS                      0               0               (5 ends)        0
Worst hold               +0.100 ns       +0.092 ns       +0.038 ns       +0.090 ns
Overflow                 ..              0               ..              ..
Router violations        ..              ..              0               0
Cell area (no fill)      540,894 um2     545,035 um2     545,035 um2     545,995 um2
Run time                 4.9 + 16.0 s    21.3 s          49.8 s          19.6 s
=======================  ==============  ==============  ==============  ============

The ECO took 5 setup, 10 slew and 12 capacitance misses and rerouted 262 nets. Sign-off's own
extraction gave setup +0.413 ns and hold +0.105 ns in func and shift at both corners. The clock
trees at the slow corner put the registers of clk at 1.83 to 2.12 ns and the SRAM clock pins 0.6 to
0.8 ns ahead of their mean, with a fanout of at most 8 on every one of the 796 clock nets. Scan
capture, timed by the flow at both corners, met setup by 2.700 ns and hold by 0.090 ns. The picture is
runs/routed_p64.png (make final-picture).

Sign-off
--------

On the layout before the Metal1 keep-off, the whole run passed lock, design, size, equiv, lvs,
placement, antenna, grid, parasitics, electrical, corners, slack, constrained, clocks, exceptions,
routing and macros. These failed:

====================================  ==================================================================================
Check                                 Item and figure
====================================  ==================================================================================
drc                                   rule/M1.e, one marker (mended since, see above)
sdc                                   period, uncertainty and port budgets of mode capture, which the locked limits do
                                      not give; capture is now timed by the flow alone
structure                             unread_input: 28 inputs (pwdata[10] and 27 more)
crossings                             unlisted/func: 45 crossings with no entry; unlisted/capture: 579
rtl                                   registers: 232 of 4,259 next states differ from the RTL (outer decoder Chien
                                      search and correction table); equiv with the synthesized netlist passed
bench, gatesim                        every run ends on 'BENCH PASS NAME: ...', where the check wants 'BENCH PASS'
coverage, mutants, power, ir, goals   not run, since the workload run does not pass by that rule
record                                runs/signoff.csv has no row yet
====================================  ==================================================================================

On the layout with the keep-off, drc, lvs, routing, antenna, slack, electrical, clocks and sdc
passed. IR drop and power were not judged, since they wait on the workload run.
