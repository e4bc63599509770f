# Clock tree report

source flow/corners.tcl

set stage $::env(CLOCK_STAGE)
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set fanout_limit 8
set ::clock_tree_built 1
open_libraries $stage
read_modes $mode

# Read extracted parasitics where the stage has them, else estimate from the placement
set parasitics placement
foreach corner $corners {
    set spef $build_dir/$stage.$corner.spef
    if {[file exists $spef]} {
        read_spef -corner ${mode}_$corner $spef
        set parasitics extracted
    }
}
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
}
puts "clock report: $stage in $mode, $parasitics parasitics"

set block [ord::get_db_block]
set faults {}

# Read the rising arrival of a clock at a pin, early and late, or nothing where the clock does not reach it
proc arrival {pin clock corner} {
    global mode
    with_output_to_variable text [list report_arrival -scene ${mode}_$corner -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return {}
    }
    list $early $late
}

# Summarize a list of {pin early late}
proc spread {rows} {
    set lates [lsort -real [lmap row $rows {lindex $row 2}]]
    set earlies [lsort -real [lmap row $rows {lindex $row 1}]]
    set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
    list [lindex $earlies 0] [lindex $lates 0] $mean [lindex $lates end] [expr {[lindex $lates end] - [lindex $earlies 0]}]
}

set report [open $build_dir/reports/clock_tree_$stage.rpt w]
puts $report "stage $stage, mode $mode, $parasitics parasitics"
puts $report "times in ns: rising clock arrival at each register and macro clock pin, early and late"
set clocked [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $clock -clock_pins -edge_triggered]
    foreach corner $corners {
        set registers {}
        set macros {}
        foreach pin $pins {
            set times [arrival $pin $name $corner]
            if {[llength $times] != 2} {
                continue
            }
            set pin_name [get_full_name $pin]
            dict set clocked $pin_name 1
            set row [list $pin_name {*}$times]
            if {[[[$block findInst [get_name [get_property $pin instance]]] getMaster] isBlock]} {
                lappend macros $row
            } else {
                lappend registers $row
            }
        }
        if {[llength $registers] == 0} {
            lappend faults "$name reaches no flip-flop at $corner"
            continue
        }
        lassign [spread $registers] earliest first mean last skew
        puts $report ""
        puts $report "clock $name, corner $corner"
        puts $report [format "  registers %5d  insertion %.3f to %.3f, mean %.3f  skew %.3f" \
            [llength $registers] $first $last $mean $skew]
        puts [format "clock report: %s at %s, %d registers, insertion %.3f to %.3f ns, skew %.3f ns" \
            $name $corner [llength $registers] $first $last $skew]
        if {[llength $macros]} {
            lassign [spread [concat $registers $macros]] all_earliest all_first all_mean all_last all_skew
            lassign [spread $macros] macro_earliest macro_first macro_mean macro_last macro_skew
            puts $report [format "  macro pins %4d  insertion %.3f to %.3f, mean %.3f  skew %.3f" \
                [llength $macros] $macro_first $macro_last $macro_mean $macro_skew]
            puts $report [format "  all pins   %5d  skew %.3f, macros ahead of the register mean by %.3f to %.3f" \
                [expr {[llength $registers] + [llength $macros]}] $all_skew \
                [expr {$mean - $macro_last}] [expr {$mean - $macro_first}]]
            puts [format "clock report: %s at %s, %d macro pins, insertion %.3f to %.3f ns" \
                $name $corner [llength $macros] $macro_first $macro_last]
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

# Every register and macro clock pin must see a clock
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {![dict exists $clocked [get_full_name $pin]]} {
        lappend faults "no clock reaches [get_full_name $pin]"
    }
}

# Hold every net of the clock network to the fanout limit, clock pins included
proc clock_network {net} {
    set nets [list $net]
    set visited [dict create [$net getName] 1]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] is_register_clock]} {
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $visited [$next getName]]} {
                    dict set visited [$next getName] 1
                    lappend nets $next
                }
            }
        }
    }
    return $nets
}

set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_name $source]] getNet]
        foreach member [clock_network $net] {
            if {[lsearch -exact $clock_nets $member] < 0} {
                lappend clock_nets $member
            }
        }
    }
}
set wide_nets {}
foreach net $clock_nets {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads > $fanout_limit} {
        lappend wide_nets "[$net getName] ($loads)"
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
