Compact outline
===============

The compact derivative lays out release 4.0's netlist in a core of 4,000 sites
by 317 rows, a die of 2,010.24 by 1,288.98 um (2,591,159 um2), with release
4.0's arrangement of macros and pins (runs/compact_outline_plan.rst). Every
trial below ran the whole flow from synthesis to GDS with 8 threads, and was
judged at global route and on the routed database's entry into the ECO.
Global route ended with no overflow and detailed routing with no violation in
every trial.

Trials
------

Trial 1 took the compact settings with 20 um channels and release 4.0's global
route stage (commit d5a94bc). Its global route ended at -1.707 ns (TNS
-19.3 ns), on write data to the page buffers: ``u_page_buffers._1486_``, an
xor2_1, took 3.03 ns to drive 0.22 pF into P0, P1 and P2, with 1,908 um of
route guides over a 340 um span of its pins. The routed database then
entered the ECO at -1.160 ns with 24 setup, 8 slew and 5 capacitance misses.
This is the fault that the review of release 4.0 found on the block's own
layout, and sharper: round 2's repair had met
timing, and the full route after it detoured other nets through the full
strip channels. The antenna repair found no violation, and the last detailed
placement moved no cell, so neither of those is the cause.

Trial 2 routed again after each repair only what the repair and the
legalizer touched (``global_route -start_incremental`` before the repair and
``-end_incremental`` after it), and took away the full route after the last
round. Global route ended at -0.599 ns (TNS -3.3 ns), and the routed database
entered the ECO at +0.174 ns with one capacitance miss, a timing repair buffer
(``rebuffer6994``) on the memory test's command broadcast, 0.322 pF against
0.300.

Trial 3 added a repair of slew and capacitance after the timing repair of
each round, since timing repair sizes its own buffers without the margins.
The routed database entered the ECO at +0.108 ns with the same one miss: that
net's global route estimate was 0.194 pF, and its extraction through the
20 um channel 0.323 pF, 66% over.

Trial 4 raised the capacitance margin from 20 to 40% on trial 3. The extra
buffers left more overflow for the incremental route to clear (7,341 tracks
after round 1, against 5,664), the nets it moved around the congestion
detoured, and the routed database entered the ECO at -0.308 ns with 10 setup
and 4 capacitance misses. The margin went back to 20%.

Trial 5 widened the strip channels to 40 um on trial 3, as the plan's count
of crossings asked (commit b4f1321). Each channel then carried 110 to 115
nets, against 82 or 83 at 20 um, and the global route ended at -0.477 ns (TNS
-1.2 ns). The routed database entered the ECO at +0.042 ns with no setup,
slew or capacitance miss, and the ECO left +0.106 ns (capture, slow) on its
own extraction. This is the derivative's layout.

========  ========  ===============  ===============  ======================  =========  =========
Trial     Channel   Global route     Global route     Routed database into    After the  Hold after
          (um)      WNS              TNS              the ECO                 ECO        the ECO
========  ========  ===============  ===============  ======================  =========  =========
1         20        -1.707 ns        -19.344 ns       -1.160 ns; 24 setup,    +0.047 ns  +0.096 ns
                                                      8 slew, 5 capacitance
2         20        -0.599 ns        -3.267 ns        +0.174 ns; 1            +0.174 ns  +0.091 ns
                                                      capacitance
3         20        -0.650 ns        -4.815 ns        +0.108 ns; 1            +0.109 ns  +0.082 ns
                                                      capacitance
4         20        -0.767 ns        -9.403 ns        -0.308 ns; 10 setup,    +0.083 ns  +0.084 ns
                                                      4 capacitance
5         40        -0.477 ns        -1.162 ns        +0.042 ns; none         +0.106 ns  +0.099 ns
========  ========  ===============  ===============  ======================  =========  =========

Figures are the flow's own, at the slow corner for setup and the fast corner
for hold, in the worst of func and capture. The global route's estimate
reads 0.5 to 0.8 ns worse than the routed extraction, as on release 4.0's
layout (-2.294 ns at global route, -0.789 ns into the ECO).

Sign-off of trial 5
-------------------

The whole sign-off run of trial 5's layout failed hold only, by 0.011 ns at
the fast corner in every mode, on three BIST inputs of ``u_buffer2_hi``
(A_BIST_REN among them), with setup at +0.183 ns::

    fail hold/func/fast_1p32V_m40C: -0.010844 ns (at least 0), u_page_buffers.u_buffer2_hi.u_mbist.bist_read$_DFF_PN0_/Q
         to u_page_buffers.u_buffer2_hi.u_macro/A_BIST_REN; 3 of 10312 endpoints miss, by 0.01403 ns in all

The flow read the same path at +0.128 ns. Sign-off put the port's gated
clock at the macro's A_BIST_CLK at 1.228 ns, the flow at 0.956 ns: the clock
gate alone took 0.447 ns there against the flow's 0.204 ns. The derivative's
ECO now gives the macros' BIST clock pins 0.2 ns more hold uncertainty in
every mode, so that it pads their inputs (commit 62e42e6). The
routed database is unchanged, and the ECO rerouted 713 nets in place of 426.
The next whole run passed (runs/signoff_release_5_0.rst), with hold at
+0.065 ns, setup at +0.195 ns and the worst BIST input no longer among the
worst paths.

After that ECO, standard cells cover 50.5% of the free area of the west
column (release 4.0: 31.2%), 57.3% of the bands (49.5%) and 42.8% of the east
column (13.7%), and the final cells fill 69.8% of the core with the macros.

Channels
--------

Nets with a route guide across the middle of each strip row in the global
route of trial 5, against release 4.0 (runs/compact_outline_plan.rst has
release 4.0's figures):

=========  ================  ================  ================  =======================
Strip row  Channel           West column       East gap          Nets with pins on both
                                                                 sides and in neither
                                                                 column
=========  ================  ================  ================  =======================
P1         110 (4.0: 74)     475 (4.0: 255)    188 (4.0: 174)    319 of 466
C          110 (4.0: 74)     484 (4.0: 511)    269 (4.0: 168)    319 of 470
Y          115 (4.0: 69)     371 (4.0: 568)    163 (4.0: 117)    246 of 376
P2         115 (4.0: 69)     580 (4.0: 517)    212 (4.0: 201)    239 of 357
=========  ================  ================  ================  =======================

The global route used 18.8% of the tracks in all (release 4.0: 15.1%), 25.3%
of Metal5 and 22.3% of Metal3, and its tightest gcell, at the mouth of a
channel, was 119% of what detailed routing can fill, with 1.0% of the die
over 100% (release 4.0: 120% and 1.2%).

What was not tried
------------------

A channel wide enough for every net without a pin in a column (about 115 um)
was not tried, since it leaves under 320 um for the west column. Other
placement densities and layer adjustments were not tried.
