# Thornbill-ECC

Thornbill-ECC is the error-correcting decoder in an automotive flash read path.
It corrects one 16,384-bit page at a time with a generalized concatenated
code: each 64-bit row is an extended binary BCH word from a nested family of
four levels over GF(2^6), and each level's added redundancy forms a
Reed-Solomon code down the 64 rows of a frame. Rows enter on the west port one
per cycle and leave corrected on the east port a fixed number of cycles later,
with a page status word. Software enables the block and reads its counters
over APB. The block is flat in IHP SG13G2, runs at 133 MHz, and holds 11
SRAMs.

![Routed layout](runs/routed_p64.png)

The specification is in [doc/specification.rst](doc/specification.rst) and the
ports and registers in [doc/interface.rst](doc/interface.rst).
[doc/integration.rst](doc/integration.rst) tells the chip top what the block
needs and which views it gets, [doc/test.rst](doc/test.rst) gives the scan
chains and the tester protocol, and
[doc/release_notes.rst](doc/release_notes.rst) lists the views of this release
with their sizes and SHA-256. [doc/design_review.rst](doc/design_review.rst)
keeps the review findings and the tests that cover them. The tools and which
step each runs are in [tools/README.rst](tools/README.rst).

## Release 1.0

This is release 1.0 of `thornbill_ecc`. It is signed off: the whole sign-off
run on commit ea59bdd ended in SIGNOFF PASS, with 30 checks passed in the
modes func, shift and capture at the slow, typical and fast corners, and every
own check and bad case of `make signoff` passed once the clock report's bad
case was mended. Release 1.0 is declared on commit ed12461, on which
`make signoff SIGNOFF_FLAGS=--release` ran from a clean checkout with an
empty build folder in 1,933 s and ended in SIGNOFF PASS (31 checks, the
recorded figures compared) with every own check and bad case passed, and a
whole run beside it passed too
([runs/signoff_release_1_0.rst](runs/signoff_release_1_0.rst)). No item is
pending.

## Targets and results

CHIEN_POSITIONS is 64, so the throughput and latency targets are those for
P = 64. Figures come from commit ea59bdd, the whole run
`signoff_whole_release_1_0` in runs/signoff_release_1_0.rst, unless a row
names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Chien positions | 16 to 64 | 64 | runs/trial_synthesis.rst |
| Page period | at most 2,048 cycles | 2,048 | bench test=workload, RTL and final netlist |
| Latency, row in to row out, fixed | at most 2,380 cycles | 2,313 for every row of every run, RTL and final netlist | bench; make latency-final |
| Cells after synthesis (planned about 26,000 at 64 positions) | 52,000 | 26,107 (24,437 without buffers and ties) | runs/trial_synthesis.rst; sign-off size |
| Die area, outline frozen at RTL freeze | at most 3,036,300 um2 | 3,036,244 um2 (2,176.80 x 1,394.82 um) | sign-off goals |
| Placed WNS, func, slow corner, scan, OCV, uncertainty | -0.375 ns or better | +0.608 ns | make timing on ea59bdd |
| Setup slack, func, shift and capture, every corner, extracted | 0 or more | +0.170 ns (func, slow) | sign-off slack |
| Hold slack, func, shift and capture, every corner, extracted | 0 or more | +0.122 ns (shift and capture, fast) | sign-off slack |
| Peak power, steady state of peak pages | | 42.1 mW typical, 35.0 mW slow; 48.35 mW taken | make peak-power, runs/peak_power.rst |
| Static IR drop at 1.25 x peak power | 2% per rail | 0.66% VDD, 0.621% VSS | make check-em |
| Supply current density at 1.25 x peak power | under 70% of the DC limit | 27.8% (Metal1 rail), 12.7% on TopMetal1 | make check-em |
| TopMetal2 spacing of wide lines | 5 um over 50 um runs | closest wide pair 6.000 um (the ring) | make check-topmetal2 |
| Scan chains | 8, balanced to one flop | 8 of 529 to 530 flops, shift passes on the final netlist | make check-scan, make scan-description |
| Control outputs known after reset, four states | no x | 6 outputs known at 97 checks, RTL and netlist | make check-reset |
| Clock trees, fanout | 8 at most | 0 of 748 clock nets over 8 | make clock-report |
| Clock skew of clk, slow corner, with OCV | | 0.357 ns (0.517 ns before the tree was balanced) | make clock-report, runs/clock_skew.rst |
| DRC and LVS | clean | clean | sign-off drc, lvs |
| Equivalence, RTL to synthesized to final netlist | proved | proved in both steps; each step disproves its bad case | make equivalence, make equivalence-case |
| Timing models against the flat layout | within 15 ps + 0.5% | 48 group checks at 3 corners within | make check-timing-model |
| Hand-off views equal to the rebuilt ones | equal | 7 of 7 | sign-off rebuilt |

