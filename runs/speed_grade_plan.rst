Release 3.0 speed grade: timing study and plan
==============================================

Release 3.0 runs the core clock at 6.25 ns (160 MHz) at the slow corner
(1.08 V, 125 C), with release 2.0's function, latency (2,313 cycles), page
period (2,048 cycles), ports, pins and outline. The APB clock (20 ns), the scan
clock (40 ns), the uncertainties (setup 0.2 ns, hold 0.05 ns), the 5% OCV
derates and the port budgets in ns (west 3.4, east 3.0, APB 10.0) are
unchanged. This record holds the study of release 2.0's layout at 6.25 ns and
the plan drawn from it, before any RTL change.

What was timed
--------------

Release 2.0's final layout (commit eb438ca, the build whose GDS and netlist
carry the release notes' SHA-256) was timed by sign-off's timing group
(``signoff run signoff/thornbill_ecc.toml --only timing``) with one change to
the constraints: the period of ``clk`` in func at 6.25 ns in place of 7.5 ns.
Sign-off extracts the layout afresh and times every mode at every corner.
``scripts/timing_classes.py`` counts the failing setup endpoints of its
endpoint table by class. Slack in ns:

=======  ======  =====  ======  =====  ======  =====
mode     slow            typ            fast
-------  -------------  -------------  -------------
..       setup   hold   setup   hold   setup   hold
=======  ======  =====  ======  =====  ======  =====
func     -0.969  0.312  +0.969  0.218  +1.577  0.098
shift    +3.545  0.312  +5.090  0.218  +5.971  0.098
capture  +3.545  0.312  +5.090  0.218  +5.971  0.098
=======  ======  =====  ======  =====  ======  =====

The worst endpoints: func setup at slow ``u_syndrome_memory1`` ``B_DIN[19]``,
at typ ``u_row_input.framing_holdoff[1]``, at fast ``u_row_input.in_ready``;
shift and capture setup the recovery of ``u_sequencer.syndrome_read[0]`` (the
same path at 40 ns in both); hold at slow ``u_syndrome_memory0`` ``B_DIN[25]``,
at typ ``stage_2_syndrome[34]`` of the error locator, at fast the scan input
of ``u_sequencer.lookup_row[4]``, the same paths in every mode.

Only setup in func at the slow corner fails: 160 of 7,737 setup endpoints.
Hold does not depend on the period and is unchanged. The estimate of about
160, read from the 2.0 release run's endpoints under 1.25 ns of slack at
7.5 ns, holds in number and in its classes.

Failing endpoints by class, func, slow
--------------------------------------

A class is named by the kind of path (``read`` from an SRAM's read data,
``write`` into an SRAM input, ``port``, ``logic`` between registers) and the
units at both ends.

=================================================  =========  ======
class                                              endpoints  worst
=================================================  =========  ======
write u_sequencer -> u_syndrome_memory1 (data)            25  -0.969
write u_syndrome_memory0 -> u_page_buffers (data)         21  -0.735
write u_sequencer -> u_syndrome_memory0 (data)            17  -0.696
read u_page_buffers -> u_page_buffers                     66  -0.478
write u_row_input -> u_page_buffers (enable)               2  -0.420
port in_valid -> u_row_input                               4  -0.258
logic u_row_input -> u_page_buffers (gate enable)          2  -0.237
write u_page_buffers -> u_page_buffers (address)           4  -0.191
logic u_row_decoder -> u_row_decoder                       3  -0.173
read u_syndrome_memory0 -> u_syndrome_memory0              2  -0.160
read u_syndrome_memory1 -> u_syndrome_memory1              6  -0.105
logic u_sequencer -> u_outer_decoder                       6  -0.098
logic u_syndrome_memory0 -> u_coset_reencoder              1  -0.064
logic u_outer_decoder -> u_outer_decoder                   1  -0.037
total                                                    160
=================================================  =========  ======

What the paths show
-------------------

The worst path of each large class was read in full with its clock paths, at
the slow corner with the release's slow SPEF (the router's timer, which reads
within 0.2 ns of sign-off on these paths).

