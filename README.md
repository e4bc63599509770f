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

![The 1.2 change: rerouted nets and the nine spare cells that it uses](runs/eco_1_2.png)

The specification is in [doc/specification.rst](doc/specification.rst) and the
ports and registers in [doc/interface.rst](doc/interface.rst).
[doc/integration.rst](doc/integration.rst) tells the chip top what the block
needs and which views it gets, [doc/test.rst](doc/test.rst) gives the scan
chains and the tester protocol, and
[doc/release_notes.rst](doc/release_notes.rst) lists the views of each release
with their sizes and SHA-256. [doc/design_review.rst](doc/design_review.rst)
keeps the review findings and the tests that cover them, and
[doc/metal_only_eco.rst](doc/metal_only_eco.rst) is the guide to changes from
the spare cells. The tools and which step each runs are in
[tools/README.rst](tools/README.rst).

## Release 1.2

This is release 1.2 of `thornbill_ecc`. A correctable page now also asks for a
refresh (STATUS.REFRESH) when one or more of its rows failed row decoding at
levels 1 to 3, whatever its corrections, while REFRESH_THRESHOLD is not 0. No
register, field, address, port, reset value, latency or page period changed.
The change is a metal-only ECO on the release 1.1 layout: nine spare gates of
three groups are rewired, and only Metal1 to Metal4 and Via1 to Via3 change.
No cell is added, removed, moved or resized ([runs/eco_1_2.rst](runs/eco_1_2.rst)).

Release 1.2 is declared on commit 6fdc5e6. On that commit the whole run of
`make signoff` and `make signoff SIGNOFF_FLAGS=--release`, each from a clean
clone with an empty build folder that rebuilt releases 1.0 and 1.1 inside
it, both ended in SIGNOFF PASS with 32 checks, `[frozen]` with the held
layers and the recorded figures among them, and with every own check and bad
case passed ([runs/signoff_release_1_2.rst](runs/signoff_release_1_2.rst)).
No item is pending. The later commits change documents, the 1.1
configuration's goals and the unit bench, which sign-off does not run.
Release 1.1 stays declared on commit 04958cb, and release 1.0's sources are
those of commit ed12461.

## Releases and ECOs

Release 1.0 is what the `Makefile` builds from `rtl/`, `tb/`, `model/`,
`constraints/`, `flow/`, `scripts/` and `tools/`, and those files stay as they
were released on commit ed12461. Each later release is an ECO on the previous
release's layout, with its RTL and test change as a patch in `eco/`, which make
applies to a copy of the sources in the build folder, and with its steps,
scripts and sign-off configuration beside the patch
([eco/README.rst](eco/README.rst)).

| Release | Change | Layout | Sign-off configuration |
|---|---|---|---|
| 1.0 | the decoder | full flow, `make -f Makefile final gds` | signoff/thornbill_ecc.toml |
| 1.1 | page refresh threshold | functional ECO on 1.0, 47 spare groups | eco/1_1/thornbill_ecc.toml |
| 1.2 | failed rows ask for a refresh | metal-only ECO on 1.1 | eco/1_2/thornbill_ecc.toml |

`make release-1.0` and `make release-1.1` rebuild those releases from the
checkout and compare their GDS and netlist with the SHA-256 of the release
notes; `make release-1.2` builds release 1.2 on them. None of these needs git,
so a tree exported with `git archive` builds them as well
([runs/release_rebuild.rst](runs/release_rebuild.rst)).

## Targets and results

