# Timing model of one corner

source flow/handoff_corners.tcl
set corner $::env(MODEL_CORNER)
if {$corner ni $view_corners} {
    error "timing model: unknown corner '$corner', expected one of $view_corners"
}
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func

# The constraints lack the port drivers, which would count into every arc of the model
read_sdc $::env(MODEL_SDC)
read_spef $handoff_dir/$top.$corner.spef
set model $handoff_dir/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $model
mark_view $model flow/timing_model.tcl /*
puts "timing model: wrote $model"
