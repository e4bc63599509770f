# Flow checks

source flow/open.tcl
set stage $::env(CHECK_STAGE)
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set results {}

# Record one check's outcome
proc record {name passed detail} {
    global results
    lappend results [list $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
    puts "check $name: [expr {$passed ? "pass" : "FAIL"}] $detail"
}

# Note every query in the constraints that matches nothing
namespace eval strict {
    variable unmatched {}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::sta::$command ::strict::$command
    set body [format {
        set found [::strict::%1$s {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::strict::unmatched [concat %1$s $args]
        }
        return $found
    } $command]
    proc ::sta::$command {args} $body
    proc ::$command {args} $body
}

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build_dir/$stage.odb
read_sdc $sdc_file
set_wire_parasitics
set unmatched $::strict::unmatched
record sdc_matches [expr {[llength $unmatched] == 0}] \
    "[llength $unmatched] queries match nothing[expr {[llength $unmatched] ? ": [join [lrange $unmatched 0 9] {; }]" : ""}]"

# Unconstrained endpoints, where an endpoint that only a set_max_delay times counts as constrained
set text [with_output_to_variable output {check_setup -unconstrained_endpoints -verbose}]
set listed [lmap line [lrange [split [string trim $output] \n] 1 end] {string trim $line}]
if {[string trim $output] ne "" && ![regexp {There (?:are|is) ([0-9]+) unconstrained endpoints?} $output -> count]} {
    error "checks: cannot read the unconstrained endpoint report: [string range $output 0 200]"
}
set unconstrained {}
foreach name $listed {
    set object [expr {[string first / $name] >= 0 ? [::strict::get_pins -quiet $name] : [::strict::get_ports -quiet $name]}]
    if {[llength $object] != 1} {
        error "checks: cannot find the unconstrained endpoint $name"
    }
    set slack [get_property $object slack_max]
    if {![string is double -strict $slack] || abs($slack) >= 1e29} {
        lappend unconstrained $name
    }
}
record constrained_endpoints [expr {[llength $unconstrained] == 0}] \
    "[llength $unconstrained] unconstrained endpoints[expr {[llength $unconstrained] ? ": [join [lrange $unconstrained 0 9] {, }]" : ""}]"

# Macros inside the core, on the manufacturing grid, fixed and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macro_faults {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend macro_faults "$name is off the manufacturing grid"
    }
    foreach other [lrange $macros [lsearch -exact $macros $inst]+1 end] {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend macro_faults "$name overlaps [$other getName]"
        }
    }
}
record macros [expr {[llength $macros] == 11 && [llength $macro_faults] == 0}] \
    "[llength $macros] macros[expr {[llength $macro_faults] ? ": [join $macro_faults {; }]" : ""}]"

# Supply pins on their rails, and each rail joined up
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getName] ni {VDD VSS}} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
record supply_pins [expr {[llength $open_pins] == 0}] \
    "[llength $open_pins] supply pins off the rails[expr {[llength $open_pins] ? ": [join [lrange $open_pins 0 9] {, }]" : ""}]"
# Before legal placement the cells' rail pins lie off the rows, so only the grid and the macros are checked
set grid_options {}
if {$stage ne "placed"} {
    set grid_options -floorplanning
}
foreach net_name {VDD VSS} {
    set error_file $build_dir/reports/grid_${stage}_$net_name.rpt
    file delete $error_file
    set passed [expr {![catch {check_power_grid -net $net_name -error_file $error_file {*}$grid_options} message]}]
    record power_grid_$net_name $passed [expr {$passed ? "joined" : $message}]
}

# Write the report and fail on any fault
set report [open $build_dir/reports/checks_${stage}_$mode.rpt w]
set failed 0
foreach result $results {
    puts $report [join $result "  "]
    if {[lindex $result 1] eq "FAIL"} {
        incr failed
    }
}
close $report
if {$failed} {
    error "checks: $failed of [llength $results] checks failed on $stage in $mode, see $build_dir/reports/checks_${stage}_$mode.rpt"
}
puts "checks: all [llength $results] passed on $stage in $mode"
