Equivalence bad cases
=====================

The equivalence check proves the design in two steps. Step 1 proves the
synthesized netlist equal to the RTL, with free registers from both resets.
Step 2 proves the layout's netlist equal to the synthesized one, with
registers paired by name. Until this run only step 2 had a bad case, the swap
of the pins that drive out_data[0] and out_data[1]. The same swap given to
step 1 ended inconclusive (exit 2) at its 600 s budget. The target counts that
as a failure, but it is no counterexample, so step 1 had never been seen to
find a fault.

Cause
-----

Step 1 must find a run from reset in which the two designs part. The row
output holds out_data at 0 until read_valid[1] is asserted, which happens only
when a page drains, thousands of cycles after reset. The check found no run
that long within its budget and reported that no run reached a state in which
the designs differ.

Fix
---

Step 1 now has a bad case of its own, a control bit that shows right after
reset. ``tests/cases/equivalence_synth/tie_out_valid.pl`` ties the D pin of
the register that drives out_valid (``u_row_output.out_valid``,
sg13g2_dfrbpq_1) to 1 in a copy of the synthesized netlist. The copy is made
by the same port edit as the real proof's. The edited register rises at the
first clock after reset ends, while the RTL holds out_valid low until a page
drains. The script stops if the register is missing, does not drive out_valid
or has other than one D pin, and the target then checks that exactly that one
line changed. The step 2 case is kept, and its target now checks that exactly
the two out_data pin lines changed.

``make equivalence-case`` runs ``equivalence-case-rtl`` and
``equivalence-case-netlist``, and passes only when each ends with exit 1 and
lists its edited output among the differences. Each case has a budget of
240 s, and a run still going 120 s past its budget is stopped. Both ways were
seen to fail the step 1 case. With a budget of 10 s it ended with exit 2, and
with a stop after 10 s it ended with exit 124. A netlist copy without the
out_valid register and one without the out_data[1] pin each stopped their
target with its message before the check ran.

Result
------

``make equivalence equivalence-case THREADS=4`` on commit e8a0900, with the
placed netlist of the current layout, 53 s in all:

::

    equivalence-case-rtl: one line changed, .D(\u_row_output._006_ ) to .D(1'b1)
    equivalence-case-rtl: PASS, step 1 found out_valid unequal in frame 36 of its counterexample (exit 1, 39.8 s)
    equivalence-case-netlist: two lines changed, the pins on out_data[0] and out_data[1] swapped
    equivalence-case-netlist: PASS, step 2 found out_data[0], out_data[1] unequal in frame 1 of its counterexample (exit 1, 1.0 s)
    equivalence-case: PASS, each step found its bad case unequal

The check named the D pin of ``u_row_output.out_valid`` as the one point to
mend, where the RTL has read_valid[1]. In the same run the real proofs passed,
step 1 in 9.0 s and step 2 in 0.6 s. Over five runs of the step 1 case on 4
threads its time ranged from 36 to 42 s.

==========================================  ===================================  ===============================
Case                                        Before (866561e, ca1e107)            After (e8a0900)
==========================================  ===================================  ===============================
Step 1, out_data[0] and [1] pins swapped    inconclusive, exit 2, 600 s          not run
Step 1, out_valid D pin tied to 1           no case                              counterexample, exit 1, 39.8 s
Step 2, out_data[0] and [1] pins swapped    counterexample, exit 1, under 1 s    counterexample, exit 1, 1.0 s
Real proof, step 1                          equivalent, exit 0                   equivalent, exit 0, 9.0 s
Real proof, step 2 (placed netlist)         equivalent, exit 0                   equivalent, exit 0, 0.6 s
==========================================  ===================================  ===============================

Not checked
-----------

- The counterexample was not replayed in the simulator. The report marks its
  trace as incomplete, and the 36 frames were not related to clock cycles.
- Step 1 is now seen to find a fault that shows within a few clocks of reset.
  A fault that shows only after a page drains, such as the out_data swap,
  still ends inconclusive in step 1 and is left to step 2.
- The cases were run on the placed netlist with 4 threads only. CI uses 8
  threads, and make signoff runs make equivalence on the final netlist
  without the bad cases.

Each commit named here is the one on main that carries the change. The runs
were made before the other changes of release 1.0 joined it, and
runs/signoff_release_1_0.rst gives the figures of the final layout.
