Placement at P = 64
===================

The first placement of the complete RTL with CHIEN_POSITIONS = 64 (commit
beb27da, make place timing, eight threads) reached legal placement with scan
flops, eight stitched chains and the power grid. Timing is in func at the slow
corner (slow_1p08V_125C) with ideal clocks, placement parasitics, 5% derates
and 0.2 ns setup uncertainty.

Before the fix, placement ran repair_design alone. Slew repair left weak
gates on long nets, and the worst path ran from in_valid through six levels of
framing logic in row_input, with a nor2_1 driving 0.135 pF at a 1.7 ns slew:

::

    in_valid (input)  u_row_input.in_ready$_DFF_PN0_/D                  -3.370
    in_valid (input)  u_row_input.period_wait[0]$_DFF_PN0_/D            -1.885
    u_outer_decoder.u_solver.locator[3]  ...locator[13]/D               -0.847
    u_sequencer.d_slot[0]  u_page_buffers.u_buffer2_lo.u_macro/B_DIN[20] -0.798

The placement stage now runs repair_timing for setup after repair_design,
with the functional case analysis in force, before legalization. The same
database then met timing:

::

    in_valid (input)  u_row_input.in_ready$_DFF_PN0_/D                   0.608
    u_page_buffers.u_buffer0_hi.u_macro/A_DOUT[4]  ...a_read_data[4]/D   0.639
    u_syndrome_memory0.u_macro/A_DOUT[5]  ...a_read_data[5]/D           0.648
    u_outer_decoder.u_solver.locator[46]  ...locator[17]/D              0.649

==================  ==================  ===========
Figure              Before              After
==================  ==================  ===========
WNS                 -3.370 ns           +0.608 ns
TNS                 -88.854 ns          0 ns
Die                 2176.8 x 1394.8 um
Core utilization    52.9% at the floorplan, 57.8% after repair
------------------  -------------------------------
Bands, west column  203.8 um, 580.8 um
==================  ==================  ===========

The placed WNS is within the target of -0.375 ns. The SRAM read paths
(5.3 ns access into the register beside each macro) now lead the list, as the
plan expected. Clock latency and skew are not yet in these figures; the clock
tree comes next. The picture is runs/placed_p64.png.