SRAM read data
  The kit's two-port macro gives ``A_DOUT`` 5.25 to 5.57 ns after ``A_CLK``
  at slow, and a read register needs its own setup (0.32 ns for the scan
  flop) and the 0.2 ns uncertainty after that: 6.1 ns with no wire and no
  gate, against a 6.25 ns period. Release 2.0's worst read, buffer 2's
  ``A_DOUT[21]`` into ``a_read_data[21]``, adds two things to the access:
  a buffer for 270 fF of wire (0.66 ns), since the register stands away
  from the pin, and the register's load-enable multiplexer (``a22oi`` and
  ``inv``, 0.56 ns). The multiplexer does nothing: the register's clock
  already runs only on the edge after a read, through the read gate whose
  enable is the same ``read_pending`` that drives the multiplexer.
  Synthesis keeps the RTL's ``if (read_load)`` as a data multiplexer beside
  the gate. At 6.25 ns a read register has room for neither.

The macro clocks
  Release 2.0's tree puts every SRAM clock pin 0.7 ns ahead of the registers
  (one set latency for all 21 pins). Built, the pins came 0.61 to 0.79 ns
  ahead of the register mean at slow (``make clock-report``: macro pins 1.236
  to 1.411 ns, registers 1.941 to 2.179 ns). The advance is what gives a read
  its margin: buffer 2's read port came only 0.48 ns ahead of its read
  register, and its reads are the worst. The same advance is taken from
  every write: the macro samples ``B_DIN`` on its own clock, so a port clock
  0.95 ns ahead leaves the write data 0.95 ns less. The kit's ``B_DIN``
  setup is negative (-0.38 to -1.08 ns, about -0.81 ns at the slew of these
  nets), which gives part of it back; its hold is about 1.0 ns at slow, and
  that is what the advance was first set for. Every two-port macro of the
  design reads on port A only and writes on port B only, so the two ports'
  clocks need not share an advance.

The write data
  The row update computes its writes in the cycle of its reads (stage D of
  the sequencer): the coset leader of the decided symbol, the new residual,
  its 25 syndrome parities and the syndrome word into the syndrome memories,
  and for level 4 the error mask and the corrected row into the page buffers.
  The worst path runs from ``u_sequencer.d_slot[10]`` (the memory select of
  stage D) through eleven levels of decode and XOR into
  ``u_syndrome_memory1`` ``B_DIN[19]``. The logic is not the cause by itself:
  two of its cells are far under-sized for their loads, an ``xor2_1`` driving
  110 fF at a slew of 1.43 ns (1.21 ns) and an ``o21ai_1`` driving 72 fF at
  1.10 ns (1.02 ns). The page buffer writeback path is alike: the read
  register of syndrome memory 0 drives 310 fF (0.95 ns), an ``a221oi_1``
  63 fF (1.11 ns), and a ``buf_1`` 137 fF (0.79 ns) into the fill and
  writeback select. These cells were sized by a repair that met 7.5 ns and
  stopped there; they carry 3 to 4 ns of the 7 ns of data path.

The clock tree
  Insertion is 1.94 to 2.18 ns at slow over eleven buffer levels, and OCV's
  5% late and 5% early apply to all of it, less the common part. The skew of
  ``make clock-report`` rose from 0.367 ns (1.2) to 0.479 ns (2.0), with the
  gated branches that 2.0 added. Between a launch and a capture in the same
  branch the reconvergence credit returns most of it; across branches the
  paths above lose 0.1 to 0.25 ns to it.

Ports, gates and crossings
  ``in_valid`` arrives 3.4 ns after the mean clock, and its path to
  ``framing_holdoff`` has 2.2 ns left; a ``nor2b_1`` driving 72 fF took
  0.82 ns of it. The two gating endpoints are the page buffers' port B clock
  gates, whose enable (the fill write, from ``u_row_input.row_valid``) reaches
  a gate that the advance moved 0.95 ns early. The crossings between ``clk``
  and ``pclk`` and the resets' paths keep their bounds of one core period,
  now 6.25 ns; at 6.25 ns the worst of them has 4.54 ns of slack
  (``result_data[19]`` into ``refresh_due``). Every bound is a
  ``set_max_delay -ignore_clock_latency`` with its hold dropped, and the
  resets' release is also timed as recovery and removal.

