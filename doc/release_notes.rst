Thornbill-ECC release notes
===========================

Release 5.2
-----------

Release 5.2 lays out the block ``thornbill_ecc`` again, so that its static
drop at 1.25 times the highest measured figure is within 2% on every rail, as
in release 4.0; release 5.1's block gave 2.01% on VDD. Its RTL, function,
clocks, constraints, registers, modes, memory test and launch-on-capture are
release 5.1's, and sign-off's ``[frozen]`` holds its ports, pins, pin order
and outline to release 4.0's final layout (signoff/release_4_0_pins.def).
The compact derivative is release 5.1's, byte for byte.
runs/release_5_2.rst records the design runs, and
runs/signoff_release_5_2.rst the sign-off runs.

What changed
~~~~~~~~~~~~

- The grid stage joins a rail's TopMetal1 strap pieces in one column across
  a gap that no macro or halo lies in, with the pieces' via stack at every
  rail of the net in the gap. In the block, the VDD strap at 593.72 um and
  the VSS strap at 602.84 um in the channel east of the decided-symbol memory
  now run from the syndrome strip to the coset strip (403.8 to 851.1 um and
  407.6 to 854.9 um), so that the rows between the strips are fed from both
  sides. The pieces above and below already closed that column to a chip
  top's TopMetal1, and the abstract adds one TopMetal1 obstruction a net
  there.
- A clk root that the tree stage moves to its port goes onto the supply strap
  nearest the pin that has straps of the other rail on both sides: in the
  block the VSS strap at 120.12 um, on clk's row, 120 um from the pin.
- ``make check-em`` fails when a rail's static drop at 1.25 times the highest
  figure is over 2%, as it fails on current density, and ``make
  check-em-case`` adds a drop over 2% with the currents within their limit.
- Release 5.1 (cb39659) is rebuilt from its commit (``make release-5.1``):
  its block, since its derivative is the checkout's.

Views
~~~~~

The sizes and SHA-256 below are those of the MANIFEST.txt files that ``make
handoff`` and ``make handoff CONFIG=compact`` write, in the run of ``make
signoff`` with --release from a clean clone (runs/signoff_release_5_2.rst).
The cell name in every view of both configurations is ``thornbill_ecc``.

The block, build/handoff:

===========================  ==========  ================================================================
File                         Bytes       SHA-256
===========================  ==========  ================================================================
thornbill_ecc.gds            51,584,512  ca0cab4e201826ca3779340c4b43b4db3d766b60bc33e73f32496c35684ddd96
thornbill_ecc.lef               131,345  a1608905f532d95ed504ef4d0527b91b49812aabbd25948713c83b691b3551df
thornbill_ecc_slow.lib          724,842  470a6b220cec745d6abae1a82f2ca8cfa6e63d571d61241cb726333ba09fe2e8
thornbill_ecc_typical.lib       736,245  63fb7b508d872220ace4098c75a40c14320cbe545499810ff266ce439f2c9e63
thornbill_ecc_fast.lib          737,650  f88096f05de05c09084d91f70df9d9f7c05452a0a91ec4713fdfbabae68790bb
thornbill_ecc.func.sdc          115,261  697e1098cbed57b5029a23fabd4adeb95738fcde67e64dca775f2bde48ef8be6
thornbill_ecc.shift.sdc         114,114  008e139ffd273c74ccecacedaf65d605d2e7d8b5653f33a6d6676d98cbe3c3a8
thornbill_ecc.capture.sdc       133,196  81f68260d55bc1425857d11db8e58272d9c7dc1e53dd0bc353b888eb69b71c65
thornbill_ecc_spares.txt         29,051  a42da33f92f3dfd8d49e8075e012a2793daa1f49a57b691bb2a1f37471a9fb5c
thornbill_ecc.v               7,022,616  556977b02e759265dada3097319f7f8eb277723cd6a02a1ab60833bd752198f2
thornbill_ecc.slow.spef      58,873,560  e5ec1707269bff738c458b978c949b590bdf477605a325e52a3b6a930c405b12
thornbill_ecc.typical.spef   58,873,557  cbfa51ef85001002444385c83ec861186570615300d49da10c211951ea06ae3f
thornbill_ecc.fast.spef      58,873,560  f8d89d50190aac0335ee42b39285b589e3d070b79aab6238fdd96ef50c16ad9f
===========================  ==========  ================================================================

The compact derivative's views are release 5.1's, with the sizes and SHA-256
of that release's table.

The block's abstract lists the same 255 pins as release 4.0's, and adds the
joined channel straps to its TopMetal1 obstructions. The timing models add no
pin.

