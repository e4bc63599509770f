# Stage start-up

source flow/settings.tcl

# Wire parasitics of the kit, used until extraction
proc set_wire_parasitics {} {
    set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
    set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
    set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
    set_layer_rc -via Via1 -resistance 2.0E-3
    set_layer_rc -via Via2 -resistance 2.0E-3
    set_layer_rc -via Via3 -resistance 2.0E-3
    set_layer_rc -via Via4 -resistance 2.0E-3
    set_layer_rc -via TopVia1 -resistance 0.4E-3
    set_layer_rc -via TopVia2 -resistance 0.22E-3
    set_wire_rc -signal -layers {Metal2 Metal3 Metal4}
    set_wire_rc -clock -layers {Metal3 Metal4 Metal5}
}

# Open the database that an earlier stage wrote
proc open_stage {name} {
    global slow_libs build_dir sdc_file dont_use_cells min_routing_layer min_clock_layer max_routing_layer
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_db $build_dir/$name.odb
    read_sdc $sdc_file
    set_wire_parasitics
    set_dont_use $dont_use_cells
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}

# Write a stage's database, and a DEF where a later reader needs one
proc save_stage {name {def 0}} {
    global build_dir
    write_db $build_dir/$name.odb
    if {$def} {
        write_def $build_dir/$name.def
    }
}
