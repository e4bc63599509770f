# Hand-off views of the final layout

source flow/handoff_corners.tcl
open_libraries final
set ::clock_tree_built 1
file mkdir $handoff_dir

# Copy the parasitics of each corner, the typical one with the nominal capacitance unit
set input [open $build_dir/final.slow.spef]
set text [read $input]
close $input
set slow_unit "*C_UNIT [dict get $capacitance_scale slow] PF"
if {[string first $slow_unit $text] < 0} {
    error "handoff: no capacitance unit '$slow_unit' in final.slow.spef"
}
set output [open $handoff_dir/$top.typical.spef w]
puts -nonewline $output [string map [list $slow_unit "*C_UNIT 1 PF"] $text]
close $output
unset text
foreach corner $corners {
    file copy -force $build_dir/final.$corner.spef $handoff_dir/$top.$corner.spef
}
puts "handoff: wrote the SPEF of [join $view_corners {, }]"

# Write the abstract
set lef $handoff_dir/$top.lef
write_abstract_lef $lef

# Block Metal1 to Metal5 over the whole core, so that the top routes no signal over the block or its SRAMs.
# The abstract keeps only the drawn shapes there, with gaps between them; the shapes outside the core stay.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    regsub {\.?0+$} [format %.4f [expr {double($value) / $dbu}]] {}
}]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Take the grid's own wires on TopMetal1 and TopMetal2 as their obstructions. The abstract merges them with the
# gaps between them into blankets over the die, the supply pins included, which would leave the top neither
# room for its own straps nor a way into the pins. The vias' metal lies inside these wires and the pins.
set grid_layers {TopMetal1 TopMetal2}
set grid_rects [dict create TopMetal1 {} TopMetal2 {}]
set pin_boxes {}
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Tell whether a box lies inside a pin of its layer, which the pin itself stands for
proc inside_pin {layer box} {
    foreach pin $::pin_boxes {
        lassign $pin pin_layer x0 y0 x1 y1
        if {$pin_layer eq $layer && [$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            return 1
        }
    }
    return 0
}

foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer in $grid_layers && ![inside_pin $layer $box]} {
                dict lappend grid_rects $layer [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    regsub {\.?0+$} [format %.4f [expr {double($value) / $dbu}]] {}
                }]
            }
        }
    }
}
foreach layer $grid_layers {
    if {[llength [dict get $grid_rects $layer]] == 0} {
        error "handoff: no grid wire on $layer"
    }
}

set input [open $lef]
set lines [split [string trimright [read $input] \n] \n]
close $input
set kept {}
set in_obstructions 0
set layer ""
set dropped 0
set merged 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
        set seen_layers {}
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
        foreach name $blocked_layers {
            if {$name ni $seen_layers} {
                lappend kept "    LAYER $name ;" "     RECT  [join $core_box { }] ;"
            }
        }
        foreach name $grid_layers {
            if {$name ni $seen_layers} {
                lappend kept "    LAYER $name ;"
                foreach rect [dict get $grid_rects $name] {
                    lappend kept "     RECT  [join $rect { }] ;"
                }
            }
        }
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        lappend seen_layers $layer
        lappend kept $line
        if {$layer in $blocked_layers} {
            lappend kept "     RECT  [join $core_box { }] ;"
        } elseif {$layer in $grid_layers} {
            foreach rect [dict get $grid_rects $layer] {
                lappend kept "     RECT  [join $rect { }] ;"
            }
        }
        continue
    } elseif {$in_obstructions && $layer in $blocked_layers
              && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        if {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1} {
            incr dropped
            continue
        }
    } elseif {$in_obstructions && $layer in $grid_layers && [regexp {^\s*RECT\s} $line]} {
        incr merged
        continue
    } elseif {$in_obstructions && [regexp {^\s*(POLYGON|VIA)\s} $line]} {
        error "handoff: the abstract has a shape that this step does not read: $line"
    }
    lappend kept $line
}
set output [open $lef w]
puts $output [join $kept \n]
close $output
mark_view $lef flow/handoff.tcl #
puts "handoff: wrote $lef, core [join $core_box { }] blocked on [join $blocked_layers {, }],\
    $dropped shapes inside it dropped, $merged merged shapes on [join $grid_layers { and }] replaced by\
    [llength [dict get $grid_rects TopMetal1]] and [llength [dict get $grid_rects TopMetal2]] grid wires"

# Write the netlist and the constraints of each mode
write_verilog -remove_cells $physical_cells $handoff_dir/$top.v
read_modes $modes
foreach mode $modes {
    write_sdc -mode $mode $handoff_dir/$top.$mode.sdc
    mark_view $handoff_dir/$top.$mode.sdc flow/handoff.tcl #
    puts "handoff: wrote $handoff_dir/$top.$mode.sdc"
}
