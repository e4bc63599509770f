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

![The routed release 2.0 block](runs/routed_2_0.png)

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

## Release 2.0

This is release 2.0 of `thornbill_ecc`, a new layout of the block that draws
less power at the same function, registers, latency (2,313 cycles), page
period (2,048 cycles), ports, pin shapes, pin order and outline as release
1.2, so that the chip top takes it as a drop-in. The measured peak at typ is
33.11 mW against release 1.2's 42.21 mW (21.6% lower), and
sign-off's power is 42.60 mW against 54.83 mW
([runs/power_recovery.rst](runs/power_recovery.rst)). The recovery:

- clock gates on the register banks that hold, the clock gate wrapper around
  the kit's integrated clock gate, with scan enable as test enable (91 gates
  in the RTL, 23 of them release 1.2's);
- the coset memories no longer write the level-3 leaders, which no level
  reads;
- the row decoder keeps its requests in a ring of nine entries that each load
  once a row, and feeds its Chien evaluators from 8 locator copies in place
  of 32;
- the clock tree is built from buffers with a leaf slew aim;
- the spare groups are placed again by the flow, and their flops are the
  kit's scan flop, on the core clock and stitched at the chains' ends.

The analysis and plan are in
[runs/power_recovery_plan.rst](runs/power_recovery_plan.rst) and their review
in [doc/design_review.rst](doc/design_review.rst) (rows 38 to 60).

Release 2.0 is declared on commit eb438ca. On that commit the whole run of
`make signoff SIGNOFF_FLAGS=--record` and `make signoff SIGNOFF_FLAGS=--release`,
each from a clean clone with an empty build folder, ended in SIGNOFF PASS, and
every own check and bad case passed
([runs/signoff_release_2_0.rst](runs/signoff_release_2_0.rst)). `tb/pending`
and signoff's pending list are empty. The later commits change documents only.

## Releases

The checkout builds release 2.0. Releases 1.0, 1.1 and 1.2 are rebuilt from
the commits on which they were declared, exported from the repository's
history, each by its own make, and compared with the SHA-256 of the release
notes ([releases/README.rst](releases/README.rst)):

| Release | Commit | Change | Layout | Rebuild |
|---|---|---|---|---|
| 1.0 | ed12461 | the decoder | full flow | `make release-1.0` |
| 1.1 | 04958cb | page refresh threshold | functional ECO on 1.0, 47 spare groups | `make release-1.1` |
| 1.2 | 6fdc5e6 | failed rows ask for a refresh | metal-only ECO on 1.1 | `make release-1.2` |
| 2.0 | eb438ca | power recovery, scan spare flops | full flow, 1.2's pins and outline | `make final gds` |

These three targets need the repository's history: an export of the
checkout without it (`git archive`) builds release 2.0 only, and
`make release-1.x` then stops and names the missing commit. `make signoff`
rebuilds release 1.2 only, for the check of the committed pins DEF that
sign-off's `[frozen]` compares with.

## Targets and results

