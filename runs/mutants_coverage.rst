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

The whole sign-off run on ca1e107 (runs/signoff_whole.rst), with the twelfth
run (test=test_mode) in the bench, ran both checks again:

::

    PASS  coverage     3 of 3 items passed, 97 s
    PASS  mutants      2 of 2 items passed, 244 s

Of the draws, 21 over all modules and 97 in control logic were set aside by the
command's rule (a RAM's idle pins, unused reads, word order or scan mode) and
redrawn. Six survivors remained, within the bars (26 of 30 and 14 of 20 must
be caught); the clock-mux survivor of the first run is caught by the test-mode
run:

=========================================================  ===========================================
Survivor                                                   Reading
=========================================================  ===========================================
sequencer.sv:250, the update term of the syndrome read     The syndrome memories are read in every
stuck at 1                                                 cycle; the read data is taken only in the
                                                           cycles that the schedule reads, so the
                                                           extra reads reach no output
row_output.sv:36, read_valid never reset                   Its input is reset, so it clears on the
                                                           first edge in reset, while out_valid is
                                                           held low by its own reset
outer_control.sv:48, step never reset                      step only counts while busy, which is reset
outer_decoder.sv:66, input_valid never reset               Cleared on the first edge in reset from the
                                                           row decoder's reset result_valid
apb_registers.sv:110, release_delay reset value bit 1      No effect: presetn also resets the core
                                                           reset's two-flop copy, which holds the
                                                           blanking on and clears release_delay at
                                                           the first edge after release
sequencer.sv:224, update_valid never reset                 Cleared on the first edge in reset; a write
                                                           it allows in reset goes to a page that the
                                                           reset has already dropped
=========================================================  ===========================================

Four of the six are lost resets on registers whose inputs are reset, which no
run that keeps the resets at their specified minimum length can tell apart.
The release_delay mutant changes no output for the reason in the table (the
first run's record read it as a longer blanking, which was wrong). The
syndrome-read mutant adds reads that no output sees. None of the six is
reachable by a test that keeps to the interface specification, so no run was
added for them; the command could not prove them equivalent within its time.
