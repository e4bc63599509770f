# Clock tree report

source flow/corners.tcl

set stage $::env(CLOCK_STAGE)
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# The functional mode leaves the APB registers on pclk, so shift mode is read as well to show them on clk
set report_modes [list $mode]
if {$mode eq "func"} {
    lappend report_modes shift
}
set fanout_limit 8
set ::clock_tree_built 1
open_libraries $stage
read_modes $report_modes

# Read extracted parasitics where the stage has them, else estimate from the placement
set parasitics placement
foreach corner $corners {
    set spef $build_dir/$stage.$corner.spef
    if {[file exists $spef]} {
        foreach report_mode $report_modes {
            read_spef -corner ${report_mode}_$corner $spef
        }
        set parasitics extracted
    }
}
# Estimate as the clock tree stage does, with the layout tool's own settings
if {$parasitics eq "placement"} {
    if {[info exists ::env(LAYOUT_HOOKS)]} {
        source $::env(LAYOUT_HOOKS)
    }
    estimate_parasitics -placement
}
puts "clock report: $stage in [join $report_modes { and }], $parasitics parasitics"

set block [ord::get_db_block]
set faults {}

# Read the rising arrival of a clock at a pin, early and late, or nothing where the clock does not reach it
proc arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return {}
    }
    list $early $late
}

# Summarize a list of {pin early late}: earliest early, first late, mean late, last late, skew
proc spread {rows} {
    set lates [lsort -real [lmap row $rows {lindex $row 2}]]
    set earlies [lsort -real [lmap row $rows {lindex $row 1}]]
    set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
    list [lindex $earlies 0] [lindex $lates 0] $mean [lindex $lates end] [expr {[lindex $lates end] - [lindex $earlies 0]}]
}

proc is_macro {pin} {
    global block
    [[$block findInst [get_name [get_property $pin instance]]] getMaster] isBlock
}

# Follow the clock network from a net to the register clock pins, returning each net with the cell that
# starts its branch: the last clock gate or multiplexer ahead of it, or nothing for the ungated part
proc clock_network {net} {
    set branches [dict create [$net getName] {}]
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set current [lindex $nets $index]
        set branch [dict get $branches [$current getName]]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] is_register_clock]} {
                continue
            }
            set lib_cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
            set next_branch $branch
            if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
                set next_branch [regsub {\.u_cell$} [$inst getName] {}]
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $branches [$next getName]]} {
                    dict set branches [$next getName] $next_branch
                    lappend nets $next
                }
            }
        }
    }
    return $branches
}

set branch_of_net [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_name $source]] getNet]
        set branch_of_net [dict merge $branch_of_net [clock_network $net]]
    }
}
set clock_nets [dict keys $branch_of_net]

# Name the branch of a clock pin: macro clock pins form one, registers take the cell ahead of their net
proc branch_of {pin} {
    global block branch_of_net
    if {[is_macro $pin]} {
        return "macro clock pins"
    }
    set iterm [$block findITerm [get_full_name $pin]]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $branch_of_net [$net getName]]} {
        return ""
    }
    set cell [dict get $branch_of_net [$net getName]]
    if {$cell eq ""} {
        return ungated
    }
    set gate [$block findInst $cell.u_cell]
    if {$gate eq "NULL"} {
        set gate [$block findInst $cell]
    }
    set master [[$gate getMaster] getName]
    if {[string match *slgcp* $master]} {
        return "gate $cell"
    }
    return "mux $cell"
}

