# Pictures of the metal-only ECO's wires

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build_dir/final.def
gui::show "source eco/1_2/eco_picture_views.tcl" false