Each crossing bound again at 6.25 ns
  The bounds rest on one core period, and each is restated:

  - ``clk`` to ``pclk`` and back (``set_max_delay 6.25``). The level of
    CTRL.ENABLE is taken into ``clk`` by two flops, and the framing and
    result toggles into ``pclk`` by three; each path only has to settle
    within one period of its receiving side, and 6.25 ns equals the core
    period and lies below the APB period. The held page result
    (``u_sequencer.result_data``) is loaded one core cycle before its toggle
    flips, and is sampled on the synchronized toggle's edge, at least two
    ``pclk`` periods (40 ns) later; a bound of 6.25 ns leaves it settled
    far before.
  - ``rst_n`` and ``presetn`` to their synchronizers and to every
    asynchronous reset pin (``set_max_delay 6.25``): assertion is
    asynchronous, and release passes a synchronizer, so the bound only
    keeps the release within the cycle in which the last synchronizer
    stage lets it go.
  - The scan ports keep release 2.0's budget of 1.875 ns in func, above a
    quarter of the new period.

  The specification's limits bound these delays at 7.5 ns; 6.25 ns is
  within it.

What the flow alone does
------------------------

Before any change to the RTL or the tree, the flow was run from synthesis with
only the period changed (build at the study commit, func slow from the final
stage's own report): ``make final`` reached setup -0.513 ns (24 endpoints,
TNS -4.78 ns) and hold +0.098 ns. Synthesis and repair at 6.25 ns resized
the write paths above: of the 160 endpoints, 24 were left, in two classes:

- reads of page buffer 2 (15 endpoints, -0.513 ns): the access, a buffer for
  231 fF, and the load-enable multiplexer, with the read port 0.5 ns ahead;
- update writes into the syndrome memories (9 endpoints, -0.323 ns): the
  repaired path from ``u_page_buffers.decode_data[43]`` through a ``buf_1``
  for 233 fF (1.15 ns) and the parity trees, with the write port 0.96 ns
  ahead.

The plan
--------

Each fix names the report or path that asked for it and the slack it is
expected to reach. Nothing changes the pipeline, the schedule or a register's
function, so the latency stays at 2,313 cycles and the row schedule as it is.

1. **Read registers without a load-enable multiplexer** (RTL, the SRAM
   wrappers). Asked for by buffer 2's ``A_DOUT[21]`` path (0.56 ns of
   multiplexer). The read register of each port loads on every edge of its
   own gated clock, which runs only on the edge after a read, as now; the
   RTL drops the ``if (read_load)`` that synthesis built as a multiplexer.
   The register holds the same value on every functional cycle: its clock
   gate's enable is the condition that the multiplexer tested. In scan shift
   the gate's test enable opens the clock and the flop loads its scan input
   either way. Expected: reads gain 0.5 ns (the multiplexer, less the flop's
   own data setup) on all 344 read registers, of which 74 failed.

2. **Read registers beside their pins** (placement). Asked for by the same
   read path, whose ``A_DOUT[21]`` drove 270 fF of wire (0.66 ns) to a
   register that placement had put near its readers. After global placement
   each SRAM read register is moved to its read data pin, just outside the
   macro's halo, and legalized there; its output then drives the long wire,
   with a whole cycle for it. Expected: reads gain up to 0.6 ns, so the SRAM
   clock pins keep release 2.0's single advance of 0.7 ns.

   The first plan had the tree set the read ports 1.0 ns and the write ports
   0.4 ns ahead instead. It met timing (sign-off setup +0.111 ns in the
   trial, +0.217 ns in the first whole run), but the deeper register tree
   that the larger advance needs drew 2.6 mW more in sign-off's power
   (8.22 mW for the tree against 5.66 mW in the trial, from the same
   options), and the measured peak of that run, 42.47 mW at typ, broke the
   41.7 mW bound. With the registers at their pins and one advance of
   0.7 ns, sign-off's timing gave +0.226 ns setup and +0.090 ns hold. The
   tree's power moved between 4.0 and 6.4 mW at 160 MHz (estimated with
   placement wires) with the advances tried: 0.7 ns for all, 4.5 mW;
   0.85 and 0.55 ns, 5.6 mW; 0.8 ns for all, 6.2 mW; 1.0 and 0.4 ns,
   6.3 mW. The builder adds a level and larger buffers once the registers
   must come much later than the macros.

