Scan capture in sign-off, and scan_en timed
===========================================

The specification now has three modes, and the sign-off command judges scan
capture with func and shift. Until this run capture was timed by the flow alone
(``make capture``), and scan_en had no setup or hold check in any mode, because
every mode held it by case analysis (0 in func and capture, 1 in shift). The
path from the scan_en port through its buffer tree to every scan flop's select
and every clock gate's test enable was therefore never timed.

Cause and fix
-------------

A scan test lowers scan_en for the capture edge and raises it for the next
shift, at the 25 MHz test clock, so scan_en is a live input in capture. The
constraints now leave scan_en free in capture, with the test-mode port budget
of a quarter of the 40 ns period (10 ns, -min 0). test_mode stays at 1. With
scan_en free, capture also times the shift paths at 40 ns, and the flow repairs
setup and hold in capture together with func and shift.

The first sign-off run with capture as a mode, on the layout of dce423e, failed
crossings only: in capture, test_mode bypasses the reset synchronizers, so 579
registers see rst_n or presetn straight from the ports. The configuration now
lists both resets as scheme other in capture, ahead of the functional entries,
since the tester holds both inactive while it shifts and captures.

The rebuilt layout then stopped at global route with "overflow left with every
seed". Seed 0 left one track of overflow, and seeds 1 and 2 left none, but the
router wrote seed 0's old marker into their reports, which the flow
read as overflow. The flow now clears the marker category before each route.

Results
-------

``signoff run --only sdc,constrained,exceptions,clocks,slack,electrical,
crossings,corners,parasitics`` on the layout of ed42b18 (build of that commit,
``-D build=``):

::

    PASS  crossings    10 of 10 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      15 of 15 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        57 of 57 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       18 of 18 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          33 of 33 items passed
    figures: setup_slack_ns=0.21707 hold_slack_ns=0.12444 timed_endpoints=33480

Timed endpoints rose from 29,219 (capture with scan_en at 0) to 33,480. The
scan_en paths in capture, from the flow's extraction (report_checks -from
scan_en in the layout tool, on the same layout):

==========  ====================================  ========  =====================================  ========
Corner      Worst setup endpoint                  Slack     Worst hold endpoint                    Slack
==========  ====================================  ========  =====================================  ========
slow        u_row_decoder clock gate, SCE         +23.55    locator_copy[10][3], SCE               +0.63
fast        u_row_decoder clock gate, SCE         +27.33    locator_copy[10][3], SCE               +0.22
==========  ====================================  ========  =====================================  ========

Slack by mode and corner (ns):

==========  ===========  =========  ===========  ==========  =============  ============
Corner      func setup   func hold  shift setup  shift hold  capture setup  capture hold
==========  ===========  =========  ===========  ==========  =============  ============
slow        +0.217       +0.344     +6.534       +0.344      +6.534         +0.344
typical     +2.125       +0.213     +6.891       +0.213      +6.891         +0.213
fast        +2.747       +0.129     +7.103       +0.124      +7.103         +0.124
==========  ===========  =========  ===========  ==========  =============  ============

The test-mode setup figures are the reset bound of 7.5 ns (rst_n into the
core reset copy of the APB domain); the worst register path in those modes
has more slack. Worst setup in func moved from +0.355 to +0.217 ns, since
the repair after the clock tree now also works on capture and the placement
after it differs. Nothing failed, so scan_en needed no repair beyond the
tree that placement builds. That tree is a chain of slew buffers from the
south port (about 4.7 ns at the slow corner to the farthest clock gate),
which the 40 ns test clock allows.

Not run here: the function, layout and deck checks, which the whole run on
the closing commit covers.
