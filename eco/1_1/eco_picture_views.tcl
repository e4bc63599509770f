# ECO cells and spare groups, drawn in the layout viewer

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set hide [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Instances/Physical/Fill cell" false]]

# Find the ECO's cells from the start layout's absence, and their centre
set start_cells [dict create]
set input [open $build_dir/start.def]
while {[gets $input line] >= 0} {
    if {[regexp {^\s*- (\S+) (sg13g2_|RM_IHPSG13_)} $line -> name]} {
        dict set start_cells $name 1
    }
}
close $input
set eco_cells {}
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] || [string match spare_* $name]
        || [regexp {^sg13g2_(fill|decap)_} [[$inst getMaster] getName]]} {
        continue
    }
    lappend eco_cells $name
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / [llength $eco_cells] / $units}]
set centre_y [expr {$sum_y / [llength $eco_cells] / $units}]
puts "eco picture: [llength $eco_cells] cells that the start layout lacks, centred at [format {%.0f %.0f} $centre_x $centre_y] um"

# Pick the spare group nearest that centre
set best ""
set best_distance -1
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+_[0-9]+)_dff0$} [$inst getName] -> group]} {
        lassign [$inst getLocation] x y
        set distance [expr {hypot($x / double($units) - $centre_x, $y / double($units) - $centre_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $group
            set best_distance $distance
            set group_x [expr {$x / double($units)}]
            set group_y [expr {$y / double($units)}]
        }
    }
}
puts "eco picture: spare group $best, [format %.0f $best_distance] um from the ECO's centre"

# Draw the whole block with the ECO cells in the first highlight and every spare in the second
foreach name $eco_cells {
    select -name $name -type Inst -highlight 0
}
select -name "spare_*" -type Inst -highlight 1
save_image -width 1000 {*}$hide -display_option {Misc/Instances/Names false} -display_option {Nets/Signal false} \
    $build_dir/final_eco.png

# Draw the chosen group and the cells around it
gui::clear_highlights -1
select -name "${best}_*" -type Inst -highlight 1
foreach name $eco_cells {
    select -name $name -type Inst -highlight 0
}
save_image -area [list [expr {$group_x - 60}] [expr {$group_y - 45}] [expr {$group_x + 60}] [expr {$group_y + 45}]] \
    -width 1200 {*}$hide $build_dir/final_spare_group.png
