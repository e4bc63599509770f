# Compact outline settings

# Floorplan. The compact outline is at most 2,600,000 um2 with its core at 1.6:1 inside the 45 um margin: a
# core of 4,000 sites by 317 rows (1,920.00 by 1,198.26 um, 1.602:1) in a die of 2,010.24 by 1,288.98 um
# (2,591,159 um2). Release 4.0's netlist fills the core to 63.8% at the floorplan.
set core_utilization 0.638
set core_sites 4000
set core_rows 317

# Strips. The channel between the macros of a strip is 40 um, twice release 4.0's: in its global route the
# 20 um channels were full, and about 300 nets a strip row that have no pin in either column went round.
set strip_channel 40.0
