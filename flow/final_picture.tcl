# Routed layout picture

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build_dir/final.def

# Leave out the supply straps, fill and instance names, which hide the cells and wires at this size
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} -display_option [list "Instances/Physical/Fill cell" false] \
    $build_dir/final.png
