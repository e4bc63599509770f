# Spare cell groups

source flow/open.tcl
source flow/spare_cells.tcl
open_stage global_place

create_spare_groups

# Join the new cells' supply pins to the grid's rails
global_connect

save_stage spares
