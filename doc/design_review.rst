Thornbill-ECC design review
===========================

The plan was reviewed against the customer's requirements before design work
started, and again later by a second reading. Each row below gives a case that
failed on the plan as it stood, its severity, the fix now in the specification,
and the test or run that covers it. Bench runs are named by their plusargs
(``test=NAME``) and layout runs by their record under runs/.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The row decoder writes a row's estimate K cycles after reading it, so
       the last rows of D(1,1) are written into the single-port
       decided-symbol memory while U(1,0) reads it every cycle, and the page
       period leaves no slack to stall.
     - high
     - Four estimates are packed in a word, so each side uses the port one
       cycle in four, and a one-word holding register keeps a finished word
       until the port is free.
     - test=workload at the maximum page rate; the assertion in
       sram_1p_256x32 that fails on two accesses in one cycle.
   * - 2
     - With D0 U0 D1 U1 ordering at P = 64 and K = 8, frame 0's last estimate
       arrives 57 cycles before U(1,0), and a fast outer decoder overwrites
       frame 0's table with frame 1's corrections during U(1,0).
     - medium
     - Burst order D0 D1 D2 U0 D3 U1 U2 U3 at levels 1 to 3, which leaves at
       least 128 - K cycles, and one correction table per frame.
     - test=workload (8, 4 and 2 wrong symbols in every frame);
       test=special (wrong symbols at the same rows of adjacent frames).
   * - 3
     - Row 63 sits at the point 0, so two bit errors in row 63 alone give
       Z_0 = Delta and Z_1 to Z_15 = 0; a plain key equation declares the page
       uncorrectable or passes row 63 wrong.
     - high
     - A_i is decoded as a singly extended code with two hypotheses, row 63
       correct or wrong (specification, section Outer decoding).
     - test=special (row 63 alone, with row 0, among the maximum wrong
       symbols); the reference model's own tests.
   * - 4
     - A Chien search over 64 positions tests alpha^63 = 1, a copy of
       position 0: one error at bit 0 gives two roots and flips bit 63 too,
       and an error at bit 63 alone is never corrected.
     - high
     - Chien over positions 0 to 62; bit 63 from the root count and p; pass
       rules stated.
     - test=special (bit 0, bit 63 and both, at each level).
   * - 5
     - Without a page marker, a core reset at row 100 with the source holding
       row 100 makes the input take row 100 as row 0, and every later page is
       misframed.
     - high
     - in_first port; rows dropped until in_first; a gap or a misplaced
       in_first ends the page with a framing error.
     - test=framing.
   * - 6
     - An APB reset after an odd number of pages clears the toggle
       synchronizer while the core's toggle is 1, so an event fires, counts
       are added twice and irq rises with no new page.
     - high
     - rst_n also reaches the pclk domain; the edge detectors follow their
       synchronizers during either reset and two pclk cycles after; results
       in flight are dropped; minimum reset lengths of 16 clk and 4 pclk.
     - test=apb_reset, test=core_reset, test=both_resets.
   * - 7
     - The accumulated coset leaders were never cleared, so page k's leaders
       offset page k + 1's level-2 syndromes, and the first page after reset
       reads random contents.
     - medium
     - The coset read is taken as zero in U(1,f).
     - test=workload (consecutive pages with different symbols); netlist
       runs from random start states.
   * - 8
     - One locator copy per 8 evaluators loads each register bit about 23
       times, against the kit's fanout limit of 8.
     - medium
     - Locator registers duplicated so that none drives more than 8 loads,
       kept through synthesis.
     - Synthesis cell count; placed slow-corner timing of the Chien cycle;
       the sign-off electrical check.
   * - 9
     - SRAM input hold at the slow corner was understated: write data and
       masks need about 1.05 ns and addresses 0.95 ns, while a register beside
       the coset macro feeding its own write data through one XOR gives about
       0.4 ns.
     - medium
     - Hold met by the SRAM clock latency and delay cells, about two for each
       driven data and address pin, counted in the cell estimate.
     - Hold at the fast and slow corners in the first full pass; sign-off
       slack.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - Errors at bits 0, 23, 29, 42 and 53 of one row give S_1 = S_3 = 0,
       S_5 = S_7 = alpha^21 and p = 1. A degenerate solver returns a locator of
       1, the rule "root count equals degree" holds with 0 = 0, and the row
       leaves with six wrong bits and no flag, although B_4 detects five
       errors.
     - high
     - A row also fails when the errors found do not reproduce p and every
       syndrome S_1 to S_(2i-1).
     - test=uncorrectable (the five-error row); the reference model's own
       test, seen to fail with the rule removed.
   * - 11
     - A page cut after 100 rows and followed at once by a page with in_first
       had three readings: the second page dropped, the second page started,
       or held for a page period although its first row had transferred.
     - medium
     - An early in_first ends the broken page and starts the new one, and the
       page period counts from the first row of the last complete page.
     - test=framing (a page cut after 100 rows followed at once by a good
       page).
   * - 12
     - rst_n alone falling 50 ps before the pclk edge that loads a result can
       change the load condition inside the setup window while the core reset
       clears the held data, so software reads a count that never existed.
     - high
     - The held data has no reset; rst_n reaches the pclk domain through a
       two-flop synchronizer that blanks the detector, and the toggle takes
       three flops, so blanking arrives first.
     - test=core_reset (rst_n asserted in each cycle of a window around the
       result crossing).
   * - 13
     - In scan capture (test_mode 1, scan_en 0) the clock mux runs the APB
       registers from clk, so the crossings become same-clock paths that
       neither func nor shift times; a 0.6 ns late APB branch with a 0.3 ns
       path breaks capture.
     - medium
     - A capture mode of the specification: test_mode 1, every register on
       clk at 40 ns, without the crossing exceptions, judged by sign-off for
       setup and hold at every corner.
     - Sign-off's capture mode (slack, sdc, constrained, clocks, electrical
       and crossings at the slow, typical and fast corners), from
       runs/capture_scan_enable.rst on.
   * - 14
     - Every mode held scan_en by case analysis (0 in func and capture, 1 in
       shift), so the path from the scan_en port through its buffer tree to
       each scan flop's select and each clock gate's test enable had no setup
       or hold check; a slow tree would break the first capture edge after a
       shift unseen.
     - medium
     - scan_en is left free in capture, with a port budget of 10 ns (a
       quarter of the test clock), so its paths are timed and repaired with
       the shift and functional paths.
     - Sign-off's capture mode at every corner; scan_en's worst setup and
       hold in runs/capture_scan_enable.rst.
   * - 15
     - The clock report gave clk 0.517 ns of skew over its registers at the
       slow corner, against +0.355 ns of worst setup slack. The tree was
       balanced on wire estimates that put the trunks crossing a strip pair
       at half their extracted capacitance, so half the ungated registers
       arrived up to 0.2 ns late once routed.
     - medium
     - The tree is balanced on estimates from the kit's extraction rules,
       with leaf clusters of at most 200 um and clock nets routed first
       within a length bound. The SRAM clock advance (about 0.73 ns at the
       slow corner) stays, stated in the specification with its reason.
     - ``make clock-report`` (skew by branch) and runs/clock_skew.rst;
       sign-off's clocks and slack checks.
   * - 16
     - The bench fixed the latency at the first page's figure and held each
       run only to the range 2,304 to 2,380 cycles, so a design whose
       latency moved by one cycle (2,314) passed every run, although the
       lockstep checker needs one fixed latency.
     - medium
     - The specification states the built tail (9 cycles) and latency
       (2,313 cycles at P = 64), and the bench holds every row of every run
       to that one figure.
     - Every bench run; ``make latency-case`` (one output stage added, seen
       to fail with 2,314 against 2,313), in CI.
   * - 17
     - The first equivalence step had only one bad case, two output pins
       swapped, which ended inconclusive after its budget, so the step had
       never been seen to find a fault.
     - low
     - A second bad case ties out_valid's register input to 1 in a copy of
       the synthesized netlist, which the first step disproves with a
       counterexample; an inconclusive end still fails.
     - ``make equivalence-case`` in CI (runs/equivalence_cases.rst).
   * - 18
     - The current-density check read each via's DC limit per cut from the
       technology LEF without confirming it, and a limit per square micron
       would have been about 28 times lower.
     - medium
     - The limits are typed in from the SG13G2 Process Specification,
       section Maximum Current Densities, which states vias per cut, and the
       check uses the lower of that and the LEF's figure. The document gives
       its limits at 105 C only, so the check uses them at 125 C too and
       reports an estimate of the derating.
     - ``make check-em`` and ``make check-em-case`` (a TopVia1 over the
       document's limit); runs/peak_power.rst.

Release 1.1 change
------------------

The rows below were found while the page refresh threshold was specified and
built as an ECO on the release 1.0 layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - A REFRESH_THRESHOLD write can land on the pclk edge that loads
       PAGE_STATUS, and the first wording of the change did not say which
       threshold judges that page.
     - medium
     - The page is judged on the loading edge against the threshold held
       before it, and the new value applies from the next page. The
       interface document states this and adds the rows to the table of
       requests that meet.
     - ``test=registers`` (writes on the loading edge that lower and raise
       the threshold, and one edge earlier), the unit bench's delay sweep,
       and ``make refresh-case`` (a copy that judges with the new value fails).
   * - 20
     - Judging the refresh from PAGE_STATUS a cycle later would have put the
       page's corrections through an adder after the crossing, and judging it
       on the loading edge puts the adder on the crossing itself.
     - low
     - The sum and compare sit between the held page result and one register
       that loads on the synchronized toggle's edge, as PAGE_STATUS does. The
       crossing's entry names that register, and the path is bounded by the
       crossings' set_max_delay of 7.5 ns (3.1 ns of slack at slow).
     - Sign-off's crossings and slack checks.
   * - 21
     - Synthesis of the changed RTL restructures logic well beyond the APB
       registers (2,754 register inputs differ in structure), so copying
       structurally changed cones would have redone most of the block.
     - medium
     - eco/1_1/eco_patch.py compares each APB register input's function, on
       every input pattern where it has at most 20 inputs and on 49,152
       random patterns otherwise, and copies only the 13 changed cones and
       the 15 added registers. A change that random patterns miss would leave
       old logic in the layout.
     - ``make equivalence`` proves the final netlist against the new
       synthesis register by register, and sign-off's rtl check compares it
       with the RTL.
   * - 22
     - The clock tree's leaf buffers near the APB registers each drive eight
       sinks, the kit's fanout limit, so no added flop could join one.
     - medium
     - The ECO clones the nearest leaf buffer on the first net up the tree
       that has room, and hangs up to eight added flops on each clone.
     - Sign-off's clocks, electrical and slack checks; ``[frozen]`` lists
       the clones and the added flops on the clock tree.
   * - 23
     - Sign-off's equivalence check left one SRAM data input
       (u_syndrome_memory1 B_DIN[24]) undecided at its conflict limit when
       the final netlist, whose logic outside the APB registers is release
       1.0's, was compared with the new synthesis.
     - medium
     - The netlist that sign-off compares is release 1.0's synthesis with the
       same patch as the layout. The new synthesis stays the reference of
       ``make equivalence``, which proves it equal to the RTL and to the
       final netlist.
     - Sign-off's equiv and rtl checks; ``make equivalence``.
   * - 24
     - The worst functional path of release 1.0 drove a 255 fF route round
       a strip pair through a size-1 buffer that repair had sized on a
       64 fF estimate.
     - medium
     - The ECO resizes each SRAM read data buffer whose extracted load is over
       a quarter of its limit where the larger cell fits in place, and
       inserts a buffer after it elsewhere.
     - runs/read_path_1_1.rst; sign-off's slack check.
   * - 25
     - Sign-off's power check weighed each SRAM clock edge by the time that
       the port is enabled, and judged the drop at a third of the macros'
       power.
     - medium
     - ``[power] macro_mw`` adds the largest instance's missing edge power to
       each SRAM master, and check-em scales from sign-off's own power.
     - Sign-off's power and ir checks; runs/sram_clock_power.rst;
       ``make check-em-case`` (a run below the measured peak).

Release 1.2 change
------------------

The plan of the failed-rows refresh and its metal-only ECO was reviewed
against the customer's requirements before the layout work, from the
requirements and the plan alone. The rows below are that review's findings,
with the tests and runs that answer them. Row 36 stays open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - Cases that set only the low bits of FAILED_ROWS pass an RTL copy that
       reads the field one bit short, and a single threshold write on the
       loading edge need not reach the failed-rows term's guard.
     - high
     - The unit bench sets each of the nine bits alone, below the threshold,
       at 0 and on an uncorrectable page. The top-level bench adds a page
       with 256 failed rows (bit 8 alone) and a write of 0 on the loading edge
       of a page with failed rows over a threshold of 2047.
     - ``test=registers`` cases 4, 5 and 10 to 14; the unit bench;
       ``make refresh-case`` with the field's top bit left out.
   * - 27
     - Only two patched RTL copies were planned, so nothing showed that the
       bench fails when the failed-rows term loses its threshold guard or its
       uncorrectable mask.
     - medium
     - Seven copies: the 1.1 rule, the new threshold used on the loading
       edge, the term dropped, the field taken from the previous page, the
       guard left off, the mask left off and the top bit left out.
     - ``make refresh-case`` (in CI); the bench fails each copy with a refresh
       case message.
   * - 28
     - An OR of held bits that change at any pclk phase could put a hazard on
       the register's D pin.
     - medium
     - The OR enters the a22oi's B pair, whose other input carries
       result_event. Outside the loading edge that input is 0, so the pair is
       0 whatever the OR does.
     - The plan's structure (runs/eco_1_2.rst); sign-off's crossings and
       rtl checks.
   * - 29
     - The nine new start points of the crossing into refresh_due might fall
       outside the clk to pclk bound, and the new gates cut into the worst
       crossing path.
     - medium
     - The 7.5 ns maximum delay between the clocks covers every path from
       result_data. The worst crossing path keeps 2.33 ns at slow in the
       flow's extraction (2.94 in 1.1), and the field bits 4.50 ns.
     - Sign-off's crossings, exceptions and slack checks; runs/eco_1_2.rst.
   * - 30
     - A full reroute of the nets that gain a load could change their other
       wires and break the Metal5 hold, and the splice could lose the
       non-default rules of the clock nets.
     - medium
     - Every net but the 24 changed ones is held as special wiring with its
       own shapes, and the changed nets route on Metal1 to Metal4. A layer
       comparison lists every net whose wires changed.
     - make release-1.2 (24 changed nets, none other; Via4, Metal5 and the
       top layers unchanged; a moved Metal5 wire fails it); sign-off's
       ``[frozen]`` layers, drc, lvs and routing.
   * - 31
     - Long new nets on small spare gates can break the antenna rule, and the
       usual diode adds a cell.
     - medium
     - The route cures antennas with metal bridges only.
     - The route and the router's check of the whole layout (0 antenna
       violations); sign-off's antenna check.
   * - 32
     - A spare used as a NOR or an OR needs a constant 1 where its input was
       tied low, and a pin taken off its tie could float.
     - low
     - Each constant comes from its own group's tie cells, whose fanout stays
       within 8. The edits stop on a pin that is not on the net they expect.
     - Sign-off's lvs, structure and electrical checks; the proof of the final
       netlist's cone.
   * - 33
     - refresh_due is a scan flop, and an edit of its scan pins or its chain
       would break the chains.
     - medium
     - The edit moves one input of the a22oi that drives D. The scan pins and
       the chains are those of 1.1.
     - ``make check-scan`` and ``make scan-description`` on the final
       netlist.
   * - 34
     - The rebuilt releases must equal their release notes bit for bit, and
       the comparison must be seen to fail.
     - medium
     - make release-1.0 and release-1.1 compare GDS and netlist with the
       release notes' SHA-256, and a copy of the list with one digit changed
       must fail.
     - ``make release-1.0``, ``make release-1.1`` and
       ``make release-compare-case`` (in CI and make signoff).
   * - 35
     - The 9-bit field could wrap if a row counted at more than one level.
     - low
     - FAILED_ROWS counts rows, at most 256, which 9 bits hold.
     - The specification (section on page figures); ``test=registers``
       case 14 (256 failed rows).
   * - 36
     - The reset runs do not use pages whose only reason to ask is failed
       rows, so a reset in mid-transfer is not tried on the new term.
     - medium
     - Open. The term is judged from the same held result and edge as the
       1.1 threshold, whose reset runs pass.
     - ``test=core_reset``, ``test=apb_reset``, ``test=both_resets`` (the
       threshold term only).
   * - 37
     - A threshold write from 0 to a non-zero value on the loading edge of a
       page with failed rows, both terms true at once, and a STATUS write
       of 1 to REFRESH on the edge that a failed-rows page sets it, were no
       cases of their own.
     - low
     - The unit bench sweeps the write from 0 across the loading edge (the
       page is judged against 0), runs pages with both terms true, and sweeps
       the STATUS write across the setting edge with IRQ_REFRESH set and
       clear.
     - The unit bench; each case fails on its own broken RTL copy
       (runs/mutants_coverage.rst).

