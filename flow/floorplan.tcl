# Floorplan

source flow/open.tcl

# Read the synthesized netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design $top
read_sdc $sdc_file
set_wire_parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The frozen core, on the site grid; the size that the targets give for this netlist is only reported
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set sized_rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set sized_sites [expr {round($sized_rows * $row_height * $aspect_ratio / $site_width)}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
puts [format "floorplan: frozen core %d sites by %d rows; this netlist at %.0f%% and %.1f:1 would give %d by %d" \
    $core_sites $core_rows [expr {100.0 * $core_utilization}] $aspect_ratio $sized_sites $sized_rows]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Lay tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find a macro by its instance name
proc find_macro {pattern master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master_name match $pattern, expected one"
    }
    return [lindex $found 0]
}

# Put a macro's lower-left corner at x y microns
proc put_macro {inst orient x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Derive the strip and band geometry
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]
set strip_master_ref [[ord::get_db] findMaster $strip_master]
set macro_width [expr {[$strip_master_ref getWidth] / double($dbu)}]
set macro_height [expr {[$strip_master_ref getHeight] / double($dbu)}]
set strip_width [expr {2 * $macro_width + $strip_channel}]
set strip_x0 [expr {floor(($core_x1 - $strip_east_gap - $strip_width) / $site_width) * $site_width}]
set west_column [expr {$strip_x0 - $core_x0}]
set band_height [expr {($core_y1 - $core_y0 - 5 * $macro_height - 2 * $strip_gap) / 3.0}]
if {$west_column < $least_west_column} {
    error "floorplan: west column of [format %.1f $west_column] um is under $least_west_column um"
}
if {$band_height < $least_band_height} {
    error "floorplan: bands of [format %.1f $band_height] um are under $least_band_height um"
}

# Stack the strips from the north edge, each pair of middle strips back to back
set strip_y1 $core_y1
set strip_boxes {}
set index 0
foreach strip $strips {
    lassign $strip orient west_pattern east_pattern
    set y [expr {$strip_y1 - $macro_height}]
    put_macro [find_macro $west_pattern $strip_master] $orient $strip_x0 $y
    put_macro [find_macro $east_pattern $strip_master] $orient [expr {$strip_x0 + $macro_width + $strip_channel}] $y
    lappend strip_boxes [list $strip_x0 $y [expr {$strip_x0 + $strip_width}] $strip_y1]
    if {$index == 1 || $index == 3} {
        set strip_y1 [expr {$y - $strip_gap}]
    } else {
        set strip_y1 [expr {$y - $band_height}]
    }
    incr index
}

# Put the decided-symbol memory in the west column beside band 2, pins toward the band
lassign $symbol_memory symbol_orient symbol_pattern
set symbol_inst [find_macro $symbol_pattern $symbol_master]
set symbol_ref [[ord::get_db] findMaster $symbol_master]
set symbol_width [expr {[$symbol_ref getHeight] / double($dbu)}]
set symbol_height [expr {[$symbol_ref getWidth] / double($dbu)}]
set band2_y1 [lindex $strip_boxes 2 1]
set band2_y0 [lindex $strip_boxes 3 3]
set symbol_x [expr {floor(($strip_x0 - $symbol_memory_gap - $symbol_width) / $site_width) * $site_width}]
set symbol_y [expr {round((($band2_y0 + $band2_y1 - $symbol_height) / 2.0) * 200) / 200.0}]
put_macro $symbol_inst $symbol_orient $symbol_x $symbol_y

# Keep cells out of the halos and the strip channels
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach box $strip_boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create $block \
        [expr {round(($x0 - $macro_halo) * $dbu)}] [expr {round(($y0 - $macro_halo) * $dbu)}] \
        [expr {round(($x1 + $macro_halo) * $dbu)}] [expr {round(min($y1 + $macro_halo, $core_y1) * $dbu)}]
}
odb::dbBlockage_create $block \
    [expr {round(($symbol_x - $macro_halo) * $dbu)}] [expr {round(($symbol_y - $macro_halo) * $dbu)}] \
    [expr {round(($symbol_x + $symbol_width + $macro_halo) * $dbu)}] [expr {round(($symbol_y + $symbol_height + $macro_halo) * $dbu)}]

# Spread pins evenly along an edge between two coordinates, in list order
proc spread_pins {names edge from to} {
    global side_pin_layer edge_pin_layer die_width die_height
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
    set position $from
    foreach name $names {
        switch $edge {
            west  { place_pin -pin_name $name -layer $side_pin_layer -location [list 0 $position] -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer $side_pin_layer -location [list $die_width $position] -force_to_die_boundary }
            north { place_pin -pin_name $name -layer $edge_pin_layer -location [list $position $die_height] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer $edge_pin_layer -location [list $position 0] -force_to_die_boundary }
        }
        set position [expr {$position + $step}]
    }
}

# List a bus from one bit to another
proc bus_bits {name first last} {
    set bits {}
    set step [expr {$first <= $last ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# West edge: row input, low word upper half from the north
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
spread_pins [bus_bits in_data 0 31] west [expr {$core_y1 - 10.0}] [expr {$middle_y + 40.0}]
spread_pins {clk rst_n in_valid in_first in_ready} west [expr {$middle_y + 20.0}] [expr {$middle_y - 20.0}]
spread_pins [bus_bits in_data 32 63] west [expr {$middle_y - 40.0}] [expr {$core_y0 + 10.0}]

# East edge: corrected rows and status, low word upper half from the north
spread_pins [bus_bits out_data 0 31] east [expr {$core_y1 - 10.0}] [expr {$middle_y + 70.0}]
spread_pins [concat {out_valid out_first} [bus_bits out_status 0 15]] east [expr {$middle_y + 50.0}] [expr {$middle_y - 50.0}]
spread_pins [bus_bits out_data 32 63] east [expr {$middle_y - 70.0}] [expr {$core_y0 + 10.0}]

# North edge: APB over the west column
set apb_pins [concat {pclk presetn psel penable pwrite} [bus_bits paddr 0 11] [bus_bits pwdata 0 31] \
    [bus_bits prdata 0 31] {pready pslverr irq}]
spread_pins $apb_pins north [expr {$core_x0 + 10.0}] [expr {$strip_x0 - 20.0}]

# South edge: test pins, then each chain's ends side by side
set test_pins {test_mode scan_en}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $test_pins south [expr {$core_x0 + 40.0}] [expr {$core_x1 - 40.0}]

# Report the outline
set report [open $build_dir/reports/floorplan.rpt w]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "aspect_ratio %.3f" [expr {$core_width / $core_height}]]
puts $report [format "band_height_um %.2f" $band_height]
puts $report [format "west_column_um %.2f" $west_column]
close $report
puts [format "floorplan: core %.1f x %.1f um, %.2f%% utilization, bands %.1f um, west column %.1f um" \
    $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $band_height $west_column]

save_stage floorplan 1