CHIEN_POSITIONS is 64, so the throughput and latency targets are those for
P = 64. Figures come from the whole sign-off run of release 2.0 with
--record, `signoff_record_2_0` on commit 45b296f, and the own checks of the
same `make signoff`, unless a row names another run. The whole run and the
release run on commit eb438ca gave the same figures and the same hand-off
views ([runs/signoff_release_2_0.rst](runs/signoff_release_2_0.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Chien positions | 16 to 64 | 64 | runs/trial_synthesis.rst |
| Page period | at most 2,048 cycles | 2,048 | bench test=workload, RTL and final netlist |
| Latency, row in to row out, fixed | at most 2,380 cycles | 2,313 for every row of every run, RTL and final netlist | bench; make latency-final |
| Function against release 1.2 | unchanged | every bench run passes; register by register equal to release 1.2's netlist but for 1,349 flops changed on purpose | make test, make rtl-equivalence |
| Peak power, steady state of peak pages, measured, typ | at most 35.9 mW (aim 33.8) | 33.11 mW (slow 27.69 mW) | make peak-power |
| Power over the window, sign-off, with the SRAM clock edges | at most 46.6 mW | 42.60 mW typical (macros 24.38 mW) | sign-off power and goals |
| Cells after synthesis | 52,000 | 25,832 (release 1.2: 26,851) | make synth; sign-off size |
| Die, pins and pin order | those of release 1.2 | 2,176.80 x 1,394.82 um; ports, pins, pin order and outline equal | sign-off frozen against signoff/release_1_2_pins.def |
| Setup slack, func, shift and capture, every corner, extracted | 0 or more | +0.281 ns (func, slow) | sign-off slack |
| Hold slack, func, shift and capture, every corner, extracted | 0 or more | +0.098 ns (func and capture, fast) | sign-off slack |
| Static IR drop at 1.25 x sign-off power | 2% per rail | 0.497% VDD, 0.442% VSS (sign-off at 1 x: 0.398%) | make check-em; sign-off ir |
| Supply current density at 1.25 x sign-off power | under 70% of the DC limit | 23.1% (Metal1 rail), 10.8% on TopMetal1 | make check-em |
| Scan chains | 8, balanced to one flop | 8 of 445 to 446 flops, the 47 spare flops at their ends; shift passes on the final netlist | make check-scan, make scan-description |
| Spare cells | about 1%, within about 150 um of any logic | 517 cells in 47 groups, each flop a scan flop on a chain; 140 um worst | views/thornbill_ecc_spares.txt |
| Clock gating | gates on the buffers and decoders | 81 gates in the netlist (91 in the RTL); each gate within its enable and ceiling in the workload | make check-gating |
| Clock trees, fanout | 8 at most | 0 of 884 clock nets over 8 | make clock-report |
| Clock skew of clk, slow corner, with OCV | | 0.479 ns over 3,229 registers (0.367 ns in 1.2) | make clock-report |
| DRC and LVS | clean | clean | sign-off drc, lvs |
| Equivalence, RTL to synthesized to final netlist | proved | proved in both steps; each step disproves its bad case | make equivalence, make equivalence-case |
| Timing models against the flat layout | within 15 ps + 0.5% | 48 group checks at 3 corners within | make check-timing-model |
| Hand-off views equal to the rebuilt ones | equal | 8 of 8 | sign-off rebuilt |
| Releases 1.0, 1.1 and 1.2 rebuilt from their commits | GDS and netlist equal to the release notes | equal | make release-1.0, release-1.1, release-1.2 |

## Status

Closed in this release: the checkout's sources are release 1.2's with the
patches applied, the top-level bench equals the locked one and `tb/pending`
is empty; the peak at typ is below the bound and the aim, and sign-off's power
below its goal; the function, latency, page period, pins and outline are
those of release 1.2; the spare flops are scan flops on the chains; releases
1.0 to 1.2 rebuild equal to their release notes.

Known weaknesses, each written up where it is measured:

- Gates whose banks keep their own load multiplexer make a stuck-at-1 fault
  on their enable untestable by scan: such a gate stuck open costs power only
  (doc/test.rst lists them).
- The register proof against release 1.2 cuts 1,349 flops that change state
  on purpose (the row decoder's pipeline stages and request ring, the row
  input and output registers) and the coset memories' port B enables
  (tests/cases/equivalence/changed_registers.txt); those rest on the bench.
- The request ring's length and the row decoder's stage gates follow the
  built CHIEN_POSITIONS of 64 (one Chien cycle a row); other position counts
  were not simulated with them.
- `make rtl-equivalence`, like the release rebuilds, exports release 1.2's
  RTL from the repository's history (commit d745c45).
- The gating check runs the workload only, and compares each gate with a
  ceiling from one clean run plus 0.02; a gate shut on a load has no bad case
  of its own (the bench fails it).
- A further saving from the syndromes' linearity (about 7.5 mW, dropping the
  page buffers' reads at levels 1 to 3 and the coset memories' use) was not
  made: it would change the memory set that the requirements fix
  (runs/power_recovery.rst).
- One `macro_mw` figure goes to every instance of an SRAM master, so sign-off's
  power lies about 6.6 mW above what the instances need, mostly on the page
  buffers.
- The spare cells are 1.6% of the block, not 1%: the SRAM strips cut the
  rows into bands under 200 um tall, and each band needs its own row of
  groups to keep within 150 um. The spare flops are on the core clock's tree
  (0.134 mW at typ).
- The process specification gives its current limits at 105 C only. The
  check uses them at 125 C too, and an estimate of the derating is reported.
- Mutants that survive are listed in runs/mutants_coverage.rst with their
  reasons: the same six as in releases 1.0 to 1.2, none reachable by a test
  that keeps to the interface specification.
- Sign-off's rtl check rests 189 of 13,924 compare points on random runs; the
  equivalence check proves the whole netlist.
- The SRAMs bring no memory test, and logic that only the macros observe is
  not tested by scan (doc/test.rst). Capture is timed at 40 ns only.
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
| `make rtl-equivalence` | Proves the synthesized netlist equal to release 1.2's, register by register, but for the registers changed on purpose |
| `make check-gating` | The workload with a counter in every clock gate, against each gate's enable and ceiling |
| `make peak-power` | Power of the workload's steady state on the final netlist at the slow and typical corners |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF at three corners, SDC of each mode and the spare listing in build/handoff/, with a manifest |
| `make views` | Copies the LEF, Liberty, SDC and spare listing views into views/, where they are committed |
| `make release-1.0`, `release-1.1`, `release-1.2` | Rebuilds an earlier release from its commit and checks it against the release notes |
| `make signoff` | Every stage to GDS, the sign-off command, every own check and every bad case, and lists their failures |

The test command is `make test`. CI runs `.ci/run`, which also runs the
latency, refresh, scan listing and unit-bench bad cases, the gating check, the
sign-off groups lock, design, bench, mutants and coverage, the flow through
placement, both equivalence checks and their bad cases, the early sign-off run
on the placed DEF, the floorplan check, and the three release rebuilds with
the pins check. `make signoff SIGNOFF_FLAGS=--release` gives the release run.

The build folder is `build/`. On a long-lived machine you can make it a link to
a folder under /var/cache, because every result is rebuilt from the committed
files, and a stage is redone only when the content of its inputs changes.