Figures and the runs behind them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================  ==================================  ==================================
Figure                                        Block                               Derivative (release 5.1's)
============================================  ==================================  ==================================
Setup slack, every mode and corner            +0.311 ns (func and capture, slow)  +0.414 ns (func and capture, slow)
Hold slack, every mode and corner             +0.110 ns (fast)                    +0.055 ns (fast)
Highest core clock, slow corner               about 168.4 MHz                     about 171.3 MHz
Measured functional peak, typ and slow        39.843 and 33.358 mW                40.077 and 33.603 mW
Sign-off power over the window, typical       51.04 mW (goal 53.6 mW)             51.25 mW (goal 53.6 mW)
Memory test, busiest pass, typ                43.764 mW                           43.697 mW
Scan shift, typ                               24.934 mW                           26.568 mW
Launch to capture, mean and worst, typ        100.347 and 134.601 mW              98.642 and 147.659 mW
Static drop at 1.25 times the highest figure  1.82% VDD, 1.40% VSS                1.60% VDD, 1.41% VSS
Current density at 1.25 times the highest     55.2% of the limit (Metal1)         52.8% of the limit (Metal1, VSS)
Cells after synthesis                         28,759                              28,759
Utilization, floorplan and final              53.95% and 59.13%                   63.81% and 69.7%
Scan chains                                   8 of 553 to 554 flops               8 of 552 to 553 flops
============================================  ==================================  ==================================

The block's figures come from runs/signoff_release_5_2.rst, the derivative's
from runs/signoff_release_5_1.rst.


Release 5.1
-----------

Release 5.1 mends the row input stage in both configurations. An in_first
that transfers inside a page now starts the new page whatever CTRL.ENABLE
holds: with ENABLE cleared, or presetn pulsed, during a page, release 5.0
took the new page's row 0, dropped the page in progress and then held
in_ready at 0, so that the new page stalled in mid-page and was lost without
a report. ENABLE keeps its effect between pages. The block ``thornbill_ecc``
and the compact derivative are new layouts from synthesis on, each a drop-in
for the release it replaces: sign-off's ``[frozen]`` holds the block's
ports, pins, pin order and outline to release 4.0's final layout
(signoff/release_4_0_pins.def) and the derivative's to release 5.0's
(signoff/release_5_0_pins.def). The core clock (6.25 ns at the slow corner),
latency (2,313 cycles), page period (2,048 cycles), registers, modes, memory
test and launch-on-capture are release 5.0's. runs/release_5_1.rst records the
design runs, and runs/signoff_release_5_1.rst the sign-off runs.

What changed
~~~~~~~~~~~~

- rtl/row_input.sv starts a page on every in_first that transfers. Nothing
  else acts on a page whose row 0 has transferred.
- The core smoke bench starts a page inside a broken page after ENABLE is
  cleared and after a presetn pulse, and checks that in_ready stays 1 after
  row 0, that both pages leave decoded and the counters. It fails on release
  5.0's RTL.
- ``make rtl-equivalence`` cuts the input stage's in_page, row_count,
  in_ready, row_valid and row_index, whose loads differ when an in_first
  transfers inside a page with the enable clear. Every other register is
  proved equal to release 3.0's as in release 4.0.
- Sign-off's coverage counts the row decoder's locator hold arms, which the
  first burst row of every page reaches.
- The derivative's global route repairs until a round from the second on ends
  with no overflow and no setup miss, up to four rounds, and its grid adds a
  2 um TopMetal1 pair in each gap of the straps, over the core alone, 62.5 um
  from the first straps' edge. The added straps narrow the gaps in which a
  chip top may route TopMetal1 over the derivative (doc/integration.rst,
  section Compact derivative).
- The tree stage keeps clk's root buffer within 300 um of its port; the
  block's was put among the sinks, 1,131 um from the pin, and its timing
  model read the clk groups up to 25 ps off the flat layout.
- Releases 4.0 (71ab550) and 5.0 (8695b42) are rebuilt from their commits
  (``make release-4.0``, ``make release-5.0``) and hold the pins DEFs that
  the frozen checks use. ``make check-release-4.0`` is gone: the block is no
  longer release 4.0's layout.

Views
~~~~~

The sizes and SHA-256 below are those of the MANIFEST.txt files that ``make
handoff`` and ``make handoff CONFIG=compact`` write, in the run of ``make
signoff`` with --record from a clean clone (runs/signoff_release_5_1.rst).
The cell name in every view of both configurations is ``thornbill_ecc``.

The block, build/handoff:

===========================  ==========  ================================================================
File                         Bytes       SHA-256
===========================  ==========  ================================================================
thornbill_ecc.gds            50,682,506  3b8749b42821f95db9273714334778feb4d29f0558ef0ad41228437669a27bec
thornbill_ecc.lef               130,081  a30eed0d215102cb314c9cb5f9663ab8acdb9ae56e5e02aca2a3e2755a86801d
thornbill_ecc_slow.lib          723,485  2402c32dcab9ba0916de7527569ae46b61471796a5199d5a5e827a95347e0b5b
thornbill_ecc_typical.lib       730,395  bea8ad261cb954b6c90d242f478c33e680cf8aced89c63ebdadec0c106a77be5
thornbill_ecc_fast.lib          729,693  9be9ebc3b8cc4f0fd9747b56afa90e2c5f744c3ddba19dee8781fe6149281342
thornbill_ecc.func.sdc          121,037  bb8a81d51fa4f6812959ab3c28023195c515fbc295aa5c8703fad84d47694561
thornbill_ecc.shift.sdc         118,560  20a165d137738998e63848466fecbf4175c7332c3e73657ad53b400dce7fe990
thornbill_ecc.capture.sdc       137,660  482a4fb8d378c57129b382a2b89fe31e6410d3e3f2de15f2e145f9e8731baaf4
thornbill_ecc.v               7,004,982  4b049b0faf0db506c962a8f62d7796067b9ce61df5b16e933d4b9eaab2dd9f7f
thornbill_ecc.slow.spef      57,852,437  1fbf0e40636fa1f347a03d5abd7edc3a4c01833dca63dcd990b3065037be5d09
thornbill_ecc.typical.spef   57,852,434  73b5accd5cfc9706f951a52f969e7e664ee32eb17375abac758cece43e790b25
thornbill_ecc.fast.spef      57,852,437  17f5cd26c7a29a64750b315ac2ff01f86eff5a2953b85075eaaeffaedadfcd23
thornbill_ecc_spares.txt         29,051  d76579092a752a3e620b61e36d5b0e01d6ea5cf8b3f7007f61f44c22e51fdfa8
===========================  ==========  ================================================================

The compact derivative, build/compact/handoff:

===========================  ==========  ================================================================
File                         Bytes       SHA-256
===========================  ==========  ================================================================
thornbill_ecc.gds            51,042,202  0e7381ea73ed87358fe59847d456e21707cc459ef8c5711330a18c3b85a8ba56
thornbill_ecc.lef               143,610  680df134fc24729f6f6dc95e6e0f28697c68cc6708caaaa95ccd379b73e3d60f
thornbill_ecc_slow.lib          715,563  1d7ceed8c41bcd6fddd152e21047f661578979a5e3463689f2ecbe04a1d64acf
thornbill_ecc_typical.lib       731,248  44d55f6a41e42820c2706a6856fa538e56616f8f71c7aa3c693cb807011ad7e6
thornbill_ecc_fast.lib          733,478  afe66d6be0b84a442d4b78c636f8bf8ebffb9c572d0ec7171702d841622c8c25
thornbill_ecc.func.sdc          116,749  651570fbf0a496af848f217f17241978d88fa76691ae4e92e594f6aaf8d90679
thornbill_ecc.shift.sdc         116,090  80cf000583f9b5655ce3e0f53a39d29aa0d1e3546a3a2f1f83c65552d4dc6c5a
thornbill_ecc.capture.sdc       135,180  2c88b7d6471d7c49dbf4c8d098ea189a74a3d0895034766bd15c91606c51658e
thornbill_ecc.v               7,023,141  5b2c9b0364adddbac8410d8bfadbeb58e37625bfb32f2b3491059518db111fcc
thornbill_ecc.slow.spef      59,973,681  ca8fecab6ff21c8a1a55e706b3b1ef95583a48566aa212cb114a8e29076a66a7
thornbill_ecc.typical.spef   59,973,678  c6df530baed282f57564c18d1a57d878694b97ffd85f2899e0be53f471871149
thornbill_ecc.fast.spef      59,973,681  54887ac51d06338cfd21d2ff73888e857c329d4d99d553fb6685db33c21eb65d
thornbill_ecc_spares.txt         22,281  af4f43838f19120686b5ec7191290d868932d76334c8940b9d64bb15e34bee4c
===========================  ==========  ================================================================

The abstracts list the same 255 pins as the releases they replace; the
derivative's adds the inner straps to its TopMetal1 obstructions. The timing
models add no pin.

Figures and the runs behind them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================  ==================================  ==================================
Figure                                        Block                               Derivative
============================================  ==================================  ==================================
Setup slack, every mode and corner            +0.303 ns (func and capture, slow)  +0.414 ns (func and capture, slow)
Hold slack, every mode and corner             +0.090 ns (fast)                    +0.055 ns (fast)
Highest core clock, slow corner               about 168.2 MHz                     about 171.3 MHz
Measured functional peak, typ and slow        40.564 and 33.967 mW                40.077 and 33.603 mW
Sign-off power over the window, typical       51.77 mW (goal 53.6 mW)             51.25 mW (goal 53.6 mW)
Memory test, busiest pass, typ                44.165 mW                           43.697 mW
Scan shift, typ                               25.116 mW                           26.568 mW
Launch to capture, mean and worst, typ        101.065 and 135.558 mW              98.642 and 147.659 mW
Static drop at 1.25 times the highest figure  2.01% VDD, 1.52% VSS                1.60% VDD, 1.41% VSS
Current density at 1.25 times the highest     59.4% of the limit (Metal1, VDD)    52.8% of the limit (Metal1, VSS)
Cells after synthesis                         28,759                              28,759
Utilization, floorplan and final              53.95% and 59.02%                   63.81% and 69.7%
Scan chains                                   8 of 553 to 554 flops               8 of 552 to 553 flops
============================================  ==================================  ==================================

Every figure comes from runs/signoff_release_5_1.rst. The block's drop on VDD
is 0.01 points over the 2% that the project holds at 1.25 times the highest
measured figure; at 1.25 times the functional peak it is about 0.6%.


Release 5.0
-----------

Release 5.0 adds a compact derivative of release 4.0 for a second chip,
``thornbill_ecc_compact``, and keeps release 4.0 as released. The derivative
is release 4.0's RTL, function, core clock (6.25 ns at the slow corner),
latency (2,313 cycles), page period (2,048 cycles), modes, ports, pin sides,
pin layers, pin order, memory test and launch-on-capture, laid out from
synthesis on in an outline of 2,010.24 by 1,288.98 um (2,591,159 um2, core
1.602:1) in place of release 4.0's 2,176.80 by 1,394.82 um. Its cell name in
every view stays ``thornbill_ecc``. Sign-off's ``[frozen]`` holds its ports
and pin order to release 4.0's (signoff/release_4_0_pins.def).
runs/compact_outline.rst records the design runs, and
runs/signoff_release_5_0.rst the sign-off runs.

What changed
~~~~~~~~~~~~

- A second configuration, signoff/thornbill_ecc_compact.toml, with the
  specification's limits for the compact outline and the goals die area at
  most 2,600,000 um2, period at most 6.25 ns and power at most 53.6 mW.
  ``make CONFIG=compact`` builds it in build/compact.
- The derivative's floorplan keeps release 4.0's arrangement of strips,
  bands, west column, pins and grid, with 40 um channels between the two
  macros of each strip (release 4.0: 20 um).
- Its global route stage routes again only around what each repair touched,
  and its ECO pads the SRAMs' BIST inputs for hold.
- Release 4.0's layout is unchanged, and ``make signoff`` checks its GDS and
  netlist against the SHA-256 below (``make check-release-4.0``).
- ``make signoff`` signs off both configurations and rebuilds releases 1.0 to
  3.0; CI keeps the short checks and parses every document.

No RTL, bench, constraint or register changed.

Views of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sizes and SHA-256 below are those of build/compact/handoff/MANIFEST.txt,
which ``make handoff CONFIG=compact`` writes.

===========================  ==========  ================================================================
File                         Bytes       SHA-256
===========================  ==========  ================================================================
thornbill_ecc.gds            50,125,882  6123e0b0dbc8d6e03c29ce1695704728fb81961209b8511242dd68fd735dfcc0
thornbill_ecc.lef               141,041  197428cc1b71fdc59ce3f05af56cbf0542de7626afdad7f18e75a274bb76920e
thornbill_ecc_slow.lib          711,062  9c4d6b8558429567ea267cca07e8e15a865d0528c2e3087481d4de4d858c121d
thornbill_ecc_typical.lib       725,145  499a4342f1ff9e05c9d5caf0db37653e998a944c9b53ff374e7f336782e30311
thornbill_ecc_fast.lib          735,204  263d9a861d99df03e29ad1dc16161724923284a09ffc77d221ab2ed6b6251c9e
thornbill_ecc.func.sdc          113,115  8ca06ad75a2061f8e473335c7f68a25bdb9e3c660f15c9b6e9e25c0466a90ff0
thornbill_ecc.shift.sdc         109,668  6d237f3a74ad7abbb66c450fbca3355a06fa501c350b247c357dac12bef48c3d
thornbill_ecc.capture.sdc       128,732  ba620ea5fca6cc277d943d646e590024bfb4517bf9224c857c03158c682c45ae
thornbill_ecc.v               7,026,786  22ec98b351219bdacb6d1fd0056069ffa60825f2aa1a0a851a79a1bed2981fe4
thornbill_ecc.slow.spef      60,823,800  661dc7a3514a6029124b3082ea6eead4d891cc2b2110d4af83fe001c8e1a0117
thornbill_ecc.typical.spef   60,823,797  fcf5c48a9a0aaabab16401028b7890cfb7616eaf80c30b75681a33c01d56f14e
thornbill_ecc.fast.spef      60,823,800  bab21b780b15e3647d69f8cdaea45941f25cd89bb7800c91a50af6cc0798d5f1
thornbill_ecc_spares.txt         22,281  699df85f9ecce7e0f909d3704c989d40f3815d6a59eb336e872a83a9c8ec0b26
===========================  ==========  ================================================================

The abstract lists release 4.0's 255 pins in the same order on the same
edges and layers, at the places of the compact outline. The timing models
have release 4.0's pins.

Views of the main configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The main configuration's views are release 4.0's, byte for byte: its table
below holds for release 5.0 too.

Figures and the runs behind them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================================  ===================================  ==============================
Figure of the compact derivative                Value                                Run
==============================================  ===================================  ==============================
Die and core                                    2,591,159 um2; core 1.602:1          runs/signoff_release_5_0.rst
Setup slack, every mode and corner              +0.195 ns (func and capture, slow)   runs/signoff_release_5_0.rst
Hold slack, every mode and corner               +0.065 ns (fast)                     runs/signoff_release_5_0.rst
Measured functional peak, typ and slow          40.283 and 33.762 mW                 runs/signoff_release_5_0.rst
Sign-off power over the window, typical         51.46 mW (goal 53.6 mW)              runs/signoff_release_5_0.rst
Memory test, busiest pass, typ                  44.121 mW                            runs/signoff_release_5_0.rst
Scan shift, typ                                 26.937 mW                            runs/signoff_release_5_0.rst
Launch to capture, mean and worst, typ          101.802 and 139.964 mW               runs/signoff_release_5_0.rst
Static drop at 1.25 times the highest figure    1.63% VDD, 1.40% VSS                 runs/signoff_release_5_0.rst
Current density at 1.25 times the highest       59.9% of the limit (Metal1, VSS)     runs/signoff_release_5_0.rst
Utilization, floorplan and final                63.83% and 69.8%                     runs/signoff_release_5_0.rst
Scan chains                                     8 of 552 to 553 flops                runs/signoff_release_5_0.rst
==============================================  ===================================  ==============================


Release 4.0
-----------

Release 4.0 adds a memory built-in self-test of the 11 SRAMs and launch-on-capture
scan at the functional clock to release 3.0. It is a new layout from synthesis
on. The decoder's function, the core clock (6.25 ns at the slow corner), the
latency (2,313 cycles), the page period (2,048 cycles), the ports, the pin
shapes, the pin order and the outline are release 3.0's, so the chip top takes
it as a drop-in: sign-off's ``[frozen]`` holds ports, pins, pin order and
outline to release 3.0's final layout (signoff/release_3_0_pins.def). The APB
register map grows. runs/production_test.rst records the design runs, and
runs/signoff_release_4_0.rst the sign-off runs.

What changed
~~~~~~~~~~~~

- The memory test: a controller and a local interface beside each macro run
  March C- over a solid and a checkerboard background on every port, through
  the macros' BIST pins, in two groups of macros (Thornbill-ECC
  specification, section Memory test). It takes 20,509 clk cycles.
