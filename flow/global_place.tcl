# Global placement

source flow/open.tcl
open_stage grid

global_placement -density $place_density

save_stage global_place
