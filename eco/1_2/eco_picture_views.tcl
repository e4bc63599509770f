# Rerouted nets and used spares, drawn in the layout viewer

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set hide [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Instances/Physical/Fill cell" false] -display_option {Misc/Instances/Names false}]

# Read the changed nets, and find the box around their cells
set input [open $build_dir/changed_nets.txt]
set changed [split [string trim [read $input]] "\n"]
close $input
set box {}
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco picture: net $name is not in the final layout"
    }
    select -name $name -type Net -highlight 0
    foreach iterm [$net getITerms] {
        set cell_box [[$iterm getInst] getBBox]
        set corners [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
        if {$box eq {}} {
            set box $corners
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
                [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
        }
    }
}

# Mark the spares that the change uses
set used 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match eco_1_2_* [$net getName]]} {
            select -name $name -type Inst -highlight 1
            incr used
            break
        }
    }
}
lassign $box x0 y0 x1 y1
set margin [expr {30 * $units}]
set area [list [expr {($x0 - $margin) / double($units)}] [expr {($y0 - $margin) / double($units)}] \
    [expr {($x1 + $margin) / double($units)}] [expr {($y1 + $margin) / double($units)}]]
puts "eco picture: [llength $changed] changed nets, $used spare cells, over [format {%.0f x %.0f} \
    [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]] um"

# Draw the changed wires and the used spares, close up and over the block
save_image -area $area -width 1400 {*}$hide -display_option {Nets/Signal false} $build_dir/final_eco.png
save_image -width 1000 {*}$hide -display_option {Nets/Signal false} $build_dir/final_eco_block.png