set report [open $build_dir/reports/clock_tree_$stage.rpt w]
puts $report "stage $stage, modes [join $report_modes { and }], $parasitics parasitics"
puts $report "times in ns: rising clock arrival at each register and macro clock pin, early and late"
puts $report "insertion and mean are late arrivals, skew is the latest late less the earliest early arrival"
puts $report "(so it holds the OCV derate), spread is the latest less the earliest late arrival, and"
puts $report "offset is a branch's mean less the mean of the ungated registers"
set clocked [dict create]
foreach report_mode $report_modes {
    set_mode $report_mode
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pins [all_registers -clock $clock -clock_pins -edge_triggered]
        foreach corner $corners {
            set scene ${report_mode}_$corner
            set registers {}
            set macros {}
            set branch_rows [dict create]
            foreach pin $pins {
                set times [arrival $pin $name $scene]
                if {[llength $times] != 2} {
                    continue
                }
                set pin_name [get_full_name $pin]
                dict set clocked $pin_name 1
                set row [list $pin_name {*}$times]
                set branch [branch_of $pin]
                if {$branch eq ""} {
                    lappend faults "$pin_name lies on no clock net traced from a clock source"
                    continue
                }
                dict lappend branch_rows $branch $row
                if {$branch eq "macro clock pins"} {
                    lappend macros $row
                } else {
                    lappend registers $row
                }
            }
            if {[llength $registers] == 0} {
                if {$report_mode eq $mode} {
                    lappend faults "$name reaches no flip-flop at $corner"
                }
                continue
            }
            lassign [spread $registers] earliest first mean last skew
            puts $report ""
            puts $report "clock $name, mode $report_mode, corner $corner"
            puts $report [format "  registers %5d  insertion %.3f to %.3f, mean %.3f  skew %.3f" \
                [llength $registers] $first $last $mean $skew]
            puts [format "clock report: %s in %s at %s, %d registers, insertion %.3f to %.3f ns, skew %.3f ns" \
                $name $report_mode $corner [llength $registers] $first $last $skew]
            if {[llength $macros]} {
                lassign [spread [concat $registers $macros]] all_earliest all_first all_mean all_last all_skew
                lassign [spread $macros] macro_earliest macro_first macro_mean macro_last macro_skew
                puts $report [format "  macro pins %4d  insertion %.3f to %.3f, mean %.3f  skew %.3f" \
                    [llength $macros] $macro_first $macro_last $macro_mean $macro_skew]
                puts $report [format "  all pins   %5d  skew %.3f, macros ahead of the register mean by %.3f to %.3f" \
                    [expr {[llength $registers] + [llength $macros]}] $all_skew \
                    [expr {$mean - $macro_last}] [expr {$mean - $macro_first}]]
            }

            # Break the pins down by branch, the ungated registers first
            set ungated_mean ""
            if {[dict exists $branch_rows ungated]} {
                set ungated_mean [lindex [spread [dict get $branch_rows ungated]] 2]
            }
            set order [lsort [dict keys $branch_rows]]
            if {[dict exists $branch_rows ungated]} {
                set order [concat ungated [lsearch -all -inline -not -exact $order ungated]]
            }
            puts $report "  by branch"
            puts $report [format "    %-34s %5s %7s %7s %7s %7s %7s %7s" \
                branch pins min mean max skew spread offset]
            foreach branch $order {
                set rows [dict get $branch_rows $branch]
                lassign [spread $rows] branch_earliest branch_first branch_mean branch_last branch_skew
                set offset -
                if {$ungated_mean ne ""} {
                    set offset [format %+.3f [expr {$branch_mean - $ungated_mean}]]
                }
                puts $report [format "    %-34s %5d %7.3f %7.3f %7.3f %7.3f %7.3f %7s" $branch [llength $rows] \
                    $branch_first $branch_mean $branch_last $branch_skew [expr {$branch_last - $branch_first}] $offset]
                puts [format "clock report: %s in %s at %s, %s: %d pins, insertion %.3f, mean %.3f, max %.3f ns, skew %.3f ns, offset %s ns" \
                    $name $report_mode $corner $branch [llength $rows] $branch_first $branch_mean $branch_last \
                    $branch_skew $offset]
            }

            if {[llength $macros]} {
                puts $report "  macro clock pins"
                foreach row [lsort -index 0 $macros] {
                    puts $report [format "    %-48s %.3f %.3f" {*}$row]
                }
            }
            set sorted [lsort -real -index 2 $registers]
            puts $report "  earliest registers"
            foreach row [lrange $sorted 0 4] {
                puts $report [format "    %-48s %.3f %.3f" {*}$row]
            }
            puts $report "  latest registers"
            foreach row [lrange $sorted end-4 end] {
                puts $report [format "    %-48s %.3f %.3f" {*}$row]
            }
        }
    }
}
set_mode $mode

# Every register and macro clock pin must see a clock
set spares 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {![dict exists $clocked $name]} {
        lappend faults "no clock reaches $name"
    } elseif {[regexp {^spare_[^/]+/CLK$} $name]} {
        incr spares
    }
}
puts $report ""
puts $report "spare flops on the clock tree: $spares"

# Hold every net of the clock network to the fanout limit, clock pins included
set wide_nets {}
foreach net_name $clock_nets {
    set net [$block findNet $net_name]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads > $fanout_limit} {
        lappend wide_nets "$net_name ($loads)"
    }
}
if {[llength $clock_nets] == 0} {
    lappend faults "no clock network found"
}
puts $report ""
puts $report "clock nets [llength $clock_nets], over the fanout limit of $fanout_limit: [llength $wide_nets]"
foreach net $wide_nets {
    puts $report "  $net"
    lappend faults "clock net $net is over the fanout limit"
}
foreach fault $faults {
    puts $report "FAIL $fault"
}
close $report
puts "clock report: [llength $clock_nets] clock nets, [llength $wide_nets] over a fanout of $fanout_limit"
if {[llength $faults]} {
    error "clock report: [llength $faults] faults, first: [lindex $faults 0]; see $build_dir/reports/clock_tree_$stage.rpt"
}
puts "clock report: written to $build_dir/reports/clock_tree_$stage.rpt"
