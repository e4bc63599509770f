# Functional ECO on the released layout

source flow/corners.tcl
source eco/1_1/eco_common.tcl
open_libraries start
set ::clock_tree_built 1
read_modes $modes
read_corner_spefs start $modes

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $build_dir/reports/functional_eco.rpt w]
source $build_dir/eco_patch.tcl

# Keep the start layout's cells, masters and places, to count what the ECO changes
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
lassign [count_misses] setup_misses hold_misses slew_misses capacitance_misses
puts $report "start: setup $setup_misses hold $hold_misses slew $slew_misses capacitance $capacitance_misses"
puts $report [format "start: worst setup %.3f ns, worst hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

remove_fillers
global_route -start_incremental
set before [net_pins]

# Find a database net, making one where the pin has none
proc pin_net {inst_name pin} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || $inst eq ""} {
        error "eco: no instance $inst_name in the start layout"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block "${inst_name}_$pin"]
        $iterm connect $net
    }
    return $net
}

# An input port's net inside its port buffer. A port that the start layout left unread gets a buffer of its own,
# of the master that buffers the other inputs, at its pin.
proc port_buffer {net} {
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    return ""
}
proc port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || $bterm eq ""} {
        error "eco: no port $port"
    }
    set net [$bterm getNet]
    set buffer [port_buffer $net]
    if {$buffer ne ""} {
        return [[$buffer getFirstOutput] getNet]
    }
    if {[llength [$net getITerms]] > 0} {
        return $net
    }
    set master ""
    foreach other [$block getBTerms] {
        if {[$other getIoType] eq "INPUT" && [set found [port_buffer [$other getNet]]] ne ""} {
            set master [$found getMaster]
            break
        }
    }
    set name [string map {[ _ ] _} $port]
    set buffer [odb::dbInst_create $block $master "input_eco_$name"]
    set inside [odb::dbNet_create $block "${name}_eco"]
    [$buffer getFirstInput] connect $net
    [$buffer getFirstOutput] connect $inside
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::port_buffers $buffer
    return $inside
}
set port_buffers {}

# Make the added registers as scan flops, so that their Q nets exist for the cones
set added [dict create]
foreach entry $eco_registers {
    lassign $entry name master connections peers
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_flops $master]] $name]
    $inst setSourceType TIMING
    dict set added $name [list $inst $connections $peers]
}