Release 2.0 power recovery
--------------------------

The analysis and plan of the power recovery (runs/power_recovery_plan.rst) were
reviewed from the requirements and the plan alone, before the RTL changed.
The review found 23 faults (6 high, 12 medium, 5 low). The rows below give each
with what was done and the check or run that answers it. Rows 38, 39 and 45
changed the plan itself: the savings that the plan claimed did not add up, so
the recovery took in more banks, a ring for the row decoder's requests, fewer
locator copies and the clock tree's buffer choice (runs/power_recovery.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 38
     - Recomputed from the plan's own figures, its six items save 3.3 to
       5.2 mW, not 8, which leaves the peak at 37 to 39 mW, over the bound of
       35.9 mW.
     - high
     - Every bank of 8 bits or more in every unit got a gate; the coset
       memories no longer write the level-3 leaders, which no level reads;
       the row decoder keeps its requests in a ring and feeds its evaluators
       from 8 locator copies in place of 32; the tree is built from buffers
       with a leaf slew aim.
     - ``make peak-power`` on the final netlist; runs/power_recovery.rst.
   * - 39
     - Rows come every second cycle at the peak (1,024 decodes a page
       period), so gating the row decoder's stages by row valid saves about
       10% of their edges, not the 2.6 mW of item 2.
     - high
     - Measured: each stage gate opens 50.0% of the window against 55.9% for
       the unit gate. The stage gates stay (they cost no area), and the row
       decoder's saving comes from the ring and the copies.
     - ``make check-gating`` (open share of each gate); runs/power_recovery.rst.
   * - 40
     - A stage gate opened by the valid bit of the row it holds stays shut on
       the cycle in which an empty stage must take the first row after reset
       or after a gap.
     - high
     - Each stage gate opens on the valid of the row that enters the stage
       (row_valid[k] is set while stage k-1's row moves into stage k), and
       row_valid stays on the unit's clock with its reset.
     - The row decoder unit bench (a row in the first cycle after reset,
       rows after pauses at every ring position); ``test=core_reset``,
       ``test=both_resets``.
   * - 41
     - A gate below the unit gate whose enable comes only from registers on
       the unit's gated clock shuts the first stage on the unit's first edge
       after idle.
     - high
     - The first stage's gate opens on request_valid, the same request that
       opens the unit gate; later stages take their enables from row_valid on
       the unit's clock.
     - The row decoder unit bench; the workload's burst starts (4 a page
       period).
   * - 42
     - Each load condition moved to a gate's enable loses the delay from the
       gate down to its leaves; nested gates and large groups lose more.
     - high
     - Gating checks are timed as setup and hold at every gate's enable and
       test enable pin, at every corner with OCV, after the tree.
     - Sign-off slack (gating checks in func, shift and capture at slow,
       typ and fast); the flow's checks at placement and final.
   * - 43
     - Deciding dropped SRAM accesses from one trace's data would drop writes
       that other pages need.
     - high
     - Only accesses that the schedule makes useless for all data were
       dropped: the coset memories' level-3 writes, which no level reads. No
       access depends on data.
     - The bench's 12 runs (random pages, seeds 1 and 2); ``make
       rtl-equivalence`` with the coset write enables listed as changed.
   * - 44
     - A zero-detect on dropped loop writes would sit at the end of the row
       update loop, and a dropped read with a kept write would write stale
       data.
     - medium
     - No data-dependent drop was made. The level-3 coset drop comes from the
       registered update level, off the loop's data path, and drops the write
       only (the read at level 3 takes the level-2 leader).
     - Sign-off slack on the loop at slow; the bench.
   * - 45
     - Item 1 claimed 3.0 mW where the banks' load shares allow about 2.3 mW.
     - medium
     - Savings are given from the measured open shares and the power engine
       on the final netlist, not from per-flop estimates.
     - runs/power_recovery.rst.
   * - 46
     - A read-data register gated by the access enable loads stale data on
       the first edge of a burst and misses the last word.
     - medium
     - Every read-data gate opens on the registered read (read_pending), one
       cycle after the access.
     - The storage unit bench (single reads on each port, scan enable
       toggled); ``make check-gating-case`` (read gate forced open).
   * - 47
     - Gating the launch registers of the row update loop (syndrome and
       coset read data) delays their clock against the SRAM write ports.
     - medium
     - The tree builder balances the gated branches with the others; the
       loop is timed with propagated clocks.
     - Sign-off slack and clocks (port registers near their mean arrival).
   * - 48
     - An APB bank gate on pclk with an enable formed from clk events would
       sample an unsynchronized enable.
     - medium
     - The APB gates are clocked by pclk and enabled only from pclk registers
       (synchronized result and framing events, APB write strobes).
     - Sign-off crossings; ``test=apb_reset``, ``test=both_resets``.
   * - 49
     - Synchronous clears folded into a bank's next state are lost if the
       gate opens on the load alone.
     - medium
     - Each gate opens on the bank's whole load condition, clears included
       (the counters' gate opens on clear or apply, the accumulator's on its
       valid, which covers its clear).
     - ``make rtl-equivalence``: every gated bank with a load enable is
       proved equal to release 1.2's register by register; ``test=registers``
       (APB clears).
   * - 50
     - Banks that now hold between rows keep their power-up value until the
       first row, where release 1.2 flushed them at every edge.
     - medium
     - The east output registers keep their reset and are zero whenever
       out_valid is low; the held registers are read only under their row's
       valid.
     - Sign-off gatesim (random starts and all ones); ``make check-reset``.
   * - 51
     - Nothing said which readers take the registers that now hold, or that
       east out_data between valid beats stays as it was.
     - medium
     - tests/cases/equivalence/changed_registers.txt lists each such register
       and why nothing reads it; out_data and out_status are zero between
       rows as in release 1.2.
     - ``make rtl-equivalence`` (those registers cut, all others proved);
       the bench, which checks out_data with valid low.
   * - 52
     - A register-by-register proof cannot pass where registers change state
       on purpose.
     - medium
     - The changed registers and pins are cut into inputs of both netlists;
       every other register is proved equal to release 1.2's.
     - ``make rtl-equivalence`` and its bad case (a widened load condition).
   * - 53
     - A gating check that compares passed edges with loads fails group and
       delayed-read gates by design, and has no case of a gate shut on a
       load.
     - medium
     - The check fails a gate that passes an edge its enable and test enable
       do not ask for, holds back an asked-for edge, or passes more of its
       input edges than its committed ceiling.
     - ``make check-gating`` and ``make check-gating-case`` (three gates
       forced open). Open: a gate shut on a load has no bad case of its own;
       the bench fails it.
   * - 54
     - The clock tree item counted again the leaf saving of items 1 and 2,
       and a tree without delay cells could move cost into hold buffers.
     - medium
     - The tree's own change is the leaf slew aim and buffers only; its
       effect is measured on the same RTL.
     - runs/power_recovery.rst (the tree before and after); sign-off slack
       (hold at fast).
   * - 55
     - Gating the row input and output registers puts port registers behind
       a gate, which moves their clock against valid and ready.
     - medium
     - Kept: the tree balances them, and the port budgets are judged with the
       propagated clock.
     - Sign-off slack (port budgets) and clocks (port-register skew).
   * - 56
     - Item 5's 1.28 mW is the row decoder's whole combinational power; only
       toggles outside valid rows can go.
     - low
     - Not claimed; the copies' change lowers the evaluators' input fanout
       instead.
     - runs/power_recovery.rst.
   * - 57
     - One gate over six page buffer read registers opens for any of them.
     - low
     - Each read register has its own gate.
     - ``make check-gating`` (each gate's share).
   * - 58
     - Stuck-at-1 faults on the enables of gates whose banks keep their load
       multiplexer are untestable; shift across gated and free links is not
       checked.
     - low
     - Every gate's test enable is scan_en. The untestable faults are
       listed in doc/test.rst.
     - ``make check-scan`` (shift on the final netlist); sign-off slack in
       shift at fast.
   * - 59
     - The bound and the aim have no stated source or corner.
     - low
     - Both are the release's targets at typ: at most 15% and 20% below
       release 1.2's measured 42.21 mW.
     - runs/power_recovery_plan.rst.
   * - 60
     - Several figures of the plan did not agree (flop counts with the spare
       flops, bank sums, per-flop ranges).
     - low
     - The plan's tables are corrected from the breakdown script's output;
       4,253 scan flops and 47 plain spare flops make 4,300.
     - runs/power_recovery_plan.rst.

Release 3.0 speed grade
-----------------------

The timing study and plan of the 160 MHz speed grade
(runs/speed_grade_plan.rst) were reviewed from the requirements and the plan
alone, before the RTL changed. The review found 21 faults (5 high, 9 medium,
7 low). Rows 61, 72 and 81 changed the plan: the fallback of registered writes
was dropped, the scan ports keep release 2.0's budget, and the routing layer
change keeps the clock on Metal1. The trial that the rows cite is the build of
the plan's four fixes, timed by sign-off's timing group. Row 82 was found
later, by the first whole sign-off run, and changed the plan's second fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 61
     - The registered-write fallback makes the row update two cycles where the
       requirements give it one, and its read-after-write argument leaves out
       fills, the coset leaders' read-modify-write and level-4 writebacks.
     - high
     - The fallback is dropped from the plan. No fix adds a register, and
       computing the update a cycle earlier is named as the alternative.
     - runs/speed_grade_plan.rst; ``make latency-final`` and the bench's
       latency and page period checks.
   * - 62
     - Static IR drop and current density are not planned again, though the
       clock alone raises power by a fifth.
     - high
     - Both are judged at 1.25 times the new sign-off power. Release 2.0 had
       0.497% and 0.442% of drop and 23.1% of the current limit at 1.25
       times 42.6 mW, so 1.25 times 53.6 mW leaves both far inside their
       limits if they scale with power.
     - Sign-off ir; ``make check-em`` (runs/speed_grade.rst).
   * - 63
     - Hold at the write inputs is understated: the 0.05 ns uncertainty, OCV
       on both branches and the built advance's error are left out, and the
       fast corner is argued only.
     - high
     - Hold is repaired in every mode at slow and fast with its 0.1 ns
       margin, and judged by sign-off. On the trial the worst hold into a
       port B input was +0.287 ns at slow and +0.104 ns at fast
       (``u_coset_memory_lo`` ``B_DIN[8]``), which is the block's worst hold.
       The release keeps release 2.0's advance of 0.7 ns for every port
       (row 82).
     - Sign-off slack (hold, every mode and corner).
   * - 64
     - Dropping the read registers' load multiplexer is argued, not proved.
     - high
     - The RTL is proved equal to release 2.0's register by register, with
       the clock gates read as enables (no register cut), and the gating
       check counts each read gate's edges against its enable.
     - ``make rtl-equivalence``; ``make check-gating``; the bench.
   * - 65
     - The sign-off power goal (53.6 mW) lies 28% above the 41.7 mW bound,
       and the costs of repair, hold cells and the tree are not counted.
     - high
     - The two figures measure different things: the bound holds the
       measured peak (``make peak-power``, the steady-state window, SRAM
       edges weighed at their edges), and the goal holds sign-off's power
       (the same window with SRAM edges weighed by time, and macro_mw). Both
       are held. The trial's peak was 39.77 mW at typ, with the tree, the
       repair and the hold cells in it; the breakdown is in the record.
     - ``make peak-power``; sign-off goals (runs/speed_grade.rst).
   * - 66
     - The trial's +0.109 ns was the router's own figure, below the 0.2 ns
       that the plan gives as its error against sign-off.
     - high
     - Sign-off's timing group was run on the trial before the RTL was
       committed: setup +0.111 ns, hold +0.104 ns, every mode and corner.
     - runs/speed_grade_plan.rst; the release's sign-off runs.
   * - 67
     - A read advance of 1.0 ns takes setup from the port A inputs and adds
       to the read registers' hold.
     - medium
     - Both are timed. On the trial the worst port A input setup was
       +0.343 ns (``A_ADDR[7]`` of buffer 2) and the read registers' worst
       hold +1.24 ns at fast. The release keeps 0.7 ns (row 82).
     - Sign-off slack (setup at slow, hold at fast).
   * - 68
     - The gates' enable losses are understated, and the bank gates are not
       reported again.
     - medium
     - Gating checks are reported as their own class. On the trial the worst
       gating setup was +1.126 ns at slow and the worst gating hold +0.258 ns
       at fast.
     - Sign-off slack (gating); runs/speed_grade.rst.
   * - 69
     - The planned advances are taken as built, and the tree missed 2.0's by
       up to 0.22 ns.
     - medium
     - The record gives each macro pin's built arrival against the register
       mean, and the slack is judged on the built tree, not on the targets.
     - ``make clock-report``; runs/speed_grade.rst.
   * - 70
     - Port A would run 0.6 ns ahead of port B, which moves the spacing of
       a read and a write of one word.
     - medium
     - A monitor in the core smoke bench counts, for each two-port memory,
       reads of a word in the cycle of its write or the cycle after, and
       fails on any. None occurs. It stays, though the release clocks both
       ports together (row 82).
     - ``make test`` (core_smoke_tb); ``make port-spacing-case``.
   * - 71
     - Checks other than setup and hold (slew, capacitance, fanout, pulse
       width, recovery and removal) are not shown at 6.25 ns.
     - medium
     - Sign-off's timing group judges them all; the trial passed slack
       (57 items), electrical (28) and clocks (18).
     - Sign-off slack, electrical and clocks.
   * - 72
     - Hold cells on pins shared by short fill paths and the long update
       path can undo the update's setup.
     - medium
     - Setup is judged after the hold repair; the final stage repairs setup
       again after it. On the trial the worst port B data setup was
       +0.272 ns.
     - Sign-off slack (setup at slow).
   * - 73
     - Scan capture is not covered, and the read gates' test enable decides
       what the read registers capture.
     - medium
     - Every read gate's test enable is scan_en, so in capture the gate
       follows the read as in function and the register loads only after a
       read.
     - ``make check-scan``; sign-off slack in capture.
   * - 74
     - The release's sign-off configuration, build route and hand-off views
       are not named.
     - medium
     - The configuration adds the period and power goals to the locked
       limits, the release is rebuilt from synthesis by make, and make
       handoff writes every view again.
     - ``make signoff``; sign-off rebuilt.
   * - 75
     - Latency and page period are claimed, not measured.
     - low
     - Both are measured on the RTL and the final netlist.
     - The bench (latency 2,313, page period 2,048); ``make latency-final``.
   * - 76
     - The restated crossing bounds are worded wrongly (6.25 ns equals the
       core period), and recovery and removal are not named.
     - low
     - The wording is corrected; every bound is a set_max_delay with
       -ignore_clock_latency, and recovery and removal are part of sign-off's
       slack.
     - Sign-off constrained and slack.
   * - 77
     - Synchronizer resolution time falls by 1.25 ns, and no MTBF is
       given.
     - low
     - The settling time at 160 MHz is given in the integration notes. The
       kit gives no metastability constants for its flops, so no MTBF is
       computed; this is listed as open.
     - doc/integration.rst.
   * - 78
     - Tying the func scan port budget to the core period changes it
       unstated.
     - low
     - The scan ports keep release 2.0's 1.875 ns, above a quarter of the
       new period.
     - Sign-off sdc (port budgets).
   * - 79
     - The study table looks copied: typ setup mirrors slow, and shift,
       capture and hold repeat.
     - low
     - The table was read again from sign-off's reports. The figures are as
       timed; the shift and capture worst paths are the same paths at 40 ns,
       and the worst hold path is the same in every mode.
     - runs/speed_grade_plan.rst.
   * - 80
     - The first fix's cell count covers only the failing endpoints.
     - low
     - The change covers every read register (344 flops); synthesis gave
       25,091 cells against release 2.0's 25,832.
     - runs/speed_grade.rst.
   * - 81
     - Taking Metal1 from all signal routes is out of proportion to one
       track of overflow.
     - low
     - Kept, for the router's time and the SRAM edges, and the floorplan
       check now holds signals to Metal2 to Metal5 and clocks to Metal1 to
       Metal5. The clock keeps release 2.0's range: a trial with the clock
       from Metal2 up had a heavier tree (1.9 mW), though row 82 shows that
       the tree's weight also moves between runs with the same layers.
     - ``make check-floorplan``; sign-off routing, antenna and drc.
   * - 82
     - Found by the first whole sign-off run, after the review: with the
       read ports 1.0 ns and the write ports 0.4 ns ahead, the tree built
       the registers' later arrival with a level more and larger buffers.
       Sign-off's power was 53.675 mW against its goal of 53.6 mW (the tree
       8.22 mW against 5.66 mW in the trial), and the measured peak 42.47 mW
       at typ against the 41.7 mW bound.
     - high
     - Each SRAM read register is placed beside its read data pin after
       global placement, which takes the wire off the access, and every SRAM
       clock pin keeps release 2.0's single advance of 0.7 ns.
     - Sign-off slack and power; ``make peak-power``; runs/speed_grade.rst.

