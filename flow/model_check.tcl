# Port timing of one corner, flat or through the timing model

source flow/handoff_corners.tcl
set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set check_dir $::env(CHECK_DIR)
if {$corner ni $view_corners} {
    error "model check: unknown corner '$corner', expected one of $view_corners"
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func

# Read the final layout with its parasitics, or a wrapper around the model with nothing but ports
if {$side eq "flat"} {
    foreach lib [set ${corner}_libs] {
        read_liberty $lib
    }
    read_db $build_dir/final.odb
    read_sdc $check_dir/constraints.sdc
    read_spef $handoff_dir/$top.$corner.spef
} elseif {$side eq "model"} {
    read_liberty [lindex [set ${corner}_libs] 0]
    read_liberty $::env(CHECK_MODEL_DIR)/${top}_$corner.lib
    read_verilog $check_dir/wrapper.v
    link_design ${top}_wrapper
    read_sdc $check_dir/constraints.sdc
} else {
    error "model check: unknown side '$side', expected flat or model"
}

# Port groups: name, kind and ports. Inputs get setup and hold checks, outputs their clock-to-output
# checks, and the resets only setup, because their hold is false by the constraints.
set groups {
    west_inputs  input  {in_valid in_first in_data[*]}
    in_ready     output {in_ready}
    east_outputs output {out_valid out_first out_data[*] out_status[*]}
    apb_inputs   input  {psel penable pwrite paddr[*] pwdata[*]}
    apb_outputs  output {prdata[*] pready pslverr irq}
    scan_in      input  {scan_in[*]}
    scan_out     output {scan_out[*]}
    core_reset   reset  {rst_n}
    apb_reset    reset  {presetn}
}
set clock_ports {clk pclk}

# Report the worst path of a set of ports and a check, or none. A bound that ends on a pin that no clock checks
# (the reset bypass multiplexers, which case analysis blocks) has no counterpart in the model, so such ends are
# listed apart in unclocked_ends.
proc worst_path {direction ports delay} {
    global unclocked_ends
    set worst ""
    foreach path [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1 -sort_by_slack] {
        if {[get_property $path endpoint_clock] eq ""} {
            lappend unclocked_ends [get_full_name [get_property $path endpoint]]
        } elseif {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        return none
    }

    # Count an input's delay from the port and an output's from the clock edge
    set arrival [get_property $worst arrival]
    if {$direction eq "from"} {
        set pin [get_full_name [get_property $worst endpoint]]
        set delay [expr {$arrival - [get_property [lindex [get_property $worst points] 0] arrival]}]
    } else {
        set pin [get_full_name [get_property $worst startpoint]]
        set delay $arrival
    }
    format "%.6f %s %.6f" [get_property $worst slack] [string map {" " _} $pin] $delay
}

set report_file $check_dir/${side}_$corner.rpt
set report [open $report_file w]
puts $report "corner $corner side $side"
set grouped {}
foreach {name kind patterns} $groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
        error "model check: group $name matches no port"
    }
    lappend grouped {*}[lmap port $ports {get_full_name $port}]
    set direction [expr {$kind eq "output" ? "to" : "from"}]
    set checks [expr {$kind eq "reset" ? {setup max} : {setup max hold min}}]
    foreach {check delay} $checks {
        set unclocked_ends {}
        set line "slack $name $check [worst_path $direction $ports $delay]"
        puts $report $line
        puts "model check: $side $corner $line"
        foreach pin $unclocked_ends {
            puts $report "unclocked $name $check [string map {" " _} $pin]"
        }
    }
}

# Report every other port that starts or ends a timed path
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $grouped || $name in $clock_ports} {
        continue
    }
    set direction [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
    foreach delay {max min} {
        set unclocked_ends {}
        if {[worst_path $direction $port $delay] ne "none" || [llength $unclocked_ends]} {
            puts $report "ungrouped $name $delay"
            puts "model check: $side $corner ungrouped port $name is timed ($delay)"
        }
    }
}
puts $report end
close $report
puts "model check: wrote $report_file"
