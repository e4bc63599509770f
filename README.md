# Thornbill-ECC

Thornbill-ECC is the error-correcting decoder in an automotive flash read path.
It corrects one 16,384-bit page at a time with a generalized concatenated
code: each 64-bit row is an extended binary BCH word from a nested family of
four levels over GF(2^6), and each level's added redundancy forms a
Reed-Solomon code down the 64 rows of a frame. Rows enter on the west port one
per cycle and leave corrected on the east port a fixed number of cycles later,
with a page status word. Software enables the block and reads its counters
over APB. The block is flat in IHP SG13G2, runs at 160 MHz, and holds 11
SRAMs.

![The routed block of release 5.2](runs/routed_5_2.png)

![The routed compact derivative of releases 5.1 and 5.2](runs/routed_5_1_compact.png)

The specification is in [doc/specification.rst](doc/specification.rst) and the
ports and registers in [doc/interface.rst](doc/interface.rst).
[doc/integration.rst](doc/integration.rst) tells the chip top what the block
needs and which views it gets, [doc/test.rst](doc/test.rst) gives the memory
test, the scan chains and the tester protocol, and
[doc/release_notes.rst](doc/release_notes.rst) lists the views of each release
with their sizes and SHA-256. [doc/design_review.rst](doc/design_review.rst)
keeps the review findings and the tests that cover them, and
[doc/metal_only_eco.rst](doc/metal_only_eco.rst) is the guide to changes from
the spare cells. The tools and which step each runs are in
[tools/README.rst](tools/README.rst).

## Release 5.2

Release 5.2 lays out the block `thornbill_ecc` again, so that its static drop
at 1.25 times the highest measured figure is within 2% on every rail, as it
was in release 4.0, and makes `make check-em` fail on a drop over 2%. The
RTL, function, clocks, constraints, registers, ports, pins, pin order and
outline are release 5.1's, and so release 4.0's; the compact derivative is
release 5.1's, byte for byte.

- The grid stage joins a rail's TopMetal1 strap pieces in one column across
  a gap that no macro lies in. In the block, the channel beside the decided-
  symbol memory now has its VDD and VSS straps from the syndrome strip to the
  coset strip, so that the rows between the strips are fed from both sides.
  The column was already closed to a chip top's TopMetal1 above and below.
- A clk root that the tree stage moves to its port goes onto a supply strap
  with the other rail's straps on both sides, since at the core's edge a
  row's rails are fed from one side only.
- `make check-em` fails when a rail's drop at 1.25 times the highest figure
  is over 2%, and its bad cases include a drop over 2% with the currents
  within their limit.
- Release 5.1's block is rebuilt from its commit in `make signoff`.

The design runs are in [runs/release_5_2.rst](runs/release_5_2.rst) and the
sign-off runs in [runs/signoff_release_5_2.rst](runs/signoff_release_5_2.rst).

## Release 5.1

Release 5.1 mends the row input stage in both configurations: an in_first
that transfers inside a page starts the new page whatever CTRL.ENABLE holds.
With ENABLE cleared, or presetn pulsed, during a page, release 5.0 took the
new page's row 0 and then held in_ready at 0, so that the page stalled and was
lost without a report. ENABLE keeps its effect between pages.

- The block `thornbill_ecc` and the compact derivative are new layouts from
  synthesis on. The block keeps release 4.0's ports, pins, pin order and
  outline, and the derivative release 5.0's, so each drops into the chip that
  took the release before; the derivative's new inner TopMetal1 straps
  narrow the gaps in which a chip top may route over it
  ([doc/integration.rst](doc/integration.rst)).
- The derivative's global route repairs until a round ends clean, and its
  grid adds a narrow TopMetal1 pair in each gap of the straps.
- The tree stage keeps clk's root buffer within 300 um of its port.
- Releases 4.0 and 5.0 are rebuilt from their commits in `make signoff`.
- Sign-off's coverage counts the row decoder's locator hold arms, which the
  exclusions had left out with a reason that did not hold.

