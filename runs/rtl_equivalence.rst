RTL check and equivalence
=========================

Two items were open after the first whole sign-off run (runs/signoff_whole.rst):
the sign-off rtl check, which found 232 of 4,259 registers' next states
unequal to the RTL, and the project's equivalence check of the placed netlist
with the RTL, which ended inconclusive.

Cause of the rtl failure
------------------------

Every register named in the failure lies in the outer Chien search or behind
it: ``stage_root[0]`` and ``stage_root[1]``, the six bits of ``value_sum``,
all 192 bits of the outer table's ``entry_value`` and bit 0 of each
``entry_row`` slot, which is the lane bit of the row. In the RTL the stage
registers were loaded by one whole-array assignment of an unpacked array,
``stage_root <= lane_root``. A two-line module with the same assignment, read
with read_slang in Yosys as the sign-off check reads the RTL, gives one packed
register with element 0 at the top bit, so the register named ``s[1]`` holds
element 0:

::

    always @(posedge clk) s[1] <= a;    // element 0
    always @(posedge clk) s[0] <= b;    // element 1

Synthesis names element 0 ``s[0]``. The check pairs registers by name, so the
two lanes crossed; every register that depends on which lane found a root
differed, and the row bits 1 to 5 (the block number, equal for both lanes)
did not. The same module assigned element by element gives ``s[0]`` for
element 0 in both readings.

Fix (commit 9667d47): the stage registers of the outer Chien search are
assigned lane by lane in a loop. Synthesis gives the same netlist byte for
byte (26,107 cells), so the layout did not change.

``signoff run --only rtl`` on that commit, with the layout of 68b92e7
(identical netlist), 211 s:

::

    pass ports      the same port bits as the RTL
    pass outputs    118 of 118 outputs proved equal to the RTL
    pass registers  4108 of 4259 registers' next states proved equal to the RTL
    pass clocks     4238 of 4238 registers' clocks and edges proved equal to the RTL
    pass resets     4238 of 4238 registers' resets and sets proved equal to the RTL
    pass macros     3208 of 3234 macro inputs proved equal to the RTL
    pass random     0 differences from the RTL in 64 random runs of 20000 cycles
    note: not a full proof: 177 of 16087 compare points rest on 20000 random cycles

The 177 points that rest on random runs are 151 register bits (the outer
solver's locator, auxiliary, inverse_scale and length registers, the row
syndrome write data, stage 3 of the row decoder's error locator and five
evaluator bits of the outer Chien search) and 26 write-data pins of the two
syndrome memories. They are datapaths of GF(2^6) products, which the check's
short proofs do not settle. The project's equivalence check below proves the
same netlist equal to the RTL as a whole.

Equivalence in two steps
------------------------

The proof of the placed netlist against the RTL in one step found no relation
between the registers within its budget (408 s on 4 threads). The same proof
of the synthesized netlist, with the inner stages of synthesis as hints,
passed, as did a proof of the placed netlist against the synthesized one. The
placed netlist has scan flops, scan chains and the repairs of placement, which
the stages of synthesis do not describe. ``make equivalence`` now runs both
steps, and make signoff runs it on the final netlist:

=============================================  ============  =========
Step                                           Verdict       Run
=============================================  ============  =========
RTL and synthesized netlist (hints)            equivalent    866561e
Synthesized and placed netlist, paired         equivalent    866561e
Synthesized and final netlist, paired          equivalent    866561e
Bad case: out_data[0] and [1] pins swapped     not equal     866561e
Same swap in the RTL step                      inconclusive  ca1e107
=============================================  ============  =========

The RTL step is in mode replace with free registers, from both resets held
for 16 cycles. The netlist step is in mode strict with registers paired by
name, which synthesis and layout keep; it took under a second, where the same
step with free registers took about a minute on the good netlists and 385 s
to find the bad case. Both hold scan_en and test_mode at 0 and take the scan
outputs off both designs. The bad case is caught by the netlist step in under
a second, with the swapped register named. The same swap given to the RTL
step ended INCONCLUSIVE (exit 2) at its 600 s budget: the target counts that
as a failure, but it is no counterexample. The RTL step lets an x of the reference take any value,
since its findings report x values: the page buffers' drain data reads a
three-entry array with a two-bit index, and index 3 reads x. Glitches on clocks and resets are not judged (two clocks need
control_rule off); the crossings are judged by sign-off.