The SDC sets no slew limit on clock paths, so no clock slew script is run;
sign-off's electrical check judges slew, capacitance and fanout against the
Liberty limits, and its clocks check the clock-pin slew (79.8 ps at typical).

## Status

Closed in this release: scan capture is a mode that sign-off judges at every
corner, with scan_en free so that its tree is timed; the clock skew is broken
down by branch and the tree balanced on estimates that foretell extraction;
the bench holds one latency across runs, and a design one cycle late is seen
to fail; each equivalence step has a bad case that it disproves; the current
limits are confirmed against the kit's process specification; peak power is
measured over the steady state, and IR and EM are judged at 1.25 times it;
the hand-off views, the scan description and the integration notes are
complete.

Known weaknesses, each written up where it is measured:

- Sign-off's power engine weighs each SRAM clock edge by the share of time
  that its port is enabled, while the port clocks run only when enabled, so
  its macro power (5.8 mW) is about a third of the project's edge-weighed
  figure (18.7 mW at typical). Its ir check judges the drop at that lower
  power. The project's check-em stands in, scaling sign-off's currents to
  1.25 times the larger peak (runs/peak_power.rst).
- The process specification gives its current limits at 105 C only. The
  check uses them at 125 C too, and an estimate of the derating is reported.
- Sign-off's rtl check rests 177 of 16,087 compare points on random runs; the
  equivalence check proves the whole netlist.
- The first equivalence step decides a bad case that shows soon after reset;
  a fault that shows only after a page drains ends inconclusive there and is
  caught by the second step.
- Six mutants survive (runs/mutants_coverage.rst); none is reachable by a test
  that keeps to the interface specification.
- The SRAMs bring no memory test, and logic that only the macros observe is
  not tested by scan (doc/test.rst). Capture is timed at 40 ns only.
- The timing models count the reset and crossing bounds against the clock at
  the block's pin (runs/handoff_views.rst).
- The coset memories are redundant in function (syndromes are linear), and
  are kept because the requirements list them.
- Density is not checked on the block, which carries no metal fill; the chip
  fills and closes density.

## Using the repository

You need the IHP SG13G2 kit at `$PDK_ROOT`, the tools listed in
[tools/README.rst](tools/README.rst), and the installed sign-off command
`signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | The reference model's tests, the unit benches and the top-level bench's runs in the simulator |
| `make ci-flow` | Synthesis through legal placement, with the flow's checks |
| `make equivalence` | Proves the synthesized netlist equal to the RTL, then the placed netlist equal to the synthesized one |
| `make final gds` | Clock tree, routing, the routed ECO and the GDS |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF at three corners and SDC of each mode in build/handoff/, with a manifest |
| `make views` | Copies the LEF, Liberty and SDC views into views/, where they are committed |
| `make peak-power` | Power of the workload's steady state on the final netlist at the slow and typical corners |
| `make signoff` | Rebuilds everything, runs the sign-off command, every own check and every bad case, and lists their failures |

The test command is `make test`. CI runs `.ci/run`, which also runs the
latency and scan listing bad cases, the sign-off groups lock, design, bench,
mutants and coverage, the flow through placement, the equivalence check and
its bad cases, the early sign-off run on the placed DEF and the floorplan
check. `make signoff SIGNOFF_FLAGS=--release` gives the release run.

The build folder is `build/`. On a long-lived machine you can make it a link to
a folder under /var/cache, because every result is rebuilt from the committed
files, and a stage is redone only when the content of its inputs changes.
