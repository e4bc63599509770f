# Spare cell groups

source flow/open.tcl
source flow/spare_cells.tcl
open_stage global_place

create_spare_groups

save_stage spares