- New APB registers MBIST_CTRL (0x034), MBIST_STATUS (0x038), MBIST_FAILURE
  (0x03C) and MBIST_FAIL_BITS (0x040), CTRL[5] IRQ_MBIST and STATUS[4]
  MBIST_DONE. A read of 0x034 to 0x040 no longer ends with pslverr.
- Each SRAM port clock gate opens for a BIST access too, and the port's BIST
  clock pin takes the same gated clock. The BIST enables are held at 0 in
  test mode.
- Capture is timed at 6.25 ns, with the ports on the tester's 40 ns cycle
  (six core periods). The APB counters add their low 12 bits and select their
  incremented high bits by the carry, with the same function.
- The clock tree's skew bound is 0.25 ns (release 3.0: 0.15 ns).
- Release 3.0 is rebuilt from its declared commit 1efb159 (``make
  release-3.0``) and holds the pins DEF that the frozen check uses.

Every register of release 3.0 is proved equal by ``make rtl-equivalence``,
with the memory test's registers tied to their idle values and the APB read
data and error flag cut, which answer the new addresses.

Testbench changes
~~~~~~~~~~~~~~~~~

The top-level bench keeps every check of release 3.0. It changes by the new
registers in its APB reference and by added tests:

=========================  ====================================================================
Test                       Checks
=========================  ====================================================================
registers                  The new registers' reset values, read-only fields, pslverr on
                           writes to read-only registers and misaligned writes, START read
                           as 0, a start refused with ENABLE set; the unknown address moved
                           from 0x034 to 0x044
