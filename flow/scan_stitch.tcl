# Scan chain stitching

source flow/open.tcl
open_stage spares

set block [ord::get_db_block]
set scan_masters [dict values $scan_flops]

# Centre of an instance or a port, in database units
proc centre_of {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect the scan flops. Each synchronizer's stages form one item in stage order, so its first stage
# feeds only its own second stage. Spare flops go to the chains' ends, so no chain ends on a first stage.
# Database names escape the brackets.
set synchronizers [dict create]
set items {}
set spares {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    if {[regexp {^spare_\d+_\d+_dff0$} [$inst getName]]} {
        lappend spares $inst
    } elseif {[regexp {^(.*sync_stage)\\?\[([0-9]+)\\?\]} [$inst getName] -> prefix stage]} {
        dict set synchronizers $prefix $stage $inst
    } else {
        lappend items [list $inst]
    }
}
dict for {prefix stages} $synchronizers {
    set item {}
    foreach stage [lsort -integer [dict keys $stages]] {
        lappend item [dict get $stages $stage]
    }
    lappend items $item
}
set flop_count 0
foreach item $items {
    incr flop_count [llength $item]
}
set spare_count [llength $spares]
puts "scan stitch: $flop_count flops and $spare_count spare flops, [dict size $synchronizers] synchronizers kept whole"
if {$flop_count < $scan_chains} {
    error "scan stitch: $flop_count scan flops for $scan_chains chains"
}

# Size the chains within one flop of each other, spares included, and share the spares out from west to
# east as evenly
set total [expr {$flop_count + $spare_count}]
set spare_shares {}
set functional_sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
    set share [expr {$spare_count / $scan_chains + ($chain >= $scan_chains - $spare_count % $scan_chains ? 1 : 0)}]
    lappend spare_shares $share
    lappend functional_sizes [expr {$size - $share}]
}
set spare_order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lmap inst $spares {
    list {*}[centre_of $inst] $inst
}]]] {lindex $entry 2}]

# Share the items out by position from west to east, every chain within one flop of the others
set ordered {}
foreach item $items {
    lassign [centre_of [lindex $item 0]] x y
    lappend ordered [list $x $y $item]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size [lindex $functional_sizes $chain]
    set members {}
    while {$size > 0} {
        for {set index 0} {$index < [llength $ordered]} {incr index} {
            if {[llength [lindex $ordered $index 2]] <= $size} {
                break
            }
        }
        if {$index == [llength $ordered]} {
            error "scan stitch: chain $chain cannot be filled to its length"
        }
        lappend members [lindex $ordered $index]
        incr size -[llength [lindex $ordered $index 2]]
        set ordered [lreplace $ordered $index $index]
    }
    lappend chains $members
}

# Order each chain from its scan input by the nearest next item
proc order_chain {members start} {
    set order {}
    lassign $start x y
    while {[llength $members]} {
        set best 0
        set best_distance -1
        set index 0
        foreach member $members {
            set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $members $best 2]
        lappend order {*}$item
        lassign [centre_of [lindex $item end]] x y
        set members [lreplace $members $best $best]
    }
    return $order
}

# Give a flop's Q pin a net, making one where Q drives nothing
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Hand a scan output port to the last flop: through the port's own buffer where synthesis left one on
# the tied-off output, else directly. Tie cells left without loads are removed.
proc drive_scan_output {port_name net} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port_name] getNet]
    set driver {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [[$driver getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
        set input [$driver findITerm A]
        if {$input eq "NULL" || $input eq ""} {
            error "scan stitch: $port_name is driven by [$driver getName], which is no buffer"
        }
        set tied [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set tied $port_net
        [$block findBTerm $port_name] connect $net
    }
    set loads 0
    foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbNet_destroy $tied
    }
}

# Stitch scan_in[k], the chain's flops through SCD, its spare flops, and scan_out[k]
set report [open $build_dir/reports/scan_chains.rpt w]
set spare_start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input_term [$block findBTerm "scan_in\[$chain\]"]
    set order [order_chain [lindex $chains $chain] [centre_of $input_term]]
    set share [lindex $spare_shares $chain]
    set chain_spares [lmap inst [lrange $spare_order $spare_start [expr {$spare_start + $share - 1}]] {
        list {*}[centre_of $inst] [list $inst]
    }]
    incr spare_start $share
    lappend order {*}[order_chain $chain_spares [centre_of [lindex $order end]]]
    set previous [$input_term getNet]
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL" && [$scan_data getNet] ne ""} {
            $scan_data disconnect
        }
        $scan_data connect $previous
        set previous [output_net $inst]
    }
    drive_scan_output "scan_out\[$chain\]" $previous
    puts $report "chain $chain flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]\
        spares $share"
    puts "scan stitch: chain $chain, [llength $order] flops, the last $share of them spares"
}
close $report

save_stage stitched 1
