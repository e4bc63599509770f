# Compact outline settings

# Floorplan. The compact outline is at most 2,600,000 um2 with its core at 1.6:1 inside the 45 um margin: a
# core of 4,000 sites by 317 rows (1,920.00 by 1,198.26 um, 1.602:1) in a die of 2,010.24 by 1,288.98 um
# (2,591,159 um2). Release 4.0's netlist fills the core to 63.8% at the floorplan.
set core_utilization 0.638
set core_sites 4000
set core_rows 317

# Strips. The channel between the macros of a strip is 40 um, twice the block's: on the smaller core, 20 um
# channels fill in the global route, and the nets of a strip row that have no pin in either column go round.
set strip_channel 40.0

# Inner straps. On the smaller core, rows of slew buffers on the page buffers' write data load Metal1 rails
# that run 50 um from a via stack beyond the current density target at 1.25 times the highest figure. A 2 um
# TopMetal1 pair at 62.5 um from the first straps' edge gives every rail a via stack at most 62.5 um from the
# last, and blocks 4 um more of each 100 um on the layers below.
set inner_strap_width 2.0
set inner_strap_offset 62.5