mbist                      A passing test on all 11 macros, its run time, STATUS.MBIST_DONE
                           and irq, the checkerboard left in every word, then a page
mbist_faults               Ten injected fault cases against a March C- reference: macro, port,
                           address and failing bits of the first failure, and FAIL_MAP
mbist_start_during_page    Starts refused during a page and with ENABLE set; the page decodes
mbist_core_reset           rst_n alone in mid-test: ABORTED, then a passing test and a page
mbist_apb_reset            presetn alone in mid-test: the answer dropped, starts refused until
                           the core is idle, then a passing test
mbist_apb_after            APB accesses in the first pclk cycle after the end, a start during a
                           test, ENABLE written during a test
mbist_all                  The port-level tests in one run, and a test started in test mode,
                           which fails every macro, followed by a passing one; the registers
                           run ends with these steps, so that sign-off's bench runs them
=========================  ====================================================================

The fault cases reach into the kit's SRAM models and run under ``make
mbist-rtl`` and ``make mbist-final``. The APB registers' unit bench and the
reference model take the new registers too.

Views
~~~~~

The sizes and SHA-256 below are those of build/handoff/MANIFEST.txt, which
``make handoff`` writes, in the release's sign-off runs.

===========================  ==========  ================================================================
File                         Bytes       SHA-256
===========================  ==========  ================================================================
thornbill_ecc.gds            51,237,780  335cc94ec9c0e77037c9a3a17f67874a9f5caff2eb748ab6eb2e18552fa18b6b
thornbill_ecc.lef               127,720  3cc8cbdcff37d275abd9d39177c01b9d8e4fa74a8eeb4a8c374a61f75918e5a6
thornbill_ecc_slow.lib          719,310  1193726c4eaaccc93a7a96ced1c01c3bb90991bcdbb737dad28d0819fdf54fde
thornbill_ecc_typical.lib       721,591  49e0538294eb8fe34774efb5d22d1da3a6b525a04168e6554963e3baf8d4f8b4
thornbill_ecc_fast.lib          732,681  3a8a1205e8f8faa1b0ec8ee94a7ee0c068a3aab97a35f5d92907c2da94fb4360
thornbill_ecc.func.sdc          119,387  1d4d2a9eb7e15918f970070edb930b1d29d70926c02b983d4ef4c053e73905e7
thornbill_ecc.shift.sdc         109,668  92fa80906684a843a7f8a58603162e4e43e7205f8abd85ab7575709c8549ebe2
thornbill_ecc.capture.sdc       128,732  63d977a57179cbe4df284eaf72c830b1d69cd2923c381e317f43d6f61b7d791a
thornbill_ecc.v               7,040,476  68346c81da09dbf0c616e082ed9b233611c85088c2a4b2b6c1c0ecffc75040f0
thornbill_ecc.slow.spef      58,371,050  37f1010ce52faafd1d62df23919f5d6c46c433aef5e6156e0eaae2699931ffb6
thornbill_ecc.typical.spef   58,371,047  dd44c17e79fb6df30e36aea5205f30710813cea2f82c1402f777cbead8591567
thornbill_ecc.fast.spef      58,371,050  1557037689e3dbb13039e3ff801393853110feaf63953ce7ff3b009e7d97293f
thornbill_ecc_spares.txt         29,051  16a165eae27ac185b8c292d32c84cd044f994469a42b999b9ecad5ba97fd910a
===========================  ==========  ================================================================

The abstract lists release 3.0's 255 pins with the same shapes; only the
antenna figures of the pins and the obstructions follow the new routing. The
timing models add no pin.

Figures and the runs behind them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================================  ===================================  ==============================
Figure                                          Value                                Run
==============================================  ===================================  ==============================
Core clock, func and capture, slow corner       6.25 ns; highest about 167.9 MHz     runs/signoff_release_4_0.rst
Setup slack, every mode and corner              +0.293 ns (func and capture, slow)   runs/signoff_release_4_0.rst
Hold slack, every mode and corner               +0.083 ns (fast)                     runs/signoff_release_4_0.rst
Memory test run time                            20,509 clk cycles (128.2 us)         runs/production_test.rst
Measured functional peak, typ and slow          40.536 and 33.943 mW                 runs/signoff_release_4_0.rst
Sign-off power over the window, typical         51.73 mW (goal 53.6 mW)              runs/signoff_release_4_0.rst
Memory test, busiest pass, typ                  43.78 mW                             runs/production_test.rst
Scan shift, typ                                 25.017 mW                            runs/signoff_release_4_0.rst
Launch to capture, mean and worst, typ          103.482 and 123.801 mW               runs/signoff_release_4_0.rst
Static drop at 1.25 times the highest figure    1.35% VDD, 1.37% VSS                                 runs/signoff_release_4_0.rst
Current density at 1.25 times the highest       52.5% of the limit (Metal1 rail)                                 runs/signoff_release_4_0.rst
Cells after synthesis                           28,877 (release 3.0: 25,091)         runs/signoff_release_4_0.rst
Utilization, floorplan and final                53.97% and 59.03%                    runs/signoff_release_4_0.rst
Scan chains                                     8 of 553 to 554 flops                runs/signoff_release_4_0.rst
==============================================  ===================================  ==============================


Release 3.0
-----------

Release 3.0 is the 160 MHz speed grade of release 2.0: a new layout of the
block, from synthesis on, with the core clock at 6.25 ns at the slow corner
in place of 7.5 ns. No register, field, address, port, pin shape, pin order,
reset value, latency (2,313 cycles), page period (2,048 cycles) or outline
changed, so the chip top takes it in place of release 2.0: sign-off's
``[frozen]`` holds ports, pins, pin order and outline to release 2.0's final
layout (signoff/release_2_0_pins.def). The APB and test clocks, the
uncertainties, the derates and the port budgets in ns are release 2.0's. The
power grid, its taps and the macro places are release 2.0's.
runs/speed_grade.rst records the speed grade, and
runs/signoff_release_3_0.rst the whole sign-off runs and the release run.