CHIEN_POSITIONS is 64, so the throughput and latency targets are those for
P = 64. Figures come from the whole sign-off run of release 1.2 with
--record, `signoff_whole_release_1_2_record`, and the own checks of the same
`make signoff` (runs/signoff_release_1_2.rst), unless a row names another
run. The clean-clone runs of the same section give the same figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Chien positions | 16 to 64 | 64 | runs/trial_synthesis.rst |
| Page period | at most 2,048 cycles | 2,048 | bench test=workload, RTL and final netlist |
| Latency, row in to row out, fixed | at most 2,380 cycles | 2,313 for every row of every run, RTL and final netlist | bench; make latency-final |
| Cells after synthesis (planned about 26,000 at 64 positions) | 52,000 | 26,851 for the 1.2 RTL; 26,377 in the patched 1.1 netlist that sign-off compares | make synth; sign-off size |
| Die area, outline frozen at RTL freeze | at most 3,036,300 um2 | 3,036,244 um2 (2,176.80 x 1,394.82 um), unchanged | sign-off goals, frozen |
| Layout against release 1.1 | metal only: ports, pins, outline, placement, base layers, Metal5, Via4 and the TopMetal layers kept | 0 cells added, removed, resized or moved; 24 nets rerouted on Metal1 to Metal4 | sign-off frozen and goals, runs/eco_1_2.rst |
| Setup slack, func, shift and capture, every corner, extracted | 0 or more | +0.395 ns (func, slow; unchanged from 1.1) | sign-off slack |
| Hold slack, func, shift and capture, every corner, extracted | 0 or more | +0.095 ns (shift and capture, fast) | sign-off slack |
| Crossing into refresh_due, slow | within the 7.5 ns bound | +2.33 ns (+2.94 ns in 1.1), field bits +4.50 ns, flow's extraction | runs/eco_1_2.rst |
| Power over the steady-state window, sign-off, with the SRAM clock edges | | 54.83 mW typical (macros 25.08 mW) | sign-off power, runs/sram_clock_power.rst |
| Peak power, steady state of peak pages, measured | | 42.2 mW typical, 35.1 mW slow | make peak-power |
| Static IR drop at 1.25 x sign-off power | 2% per rail | 0.639% VDD, 0.594% VSS (sign-off at 1 x: 0.511%) | make check-em; sign-off ir |
| Supply current density at 1.25 x sign-off power | under 70% of the DC limit | 24.1% (Metal1 rail), 13.7% on TopMetal1 | make check-em |
| Scan chains | 8, balanced to one flop | 8 of 531 to 532 flops, shift passes on the final netlist; 47 spare flops on no chain | make check-scan, make scan-description |
| Spare cells | about 1%, within about 150 um of any logic | 517 cells (1.6%) in 47 groups, 140 um worst; 9 used by release 1.2 | views/thornbill_ecc_spares.txt |
| Clock trees, fanout | 8 at most | 0 of 753 clock nets over 8 | make clock-report |
| Clock skew of clk, slow corner, with OCV | | 0.367 ns | make clock-report |
| DRC and LVS | clean | clean | sign-off drc, lvs |
| Equivalence, RTL to synthesized to final netlist | proved | proved in both steps; each step disproves its bad case | make equivalence, make equivalence-case |
| Timing models against the flat layout | within 15 ps + 0.5% | 48 group checks at 3 corners within | make check-timing-model |
| Hand-off views equal to the rebuilt ones | equal | 8 of 8 | sign-off rebuilt |
| Releases 1.0 and 1.1 rebuilt from the checkout | GDS and netlist equal to the release notes | equal | make release-1.0, make release-1.1 |

The SDC sets no slew limit on clock paths, so no clock slew script is run;
sign-off's electrical check judges slew, capacitance and fanout against the
Liberty limits, and its clocks check the clock-pin slew (79.8 ps at typical).

## Status

Closed in this release: the failed-rows refresh is specified, built as a
patch in eco/1_2 and covered by the model, both benches, coverage, mutants and
seven patched RTL copies that the bench must fail (`make refresh-case`, in
CI); the layout is release 1.1's changed in metal and vias only, made by a
scripted ECO from spare cells that `[frozen]` judges with base_layers and
the held layers; the repository keeps release 1.0's sources as released, and
rebuilds 1.0 and 1.1 from the checkout equal to their release notes.

Known weaknesses, each written up where it is measured:

- The spare flops are sg13g2_dfrbpq_1, not the kit's scan flop
  sg13g2_sdfrbpq_1, so a spare flop that a metal-only change uses stays off
  the scan chains and what it captures is not tested by scan. Release 1.2
  uses none. The next change that opens the base layers should place scan
  flops as spares, clocked and stitched at the chains' ends
  (doc/metal_only_eco.rst, section Limits).
- The 1.2 spare plan is proved on the netlist by simulation of the
  register's cone (1,048,576 weighted random patterns); `make equivalence`
  and sign-off's equiv prove the whole netlist.
- The 1.2 final database is read back from the spliced DEF, so it holds no
  global routing guides, and a later ECO on it must route globally first.
- The reset runs of the top-level bench do not use a page whose only reason
  to ask for a refresh is its failed rows (doc/design_review.rst, row 36).
- The netlist that sign-off's equiv check compares is release 1.1's
  synthesis (itself release 1.0's, patched) with the same gates as the
  layout. `make equivalence` proves the final netlist against a new
  synthesis of the 1.2 RTL and that against the RTL.
- The 1.1 ECO's cone comparison uses random patterns for cones with more
  than 20 inputs; `make equivalence` proves the final netlist against the
  RTL, and would find a change that they missed.
- One `macro_mw` figure goes to every instance of an SRAM master, so sign-off's
  power lies about 6 mW above the peak, mostly on the page buffers.
- The spare cells are 1.6% of the block, not 1%: the SRAM strips cut the
  rows into bands under 200 um tall, and each band needs its own row of
  groups to keep within 150 um.
- The process specification gives its current limits at 105 C only. The
  check uses them at 125 C too, and an estimate of the derating is reported.
- Sign-off's rtl check rests 179 of 16,132 compare points on random runs; the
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
- tests/cases/peak_power/uneven_window.txt keeps the name that release 1.1
  gave it, so the 1.0 target peak-power-case runs only in a 1.1 or later copy.

## Using the repository

You need the IHP SG13G2 kit at `$PDK_ROOT`, the tools listed in
[tools/README.rst](tools/README.rst), and the installed sign-off command
`signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | The reference model's tests, the unit benches and the top-level bench's runs of the newest release, in its patched copy |
| `make ci-flow` | Synthesis through legal placement of the newest release's RTL, with the flow's checks |
| `make equivalence` | Proves the synthesized netlist equal to the RTL, then the placed netlist equal to the synthesized one |
| `make rtl-equivalence` | Proves the RTL equal to release 1.2's RTL, register by register, with clock gates read as enables; `make rtl-equivalence-case` runs its bad case |
| `make check-gating` | Counts each clock gate's input and passed edges and its bank's loads in the workload run, against the committed ceilings; `make gating-ceilings` rewrites them and `make check-gating-case` runs the bad cases |
| `make release-1.0` | Rebuilds release 1.0 with the `Makefile` and checks it against the release notes |
| `make release-1.1` | Rebuilds release 1.1, the functional ECO on 1.0, and checks it against the release notes |
| `make release-1.2` | Builds release 1.2, the metal-only ECO on 1.1, with its checks and their bad cases |
| `make handoff-1.2` | GDS, LEF, Liberty at three corners, netlist, SPEF at three corners, SDC of each mode and the spare listing in build/release_1_2/handoff/, with a manifest |
| `make views` | Copies the LEF, Liberty, SDC and spare listing views into views/, where they are committed |
| `make signoff` | Rebuilds every release, runs the sign-off command on release 1.2, every own check and every bad case, and lists their failures |

The test command is `make test`. CI runs `.ci/run`, which also runs the
latency, refresh and scan listing bad cases, the sign-off groups lock, design,
bench, mutants and coverage, the flow through placement, the equivalence
check and its bad cases, the early sign-off run on the placed DEF, the
floorplan check, and the three releases with the 1.1 except list and the 1.2
checks. `make signoff SIGNOFF_FLAGS=--release` gives the release run. With
`-f Makefile`, make builds release 1.0 alone.

The build folder is `build/`. On a long-lived machine you can make it a link to
a folder under /var/cache, because every result is rebuilt from the committed
files, and a stage is redone only when the content of its inputs changes.
