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

![Routed layout with the ECO cells and spare groups marked](runs/eco_1_1.png)

The specification is in [doc/specification.rst](doc/specification.rst) and the
ports and registers in [doc/interface.rst](doc/interface.rst).
[doc/integration.rst](doc/integration.rst) tells the chip top what the block
needs and which views it gets, [doc/test.rst](doc/test.rst) gives the scan
chains and the tester protocol, and
[doc/release_notes.rst](doc/release_notes.rst) lists the views of this release
with their sizes and SHA-256. [doc/design_review.rst](doc/design_review.rst)
keeps the review findings and the tests that cover them. The tools and which
step each runs are in [tools/README.rst](tools/README.rst).

## Release 1.1

This is release 1.1 of `thornbill_ecc`. It adds the page refresh threshold
(REFRESH_THRESHOLD at 0x030, STATUS.REFRESH and CTRL.IRQ_REFRESH, in
[doc/interface.rst](doc/interface.rst)) as a functional ECO on the release 1.0
layout, with 47 spare cell groups for later metal-only changes. No port,
latency or page period changed. The 1.1 layout is made by `make final`: it
rebuilds release 1.0 from its own commit, copies that layout in as the start,
patches the changed cones into it and routes the changed nets. Sign-off's
`[frozen]` check holds ports, pins, pin order, outline, placement and the
clock tree to the start ([runs/eco_1_1.rst](runs/eco_1_1.rst)).

Release 1.1 is declared on commit 04958cb. On that commit the whole run of
`make signoff` and `make signoff SIGNOFF_FLAGS=--release` from a clean clone
with an empty build folder (1,973 s, release 1.0 rebuilt inside it) both
ended in SIGNOFF PASS with 32 checks, `[frozen]` and the recorded figures
among them, and with every own check and bad case passed
([runs/signoff_release_1_1.rst](runs/signoff_release_1_1.rst)). No item is
pending.

Release 1.0 stays buildable on its own: `make release-1.0` extracts commit
ed12461 into build/release_1_0/ and runs that commit's flow there, then
checks its GDS and netlist against the SHA-256 in the release notes. Its
documents are those of that commit.

## Targets and results

CHIEN_POSITIONS is 64, so the throughput and latency targets are those for
P = 64. Figures come from commit 04958cb, the whole sign-off run
`signoff_whole_release_1_1` and the own checks of the same `make signoff`
(runs/signoff_release_1_1.rst), unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Chien positions | 16 to 64 | 64 | runs/trial_synthesis.rst |
| Page period | at most 2,048 cycles | 2,048 | bench test=workload, RTL and final netlist |
| Latency, row in to row out, fixed | at most 2,380 cycles | 2,313 for every row of every run, RTL and final netlist | bench; make latency-final |
| Cells after synthesis (planned about 26,000 at 64 positions) | 52,000 | 26,286 for the changed RTL; 26,368 in the patched release 1.0 netlist that sign-off compares | make synth; sign-off size |
| Die area, outline frozen at RTL freeze | at most 3,036,300 um2 | 3,036,244 um2 (2,176.80 x 1,394.82 um), unchanged | sign-off goals, frozen |
| Layout against release 1.0 | ports, pins, outline, placement, clock tree kept | 933 cells added, 96 removed, 47 resized, 0 moved | sign-off frozen, runs/eco_1_1.rst |
| Setup slack, func, shift and capture, every corner, extracted | 0 or more | +0.395 ns (func, slow; +0.170 ns in 1.0) | sign-off slack |
| Hold slack, func, shift and capture, every corner, extracted | 0 or more | +0.095 ns (shift and capture, fast) | sign-off slack |
| Worst path of 1.0 (page buffer 2 low A_DOUT[27]) | | +1.18 ns against +0.12 ns in the flow's extraction | runs/read_path_1_1.rst, runs/eco_1_1.rst |
| Power over the steady-state window, sign-off, with the SRAM clock edges | | 54.82 mW typical (macros 25.08 mW) | sign-off power, runs/sram_clock_power.rst |
| Peak power, steady state of peak pages, measured | | 42.2 mW typical, 35.1 mW slow | make peak-power |
| Static IR drop at 1.25 x peak power | 2% per rail | 0.639% VDD, 0.594% VSS (sign-off at 1 x: 0.511%) | make check-em; sign-off ir |
| Supply current density at 1.25 x peak power | under 70% of the DC limit | 24.1% (Metal1 rail), 13.7% on TopMetal1 | make check-em |
| Scan chains | 8, balanced to one flop | 8 of 531 to 532 flops, shift passes on the final netlist; 47 spare flops on no chain | make check-scan, make scan-description |
| Spare cells | about 1%, within about 150 um of any logic | 517 cells (1.6%) in 47 groups, 140 um worst | make final, views/thornbill_ecc_spares.txt |
| Clock trees, fanout | 8 at most | 0 of 753 clock nets over 8 | make clock-report |
| Clock skew of clk, slow corner, with OCV | | 0.367 ns (0.357 ns in 1.0) | make clock-report |
| DRC and LVS | clean | clean | sign-off drc, lvs |
| Equivalence, RTL to synthesized to final netlist | proved | proved in both steps; each step disproves its bad case | make equivalence, make equivalence-case |
| Timing models against the flat layout | within 15 ps + 0.5% | 48 group checks at 3 corners within | make check-timing-model |
| Hand-off views equal to the rebuilt ones | equal | 8 of 8 | sign-off rebuilt |