What changed
~~~~~~~~~~~~

- The core clock of func is 6.25 ns, and the bounds that rest on one core
  period (the clk and pclk crossings, the resets) are 6.25 ns.
- The SRAM read registers load on their gated clock alone. The load
  multiplexer that synthesis had kept after the 5.6 ns access is gone
  (741 cells fewer after synthesis).
- Each SRAM read register is placed beside its read data pin after global
  placement.
- Signals route from Metal2 up; the clock may also take Metal1 (none of it
  does in the release layout).
- Sign-off's ``macro_mw`` is 2.20 mW for the two-port master and 0.90 mW for
  the single-port one, derived again at 160 MHz.
- Release 2.0 is rebuilt from its declared commit eb438ca (``make
  release-2.0``) and holds the pins DEF that the frozen check uses.

Every register is proved equal to release 2.0's by ``make rtl-equivalence``,
with no register cut.

Views
~~~~~

The sizes and SHA-256 below are those of build/handoff/MANIFEST.txt, which
``make handoff`` writes, in the whole sign-off run with --record
(signoff_record_3_0, commit 570ae97); the whole run and the release run of
runs/signoff_release_3_0.rst, on commit 1efb159, wrote the same.

===========================  ==========  ================================================================
File                         Bytes       SHA-256
===========================  ==========  ================================================================
thornbill_ecc.gds            45,247,686  8fd861ce25a54bd45b6ea16f5f6157c9e100570a852ed0926da38ce91ab833d0
thornbill_ecc.lef               138,317  5dfb1817a916e8b63291f7d62315c88ab544496b91488544f278a45a289dbddd
thornbill_ecc_slow.lib          718,804  64a9550f661611a1aad671fadb0723b94704a85a28847d1be0dba91a0534f5c8
thornbill_ecc_typical.lib       725,484  6eee01ebbd9d386870985e423ffe1573bd91332a1c2e03f6988b7144f3b9c963
thornbill_ecc_fast.lib          722,760  07ead218418a123539df42bfb73fb78dbdc7500524f9604c9068e05fe7df43b6
thornbill_ecc.func.sdc          114,657  eb81b6a88a5a9f29e75911d779df5c49ad1758e4aef49a07fa5b49961b9622ce
thornbill_ecc.shift.sdc         115,102  eaa4cb0d5aad22971ffe32d8270b4782a83742ae266d5a773502482d66d41040
thornbill_ecc.capture.sdc       115,395  505256b16d3ce0469d7f96a3cf59be11c23be1351f60e43bb435492562bc9248
thornbill_ecc.v               5,986,193  b3f5960df85666fce2df319b6f17a5281cff56f9d6f1d0865810c6025c83059e
thornbill_ecc.slow.spef      48,620,729  a2dac4bb8ad54b9dc7898ad0fa135aac3cf056b62d0382c5ebcf7976752fc8f8
thornbill_ecc.typical.spef   48,620,726  151ebf99a912ce0415a1dea4850ee14ecfa11e1d7e4070baac3c196a63f254b8
thornbill_ecc.fast.spef      48,620,729  1b990e45b590a1bc672588e28a063b1cba30153b662227424cd7029e3b7c6392
thornbill_ecc_spares.txt         29,051  9f048a082cd51bad947be9caf4a84dac70f38d1106c3f9dab39f5147895c95b9
===========================  ==========  ================================================================

The abstract lists release 2.0's 255 pins with the same shapes; only the
antenna figures of the pins and the obstructions follow the new routing.

Figures and the runs behind them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================================  ===================================  ==============================
Figure                                          Value                                Run
==============================================  ===================================  ==============================
Core clock, func, slow corner                   6.25 ns; highest about 166 MHz       runs/signoff_release_3_0.rst
Measured peak, typ and slow                     39.788 and 33.292 mW                 runs/speed_grade.rst
Energy per page period, typ                     509.3 nJ (2.0: 508.5 nJ)             runs/speed_grade.rst
Sign-off power over the window, typical         50.99 mW (goal 53.6 mW)              runs/signoff_release_3_0.rst
Setup slack, every mode and corner              +0.226 ns (func, slow)               runs/signoff_release_3_0.rst
Hold slack, every mode and corner               +0.090 ns (fast)                     runs/signoff_release_3_0.rst
Static drop at 1.25 times sign-off power        0.641% VDD, 0.538% VSS               runs/speed_grade.rst
Current density at 1.25 times sign-off power    26.4% of the limit (Metal1 rail)     runs/speed_grade.rst
Cells after synthesis                           25,091                               runs/signoff_release_3_0.rst
Latency and page period                         2,313 and 2,048 cycles               ``make latency-final``
Scan chains                                     8 of 445 to 446 flops, 47 spares     ``make check-scan``
==============================================  ===================================  ==============================


Release 2.0
-----------

Release 2.0 is a new layout of the block, from synthesis on, that draws less
power at the same function. No register, field, address, port, pin shape, pin
order, reset value, latency (2,313 cycles), page period (2,048 cycles) or
outline changed, so the chip top takes it in place of release 1.2: sign-off's
``[frozen]`` holds ports, pins, pin order and outline to release 1.2's final
layout (signoff/release_1_2_pins.def), and the timing constraints are those of
release 1.2. The power grid, its taps and the macro places are release 1.2's.
runs/power_recovery.rst records the recovery, and runs/signoff_release_2_0.rst
the whole sign-off runs and the release run.

What changed
~~~~~~~~~~~~

- Clock gates on the register banks that hold: the clock gate wrapper around
  the kit's integrated clock gate (sg13g2_slgcp_1), with scan enable as test
  enable, opened by each bank's load condition; 91 gates in the RTL (86 in the
  netlist), 23 of them release 1.2's.
- The coset memories no longer write the level-3 leaders, which no level reads
  (512 writes a page period in place of 768 on each).
- The row decoder keeps its requests in a ring of nine entries that each load
  once a row, clocks each pipeline stage only while a row passes it, and feeds
  its Chien evaluators from eight locator copies in place of 32.
- The clock tree is built from buffers alone, with a leaf slew aim of 0.15 ns.
- The 47 spare groups are placed by the flow, and their flops are the kit's
  scan flop sg13g2_sdfrbpq_1, on the core clock and stitched at the ends of
  the eight chains, which stay balanced to one flop.
- The checkout's sources are release 1.2's with its patches applied, and the
  top-level bench equals the locked one. Releases 1.0 to 1.2 are rebuilt from
  their declared commits (releases/README.rst).

Registers whose contents between rows differ from release 1.2, each read only
under its row's valid, are listed in
tests/cases/equivalence/changed_registers.txt; every other register is proved
equal to release 1.2's by ``make rtl-equivalence``.

Views
~~~~~

The sizes and SHA-256 below are those of build/handoff/MANIFEST.txt, which
``make handoff`` writes, in the whole sign-off run with --record
(signoff_record_2_0, commit 45b296f); the whole run and the release run of
runs/signoff_release_2_0.rst wrote the same.

