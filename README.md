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
P = 64. Figures come from commit dce423e, the whole sign-off run in
[runs/signoff_whole.rst](runs/signoff_whole.rst), which ended in SIGNOFF PASS,
unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Chien positions | 16 to 64 | 64 | runs/trial_synthesis.rst |
| Page period | at most 2,048 cycles | 2,048 | bench test=workload, RTL and final netlist |
| Latency, first row in to first row out | at most 2,380 cycles | 2,313, on the RTL and on the final netlist | bench test=workload; make latency-final |
| Cells after synthesis (planned about 26,000 at 64 positions, ceiling 52,000) | at most 52,000 | 26,107 | runs/trial_synthesis.rst |
| Placed WNS, func, slow corner, scan, OCV, uncertainty | -0.375 ns or better | +0.608 ns (also make timing on dce423e) | runs/placement_p64.rst |
| Setup slack, func and shift, slow and fast, extracted | 0 or more | +0.355 ns (func, slow) | runs/signoff_whole.rst |
| Hold slack, func and shift, slow and fast, extracted | 0 or more | +0.119 ns (shift, fast) | runs/signoff_whole.rst |
| Static IR drop at 1.25 x peak power | 2% per rail | 0.431% VDD, 0.397% VSS (0.345% at 33.7 mW) | runs/signoff_whole.rst (make check-em) |
| Supply current density at 1.25 x peak power | under 70% of the DC limit | 20.4% (Metal1 rail), 8.8% on TopMetal1 | runs/signoff_whole.rst (make check-em) |
| TopMetal2 spacing of wide lines | 5 um over 50 um runs | met, closest wide pair 6.000 um (the ring) | make check-topmetal2 |
| Scan chains | 8, balanced to one flop | 8 of 529 to 530 flops, shift passes on the final netlist | make check-scan |
| Control outputs known after reset, four states | no x | 6 outputs known at 97 checks, RTL and netlist | make check-reset |
| Clock trees, fanout | 8 at most | 0 of 796 clock nets over 8 | make clock-report |
| DRC and LVS | clean | clean | runs/signoff_whole.rst |
| RTL against the final netlist | equal | rtl check passes (167 compare points rest on random runs) | runs/signoff_whole.rst |
| Equivalence, RTL to synthesized to final netlist | proved | proved in both steps | make equivalence, runs/rtl_equivalence.rst |
| Capture-mode timing, both corners | 0 or more | setup +2.87 ns, hold +0.09 ns | make capture |
| Outline | 1.6:1 at 53% utilization | 2,176.8 x 1,394.8 um die, 1.600:1 core at 52.88% | doc/integration.rst |

The SDC sets no slew limit on clock paths, so no clock slew script is run;
sign-off's electrical check judges slew, capacitance and fanout against the
Liberty limits.

## Status

The block is signed off: the whole sign-off run on dce423e passed all 29
checks that apply (SIGNOFF PASS), and make signoff's own checks passed. No
item is pending. A release run (`signoff run --release`) on the same layout
also passed, 30 checks with the recorded figures compared.

The RTL is frozen from 9667d47, with the outline fixed at 4,347 sites by 345
rows (doc/integration.rst gives the areas and the outline). After the freeze
an RTL change needs a reason from a report, a review or a failing test.

Known weaknesses, each written up where it is measured:

- Via current limits are read as a current per cut, as the technology LEF
  states them; this has not been confirmed against the kit's rules document.
- The rtl check rests 167 of 16,087 compare points (GF(2^6) datapath
  registers and SRAM write data) on random runs; the equivalence check
  proves the whole netlist.
- In the equivalence bad case, the first step (RTL against synthesis) ended
  inconclusive after its 600 s budget rather than with a counterexample; the
  second step catches the case in under a second.
- Six mutants survive (runs/mutants_coverage.rst); none is reachable by a test
  that keeps to the interface specification.
- The capture mode is timed by the project's own run only, since the locked
  limits state no capture mode.
- The coset memories are redundant in function (syndromes are linear), and
  are kept because the requirements list them.

## Using the repository

You need the IHP SG13G2 kit at `$PDK_ROOT`, the tools listed in
[tools/README.rst](tools/README.rst), and the installed sign-off command
`signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | The reference model's tests, the unit benches and the top-level bench's runs in the simulator |
| `make ci-flow` | Synthesis through legal placement, with the flow's checks |
| `make equivalence` | Proves the synthesized netlist equal to the RTL, then the placed netlist equal to the synthesized one |
| `make latency-final` | Runs the workload on the final netlist and records its latency |
| `make final gds` | Clock tree, routing, the routed ECO and the GDS |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC in build/handoff/ |
| `make signoff` | Rebuilds everything, runs the sign-off command and the project's own checks, and lists their failures |

The test command is `make test`. CI runs `.ci/run`, which also runs the
sign-off groups lock, design, bench, mutants and coverage, the flow through
placement, the equivalence check and its bad case, the early sign-off run on
the placed DEF and the floorplan check.

The build folder is `build/`. On a long-lived machine you can make it a link to
a folder under /var/cache, because every result is rebuilt from the committed
files.
