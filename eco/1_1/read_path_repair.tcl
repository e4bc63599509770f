# SRAM read data buffers

# Repair sized the buffers on the SRAM outputs on placement estimates, which run the wire straight across the
# macros. Where a read register lies on the far side of a strip pair, the route goes round the strips and the
# load is up to four times the estimate. A buffer whose extracted load is over a quarter of its capacitance
# limit gets the smallest size that drives the load within an eighth of its limit. Start cells may not move, so
# a buffer is resized only where the larger cell fits in the free sites at its place; elsewhere a new buffer of
# that size is inserted after it. Both are held dont_touch, because sizing for area in a later repair had
# already taken one of these buffers from size 2 to 1.
# Run it on the extracted wires, with the fill removed, before legalization.
proc repair_read_paths {{scene func_slow}} {
    set block [ord::get_db_block]
    set corner [sta::find_scene $scene]
    set limits {sg13g2_buf_1 0.3e-12 sg13g2_buf_2 0.6e-12 sg13g2_buf_4 1.2e-12 sg13g2_buf_8 2.4e-12 sg13g2_buf_16 4.8e-12}
    set units [$block getDbUnitsPerMicron]

    # Collect the rows and the cells on each, fill left out
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set occupied [dict create]
    set obstacles {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend obstacles [$inst getBBox]
        } elseif {![$master isFiller] && [$inst getPlacementStatus] ne "NONE"} {
            set box [$inst getBBox]
            dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $inst]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend obstacles [$blockage getBBox]
    }

    set checked 0
    set resized 0
    set inserted 0
    set wired 0

    # Follow each SRAM output through the lone buffers that it drives
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        foreach output [$macro getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set net [$output getNet]
            while {1} {
                set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
                if {[llength $loads] != 1} {
                    break
                }
                set buffer [[lindex $loads 0] getInst]
                set master [[$buffer getMaster] getName]
                if {![dict exists $limits $master]} {
                    break
                }
                set net [[$buffer findITerm X] getNet]
                if {$net eq "NULL"} {
                    break
                }
                incr checked

                # Measure the load on the wires read in
                set sta_net [sta::find_net [$net getName]]
                set wire [$sta_net wire_capacitance $corner max]
                set load [expr {$wire + [$sta_net pin_capacitance $corner max]}]
                if {$wire > 0} {
                    incr wired
                }
                if {$load <= [dict get $limits $master] / 4} {
                    continue
                }

                # Pick the smallest larger buffer that drives the load
                set chosen $master
                set passed 0
                dict for {cell limit} $limits {
                    if {$passed} {
                        set chosen $cell
                        if {$load <= $limit / 8} {
                            break
                        }
                    }
                    if {$cell eq $master} {
                        set passed 1
                    }
                }
                if {$chosen eq $master} {
                    continue
                }

                # Resize in place where the larger cell fits, else insert the larger buffer after this one
                set box [$buffer getBBox]
                set right [expr {[$box xMin] + [[[ord::get_db] findMaster $chosen] getWidth]}]
                set fits [expr {[dict exists $rows [$box yMin]] && $right <= [lindex [dict get $rows [$box yMin]] 1]}]
                if {$fits && [dict exists $occupied [$box yMin]]} {
                    foreach entry [dict get $occupied [$box yMin]] {
                        lassign $entry left end other
                        if {$other ne $buffer && $left < $right && $end > [$box xMin]} {
                            set fits 0
                            break
                        }
                    }
                }
                foreach obstacle $obstacles {
                    if {$fits && [$obstacle xMin] < $right && [$obstacle xMax] > [$box xMin]
                        && [$obstacle yMin] < [$box yMax] && [$obstacle yMax] > [$box yMin]} {
                        set fits 0
                        break
                    }
                }
                set place [format "%.1f fF, %s/%s" [expr {$load * 1e15}] [$macro getName] [[$output getMTerm] getName]]
                if {$fits} {
                    set instance [sta::find_instance [$buffer getName]]
                    replace_cell $instance [lindex [get_lib_cells */$chosen] 0]
                    set_dont_touch $instance
                    dict lappend occupied [$box yMin] [list [$box xMin] $right $buffer]
                    puts "read paths: resized [$buffer getName] from $master to $chosen, $place"
                    incr resized
                } else {
                    set location [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
                    set new [insert_buffer -buffer_cell [lindex [get_lib_cells */$chosen] 0] -net $sta_net \
                        -location $location -buffer_name read_buffer -net_name read_net]
                    set_dont_touch $new
                    puts "read paths: inserted [get_full_name $new] ($chosen) after [$buffer getName] ($master), $place"
                    incr inserted
                    break
                }
            }
        }
    }

    # Stop where the nets carry no wire, since the rule then sees the pins alone and changes nothing
    if {$checked > 0 && $wired == 0} {
        error "read paths: none of the $checked SRAM output buffer nets has wire parasitics; read the SPEF or estimate them first"
    }
    puts "read paths: $checked buffers on SRAM outputs checked, $resized resized in place, $inserted buffers inserted"
    return [expr {$resized + $inserted}]
}