The design runs are in [runs/release_5_1.rst](runs/release_5_1.rst) and the
sign-off runs in [runs/signoff_release_5_1.rst](runs/signoff_release_5_1.rst).

## Release 5.0

Release 5.0 adds a second configuration of the block for a second chip,
`thornbill_ecc_compact`: release 4.0's RTL, function, clocks, modes, ports,
pin sides, pin order, memory test and launch-on-capture, laid out in an
outline of 2,591,159 um2 (2,010.24 by 1,288.98 um, core 1.602:1) in place of
release 4.0's 3,036,244 um2. Release 5.0 kept release 4.0, in its own
outline, as the block `thornbill_ecc`.

- The derivative keeps release 4.0's arrangement of macros, pins and grid,
  with 40 um channels between the macros of each strip, where release 4.0
  has 20 um.
- Its own global route stage routes again after each repair only around what
  the repair touched, so that its routed database enters the ECO within
  0.1 ns of the period with no slew or capacitance miss (`make
  check-eco-entry`). Its ECO pads the SRAMs' BIST inputs for hold.
- `make CONFIG=compact` builds it in build/compact with flow/compact/ over the
  block's settings and stages; signoff/thornbill_ecc_compact.toml signs it
  off; its views are in views/compact/.

The plan and its review are in
[runs/compact_outline_plan.rst](runs/compact_outline_plan.rst) and
[doc/design_review.rst](doc/design_review.rst) (rows 111 to 125), the trials
in [runs/compact_outline.rst](runs/compact_outline.rst), and the sign-off runs
in [runs/signoff_release_5_0.rst](runs/signoff_release_5_0.rst).

## Release 4.0

Release 4.0 of `thornbill_ecc` added the production test that an automotive
part needs to release 3.0, at release 3.0's function, core clock
(6.25 ns at the slow corner), latency (2,313 cycles), page period (2,048
cycles), ports, pin shapes, pin order and outline, so that the chip top takes
it as a drop-in. The APB register map grows.

- A memory built-in self-test runs March C- over a solid and a checkerboard
  background on every port of the 11 SRAMs, through their BIST pins, in
  20,509 clk cycles (128 us at 160 MHz). Software starts it over APB and reads
  pass or fail, the failed macros and the place of the first failure
  (MBIST_CTRL, MBIST_STATUS, MBIST_FAILURE, MBIST_FAIL_BITS, CTRL[5],
  STATUS[4]).
- Scan capture is timed at 6.25 ns for launch-on-capture at speed, with shift
  at 40 ns. The APB counters were rebuilt to meet 6.25 ns there.
- The clock tree's skew bound is 0.25 ns, which keeps the larger tree at
  release 3.0's power.

The plan and its review are in
[runs/production_test_plan.rst](runs/production_test_plan.rst) and
[doc/design_review.rst](doc/design_review.rst) (rows 83 to 110), and the runs
that decided the design in [runs/production_test.rst](runs/production_test.rst).
The sign-off runs are in [runs/signoff_release_4_0.rst](runs/signoff_release_4_0.rst).

## Releases

The checkout builds release 5.2, the block and the compact derivative.
Releases 1.0 to 5.1 are rebuilt from the commits on which they were declared,
exported from the repository's history, each by its own make, and compared
with the SHA-256 of the release notes ([releases/README.rst](releases/README.rst)):

