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
[doc/integration.rst](doc/integration.rst) gives the hand-off views and what
the chip top must provide. [doc/design_review.rst](doc/design_review.rst)
keeps the review findings and the tests that cover them. The tools and which
step each runs are in [tools/README.rst](tools/README.rst).

## Targets and results

CHIEN_POSITIONS is 64, so the throughput and latency targets are those for
P = 64. Figures come from commit 68b92e7 (the whole sign-off run in runs/signoff_whole.rst) unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Chien positions | 16 to 64 | 64 | runs/trial_synthesis.rst |
| Page period | at most 2,048 cycles | 2,048 | bench test=workload |
| Latency, first row in to first row out | at most 2,380 cycles | 2,313 | bench test=workload |
| Cells after synthesis (planned about 31,000, ceiling 62,000) | | 26,107 | runs/trial_synthesis.rst |
| Placed WNS, func, slow corner, scan, OCV, uncertainty | -0.375 ns or better | +0.608 ns | runs/placement_p64.rst |
| Setup slack, func and shift, extracted | 0 or more | +0.413 ns | runs/signoff_whole.rst |
| Hold slack, func and shift, extracted | 0 or more | +0.105 ns | runs/signoff_whole.rst |
| Static IR drop at 1.25 x peak power | 2% per rail | 0.43% (0.345% at 33.7 mW) | runs/signoff_whole.rst |
| Supply current density at 1.25 x peak power | under 70% of the DC limit | 23.9% (Metal1 rail), 8.8% on TopMetal1 | runs/signoff_whole.rst (make check-em) |
| TopMetal2 spacing of wide lines | 5 um over 50 um runs | met | make check-topmetal2 |
| Scan chains | 8, balanced to one flop | 8 of 529 to 530 flops | make check-scan |
| DRC and LVS | clean | clean | runs/signoff_whole.rst |
| Capture-mode timing, both corners | 0 or more | setup +2.60 ns, hold +0.09 ns | make capture |
| Equivalence, placed netlist and RTL | proved | inconclusive | make equivalence, open |

## Status

The design is not signed off. The whole sign-off run passed 28 checks and
failed one, rtl, which compares the final netlist with the RTL register by
register. Two items are open, each in [signoff/pending](signoff/pending)
with its figure and cause:

- the sign-off rtl check (232 registers' next states differ, while the final
  netlist is proved equal to the synthesized one);
- the project's equivalence check of the placed netlist with the RTL, which
  ends inconclusive.

Closed: the RTL at full size with all 11 SRAMs, the testbench with its twelve
runs, coverage and mutants, placement within the timing target, and a routed
GDS built by make that passes slack, electrical, DRC, LVS, IR drop, current
density and the other layout checks. The RTL is not yet frozen, and the outline is still sized
from the current netlist.

## Using the repository

You need the IHP SG13G2 kit at `$PDK_ROOT`, the tools listed in
[tools/README.rst](tools/README.rst), and the installed sign-off command
`signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | The reference model's tests, the unit benches and the top-level bench's runs in the simulator |
| `make ci-flow` | Synthesis through legal placement, with the flow's checks |
| `make equivalence` | Proves the placed netlist equal to the RTL |
| `make final gds` | Clock tree, routing, the routed ECO and the GDS |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC in build/handoff/ |
| `make signoff` | Rebuilds everything, runs the sign-off command and the project's own checks, and lists their failures |

The test command is `make test`. CI runs `.ci/run`, which also runs the
sign-off groups lock, design, bench and mutants, the flow through placement,
the equivalence check, the early sign-off run on the placed DEF and the
floorplan check.

The build folder is `build/`. On a long-lived machine you can make it a link to
a folder under /var/cache, because every result is rebuilt from the committed
files.
