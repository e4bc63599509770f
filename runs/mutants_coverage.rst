Coverage and mutants
====================

``signoff run signoff/thornbill_ecc.toml --only mutants,coverage`` on commit
56f6a04 (the eleven bench runs at P = 64) passed both checks.

::

    PASS  coverage     3 of 3 items passed, 40 s
            note: 15 points in constant functions, or in code that constants switch off, are not counted
    PASS  mutants      2 of 2 items passed, 117 s

Coverage counts lines and branches over all runs. The parts switched off at
P = 64 (the multi-cycle Chien branch) are not counted.

Of the draws, 21 over all modules and 97 in control logic were set aside by the
command's rule (a RAM's idle pins, unused reads, word order or scan mode) and
redrawn. Seven survivors remained, within the bars:

=========================================================  ===========================================
Survivor                                                   Reading
=========================================================  ===========================================
sequencer.sv:250, syndrome read stuck on at level-1 U      An extra read of the syndrome memory in
                                                           U(1,f), whose data nothing uses, since the
                                                           row status is known to be 0 at level 1
row_output.sv:36, read_valid never reset                   Its input is reset, so it clears on the
                                                           first edge in reset, while out_valid is
                                                           held low by its own reset
clock_mux.sv:10, clk inverted at the mux's test input      Shows only with test_mode = 1, which no run
                                                           set; a test-mode run is the answer
outer_control.sv:48, step never reset                      step only counts while busy, which is reset
outer_decoder.sv:66, input_valid never reset               Cleared on the first edge in reset from the
                                                           row decoder's reset result_valid
apb_registers.sv:110, release_delay reset value bit 1      Lengthens the blanking after presetn by one
                                                           cycle; no run places a toggle on that cycle
sequencer.sv:224, update_valid never reset                 Cleared on the first edge in reset; a write
                                                           it allows in reset goes to a page that the
                                                           reset has already dropped
=========================================================  ===========================================

Five of the seven are lost resets on registers whose inputs are reset, which a
run that starts from zeros cannot tell apart, and one is an unused read. The
clock-mux survivor shows a real gap: no run used test mode.