Release 4.0 production test
---------------------------

The production test plan (runs/production_test_plan.rst) was reviewed from the
requirements and the plan alone, before the RTL changed, with the kit's SRAM
datasheets, Liberty and models at hand. The review found 25 faults (6 high, 11
medium, 8 low). Rows 92 and 93 changed the plan: port B is written through
port B and read through port A, and one register drives all BIST_DIN pins.
Rows 86 and 95 changed the RTL before its first run: the request synchronizer
resets to 1, and every start write ends in one MBIST_DONE. Rows 108 to 110
were found later, by the bench, the trial layouts and the first whole
sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 83
     - A start refused by the core may answer with a pulse shorter than a
       pclk period, which the three-flop synchronizer can miss, leaving BUSY
       at 1.
     - high
     - The answer is a level of a four-phase handshake: the core holds it
       until it sees the request fall, and the APB side drops the request
       only on the answer's edge.
     - The refused-start and start-during-page runs of the top-level bench.
   * - 84
     - A short rst_n can pass unseen by the APB side, and a core reset that
       comes after the answer rose can reset the held result before the APB
       side loads it, which reads as a pass.
     - high
     - rst_n lasts at least 16 clk cycles (the specification's minimum), which
       the APB side's two-flop copy always sees. The held result has no reset,
       as the page result, so a load that meets a core reset takes a whole
       result, and DONE needs the core's ran flag, which a reset cannot set.
     - The core-reset run of the top-level bench.
   * - 85
     - A request left high across rst_n can start a test after the APB side
       has aborted, because the synchronizer stages reset to 0.
     - medium
     - The request synchronizer and its seen flop both reset to 1, so a high
       request after reset is no rising edge.
     - The core-reset run of the top-level bench.
   * - 86
     - A start can be taken while the core is in reset and then hang.
     - medium
     - A start is refused while the core reset is seen in the APB domain
       (the blanking window).
     - The core-reset run of the top-level bench.
   * - 87
     - After presetn a stale answer can set DONE, and a start in the first
       pclk cycles can be taken while the core still runs the old test.
     - medium
     - An answer counts only while BUSY. The core-state synchronizer resets
       to busy, and starts are refused until it has shown the core idle once.
     - The APB-reset run of the top-level bench.
   * - 88
     - Minimum reset lengths, both resets together and an access in the first
       cycle after a reset are not given for the test.
     - medium
     - The specification's reset minimums (16 clk, 4 pclk) hold for the test,
       and both resets together reset the whole block. The bench makes an APB
       access in the first pclk cycle after a test.
     - The specification's reset table; the top-level bench.
   * - 89
     - Software cannot see when the decoder is idle, so a start may be
       refused for reasons it cannot see.
     - low
     - Not changed. The core counts as busy until 2,560 cycles after it last
       accepted a row, and REFUSED with MBIST_DONE tells software to try
       again. Superseded by row 108.
     - Listed as a weakness.
   * - 90
     - rst_n in mid-test drops BIST_EN with an access in flight, and leaving
       test mode after scan can raise BIST_EN from a shifted mode flop.
     - medium
     - The specification says the memories are undefined after an abort. The
       test guide asks for rst_n across every change of test_mode, which
       resets the mode flops.
     - The wrapper assertions (reset edges excluded); the test guide.
   * - 91
     - A read on port A and a write on port B in one cycle are never made, so
       faults between the ports escape, and the kit's model hides a collision
       at one address.
     - medium
     - Not tested. Each two-port wrapper now asserts that the two ports never
       access one address in one cycle; no run of the bench trips it.
     - Wrapper assertion; listed as a weakness.
   * - 92
     - Port B has no read register, so reading port B would add 320 flops and
       a new access path, and test a read path that the decoder never uses.
     - high
     - Port B's passes write on port B and read on port A. Port B's read path
       is unused and untested.
     - The fault runs of the top-level bench, port B among them.
   * - 93
     - About 1,500 new flops on the ungated clock would take the functional
       peak past its bound.
     - high
     - Every local interface runs behind gates opened only while the command
       holds the mode, and one register drives all 32 BIST_DIN pins of a
       macro. The first layout still drew 43.2 mW, with the clock tree 2.4 mW
       over release 3.0's, so the read's port and address moved to the
       controller, the local command register was dropped and the compare
       input was gated: 456 fewer flops than the first layout had, and the
       tree back at release 3.0's power.
     - ``make peak-power``; runs/production_test.rst.
   * - 94
     - Hold at the BIST inputs needs more than the 0.7 ns advance at slow
       (BIST_DIN hold up to 1.20 ns).
     - medium
     - The pin registers are ordinary register-tree sinks, and hold repair
       covers the BIST pins at every corner.
     - Sign-off hold slack.
   * - 95
     - STATUS.MBIST_DONE is not cleared by a new start, and a start refused
       in the APB domain raises no interrupt.
     - low
     - A taken start clears MBIST_DONE, and every start write ends in exactly
       one MBIST_DONE (refused at once, refused by the core, aborted or done).
     - The register and refused-start runs of the top-level bench.
   * - 96
     - The added area and the routing at the macros' pin edges are not
       estimated for the fixed outline.
     - medium
     - Measured on the release layout: 28,877 cells after synthesis (release
       3.0: 25,091), 53.97% utilization at the floorplan and 59.03% final, no
       overflow at global route and no router violation. The floorplan check
       now allows the frozen core to 55%.
     - runs/production_test.rst.
   * - 97
     - The command bus is given as 10 bits in the text and 11 in the table.
     - low
     - 11 bits. The command leaves the controller from a register, and its
       wire and the local decode share one cycle. Fail lines are registered
       at both ends.
     - Sign-off setup slack.
   * - 98
     - In shift the port clock gates run the macros with random pins, capture
       takes unknown read data, and the macros' functional pins are observed
       by neither scan nor the memory test.
     - medium
     - Not changed. Shift power is measured with the macros clocked, and the
       macros' functional pins are left to the decoder's own function test.
     - Listed as a weakness; ``make test-power``.
   * - 99
     - The at-speed bench compares the netlist with a zero-delay reference,
       so it checks the protocol and the chains, not timing or coverage.
     - high
     - Kept as the protocol check. Timing at speed is sign-off's capture mode
       at 6.25 ns. Transition-fault patterns and their coverage are not made.
     - Listed as a weakness.
   * - 100
     - The APB domain is tested at 6.25 ns, three times its functional speed,
       and the crossings become single-cycle paths in capture.
     - medium
     - Kept: the counters are rebuilt so that every path meets 6.25 ns in
       capture at every corner, so the test needs no exception.
     - Sign-off slack in capture.
   * - 101
     - The scan_en window between the last shift edge and the launch pulse is
       not given, and a six-period multicycle needs its hold partner.
     - medium
     - The multicycle is written with -setup 6 and -hold 5. The launch pulse
       comes at least 40 ns after the last shift edge, and scan_en moves
       within 10 ns of that edge.
     - The at-speed bench's assertion; doc/test.rst.
   * - 102
     - The BIST access enters the port and read clock gates' enables, which
       the plan's "no multiplexer" sentence hides.
     - low
     - The plan names both OR gates. They are timed in func and capture.
     - Sign-off slack.
   * - 103
     - Coupling between two bits of one word is never sensitized, because
       every bit of a word takes the same value.
     - medium
     - The claim is narrowed to cells of different words.
     - The plan and the specification.
   * - 104
     - The checkerboard's physical claim rests on datasheet text common to
       every macro size.
     - low
     - The checkerboard is called a logical pattern.
     - The plan and the specification.
   * - 105
     - The register map's rows from 0x024 to 0x030 are not in the plan.
     - low
     - The interface document's register map gives every register.
     - doc/interface.rst.
   * - 106
     - The memories' content after a test, the decoder's read-before-write
       and the equivalence constraints are not stated.
     - low
     - The pass order ends on the checkerboard, stated in the specification.
       The bench decodes a page after a test. ``make rtl-equivalence`` ties
       every new register to its idle value and lists them.
     - The top-level bench; ``make rtl-equivalence``.
   * - 107
     - The grouping compares block totals, while drop and current density
       are local to the page buffers' strips.
     - medium
     - The grid is judged at 1.25 times the highest measured figure with the
       functional spread of power. A run with the memory test's own spread
       is not made.
     - Listed as a weakness; ``make check-em``.
   * - 108
     - Found by the top-level bench: a start soon after a page had left was
       refused, because the core took a page as in flight for 2,560 cycles
       after its last row.
     - medium
     - The core counts 64 quiet cycles after its last accepted row, fill
       completion, decode or drain.
     - The start-during-page run of the top-level bench.
   * - 109
     - Found by the trial layouts: the clock tree's power moved by up to
       2.3 mW between layouts that differed in little, and the functional
       peak crossed its 41.7 mW bound.
     - high
     - The tree's skew bound is 0.25 ns, which takes the padding out of the
       open decoder branches (runs/production_test.rst).
     - ``make peak-power``; sign-off slack and power.
   * - 110
     - Found by the first whole sign-off run: no sign-off run saw a failing
       memory test, so mutants in the failure path survived (13 of 20 in
       control logic against 14).
     - medium
     - The extra bench's run starts a test in test mode, which the
       specification says fails every macro, then a passing one.
     - Sign-off mutants (27 of 30, 15 of 20).

Release 5.0 compact outline
---------------------------

The plan of the compact outline (runs/compact_outline_plan.rst) was reviewed
from the requirements, the plan and release 4.0's layout and sign-off reports
alone. The review found 11 faults (3 high, 6 medium, 2 low), rows 111 to 121.
Row 113 changed the flow before the derivative's sign-off: the routed
database's entry into the ECO is now a check of its own. Rows 122 to 125 are
the findings of the review of release 4.0 that this release answers.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 111
     - Current density on the west column's Metal1 rails follows the cells'
       own density there, not the core's utilization with the macros: release
       4.0's worst item (52.5%, a Metal1 rail under the north tap in the west
       column) scales to 70 to 77% at the compact column's density, over the
       70% bound, and the quarter-width tap moves off the column.
     - high
     - Not changed. Measured on the derivative at 1.25 times its worst
       launch-to-capture cycle (140.0 mW), the worst Metal1 rail reaches
       55.9% of the limit on VDD (band 1) and 59.9% on VSS (band 2), and the
       west column stays below both. A rail's current follows the cells
       between two strap connections, and the straps keep their 100 um
       pitch, so the denser TopMetal1 pitch held in reserve was not needed.
     - ``make check-em`` on the derivative, at 1.25 times the highest of its
       own measured figures (runs/signoff_release_5_0.rst).
   * - 112
     - Congestion gathers where release 4.0's global route was tightest: the
       50 um gap beside the decided-symbol macro at the C and Y rows (123 and
       124%) and the 80 um east gap (120%). The plan kept both and divided the
       expected track use by the core, not by the area outside the macros
       (about 20% in all and 27.5% on Metal5, not 18% and 25%).
     - high
     - Judged on the derivative's global route, not on averages. Trial 5's
       route used 18.8% of the tracks in all and 25.3% of Metal5, with its
       tightest gcell at a channel's mouth at 119% and 1.0% of the die over
       100%, under release 4.0's 120% and 1.2%. The strip crossings were
       counted again on it.
     - Trials 1 to 5 at global route, no overflow in any
       (runs/compact_outline.rst).
   * - 113
     - The entry into the ECO within 0.1 ns of the period rests on a figure
       that no report shows (round 2 at +0.427 ns is in the stage's log only),
       and nothing stops a routed database that misses it.
     - high
     - The derivative's global route prints its slack after each round, and
       ``make check-eco-entry`` fails where the ECO report's entry is more
       than 0.1 ns short or has a slew or capacitance miss. The fallback
       before any RTL change was the channel width (trial 5).
     - ``make check-eco-entry`` (+0.042 ns, no miss) and its bad case,
       release 4.0's own report (-0.789 ns).
   * - 114
     - The plan sizes the west column from its width, without the
       decided-symbol macro standing in it, and from the synthesized cell
       area (456,434 um2) where the routed block holds 594,218 um2; the
       column's logic could be pushed out of it.
     - medium
     - Measured on trial 5's layout: standard cells cover 50.5% of the
       free west column after the ECO (release 4.0: 31.2%), 57.3% of
       the bands and 42.8% of the east column. The final utilization
       is 69.8% of the core. Placement is legal and the column's
       paths (APB counters, outer decoder) meet timing.
     - Sign-off placement and slack on the derivative; the densities in
       runs/compact_outline.rst.
   * - 115
     - The die is 1.56:1, the core 1.6:1, and 318 rows by 4,000 sites
       (2,598,758 um2) also fit the area, which the plan's reasoning missed.
     - medium
     - Not changed. As in every release, the outline's ratio is the core's
       (release 4.0: core 1.600:1 in a die of 1.561:1), and the specification's
       63.6% utilization for this outline is that of a 1.6:1 core. The plan now
       says that 318 rows by 4,000 sites also fit; one row (3.78 um) was not
       worth a new layout.
     - ``make check-floorplan`` on the derivative (core 1.602:1 within 0.5%,
       die 2,591,159 um2) and its bad case.
   * - 116
     - The derivative would fail release 4.0's checks: the floorplan check's
       55% bound, and ``[frozen]`` on pins and outline against release 3.0's
       DEF; the plan names a release 4.0 pins DEF that did not exist.
     - medium
     - The derivative has its own configuration, with ``[frozen]`` on ports
       and pin order against signoff/release_4_0_pins.def, written from
       release 4.0's layout, and the floorplan check takes each
       configuration's targets.
     - Sign-off frozen (2 of 2) and ``make check-floorplan`` on the
       derivative; ``make check-release-4.0`` compares the DEF with the
       block's layout.
   * - 117
     - Scan chains, spare cells and hold are not planned: release 4.0's
       spares carry its rows in their names, and its worst hold path is a scan
       stitch at +0.083 ns.
     - medium
     - The flow places the spares and stitches the chains again on the
       derivative's placement, by the same stages. Its chains are 552 to 553
       flops with the spare flops at their ends.
     - ``make check-floorplan``, ``make check-scan`` and ``make
       scan-description`` on the derivative; sign-off hold at every corner.
   * - 118
     - The clock tree aims its leaves at the 0.15 ns limit itself, and
       sign-off reads clock slew at the typical corner only, where the slow
       corner runs about 1.6 times slower.
     - medium
     - Not changed. The SDC sets no clock-path slew limit, so the
       specification's own measurement at every corner does not apply;
       sign-off's clocks check holds every clock pin to 150 ps at the typical
       corner. On the derivative it read at most 98.9 ps.
     - Sign-off clocks on the derivative.
   * - 119
     - The hand-off views of the derivative, their cell name, the timing model
       check and the latency on its netlist are not planned.
     - medium
     - The derivative writes its own views into build/compact/handoff, with
       the cell name ``thornbill_ecc`` of the RTL, and commits them in
       views/compact/. Its timing models, latency and page period are checked
       on its own netlist.
     - Sign-off rebuilt (8 of 8), ``make check-timing-model``, ``make
       latency-final`` on the derivative.
   * - 120
     - IR drop and current density are judged at release 4.0's figures, not
       at the derivative's own, and the power goal has 3.5% of margin.
     - low
     - The functional peak, the memory test and scan shift and capture are
       measured on the derivative's netlist, and the grid is judged at 1.25
       times the highest of them.
     - ``make peak-power``, ``make mbist-power``, ``make test-power`` and
       ``make check-em`` on the derivative; sign-off power.
   * - 121
     - The TopMetal2 straps near the ring move with the narrower core and are
       not derived against TM2.bR.
     - low
     - Measured on the derivative's layout. The closest pair of wide
       TopMetal2 lines is still the ring's two rails, 6 um apart.
     - ``make check-topmetal2`` on the derivative.
   * - 122
     - Review of release 4.0: the routed database enters the ECO at
       -0.789 ns with 7 setup, 4 slew and 1 capacitance misses, after round 2
       of the global route's repair had ended at +0.427 ns. The last detailed
       placement moved no cell and the antenna repair found no violation: the
       full route after the last repair detoured nets that no repair then
       saw, such as page buffer write data at -2.294 ns.
     - high
     - The derivative's global route routes again after each repair only
       around what it touched, repairs the timing repair's buffers against
       slew and capacitance, and is held by ``make check-eco-entry``. Listed
       for release 4.0, whose layout stays as released.
     - runs/compact_outline.rst, trials 1 to 5 (trial 5 enters at
       +0.042 ns with no miss); ``make check-eco-entry``.
   * - 123
     - Review of release 4.0: CI ran 2,386 s on 4 threads against the
       specification's aim of 20 minutes, mostly in the release rebuilds.
     - medium
     - CI keeps the bench, lock, design, mutants, coverage, the flow through
       placement and the early sign-off of both configurations, equivalence,
       the floorplan check and the quick bad cases; the release rebuilds and
       the long own checks run in ``make signoff``.
     - ``.ci/run`` (16 steps on 4 threads, from a fresh clone with no HOME
       set: 1,112 s on commit 3a4de5f and 1,204 s on 094462e).
   * - 124
     - Review of release 4.0: row 89 gives a 2,560-cycle idle count that row
       108 replaced with 64.
     - low
     - Row 89 is marked as superseded by row 108.
     - This document.
   * - 125
     - Review of release 4.0: five run records have tables that docutils
       rejects, so they don't render.
     - low
     - The tables are mended (three more in the same records came to light
       once the first were), and ``make check-docs`` parses every document
       in CI and fails on any warning.
     - ``make check-docs`` and ``make check-docs-case``, a table whose
       heading is wider than its column.