The SDC sets no slew limit on clock paths, so no clock slew script is run;
sign-off's electrical check judges slew, capacitance and fanout against the
Liberty limits, and its clocks check the clock-pin slew (79.8 ps at typical).

## Status

Closed in this release: the refresh threshold is specified, built and
covered by the model, both benches, coverage, mutants and two patched RTL
copies that the bench must fail (`make refresh-case`, in CI); the layout is
release 1.0's plus a scripted ECO that `[frozen]` judges; spare groups are
placed, listed and shown; sign-off's power carries the SRAM clock edges
through `[power] macro_mw`, and check-em scales from it; the worst path of
1.0 is mended at its cause, the sizing of the SRAM read buffers.

Known weaknesses, each written up where it is measured:

- The cone comparison of the ECO uses random patterns for cones with more
  than 20 inputs, so a changed input that they miss would keep its old cone.
  `make equivalence` proves the final netlist against the new synthesis and
  the RTL, and would find it.
- The netlist that sign-off's equiv check compares is release 1.0's
  synthesis with the ECO's patch. Compared with the new synthesis, which
  restructures logic everywhere, one SRAM data input was left undecided at
  the check's conflict limit; `make equivalence` proves that pair.
- One `macro_mw` figure goes to every instance of an SRAM master, so sign-off's
  power lies about 6 mW above the peak, mostly on the page buffers.
- The spare cells are 1.6% of the block, not 1%: the SRAM strips cut the
  rows into bands under 200 um tall, and each band needs its own row of
  groups to keep within 150 um.
- The process specification gives its current limits at 105 C only. The
  check uses them at 125 C too, and an estimate of the derating is reported.
- Sign-off's rtl check rests 183 of 16,132 compare points on random runs; the
  equivalence check proves the whole netlist.
- The first equivalence step decides a bad case that shows soon after reset;
  a fault that shows only after a page drains ends inconclusive there and is
  caught by the second step.
- Six mutants survive (runs/mutants_coverage.rst); none is reachable by a test
  that keeps to the interface specification. At the top level no judged
  threshold has bit 9 set; the unit bench covers every threshold bit.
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
| `make release-1.0` | Rebuilds release 1.0 from its commit and checks it against the release notes |
| `make final gds` | The functional ECO on the release 1.0 layout, and the GDS |
| `make route repaired` | A fresh layout of the current RTL through routing and repair, for comparison only |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF at three corners and SDC of each mode in build/handoff/, with a manifest |
| `make views` | Copies the LEF, Liberty and SDC views into views/, where they are committed |
| `make peak-power` | Power of the workload's steady state on the final netlist at the slow and typical corners |
| `make signoff` | Rebuilds everything, runs the sign-off command, every own check and every bad case, and lists their failures |

The test command is `make test`. CI runs `.ci/run`, which also runs the
latency, refresh and scan listing bad cases, the sign-off groups lock, design,
bench, mutants and coverage, the flow through placement, the equivalence
check and its bad cases, the early sign-off run on the placed DEF, the
floorplan check, the release 1.0 rebuild and the ECO with its except list. `make signoff SIGNOFF_FLAGS=--release` gives the release run.

The build folder is `build/`. On a long-lived machine you can make it a link to
a folder under /var/cache, because every result is rebuilt from the committed
files, and a stage is redone only when the content of its inputs changes.
