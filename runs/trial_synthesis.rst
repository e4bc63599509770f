Trial synthesis and the choice of Chien positions
=================================================

The first synthesis of the complete RTL was run at the slow corner
(slow_1p08V_125C) with the technology LEF, register polarity kept and every
register kept, once with CHIEN_POSITIONS = 32 and once with 64, from the same
RTL (commit 34f94c4, the package parameter changed in a copy). Cells are
counted without the macros, by top-level unit, from the synthesis report.

==========================  ===========  ===========
Unit                        P = 32       P = 64
==========================  ===========  ===========
u_row_decoder               8,609        11,213
u_outer_decoder             6,967        6,987
u_page_buffers              2,315        2,345
u_apb_registers             1,506        1,573
u_sequencer                 1,003        990
top-level logic             987          986
u_row_syndrome              445          447
u_row_output                316          317
SRAM wrappers (5 at top)    908          898
u_row_input                 203          201
u_coset_reencoder           142          144
synchronizers               6            6
**Total**                   **23,407**   **26,107**
==========================  ===========  ===========

Logic is optimized across unit borders, so some of the re-encoder's XOR trees
are counted under the top level.

The plan sets CHIEN_POSITIONS to the value whose count lies nearest 31,000
cells. P = 16 would remove about 1,700 cells from the row decoder (its unit
synthesis gave 6,823 cells at P = 16 against 8,517 at P = 32), so the choice is
between 23,407 at P = 32 and 26,107 at P = 64. **CHIEN_POSITIONS is set to
64.** The targets follow: one page every 2,048 cycles and a latency of at most
2,380 cycles.

The count is below the planned 31,000 because the outer decoder came out at
about 7,000 cells with one Berlekamp-Massey run serving both row-63
hypotheses, and the re-encoder and page buffers needed fewer cells than
estimated. No logic was added to reach a size.

Synthesis timing at 7.5 ns, ideal clocks, before placement:

=====  ============  ===========  ================================================
P      Worst slack   TNS          Worst endpoint
=====  ============  ===========  ================================================
32     -0.897 ns     n/a          u_outer_decoder/u_solver auxiliary register
64     -0.699 ns     -20.15 ns    u_outer_decoder/u_solver locator register
=====  ============  ===========  ================================================

The outer decoder's Berlekamp-Massey update is the long path at either value,
and is the first RTL fix.
