# Memory test power of the final layout over traced passes

source flow/corners.tcl

set corner $::env(POWER_CORNER)
set scope $::env(POWER_SCOPE)
set out_dir $::env(POWER_DIR)
set ::clock_tree_built 1

# Pick the corner's views
set corner_views {
    slow {slow_1p08V_125C 1.08}
    typ  {typ_1p20V_25C 1.20}
}
if {![dict exists $corner_views $corner]} {
    error "memory test power: unknown corner '$corner', expected slow or typ"
}
lassign [dict get $corner_views $corner] corner_name voltage
set libs [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$corner_name.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$corner_name.lib]
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(POWER_ODB)

# The test runs in the functional mode, on clk at its functional period
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file

# Typical wires are the extraction's nominal values, which the slow SPEF holds under its scaled unit
set slow_spef $::env(POWER_SPEF)
if {$corner eq "slow"} {
    set spef $slow_spef
} else {
    set slow_scale [dict get $capacitance_scale slow]
    set input [open $slow_spef]
    set text [read $input]
    close $input
    if {[regsub "\\*C_UNIT $slow_scale PF" $text "*C_UNIT 1 PF" nominal] != 1} {
        error "memory test power: no capacitance unit of $slow_scale PF in $slow_spef"
    }
    set spef $out_dir/final.typ.spef
    set output [open $spef w]
    puts -nonewline $output $nominal
    close $output
    unset text nominal
}
read_spef $spef
puts "memory test power: corner $corner, SPEF $spef"

set vcd_options {}
if {[info exists ::env(POWER_VCD_OPTIONS)]} {
    set vcd_options $::env(POWER_VCD_OPTIONS)
}
set scene [sta::cmd_scene]
set names {total sequential combinational clock macro pad}

# Count the pins of every cell that has a Liberty view by the source of their activity
proc traced_pins {untraced_file} {
    set pins 0
    set traced 0
    set untraced [open $untraced_file w]
    foreach inst [get_cells *] {
        if {[$inst liberty_cell] eq "NULL"} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
                continue
            }
            incr pins
            if {[lindex [get_property $pin activity] 2] in {vcd clock user}} {
                incr traced
            } else {
                puts $untraced [get_full_name $pin]
            }
        }
    }
    close $untraced
    if {$pins == 0} {
        error "memory test power: no cell pins"
    }
    return [list $pins $traced]
}

# Report each pass in turn. Every dump holds every net, so each read replaces the last pass's activity.
set input [open $::env(POWER_WINDOWS)]
set windows [split [string trim [read $input]] \n]
close $input
if {[llength $windows] == 0} {
    error "memory test power: no window in $::env(POWER_WINDOWS)"
}
foreach window $windows {
    lassign $window label vcd edges
    read_vcd {*}$vcd_options -scope $scope $vcd

    # Give each SRAM control pin, functional and BIST, its state at its port's clock edges. Read every traced
    # density before setting any, because each setting drops the propagated activities.
    set input [open $edges]
    set edge_states {}
    foreach line [split [string trim [read $input]] \n] {
        if {$line eq ""} {
            continue
        }
        lassign $line name duty
        set pin [get_pins $name]
        lappend edge_states [list $pin [lindex [get_property $pin activity] 0] $duty]
    }
    close $input
    foreach state $edge_states {
        lassign $state pin density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    }
    set edge_pins [llength $edge_states]
    if {$edge_pins == 0} {
        error "memory test power: no SRAM control pin in $edges"
    }

    lassign [traced_pins $out_dir/untraced_${label}_$corner.txt] pins traced
    set annotated_pct [expr {100.0 * $traced / $pins}]

    set report_file $out_dir/report_power_${label}_$corner.rpt
    set output [open $report_file w]
    puts $output "Power over the memory test's $label ([file tail $vcd]), corner $corner_name, [file tail $spef]\n"
    close $output
    report_power >> $report_file
    report_power -highest_power_instances 20 >> $report_file

    # Write the groups of the pass
    set values [sta::design_power $scene]
    set figures [open $out_dir/power_${label}_$corner.json w]
    puts $figures "\{"
    foreach name $names {
        set index [expr {4 * [lsearch $names $name]}]
        lassign [lrange $values $index [expr {$index + 3}]] internal switching leakage total
        puts $figures "  \"$name\": {\"internal\": $internal, \"switching\": $switching, \"leakage\": $leakage, \"total\": $total},"
    }
    puts $figures "  \"window\": \"$label\", \"edge_pins\": $edge_pins, \"pins\": $pins, \"annotated_pct\": $annotated_pct,"
    puts $figures "  \"voltage_v\": $voltage, \"spef\": \"[file tail $spef]\","
    puts $figures "  \"libraries\": \"[join [lmap lib $libs {file rootname [file tail $lib]}] {, }]\""
    puts $figures "\}"
    close $figures

    # Write every macro's power, for the figures of each group of macros
    set table [open $out_dir/macros_${label}_$corner.tsv w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {[string match RM_IHPSG13_* $master]} {
            puts $table [join [list [get_full_name $inst] $master {*}[sta::instance_power $inst $scene]] \t]
        }
    }
    close $table
    puts [format "memory test power: %s at %s, total %.3f mW, %.2f%% of %d pins traced, %d SRAM control pins at their edges" \
        $label $corner [expr {[lindex $values 3] * 1e3}] $annotated_pct $pins $edge_pins]
}
