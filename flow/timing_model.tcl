# Timing model of one corner

source flow/corners.tcl
set corner $::env(MODEL_CORNER)
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func

# The constraints lack the port drivers, which would count into every arc of the model
read_sdc $::env(MODEL_SDC)
read_spef $build_dir/final.$corner.spef
write_timing_model -library_name ${top}_$corner -cell_name $top $build_dir/handoff/${top}_$corner.lib
puts "timing model: wrote $build_dir/handoff/${top}_$corner.lib"