===========================  ==========  ================================================================
File                         Bytes       SHA-256
===========================  ==========  ================================================================
thornbill_ecc.gds            48,279,074  01e684c4a89f9079dad242e28b93033ed90813484d7bfbabec96b7598559d187
thornbill_ecc.lef               141,776  c45bce5cde3afc17099644720957aaa2009b1d0766abb3635e8d12fbfdde153f
thornbill_ecc_slow.lib          719,770  428d06e377b5f5cb87cf88f2ed0184241fc4bc07909922855bde91e30974534d
thornbill_ecc_typical.lib       724,578  156f5406cfb5122519050598ec0e5e839d899a24be3b52be8c600918ba350c18
thornbill_ecc_fast.lib          716,237  2e428198c7f5adc749d456d8a6880d6bd1e18cabbffae55759a3629074241fcf
thornbill_ecc.func.sdc          111,523  00dbb74b5faa7de6376aa315f0d551387c2f1c95588d3d26bf965d07036ad2ba
thornbill_ecc.shift.sdc         118,066  80e509395c00332b11a9a3afa43b24c558523e32bc1c3dec9cafe6ba0ebea752
thornbill_ecc.capture.sdc       118,371  f33fd8107303b2598b77e322e0aa7365dfcae6c0c9399a6f843fd121a31ec6a6
thornbill_ecc.v               6,129,496  0dd2172c5dcc2273feee9e71ea7de84e3d372dd7c161578d83ca70d8f65c8895
thornbill_ecc.slow.spef      51,254,922  11501a409563d889ec9670e55ee436cda67feb60e86722d2117226909fb44f45
thornbill_ecc.typical.spef   51,254,919  3de11874c434fc8ed1363f8ad7f30779035ec1f4bf540ab3e41b54b184d5ba4c
thornbill_ecc.fast.spef      51,254,922  6b26a27ecd7ecfdedf74587e115eb22c04321741fdfc7c43289afb9fc096c036
thornbill_ecc_spares.txt         29,051  ec722f3f3a1f03b0ce67bd939a49941e3967dbbb054f1d8ec7fda060817aae72
===========================  ==========  ================================================================

The abstract lists release 1.2's 255 pins with the same shapes; only the
antenna figures of the pins and the obstructions follow the new routing.

Figures and the runs behind them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================================  ===================================  ==============================
Figure                                          Value                                Run
==============================================  ===================================  ==============================
Measured peak, typ and slow                     33.107 and 27.692 mW                 runs/power_recovery.rst
Sign-off power over the window, typical         42.60 mW (goal 46.6 mW)              runs/signoff_release_2_0.rst
Setup slack, every mode and corner              +0.281 ns (func, slow)               runs/signoff_release_2_0.rst
Hold slack, every mode and corner               +0.098 ns (func and capture, fast)   runs/signoff_release_2_0.rst
Static drop at 1.25 times sign-off power        0.497% VDD, 0.442% VSS               runs/power_recovery.rst
Current density at 1.25 times sign-off power    23.1% of the limit (Metal1 rail)     runs/power_recovery.rst
Cells after synthesis                           25,832                               runs/signoff_release_2_0.rst
Latency and page period                         2,313 and 2,048 cycles               ``make latency-final``
Scan chains                                     8 of 445 to 446 flops, 47 spares     ``make check-scan``
==============================================  ===================================  ==============================


Release 1.2
-----------

Release 1.2 widens the refresh request. A correctable page also asks for a
refresh when one or more of its rows failed row decoding at levels 1 to 3 (its
FAILED_ROWS value is not 0), whatever its corrections, while
REFRESH_THRESHOLD is not 0 (Thornbill-ECC interface, section APB). A threshold
of 0 still turns the check off, and an uncorrectable page still never asks. No
register, field, address, port, reset value, latency (2,313 cycles) or page
period (2,048 cycles) changed, and the timing constraints are those of
release 1.0.

The layout is release 1.1's with a metal-only ECO: nine spare gates of three
spare groups are rewired, and only Metal1 to Metal4 and Via1 to Via3 change.
No cell is added, removed, moved or resized, and the base layers, Metal5, Via4
and the TopMetal layers with their vias are those of release 1.1, which
``make release-1.1`` rebuilds from the checkout and holds to the SHA-256 of
release 1.1 below. runs/eco_1_2.rst records the ECO, and
runs/signoff_release_1_2.rst the whole sign-off runs and the release run.

What changed
~~~~~~~~~~~~

- The refresh judgement of the APB registers, with the specification, the
  interface document, the model, both benches and seven patched RTL copies
  that the bench must fail.
- The spare listing marks the nine cells used: four of spare_271_628, four of
  spare_246_1001 and one of spare_221_628.
- The repository keeps release 1.0's sources as released, and each ECO as a
  patch with its steps, scripts and sign-off configuration in eco/.

Views
~~~~~

The sizes and SHA-256 below are those of build/release_1_2/handoff/MANIFEST_1_2.txt,
which ``make handoff-1.2`` writes, the same in the whole sign-off runs and the
release run of runs/signoff_release_1_2.rst.

===========================  ==========  ================================================================
File                         Bytes       SHA-256
===========================  ==========  ================================================================
thornbill_ecc.gds            49,312,528  9d1ce0146c672e5e0450c8168e53373910f71d1ee1afe44c97ec7e196ecc2115
thornbill_ecc.lef               135,105  21805da98360c347c6d778191e9383997645b4493e5e6f88ccde46afd745c973
thornbill_ecc_slow.lib          728,024  8689f00c3277742acd888a940d7649d8f40cced3a02a1f871533c63a16cf99b2
thornbill_ecc_typical.lib       731,664  1e0499f0078240cf43d120152c0d2d6a41a9e0065522590a3183fb399e70c09a
thornbill_ecc_fast.lib          741,709  ddea88d329d43730d0db230691b28cc472fa79daed7e1ecee40da37c0e86e53f
thornbill_ecc.func.sdc          112,851  efb771caa3c8009cfb23ca870103b413dadc7dc5228aee96c3ce233feccb1741
thornbill_ecc.shift.sdc         110,656  b338866000cf1db6d801d39a1ef0f9bb220e92d14e0baf71e50c82c4f80c7982
thornbill_ecc.capture.sdc       110,931  f108c24a6c4bc4fe226126ef3f7f311f4ae80809490bf481d71ab3a5173a1659
thornbill_ecc.v               6,393,457  612e35ee3577a77e44f3315cd788bab6adbc7deaa682c93e9ff9be03e723fb01
thornbill_ecc.slow.spef      53,427,230  bbee6e56ae9b3de636cdb5b64e14c38cc4ebc3f095721aee46875e3e8f49316f
thornbill_ecc.typical.spef   53,427,227  c89cf896421b9a3918b010e84134a573c0dd46708e87001c22bc7ce42a0d8820
thornbill_ecc.fast.spef      53,427,230  2b410baa06ba9be22d92538acdf9ed79d471bb9b3cb958560cef198c693ff514
thornbill_ecc_spares.txt         28,948  6c901a54adcd00f5eea89774438733446656216d3265268223781fd83f1ae025
===========================  ==========  ================================================================

The abstract lists the same pins, obstructions and supply taps as release
1.1, in another order, because the 1.2 database is read back from a DEF.

