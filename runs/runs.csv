run,commit,P,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
trial_synthesis_p32,34f94c4,32,synthesis,-0.897,,,,,,trial_synthesis.rst
trial_synthesis_p64,34f94c4,64,synthesis,-0.699,-20.149,,,,,trial_synthesis.rst
placement_p64_design_repair,beb27da,64,placement,-3.370,-88.854,,,,426848.5,placement_p64.rst
placement_p64_timing_repair,beb27da,64,placement,0.608,0.000,,,,,placement_p64.rst
