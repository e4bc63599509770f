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

![The routed release 3.0 block](runs/routed_3_0.png)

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

## Release 3.0

This is release 3.0 of `thornbill_ecc`, the 160 MHz speed grade: the core
clock runs at 6.25 ns at the slow corner (1.08 V, 125 C) in place of 7.5 ns,
at the same function, registers, latency (2,313 cycles), page period (2,048
cycles), ports, pin shapes, pin order and outline as release 2.0, so that the
chip top takes it as a drop-in. The APB clock, the scan clock, the
uncertainties, the derates and the port budgets in ns are release 2.0's.
The energy per page is 0.2% above release 2.0's: the measured peak at typ is
39.79 mW at 160 MHz against 33.11 mW at 133 MHz
([runs/speed_grade.rst](runs/speed_grade.rst)). The changes:

- the SRAM read registers load on their gated clock alone, without the load
  multiplexer that synthesis had kept after the 5.6 ns access;
- each SRAM read register is placed beside its read data pin after global
  placement;
- synthesis, placement and repair work to 6.25 ns, and the SRAM clock pins
  keep release 2.0's advance of 0.7 ns;
- signals route from Metal2 up; the clock may also take Metal1, and its
  routes came out on Metal2 to Metal5 as well.

Release 2.0's layout timed at 6.25 ns failed 160 endpoints, by up to 0.969 ns.
The study, the plan and its review are in
[runs/speed_grade_plan.rst](runs/speed_grade_plan.rst) and
[doc/design_review.rst](doc/design_review.rst) (rows 61 to 82).

Release 3.0 is declared on commit 1efb159. On that commit the whole run of
`make signoff SIGNOFF_FLAGS=--record` and `make signoff SIGNOFF_FLAGS=--release`,
each from a clean clone with an empty build folder, ended in SIGNOFF PASS, and
every own check and bad case passed
([runs/signoff_release_3_0.rst](runs/signoff_release_3_0.rst)). `tb/pending`
and signoff's pending list are empty. The later commits change documents only.

## Releases

The checkout builds release 3.0. Releases 1.0 to 2.0 are rebuilt from the
commits on which they were declared, exported from the repository's history,
each by its own make, and compared with the SHA-256 of the release notes
([releases/README.rst](releases/README.rst)):

| Release | Commit | Change | Layout | Rebuild |
|---|---|---|---|---|
| 1.0 | ed12461 | the decoder | full flow | `make release-1.0` |
| 1.1 | 04958cb | page refresh threshold | functional ECO on 1.0, 47 spare groups | `make release-1.1` |
| 1.2 | 6fdc5e6 | failed rows ask for a refresh | metal-only ECO on 1.1 | `make release-1.2` |
| 2.0 | eb438ca | power recovery, scan spare flops | full flow, 1.2's pins and outline | `make release-2.0` |
| 3.0 | 1efb159 | 160 MHz speed grade | full flow, 2.0's pins and outline | `make final gds` |

These four targets need the repository's history: an export of the
checkout without it (`git archive`) builds release 3.0 only, and
`make release-X.Y` then stops and names the missing commit. `make signoff`
rebuilds release 2.0 only, for the check of the committed pins DEF that
sign-off's `[frozen]` compares with.

## Targets and results