# Map each patch net to a net of the layout: the leaves to the nets that already carry them
set nets [dict create]
foreach entry $eco_leaves {
    lassign $entry patch_net kind first second
    switch $kind {
        pin {dict set nets $patch_net [pin_net $first $second]}
        added {dict set nets $patch_net [pin_net $first $second]}
        port {dict set nets $patch_net [port_net $first]}
        default {error "eco: leaf $patch_net of kind $kind"}
    }
}
proc patch_net {name} {
    upvar nets nets
    if {![dict exists $nets $name]} {
        dict set nets $name [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [dict get $nets $name]
}

# Copy the cones
set cone_cells {}
foreach entry $eco_cells {
    lassign $entry name master connections
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach {pin net_name} $connections {
        [$inst findITerm $pin] connect [patch_net $net_name]
    }
    lappend cone_cells $inst
}
dict for {name entry} $added {
    lassign $entry inst connections
    foreach {pin net_name} $connections {
        [$inst findITerm $pin] connect [patch_net $net_name]
    }
}

# Hand each changed register pin its new cone, and keep the nets it leaves
set left {}
foreach entry $eco_targets {
    lassign $entry name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    lappend left [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [patch_net $net_name]
}
puts "eco: [llength $cone_cells] cone cells and [dict size $added] registers added, [llength $eco_targets] register pins rewired"

# Sweep the logic that now drives nothing. Antenna diodes on a dead net go with it.
proc live_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}
set removed {}
while {[llength $left]} {
    set net [$block findNet [lindex $left 0]]
    set left [lrange $left 1 end]
    if {$net eq "NULL" || $net eq "" || [live_loads $net] > 0} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [$driver isDoNotTouch] || [[$driver getMaster] isSequential]
        || ![string match CORE* [[$driver getMaster] getType]]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
            lappend left [[$iterm getNet] getName]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $driver} {
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells swept"

# Place each new cell at the mean of the placed cells it connects to, repeated so that cells between new ones
# settle between their neighbours
proc placed_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set new_cells [concat $cone_cells [lmap {name entry} $added {lindex $entry 0}]]
set positions [dict create]
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $positions $neighbour]} {
                    lassign [dict get $positions $neighbour] x y
                } elseif {[$neighbour getPlacementStatus] ne "NONE"} {
                    lassign [placed_centre $neighbour] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set positions $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $positions $inst]} {
        error "eco: [$inst getName] connects to no placed cell"
    }
    lassign [dict get $positions $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Join each added register to the clock, reset and scan enable nets of the nearest register that shares its
# clock and reset in the new netlist, so that it hangs on a leaf of the existing trees
proc nearest_instance {inst names} {
    set block [ord::get_db_block]
    lassign [placed_centre $inst] x y
    set best ""
    set best_distance -1
    foreach name $names {
        set other [$block findInst $name]
        if {$other eq "NULL" || $other eq "" || [[$other getMaster] getName] ni [dict values $::scan_flops]} {
            continue
        }
        lassign [placed_centre $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no register near [$inst getName] shares its clock and reset"
    }
    return $best
}
# The kit's fanout limit, which holds on clock nets too
set max_fanout 8

# Hang added registers on leaf buffers of their own, cloned from the leaf buffer of the nearest register that
# shares their clock, since the existing leaves are full. A clone drives up to the fanout limit, and is driven
# from the first net up the tree that has room for it.
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: clock net [$net getName] has no driving cell"
}
set clock_leaves {}
proc clock_leaf {inst peer} {
    global clock_leaves max_fanout
    set block [ord::get_db_block]
    foreach leaf $clock_leaves {
        lassign $leaf net peer_net
        if {$peer_net eq [[$peer findITerm CLK] getNet] && [sink_count $net] < $max_fanout} {
            return $net
        }
    }
    set peer_net [[$peer findITerm CLK] getNet]
    set buffer [net_driver $peer_net]
    while {[sink_count [[$buffer getFirstInput] getNet]] >= $max_fanout} {
        set buffer [net_driver [[$buffer getFirstInput] getNet]]
    }
    set index [llength $clock_leaves]
    set clone [odb::dbInst_create $block [$buffer getMaster] "clkbuf_eco_$index"]
    set net [odb::dbNet_create $block "clknet_eco_$index"]
    $net setSigType CLOCK
    [$clone getFirstInput] connect [[$buffer getFirstInput] getNet]
    [$clone getFirstOutput] connect $net
    lassign [placed_centre $inst] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend clock_leaves [list $net $peer_net]
    puts "eco: clock leaf $index cloned from [$buffer getName]"
    return $net
}
dict for {name entry} $added {
    lassign $entry inst connections peers
    set peer [nearest_instance $inst $peers]
    foreach pin {RESET_B SCE} {
        [$inst findITerm $pin] connect [[$peer findITerm $pin] getNet]
    }
    [$inst findITerm CLK] connect [clock_leaf $inst $peer]
    puts $report "added register $name next to [$peer getName]"
}

# Stitch each added register into the shortest chain, ahead of the nearest of its flops. The chains run from
# scan_in through each flop's SCD, with port, repair and hold buffers and inverter pairs on the way.
proc scan_successor {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
            return [$iterm getInst]
        }
    }
    if {$depth > 6} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set next [scan_successor [[[$iterm getInst] getFirstOutput] getNet] [expr {$depth + 1}]]
            if {$next ne ""} {
                return $next
            }
        }
    }
    return ""
}
proc chain_members {} {
    global scan_chains
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set members {}
        set next [scan_successor [[$block findBTerm "scan_in\[$chain\]"] getNet]]
        while {$next ne ""} {
            lappend members $next
            set next [scan_successor [[$next findITerm Q] getNet]]
        }
        lappend chains $members
    }
    return $chains
}
dict for {name entry} $added {
    set inst [lindex $entry 0]
    set chains [chain_members]
    set lengths [lmap members $chains {llength $members}]
    set chain [lsearch $lengths [tcl::mathfunc::min {*}$lengths]]
    set before_flop [nearest_instance $inst [lmap member [lindex $chains $chain] {$member getName}]]
    set scan_data [$before_flop findITerm SCD]
    set feed [$scan_data getNet]
    $scan_data disconnect
    $scan_data connect [pin_net $name Q]
    [$inst findITerm SCD] connect $feed
    puts $report "added register $name stitched into chain $chain ahead of [$before_flop getName]"
}
set chains [chain_members]
set chain_report [open $build_dir/reports/final_scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    puts $chain_report "chain $chain flops [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
    puts $report "chain $chain: [llength $members] flops"
}
close $chain_report

# Mend the read data nets of the SRAMs, then add the spare cells
source eco/1_1/read_path_repair.tcl
repair_read_paths
source eco/1_1/spare_cells.tcl
create_spare_groups

# Legalize the new cells with every start cell held in place
proc legalize_new_cells {start_cells} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
legalize_new_cells $start_cells
global_connect

# Repair the new and rewired nets with every start cell held as it is
set margin 0.1
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
repair_design_all_nets -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $margin
repair_timing -hold -hold_margin 0.05
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
legalize_new_cells $start_cells
report_spare_groups $build_dir/reports/spare_cells.txt

# Fill the rows again, then route the changed nets
filler_placement $physical_cells
global_connect
route_changed_nets $before $report $build_dir/reports/functional_eco_drc.rpt
check_placement -verbose

# Count what changed against the start layout
set cells_added 0
set cells_resized 0
set cells_moved 0
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $physical_cells} {
        continue
    }
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
        incr cells_added
        continue
    }
    lassign [dict get $start_cells $name] start_master x y
    if {$start_master ne $master} {
        incr cells_resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
        incr cells_moved
    }
}
set cells_removed 0
dict for {name entry} $start_cells {
    if {[lindex $entry 0] ni $physical_cells && ![dict exists $present $name]} {
        incr cells_removed
    }
}
puts $report "cells added $cells_added removed $cells_removed resized $cells_resized moved $cells_moved"

# List what the frozen start layout will see as changed: the swept cells, and the clock tree's new leaves and sinks
set changes [open $build_dir/reports/frozen_changes.txt w]
foreach name [lsort $removed] {
    puts $changes "removed [string map {\\ {}} $name]"
}
foreach leaf $clock_leaves {
    set net [lindex $leaf 0]
    puts $changes "clock [string map {\\ {}} [[net_driver $net] getName]]"
}
foreach name [lsort [dict keys $added]] {
    puts $changes "clock [string map {\\ {}} $name]"
}
puts $changes "spare spare_*_dff0"
close $changes
puts "eco: cells added $cells_added, removed $cells_removed, resized $cells_resized, moved $cells_moved"
finish_stage final $report "eco"