3. **Synthesis and repair at 6.25 ns** (the period). The weak drivers of the
   write paths were sized for 7.5 ns. The flow at 6.25 ns took 136 of the 160
   endpoints off by itself, with no change to the RTL.

4. **Signal routes from Metal2 up** (the router's layers). Not a timing fix
   but one that the first changed netlist asked for: its first global route
   left one track of overflow on Metal1, at one gcell in the outer solver, in
   the share of Metal1 kept for pin access, with every seed. Signal routes on
   Metal1 are short jogs between pins of neighbouring cells, and with Metal2
   as the lowest signal layer the global route had no overflow and detailed
   routing took 20 to 26 s instead of 68 s. Metal1 stays with the cells' pins
   and the rails, which also keeps signal wires off the SRAMs' wide Metal1
   edges. The clock keeps the range Metal1 to Metal5 of release 2.0: the
   trial with the clock also from Metal2 up came out with a heavier tree
   (119 ``buf_16`` and 605 ``buf_8`` against 49 and 259), which drew 7.58 mW
   at typ in the peak window against 5.64 mW for release 2.0's tree at
   160 MHz. The first whole run later showed the tree's weight moving between
   layouts with the same options (row 82), so the layer range is not shown to
   be the cause; it was kept as in release 2.0 all the same.

Expected slack after the four: every class at or above 0 in func at slow.
(The trials below were made with the first plan's fix 2, the clock by port;
the speed grade record gives the runs of the fix as built.)
A trial of all four at the study commit (the clock from Metal1) gave +0.133 ns
setup and +0.086 ns hold in the final stage's own report, and sign-off's
timing group on it +0.111 ns setup and +0.104 ns hold, every mode and corner
met. The trial with the clock from Metal2 gave +0.149 ns and +0.097 ns in
sign-off, and a measured peak of 41.62 mW at typ, which left 0.08 mW of the
power bound.

Not planned, and why: registering the write data at the macro pins. That
would make the row update, which the requirements give one cycle from its
registered reads to the write ports, take two, and delay every write. Should
the write classes come back, the update would be computed a cycle earlier
instead, from reads moved ahead in the schedule.

Hold at the macro inputs
  The SRAM clock pins keep release 2.0's advance of 0.7 ns, which covers
  most of the kit's hold of about 1.0 ns at slow; the hold repair with its
  0.1 ns margin covers the rest, in every mode at slow and fast. (With the
  first plan's write ports 0.4 ns ahead, a path would have needed about
  0.6 ns of minimum delay, and more with uncertainty and OCV.)

Clock gates
  A gate's enable must arrive before its clock's rising edge at the gate.
  The SRAM port gates keep their 2.0 arrival; the register banks' gates
  lose 1.25 ns with the period, from a worst of +0.63 ns at 6.25 ns on the
  2.0 layout. Gating checks are part of sign-off's slack.

Scan shift and capture
  Both run at 40 ns and had over 3.5 ns of setup at 6.25 ns; hold is set
  by the tree and the hold repair, which runs in every mode. The read
  registers' change does not touch the scan path: a scan flop takes its
  scan input whenever scan enable is high.

Power
  Power at 160 MHz is release 2.0's energy a page spent in 6.25 ns cycles:
  33.107 mW x 1.2 = 39.73 mW at typ before any change, against a bound of
  41.7 mW. The 1.97 mW between them pays for the larger cells of the repair
  at 6.25 ns, the hold cells at the write inputs and the tree. Fix 1 removes
  the multiplexers of 344 read registers (synthesis gave 25,091 cells
  against 25,832) and saves a little.
  Sign-off's power is held to 53.6 mW as a goal, with ``macro_mw`` derived
  again from the 160 MHz workload.

The review of this plan is in the design review record (rows 61 to 81). It
dropped the registered-write fallback, kept the scan ports' budget of release
2.0, and had sign-off's timing group run on the trial before the RTL changed.
After the first whole sign-off run, fix 2 changed from the clock by port to
the read registers at their pins, for power (above and row 82).