CHIEN_POSITIONS is 64, so the throughput and latency targets are those for
P = 64. Figures come from the whole sign-off run of release 3.0 with
--record on commit 570ae97 (`signoff_record_3_0`) and the own checks of the
same `make signoff`, unless a row names another run. The whole run and the
release run on commit 1efb159, each from a clean clone, gave the same figures
and the same hand-off views
([runs/signoff_release_3_0.rst](runs/signoff_release_3_0.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, func, slow corner | 6.25 ns (goal), 7.5 ns longest (limit) | 6.25 ns; highest core clock 166.0 MHz (6.25 less 0.226 ns of slack) | sign-off sdc, slack and goals |
| Chien positions | 16 to 64 | 64 | runs/trial_synthesis.rst |
| Page period | at most 2,048 cycles | 2,048 | bench test=workload, RTL and final netlist |
| Latency, row in to row out, fixed | at most 2,380 cycles | 2,313 for every row of every run, RTL and final netlist | bench; make latency-final |
| Function against release 2.0 | unchanged | every bench run passes; register by register equal to release 2.0's netlist, no register cut | make test, make rtl-equivalence |
| Peak power, steady state of peak pages, measured, typ | at most 41.7 mW (2.0's energy per page plus 5%) | 39.79 mW (slow 33.29 mW); 509.3 nJ a page against 508.5 | make peak-power |
| Power over the window, sign-off, with the SRAM clock edges | at most 53.6 mW | 50.99 mW typical | sign-off power and goals |
| Cells after synthesis | 52,000 | 25,091 (release 2.0: 25,832) | make synth; sign-off size |
| Die, pins and pin order | those of release 2.0 | 2,176.80 x 1,394.82 um; ports, pins, pin order and outline equal | sign-off frozen against signoff/release_2_0_pins.def |
| Setup slack, func, shift and capture, every corner, extracted | 0 or more | +0.226 ns (func, slow) | sign-off slack |
| Hold slack, func, shift and capture, every corner, extracted | 0 or more | +0.090 ns (fast) | sign-off slack |
| Static IR drop at 1.25 x sign-off power | 2% per rail | 0.641% VDD, 0.538% VSS | make check-em; sign-off ir |
| Supply current density at 1.25 x sign-off power | under 70% of the DC limit | 26.4% (Metal1 rail), 13.0% on TopMetal1 | make check-em |
| Scan chains | 8, balanced to one flop | 8 of 445 to 446 flops, the 47 spare flops at their ends; shift passes on the final netlist | make check-scan, make scan-description |
| Spare cells | about 1%, within about 150 um of any logic | 517 cells in 47 groups, each flop a scan flop on a chain; 139.8 um worst | views/thornbill_ecc_spares.txt |
| Clock gating | gates on the buffers and decoders | 91 gates in the RTL; each gate within its enable and ceiling in the workload | make check-gating |
| Clock tree | fanout 8 at most | 781 tree cells, 11 levels; skew of clk at slow with OCV 0.423 ns (2.0: 0.479 ns) | make clock-report |
| DRC and LVS | clean | clean | sign-off drc, lvs |
| Equivalence, RTL to synthesized to final netlist | proved | proved in both steps; each step disproves its bad case | make equivalence, make equivalence-case |
| Timing models against the flat layout | within 15 ps + 0.5% | 48 group checks at 3 corners within | make check-timing-model |
| Hand-off views equal to the rebuilt ones | equal | 8 of 8 | sign-off rebuilt |
| Releases 1.0 to 2.0 rebuilt from their commits | GDS and netlist equal to the release notes | equal | make release-1.0 to release-2.0 |

## Status

Closed in this release: the core clock of func is 6.25 ns and setup and hold
are met in every mode at every corner in sign-off; the measured peak is below
41.7 mW and sign-off's power below 53.6 mW; the function, latency, page
period, pins and outline are those of release 2.0; the whole sign-off run and
the release run end in SIGNOFF PASS on one commit; releases 1.0 to 2.0
rebuild equal to their release notes.

Known weaknesses, each written up where it is measured:

- The tree builder's power moves between layouts with the same options (4.0 to
  6.4 mW at 160 MHz, estimated with placement wires, for the SRAM clock
  advances tried), and the flow's own setup figure by up to 0.4 ns between
  layouts that differ in little. The release's figures are sign-off's on the
  built layout (runs/speed_grade.rst).
- No synchronizer MTBF is given: the kit has no metastability constants for
  its flops. The settling time at 160 MHz is in doc/integration.rst.
- Gates whose banks keep their own load multiplexer make a stuck-at-1 fault
  on their enable untestable by scan: such a gate stuck open costs power only
  (doc/test.rst lists them).
- The request ring's length and the row decoder's stage gates follow the
  built CHIEN_POSITIONS of 64 (one Chien cycle a row); other position counts
  were not simulated with them.
- `make rtl-equivalence`, like the release rebuilds, exports release 2.0's
  RTL from the repository's history (commit eb438ca).
- The gating check runs the workload only, and compares each gate with a
  ceiling from one clean run plus 0.02; a gate shut on a load has no bad case
  of its own (the bench fails it).
- The port spacing monitor runs in the core smoke bench (8 pages), not in the
  locked top-level bench.
- A further saving from the syndromes' linearity (about 7.5 mW at 133 MHz,
  dropping the page buffers' reads at levels 1 to 3 and the coset memories'
  use) was not made: it would change the memory set that the requirements fix
  (runs/power_recovery.rst).
- One `macro_mw` figure goes to every instance of an SRAM master, so sign-off's
  power lies about 7.8 mW above what the instances need, mostly on the page
  buffers.
- The spare cells are 1.6% of the block, not 1%: the SRAM strips cut the
  rows into bands under 200 um tall, and each band needs its own row of
  groups to keep within 150 um. The spare flops are on the core clock's tree.
- The process specification gives its current limits at 105 C only. The
  check uses them at 125 C too, and an estimate of the derating is reported.
- Mutants that survive are listed in runs/mutants_coverage.rst with their
  reasons, none reachable by a test that keeps to the interface
  specification.
- Sign-off's rtl check rests some compare points on random runs; the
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
| `make rtl-equivalence` | Proves the synthesized netlist equal to release 2.0's, register by register, but for the registers changed on purpose |
| `make check-gating` | The workload with a counter in every clock gate, against each gate's enable and ceiling |
| `make peak-power` | Power of the workload's steady state on the final netlist at the slow and typical corners |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF at three corners, SDC of each mode and the spare listing in build/handoff/, with a manifest |
| `make views` | Copies the LEF, Liberty, SDC and spare listing views into views/, where they are committed |
| `make release-1.0` to `release-2.0` | Rebuilds an earlier release from its commit and checks it against the release notes |
| `make signoff` | Every stage to GDS, the sign-off command, every own check and every bad case, and lists their failures |

The test command is `make test`. CI runs `.ci/run`, which also runs the
latency, refresh, scan listing, unit-bench and port spacing bad cases, the gating check, the
sign-off groups lock, design, bench, mutants and coverage, the flow through
placement, both equivalence checks and their bad cases, the early sign-off run
on the placed DEF, the floorplan check, and the four release rebuilds with
the pins check. `make signoff SIGNOFF_FLAGS=--release` gives the release run.

The build folder is `build/`. On a long-lived machine you can make it a link to
a folder under /var/cache, because every result is rebuilt from the committed
files, and a stage is redone only when the content of its inputs changes.