| Release | Commit | Change | Layout | Rebuild |
|---|---|---|---|---|
| 1.0 | ed12461 | the decoder | full flow | `make release-1.0` |
| 1.1 | 04958cb | page refresh threshold | functional ECO on 1.0, 47 spare groups | `make release-1.1` |
| 1.2 | 6fdc5e6 | failed rows ask for a refresh | metal-only ECO on 1.1 | `make release-1.2` |
| 2.0 | eb438ca | power recovery, scan spare flops | full flow, 1.2's pins and outline | `make release-2.0` |
| 3.0 | 1efb159 | 160 MHz speed grade | full flow, 2.0's pins and outline | `make release-3.0` |
| 4.0 | 71ab550 | memory test, at-speed capture | full flow, 3.0's pins and outline | `make release-4.0` |
| 5.0 | 8695b42 | compact derivative | 4.0 unchanged; the derivative a full flow in its own outline, 4.0's pins and order | `make release-5.0` |
| 5.1 | cb39659 | early in_first with the enable clear | full flow of both, 4.0's and 5.0's pins and outlines | `make release-5.1` (the block; the derivative is 5.2's) |
| 5.2 | 8f75927 | the block's static drop | the block a full flow, 4.0's pins and outline; the derivative 5.1's | `make final gds`, `make final gds CONFIG=compact` |

The rebuild targets need the repository's history: an export of the
checkout without it (`git archive`) builds release 5.2 only, and `make
release-X.Y` then stops and names the missing commit. `make signoff` rebuilds
all eight, and checks the committed pins DEFs of releases 4.0 and 5.0 that
the configurations' `[frozen]` compare with.

## Targets and results

CHIEN_POSITIONS is 64, so the throughput and latency targets are those for
P = 64. Figures come from the run of `make signoff` with --release of release
5.2 on commit 8f75927 from a clean clone and the own checks of the same run,
unless a row names another run ([runs/signoff_release_5_2.rst](runs/signoff_release_5_2.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, func, slow corner | 6.25 ns (goal), 7.5 ns longest (limit) | 6.25 ns; highest core clock 168.4 MHz (6.25 less 0.311 ns of slack) | sign-off sdc, slack and goals |
| Capture clock | 6.25 ns, shift 40 ns | 6.25 ns, setup +0.311 ns (slow) | sign-off slack |
| Setup slack, func, shift and capture, every corner, extracted | 0 or more | +0.311 ns (func and capture, slow) | sign-off slack |
| Hold slack, func, shift and capture, every corner, extracted | 0 or more | +0.110 ns (fast) | sign-off slack |
| Page period | at most 2,048 cycles | 2,048 | bench test=workload, RTL and final netlist |
| Latency, row in to row out, fixed | at most 2,380 cycles | 2,313 for every row of every run, RTL and final netlist | bench; make latency-final |
| Early in_first with ENABLE cleared or presetn pulsed | the new page starts and leaves decoded | both pages leave at the latency; in_ready stays 1 after row 0; the bench fails on release 5.0's RTL | core smoke bench in make test |
| Function against release 3.0 | unchanged but for the listed changes | every bench run passes; register by register equal to release 3.0's netlist with the memory test tied idle, the APB read data and error flag cut and release 5.1's five input stage registers cut (94 flops) | make test, make rtl-equivalence |
| Memory test | all 11 macros, every port, faults found with their place | passes on all 11 macros in 20,509 cycles; 10 injected fault cases each reported with macro, port, address and bits, on the RTL and the final netlist (6 of 6 runs each) | make mbist-rtl, make mbist-final |
| Memory test mutants | caught | 9 of 9 (comparator, address order, backgrounds, and sign-off's surviving port B access stuck at 1) | make mbist-mutants |
| At-speed capture | the final netlist's unloaded bits equal the synthesized netlist's two-edge states | 283,456 bits compared over 4 seeds of 16 patterns, none differ; an inverted flop input and an input moved into the hold window each fail | make check-at-speed |
| Peak power, steady state of peak pages, measured, typ | at most 41.7 mW | 39.843 mW (slow 33.358 mW) | make peak-power |
| Power over the window, sign-off | at most 53.6 mW | 51.04 mW typical | sign-off power and goals |
| Memory test power, typ | measured | 43.764 mW in its busiest pass (group 0, port B) | make mbist-power |
| Scan test power, typ | measured | shift 24.934 mW; launch to capture 100.347 mW mean, 134.601 mW worst of 16 | make test-power |
| Static IR drop at 1.25 x the highest figure | 2% per rail | 1.82% VDD, 1.40% VSS at 1.25 x 134.6 mW, the worst launch-to-capture cycle (0.553% and 0.425% at sign-off's 51.04 mW); the check fails on a rail over 2% | make check-em; sign-off ir |
| Supply current density at 1.25 x the highest figure | under 70% of the DC limit | 55.2% (VDD and VSS) of the limit, Metal1 rails | make check-em |
| Cells after synthesis | 52,000 | 28,759 (release 4.0: 28,877) | make synth; sign-off size |
| Utilization | reported | 53.95% at the floorplan, 59.13% final (release 4.0: 53.97%, 59.03%) | floorplan report; sign-off placement |
| Die, pins and pin order | those of release 4.0 | 2,176.80 x 1,394.82 um; ports, pins, pin order and outline equal | sign-off frozen against signoff/release_4_0_pins.def; make check-release-pins |
| Scan chains | 8, balanced to one flop | 8 of 553 to 554 flops, the memory test's among them, the 47 spare flops at their ends; shift passes on the final netlist | make check-scan, make scan-description |
| Spare cells | about 1%, within about 150 um of any logic | 517 cells in 47 groups; 140.4 um worst | views/thornbill_ecc_spares.txt |
| Clock gating | gates on the buffers and decoders | 128 gates in the RTL; each within its enable and ceiling in the workload | make check-gating |
| Coverage | 100% of the memory test's lines | 99.8% of all lines, 98.8% of branches (99.82% and 98.75%), the row decoder's locator hold arms counted; the memory test's lines all reached | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 and 14 of 20 caught; the new control survivor is equivalent to the design (runs/mutants_coverage.rst) | sign-off mutants |
| DRC, LVS and antenna | clean | clean | sign-off drc, lvs, antenna |
| Equivalence, RTL to synthesized to final netlist | proved | proved in both steps; each step disproves its bad case | make equivalence, make equivalence-case |
| Timing models against the flat layout | within 15 ps + 0.5% | 48 group checks at 3 corners within; largest difference 9.9 ps | make check-timing-model |
| Hand-off views equal to the rebuilt ones | equal | 8 of 8 | sign-off rebuilt |
| Releases 1.0 to 4.0 and 5.1 rebuilt from their commits | GDS and netlist equal to the release notes | equal (releases 1.0 to 4.0 and 5.1) | make release-1.0 to release-4.0, make release-5.1 |

## Compact derivative: targets and results

The targets of `thornbill_ecc_compact` are the specification's limits
(signoff/thornbill_ecc_compact.limits.toml) and the goals of its
configuration. The derivative of release 5.2 is release 5.1's layout, byte
for byte. Figures come from the run of `make signoff` with --record of
release 5.1 on commit cb39659 from a clean clone and its own checks, unless a
row names another run ([runs/signoff_release_5_1.rst](runs/signoff_release_5_1.rst));
the run of `make signoff` with --release of release 5.2 gave the same
figures ([runs/signoff_release_5_2.rst](runs/signoff_release_5_2.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Outline | at most 2,600,000 um2, 1.6:1 within 0.5%, long west to east | die 2,010.24 x 1,288.98 um, 2,591,159 um2; core 1,920.00 x 1,198.26 um, 1.602:1 | sign-off goals; make check-floorplan |
| Ports, pins, pin order and outline | release 5.0's | equal; frozen 4 of 4 | sign-off frozen against signoff/release_5_0_pins.def; make check-release-pins |
| Core clock, func and capture, slow corner | 6.25 ns (goal) | 6.25 ns; setup +0.414 ns, so about 171.3 MHz | sign-off slack and goals |
| Scan shift | 40 ns | 40 ns | sign-off sdc and slack |
| Setup slack, func, shift and capture, every corner, extracted | 0 or more | +0.414 ns (func and capture, slow) | sign-off slack |
| Hold slack, func, shift and capture, every corner, extracted | 0 or more | +0.055 ns (fast) | sign-off slack |
| Latency and page period on the final netlist | 2,313 and 2,048 cycles | 2,313 and 2,048 | make latency-final; sign-off bench |
| Memory test on the final netlist | every macro and fault case | 6 of 6 runs pass, fault cases among them | make mbist-final |
| At-speed capture | no difference | 282,752 bits compared over 4 seeds of 16 patterns, none differ | make check-at-speed |
| Peak power, steady state of peak pages, measured, typ | at most 41.7 mW | 40.077 mW (slow 33.603 mW) | make peak-power |
| Power over the window, sign-off | at most 53.6 mW | 51.25 mW typical | sign-off power and goals |
| Memory test power, typ | measured | 43.697 mW in its busiest pass | make mbist-power |
| Scan test power, typ | measured | shift 26.568 mW; launch to capture 98.642 mW mean, 147.659 mW worst of 16 | make test-power |
| Static IR drop at 1.25 x the highest figure | 2% per rail | 1.60% VDD, 1.41% VSS (at 1.25 x 147.7 mW) | make check-em; sign-off ir |
| Current density at 1.25 x the highest figure | under 70% of the DC limit | 52.8% (VSS) and 51.6% (VDD), Metal1 rails; 97.8% and 95.7% of the 125 C estimate | make check-em |
| TopMetal2 spacing (TM2.bR) | 5 um | closest pair 6.000 um, the ring's rails | make check-topmetal2 |
| Routed database into the ECO | within 0.1 ns of the period, no slew or capacitance miss | +0.066 ns, none | make check-eco-entry |
| Scan chains | 8, balanced to one flop | 8 of 552 to 553 flops, 36 spare flops at their ends; shift passes on the final netlist | make check-scan, make scan-description |
| Spare cells | about 1%, within about 150 um of any logic | 396 cells in 36 groups (1.1% of the cells); 142.7 um worst | views/compact/thornbill_ecc_spares.txt |
| Equivalence, RTL to synthesized to final netlist | proved | proved in both steps; each step disproves its bad case | make equivalence, make equivalence-case |
| DRC, LVS and antenna | clean | clean | sign-off drc, lvs, antenna |
| Timing models against the flat layout | within 15 ps + 0.5% | 48 group checks at 3 corners within | make check-timing-model |
| Hand-off views equal to the rebuilt ones | equal | 8 of 8 | sign-off rebuilt |
| Utilization | reported | 63.81% at the floorplan, 69.7% final | floorplan report; sign-off placement |
| Release 5.0 rebuilt from its commit | GDS and netlist equal to the release notes | equal; its pins and outline written again equal signoff/release_5_0_pins.def | make release-5.0 |

## Status

Closed in release 5.2: the block's static drop at 1.25 times the highest
measured figure is within 2% on every rail (1.82% VDD, 1.40% VSS), and its
worst supply rail is at 55.2% of the current limit; `make check-em` fails on
a drop over 2%, and its new bad case shows it; the block keeps release 4.0's
ports, pins, pin order and outline, the row input mend and the clock root
rule, and meets every target of its table above; release 5.1 is rebuilt from
its commit. Release 5.2 is declared on commit 8f75927. Its sign-off is the run
of `make signoff` with --release from a clean clone: SIGNOFF PASS for both
configurations with the release bars (record 25 of 25 each), every own check
and bad case passing, and releases 1.0 to 5.1 rebuilt equal
(runs/signoff_release_5_2.rst). No ECO script or metal patch was written for
release 5.2: the block is a new run from synthesis on, and the ECO folders of
releases 1.1 and 1.2 stay at commit 6fdc5e6 (releases/README.rst).

Open in release 5.2: the block's global route stage still routes every net
again after its last repair (design review row 122), so its slack moves
between layouts that differ in little: release 5.2's routed database entered
the ECO with 3 setup and 3 slew misses, which the ECO cleared. The
derivative's stage is not applied to the block, since that change is not
part of this release.

Closed in release 5.1: an in_first that transfers inside a page starts the
new page whatever ENABLE holds, and the core smoke bench shows both pages of
the case (ENABLE cleared, presetn pulsed) leave decoded where release 5.0's
RTL lost them; the derivative's worst supply rail is at 52.8% of the current
limit, down from release 5.0's 59.9%; the row decoder's locator hold arms
count in coverage; releases 4.0 and 5.0 are rebuilt from their commits.

Closed in release 5.0: the compact derivative meets every target of its
table above in its own sign-off run and own checks, at 2,591,159 um2; release
4.0 is rebuilt bit for bit in every `make signoff`; the derivative's routed
database enters the ECO within 0.1 ns of the period with no slew or
capacitance miss; CI keeps to the specification's list and runs about its
aim of 20 minutes (1,204 s on commit 094462e, 1,112 s on 3a4de5f); every
document parses in CI; design review row 89 is marked as
superseded. Release 5.0 is declared on commit 8695b42: the whole sign-off run
with --record and the release run from a clean clone with an empty build
folder both ended in SIGNOFF PASS for both configurations, with every own
check and bad case passing and the views of both configurations equal
(runs/signoff_release_5_0.rst).

Closed in release 4.0: the memory test runs on all 11 macros through their
BIST pins and finds every injected fault with its place, on the RTL and the
final netlist; capture is timed at 6.25 ns, and setup and hold are met in
every mode at every corner in sign-off; the decoder's function, latency, page
period, pins and outline are release 3.0's; the measured peak is below
41.7 mW and sign-off's power below 53.6 mW; the whole sign-off run and the
release run end in SIGNOFF PASS on one commit; releases 1.0 to 3.0 rebuild
equal to their release notes.

Known weaknesses of releases 5.1 and 5.2, each written up where it is
measured:

- The block's static drop on VDD at 1.25 times its worst launch-to-capture
  cycle is 1.82%, 0.18 points under the 2% (release 4.0: 1.35%). The grid's
  own drop is highest in the band between the syndrome and coset strips,
  and where placement puts a cluster of busy cells there the local drop adds
  up to about 1.6 mV (runs/release_5_2.rst): a later layout of the same grid
  can come near the target again. Its worst rails reach 102.2% (VDD) and
  102.3% (VSS) of the 125 C estimate of the current limit, and segments on
  the cells' own supply pins 90.1%, 6 of them over 70%; the check reports
  both and judges neither.
- Segments on the derivative's cells' own supply pins, which the check lists
  and does not judge, reach 129.9% of the 105 C limit, 4 of them over 70%
  (release 5.0: 101.4%, 9). Its inner straps narrow the TopMetal1
  gaps over it to 33.5 and 8.5 um, so a chip top that routed TopMetal1 over
  release 5.0's derivative routes again there.
- The derivative's hold slack is +0.055 ns at the fast corner, less than
  release 5.0's +0.065 ns.
- The derivative's flow reads hold at the SRAMs' BIST inputs up to 0.27 ns
  more optimistically than sign-off, at the port's gated clock; its ECO pads
  them by an added 0.2 ns of hold uncertainty, which rests on the one
  measurement of runs/compact_outline.rst.
- The derivative's global route repairs against an estimate that reads 0.5 to
  0.8 ns worse than the routed extraction, and its incremental routes move
  the nets around the congestion that they clear. Its rounds go on until one
  ends clean, up to four; release 5.1 took three. A layout that needs more
  stops at the stage.
- The tree stage moves clk's root only when the tree builder puts it more than
  300 um from its port, and then onto the strap nearest the pin that has the
  other rail's straps on both sides. A root within 300 um stays where the
  builder put it, whatever the rails under it.
- The derivative's chains are 552 to 553 flops with 36 spare flops, where the
  block has 553 to 554 with 47: a tester program for one does not run the
  other.
- A mutant of the memory test's compare (rtl/mbist_port.sv:138) survives
  sign-off's draw; it is equivalent to the design, as a SAT proof shows
  (runs/mutants_coverage.rst), and no test can catch it.

Known weaknesses that releases 5.1 and 5.2 keep from release 4.0, each written up where
it is measured:

- The clock tree's power moves between layouts that differ in little: with
  release 3.0's skew bound of 0.15 ns, near-identical layouts of release 4.0
  drew 40.2 to 42.6 mW in the functional peak (runs/production_test.rst).
  The release takes a bound of 0.25 ns, which gave 40.5 mW.
- The memory test reaches the SRAMs through their BIST pins, so their
  functional pins and port B's read path are tested by neither the memory
  test nor scan. It makes no retention pause, and every bit of a word takes
  the same value, so coupling between bits of one word is not sensitized.
  The checkerboard is a logical pattern: the datasheet does not settle the
  bit order in a row.
- A read and a write on the two ports of one macro in one cycle are never
  made, so faults between the ports are not tested; each wrapper asserts
  that the function never accesses one address on both ports in one cycle.
- The memory test's fault cases reach into the kit's SRAM models, so they
  run under `make mbist-rtl` and `make mbist-final`, not in sign-off's bench.
  Sign-off sees the memory test's failure path only through a test started
  in test mode, which fails every macro.
- Capture is timed at 6.25 ns, but no transition-fault patterns or their
  coverage are made; the at-speed check is a zero-delay simulation of the
  protocol against the synthesized netlist. The APB registers are tested at
  6.25 ns in capture, three times their functional rate.
- The worst launch-to-capture cycle draws about three times the functional
  peak, half of it in SRAMs that random scan data enables. Drop and current
  density are judged statically at 1.25 times that figure; dynamic drop in
  that cycle is not analysed.
- The decoder counts as busy for 64 cycles after its last activity, and
  software cannot see its idle state; a refused start sets REFUSED and
  MBIST_DONE. A start write that completes on the pclk edge on which a test
  ends, or on which the core reset aborts it, is dropped without REFUSED.
- `make rtl-equivalence` cuts the APB read data and error flag, which answer
  the new addresses, so APB reads are proved only through the bench.
- No synchronizer MTBF is given: the kit has no metastability constants for
  its flops. The settling time at 160 MHz is in doc/integration.rst.
- Gates whose banks keep their own load multiplexer make a stuck-at-1 fault
  on their enable untestable by scan: such a gate stuck open costs power only
  (doc/test.rst lists them).
- The request ring's length and the row decoder's stage gates follow the
  built CHIEN_POSITIONS of 64; other position counts were not simulated with
  them.
- `make rtl-equivalence`, like the release rebuilds, exports release 3.0's
  RTL from the repository's history (commit 1efb159).
- The gating check runs the workload only, and compares each gate with a
  ceiling from one clean run plus 0.02.
- One `macro_mw` figure goes to every instance of an SRAM master, so sign-off's
  power lies above what the instances need, mostly on the page buffers.
- The spare cells are 1.6% of the block, not 1%, and the spare flops are on
  the core clock's tree.
- The process specification gives its current limits at 105 C only. The
  check uses them at 125 C too, and an estimate of the derating is reported
  (the figures of release 5.2 are in the first items above), although the
  launch-to-capture cycle's average current is far lower.
- Eight more of sign-off's drawn mutants survive its bench. Six are those of
  releases 1.2 to 3.0, none reachable by a test that keeps to the interface
  specification. An APB counter's high incrementer bit stuck at 1 needs more
  than 4,095 level-3 rows, which no top-level run reaches; the APB unit
  bench's wrapped-counter case catches it, as a run of that bench with the
  mutation applied by hand showed. A local interface's port B access stuck
  at 1 changes only the macro's pins; the memory test's pin probes and the
  wrapper's assertion catch it (`make mbist-mutants`), but sign-off's mutant
  runs leave both out (runs/mutants_coverage.rst).
- Sign-off's rtl check rests some compare points on random runs; the
  equivalence check proves the whole netlist.
- The timing models count the reset and crossing bounds against the clock at
  the block's pin (runs/handoff_views.rst).
- Density is not checked on the block, which carries no metal fill; the chip
  fills and closes density.
- The reset runs of the top-level bench do not use a page whose only reason
  to ask for a refresh is its failed rows (doc/design_review.rst, row 36).

## Using the repository

You need the IHP SG13G2 kit at `$PDK_ROOT`, the tools listed in
[tools/README.rst](tools/README.rst), git with the repository's history for
the release rebuilds, and the installed sign-off command `signoff`, which is
the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | The reference model's tests, the unit benches and the top-level bench's runs |
| `make ci-flow` | Synthesis through legal placement, with the flow's checks |
| `make final gds` | The layout through routing and its ECO, and the GDS |
| `make equivalence` | Proves the synthesized netlist equal to the RTL, then the placed netlist equal to the synthesized one |
| `make rtl-equivalence` | Proves the synthesized netlist equal to release 3.0's, register by register, with the memory test tied idle and the registers changed on purpose cut |
| `make mbist-rtl`, `make mbist-final` | The memory test runs, fault cases among them, on the RTL and on the final netlist |
| `make mbist-mutants` | The memory test runs on nine hand mutants of the comparator, address order, backgrounds and port B access |
| `make check-at-speed` | The launch-on-capture simulation of the final netlist against the synthesized one |
| `make mbist-power`, `make test-power` | Power of the memory test and of scan shift and capture on the final netlist |
| `make check-gating` | The workload with a counter in every clock gate, against each gate's enable and ceiling |
| `make peak-power` | Power of the workload's steady state on the final netlist at the slow and typical corners |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF at three corners, SDC of each mode and the spare listing in build/handoff/, with a manifest |
| `make views` | Copies the LEF, Liberty, SDC and spare listing views into views/, where they are committed |
| `make release-1.0` to `release-5.1` | Rebuilds an earlier release from its commit and checks it against the release notes |
| `make signoff` | Both configurations to GDS, their sign-off runs, every own check and every bad case, and the rebuilds of releases 1.0 to 5.1, with their failures listed |
| `make CONFIG=compact TARGET` | Any layout or check target above for the compact derivative, in build/compact |
| `make check-docs` | Parses every document under doc/, runs/, releases/ and tools/, and fails on any warning |
| `make check-eco-entry` | The routed database's entry into the ECO (compact derivative): within 0.1 ns of the period, no slew or capacitance miss |
| `make check-release-pins` | The pins and outline of the release that the configuration replaces (4.0 for the block, 5.0 for the derivative), written again from its rebuild and compared with the committed DEF |

The test command is `make test`. CI runs `.ci/run`, which also runs the
document check, the latency, refresh, scan listing, unit-bench, TopMetal2,
current density, spare listing and ECO entry bad cases, the sign-off groups
lock, design, bench, mutants and coverage on the main configuration and lock
on the compact one, the flow through placement of both configurations with
the flow checks and the floorplan check and its bad case, both equivalence
checks and their bad cases, and the early sign-off run on each placed DEF.
The release rebuilds, the memory test runs and mutants, the gating check and
`make rtl-equivalence` run in `make signoff`. From a fresh clone with 4
threads and no HOME set, CI passed its 16 steps in 1,711 s on commit 8f75927,
with the clean-clone run of `make signoff` beside it on the machine, against
the specification's aim of 20 minutes; alone it took 1,112 s on commit
3a4de5f and 1,204 s on 094462e. The sign-off groups lock, design, bench,
mutants and coverage take most of it (1,295 s on 8f75927).
`make signoff SIGNOFF_FLAGS=--release` gives the release run.

The build folder is `build/`. On a long-lived machine you can make it a link to
a folder under /var/cache, because every result is rebuilt from the committed
files, and a stage is redone only when the content of its inputs changes.