Figures and the runs behind them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================================  ===================================  ==============================
Figure                                          Value                                Run
==============================================  ===================================  ==============================
Setup slack, every mode and corner              +0.395 ns (func, slow)               runs/signoff_release_1_2.rst
Hold slack, every mode and corner               +0.095 ns (shift and capture, fast)  runs/signoff_release_1_2.rst
Cells added, removed, resized, moved            0, 0, 0 and 0                        runs/signoff_release_1_2.rst
Nets rerouted                                   24, on Metal1 to Metal4              runs/eco_1_2.rst
Crossing into refresh_due, slow                 +2.33 ns (+2.94 ns in 1.1)           runs/eco_1_2.rst
Power over the window, sign-off, typical        54.83 mW                             runs/signoff_release_1_2.rst
Peak power, steady state, measured              42.2 mW typical, 35.1 mW slow        make peak-power
Static drop at 1.25 times, VDD and VSS          0.639% and 0.594%                    make check-em
Current density at 1.25 times                   24.1% of the limit                   make check-em
Spare cells                                     517 in 47 groups, 9 used             views/thornbill_ecc_spares.txt
==============================================  ===================================  ==============================

Known weaknesses
~~~~~~~~~~~~~~~~

- The spare flops are plain flops (sg13g2_dfrbpq_1), so one that a later
  metal-only change uses stays off the scan chains. The next base-layer change
  should place scan flops (sg13g2_sdfrbpq_1) as spares.
- The spare plan is proved by simulation of the register's cone; the
  equivalence checks prove the whole netlist.
- The 1.2 database holds no global routing guides, since it is read back from
  the spliced DEF.
- The reset runs do not use a page that asks for a refresh on its failed rows
  alone.
- The weaknesses of release 1.1 below still hold.

Release 1.1
-----------

Release 1.1 adds the page refresh threshold to the block. A page that is not
uncorrectable and whose corrections reach a non-zero REFRESH_THRESHOLD
(0x030) sets STATUS.REFRESH together with PAGE_DONE, and CTRL.IRQ_REFRESH
enables its interrupt (Thornbill-ECC interface, section APB). No port,
latency (2,313 cycles) or page period (2,048 cycles) changed, and the timing
constraints are those of release 1.0.

The layout is release 1.0's with a functional ECO: the changed cones and 15
added scan flops are patched into the routed database, with 47 spare cell
groups for later metal-only changes. Sign-off's ``[frozen]`` check holds the
ports, pins, pin order, outline, placement and clock tree to the release 1.0
layout, which ``make release-1.0`` rebuilds and holds to the SHA-256 of
release 1.0 below. runs/eco_1_1.rst records the ECO, and
runs/signoff_release_1_1.rst the whole sign-off run and the release run.
Since release 1.2 the 1.0 sources stand in the checkout as released and the
1.1 change is the patch eco/1_1/design.patch; ``make release-1.1`` rebuilds
the 1.1 GDS and netlist equal to the SHA-256 below (runs/release_rebuild.rst).

What changed
~~~~~~~~~~~~

- The RTL of the APB registers, for the refresh threshold alone, with the
  specification, the interface document, the model, both benches and the
  mutants record.
- The SRAM read data buffers that repair had sized on estimates running
  straight across the macros are resized or followed by a larger buffer, so
  the worst path of release 1.0 gained about 1.06 ns.
- Sign-off's power carries the SRAM clock edges through ``[power] macro_mw``
  (54.82 mW over the window against 35.46 mW), and check-em scales from it.
- The views gain thornbill_ecc_spares.txt, the list of spare groups, which
  the metal-only ECO guide uses.

Views
~~~~~

The sizes and SHA-256 below are those of build/handoff/MANIFEST.txt for the
ECO layout, the same in the whole sign-off run and the release run of
runs/signoff_release_1_1.rst.

===========================  ==========  ================================================================
File                         Bytes       SHA-256
===========================  ==========  ================================================================
thornbill_ecc.gds            49,302,868  6f7fa9a1c34f20cc0ff79d49817492776cba0d22df5f1d3802d76718493dfdce
thornbill_ecc.v               6,393,036  7bcb3cce6a97797b37c01c3af86172e278b3702ab899c552e7742688c7eab2ef
thornbill_ecc.slow.spef      52,694,948  99608760e16b3ecebf0ac583525026f51fef8a83c5f0e36abbad00b3d9f66042
thornbill_ecc.typical.spef   52,694,945  acd2db1da0caf0b80c6632850659f316bdf30bc9b07739c01e35ad2e8cf8a434
thornbill_ecc.fast.spef      52,694,948  21c45b1ae0083e64ff3432f56b253d0a6017f694ca35baa43fab5f4fe2ac4be2
thornbill_ecc.lef               135,105  c8d8e4e1ff7b08668f21660e24162479e2c4883d9abf66016cad1215630b8c21
thornbill_ecc_slow.lib          727,947  e9ade8995adbe8fefaa96545240bbfaf4135da925ea5ecb95c0b9c7980e800b2
thornbill_ecc_typical.lib       731,625  3fa76ea58f3a070ad86036ce18f8dd8517bbe6503cdea04b06fbf8c2328624b4
thornbill_ecc_fast.lib          741,875  5337011c8ef311daabd6e22f702cdeb483a0e53395f1238fcd4962b26ed225b6
thornbill_ecc.func.sdc          112,851  efb771caa3c8009cfb23ca870103b413dadc7dc5228aee96c3ce233feccb1741
thornbill_ecc.shift.sdc         110,656  b338866000cf1db6d801d39a1ef0f9bb220e92d14e0baf71e50c82c4f80c7982
thornbill_ecc.capture.sdc       110,931  f108c24a6c4bc4fe226126ef3f7f311f4ae80809490bf481d71ab3a5173a1659
thornbill_ecc_spares.txt         28,948  5350031ecf0c090433c2394a62f5c11118f512a26336ded22cee3d9cc54ff46b
===========================  ==========  ================================================================

Figures and the runs behind them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================================  ===================================  ==============================
Figure                                          Value                                Run
==============================================  ===================================  ==============================
Setup slack, every mode and corner              +0.395 ns (func, slow)               runs/signoff_release_1_1.rst
Hold slack, every mode and corner               +0.095 ns (shift and capture, fast)  runs/signoff_release_1_1.rst
Cells added, removed, resized, moved            933, 96, 47 and 0                    runs/eco_1_1.rst
Power over the window, sign-off, typical        54.82 mW                             runs/sram_clock_power.rst
Peak power, steady state, measured              42.2 mW typical, 35.1 mW slow        make peak-power
Static drop at 1.25 times peak, VDD and VSS     0.639% and 0.594%                    make check-em
Current density at 1.25 times peak              24.1% of the limit                   make check-em
Spare cells                                     517 in 47 groups, 140 um reach       runs/eco_1_1.rst
==============================================  ===================================  ==============================

Known weaknesses
~~~~~~~~~~~~~~~~

- The ECO's cone comparison uses random patterns for cones of more than 20
  inputs. ``make equivalence`` proves the final netlist against the new
  synthesis and the RTL, which would find a change that they miss.
- Sign-off's equiv check compares the final netlist with release 1.0's
  synthesis patched like the layout. Against the new synthesis it left one
  SRAM data input undecided at its conflict limit.
- One ``macro_mw`` figure applies to every instance of an SRAM master, so
  sign-off's power lies about 6 mW above the measured peak.
- The spare cells are 1.6% of the block rather than 1%, to keep every cell
  within 150 um of a group across bands under 200 um tall.
- The current limits at 125 C are an estimate from the 105 C figures.
- Sign-off's rtl check rests 183 of 16,132 compare points on random runs.
- Six mutants survive, none reachable within the interface specification.
- The SRAMs have no memory test, and logic that only the macros observe is
  not tested by scan. Capture is timed at 40 ns only.
- The timing models count the reset and crossing bounds against the clock at
  the block's pin.
- Density is not checked on the block, which carries no metal fill.

Release 1.0
-----------

Release 1.0 hands the block ``thornbill_ecc`` to chip integration: the flat
layout in IHP SG13G2 at 133 MHz with 64 Chien positions, its constraints by
mode (func, shift and capture), its hand-off views, and the IR and EM reports
at 1.25 times the measured peak power. The RTL is the frozen RTL of commit
9667d47, unchanged since. The whole sign-off run on commit ea59bdd ended in
SIGNOFF PASS, and the release run from a clean checkout is recorded in
runs/signoff_release_1_0.rst with its commit and time.

Views
~~~~~

``make handoff`` writes every view into build/handoff/ from the final
database. The LEF, Liberty and SDC views are also committed under views/, and
sign-off's rebuilt check holds them equal to the rebuilt ones. The GDS, the
netlist and the SPEF files are rebuilt only. The sizes and SHA-256 below are
those of build/handoff/MANIFEST.txt, which the target writes, for the layout
of commit ea59bdd with the GDS written without time stamps (commit bce895e
on).

===========================  ==========  ================================================================
File                         Bytes       SHA-256
===========================  ==========  ================================================================
thornbill_ecc.gds            48,477,650  20d2cbbc6fb07166a138526b6df245197fb470010eea66f08c1b11317b9530ff
thornbill_ecc.v              6,281,440   ac3d882c67f8b78fd0fe4f8a8972d6e848380be1541d263161f5d683a4613770
thornbill_ecc.slow.spef      51,455,249  f3dc02acc3c2df98ee73c4cdd57bf8dc2690d6a379ca37c3f88b80bf62b3d8ec
thornbill_ecc.typical.spef   51,455,246  2565149d0fa2dd5515a502068e04934aa77b6c5f1e648c6328020c2c3d5f6cdc
thornbill_ecc.fast.spef      51,455,249  22a5607db49bdaefa5a20ff95c92cb9f0b449c18366333395029bd3d6f28baa5
thornbill_ecc.lef            128,890     f93d1f1c145781e9ca8925c85faf719d7abf844676e4e51e0a15c52be12a0ec4
thornbill_ecc_slow.lib       700,557     bad4543186f60ed7cf9ec7005af47a1e5f9eb9c5cd22cb9b26b24fc8278e38de
thornbill_ecc_typical.lib    702,828     29a783625e9560c94282125c9743958ffd5d649452a8afc3d95ea095c3b070ab
thornbill_ecc_fast.lib       711,961     cb045a75fdef79c8b4a5068d17dfe232037293e0c8e537cd5cb5dc9643049767
thornbill_ecc.func.sdc       113,835     c40e0c3cd4e7ae401a58eca3d39feea607bf7b2d64e111ac8d2053e3abc076b8
thornbill_ecc.shift.sdc      110,656     b338866000cf1db6d801d39a1ef0f9bb220e92d14e0baf71e50c82c4f80c7982
thornbill_ecc.capture.sdc    110,931     f108c24a6c4bc4fe226126ef3f7f311f4ae80809490bf481d71ab3a5173a1659
===========================  ==========  ================================================================

The reports that the own checks write into the same folder:

==========================  ===============================================  =====================
File                        Contents                                         Target
==========================  ===============================================  =====================
thornbill_ecc_scan.txt      Scan chains, each flop in order                  make scan-description
latency_report.txt          Latency and page period on the final netlist     make latency-final
peak_power_report.txt       Steady-state power by group and corner, with     make peak-power
                            the ten largest macros and cells
ir_report.txt               Static drop at 1.25 times peak power             make check-em
em_report.txt               Current density at 1.25 times peak power         make check-em
==========================  ===============================================  =====================

Figures and the runs behind them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================================  ===================================  ==============================
Figure                                          Value                                Run
==============================================  ===================================  ==============================
Setup slack, every mode and corner              +0.170 ns (func, slow)               runs/signoff_release_1_0.rst
Hold slack, every mode and corner               +0.122 ns (shift and capture, fast)  runs/signoff_release_1_0.rst
Latency and page period                         2,313 and 2,048 cycles               bench; make latency-final
Peak power, steady state                        42.1 mW typical, 35.0 mW slow        runs/peak_power.rst
Static drop at 1.25 times peak, VDD and VSS     0.66% and 0.621%                     runs/peak_power.rst
Current density at 1.25 times peak              27.8% of the limit                   runs/peak_power.rst
Clock skew of clk by branch                     0.357 ns at slow, with OCV           runs/clock_skew.rst
scan_en in capture                              timed, met at every corner           runs/capture_scan_enable.rst
Timing models against the flat layout           within 15 ps + 0.5%                  runs/handoff_views.rst
Equivalence, each step and its bad case         proved; each bad case disproved      runs/equivalence_cases.rst
==============================================  ===================================  ==============================

Changes since the last sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The previous sign-off was the whole run on commit dce423e, on limits that had
no capture mode.

- Scan capture is a mode that sign-off judges, with scan_en free, so that its
  buffer tree to every scan select and clock gate is timed.
- The clock tree is balanced on estimates from the kit's extraction rules,
  which took the skew of clk at the slow corner from 0.517 to 0.357 ns.
- The bench holds every row of every run to the built latency of 2,313
  cycles, and runs 16 peak pages, whose steady state gives the peak window.
- Sign-off takes its power over that window, and the project measures the
  peak at the slow and typical corners and scales IR and EM from it.
- The current limits are those of the SG13G2 Process Specification, section
  Maximum Current Densities, where they are lower than the LEF's.
- The abstract obstructs Metal1 to Metal5 over the whole core and only the
  grid's own wires on TopMetal1 and TopMetal2, and it is checked against the
  layout. Liberty and SPEF are given at the typical corner too.
- The GDS is written without time stamps, so the same layout always gives
  the same file.

Known weaknesses
~~~~~~~~~~~~~~~~

- Sign-off's power engine weighs each SRAM clock edge by the share of time
  that its port is enabled. The project's edge-weighed figure for the macros
  is about three times sign-off's, so sign-off's ir check judges the drop at a
  lower power than the peak, and the project's check-em stands in.
- The current limits at 125 C are an estimate from the 105 C figures.
- Sign-off's rtl check rests 177 of 16,087 compare points on random runs.
- The first equivalence step cannot decide a fault that shows only after a
  page drains; the second step catches it.
- Six mutants survive, none reachable within the interface specification.
- The SRAMs have no memory test, and logic that only the macros observe is
  not tested by scan. Capture is timed at 40 ns only.
- The timing models count the reset and crossing bounds against the clock at
  the block's pin.
- Density is not checked on the block, which carries no metal fill.
