# Power of the final layout over a traced window

source flow/corners.tcl

set corner $::env(POWER_CORNER)
set label $::env(POWER_LABEL)
set vcd $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
set out_dir $::env(POWER_DIR)
set span $::env(POWER_SPAN)
set ::clock_tree_built 1

# Pick the corner's views
set corner_views {
    slow {slow_1p08V_125C 1.08}
    typ  {typ_1p20V_25C 1.20}
}
if {![dict exists $corner_views $corner]} {
    error "power: unknown corner '$corner', expected slow or typ"
}
lassign [dict get $corner_views $corner] corner_name voltage
set libs [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$corner_name.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$corner_name.lib]
foreach lib $libs {
    read_liberty $lib
}
read_db $build_dir/final.odb
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file

# Typical wires are the extraction's nominal values, which the slow SPEF holds under its scaled unit
set slow_spef $build_dir/final.slow.spef
if {$corner eq "slow"} {
    set spef $slow_spef
} else {
    set slow_scale [dict get $capacitance_scale slow]
    set input [open $slow_spef]
    set text [read $input]
    close $input
    if {[regsub "\\*C_UNIT $slow_scale PF" $text "*C_UNIT 1 PF" nominal] != 1} {
        error "power: no capacitance unit of $slow_scale PF in $slow_spef"
    }
    set spef $out_dir/final.typ.spef
    set output [open $spef w]
    puts -nonewline $output $nominal
    close $output
    unset text nominal
}
read_spef $spef
puts "power: corner $corner, SPEF $spef"

# Annotate the traced activity. The dump holds the window alone, and the tool's own options for reading it come
# from the make include.
set vcd_options {}
if {[info exists ::env(POWER_VCD_OPTIONS)]} {
    set vcd_options $::env(POWER_VCD_OPTIONS)
}
read_vcd {*}$vcd_options -scope $scope $vcd
report_activity_annotation
set scene [sta::cmd_scene]
set time_averaged [sta::design_power $scene]

# Give each SRAM control pin its state at its port's clock edges. The power engine weighs a clock pin's energy
# by the share of time that the control pins are high, but the port clocks run only while the port is enabled.
set edge_pins 0
if {[info exists ::env(POWER_EDGES)]} {
    set input [open $::env(POWER_EDGES)]
    foreach line [split [string trim [read $input]] \n] {
        lassign $line name duty
        set pin [get_pins $name]
        set density [lindex [get_property $pin activity] 0]
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        incr edge_pins
    }
    close $input
    if {$edge_pins == 0} {
        error "power: no SRAM control pin in $::env(POWER_EDGES)"
    }
}
puts "power: $edge_pins SRAM control pins take their state at the clock edges"

# Count the pins of every cell that has a Liberty view by the source of their activity. Clock pins take the
# clock's own activity, which equals the traced one, and the SRAM control pins the traced edge states.
set pins 0
set traced 0
set untraced [open $out_dir/untraced_${label}_$corner.txt w]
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
    error "power: no cell pins"
}
set annotated_pct [expr {100.0 * $traced / $pins}]
puts [format "power: %d of %d pins (%.2f%%) carry traced activity" $traced $pins $annotated_pct]

# Write the groups and every instance, each report headed by its span and corner
foreach {name options} {report_power {} report_instances {-highest_power_instances 20}} {
    set report_file $out_dir/${name}_${label}_$corner.rpt
    set output [open $report_file w]
    puts $output "Power over $span, corner $corner_name, [file tail $spef]\n"
    close $output
    report_power {*}$options >> $report_file
}
set values [sta::design_power $scene]
set names {total sequential combinational clock macro pad}
set figures [open $out_dir/power_${label}_$corner.json w]
puts $figures "\{"
foreach name $names {
    set index [expr {4 * [lsearch $names $name]}]
    lassign [lrange $values $index [expr {$index + 3}]] internal switching leakage total
    puts $figures "  \"$name\": {\"internal\": $internal, \"switching\": $switching, \"leakage\": $leakage, \"total\": $total},"
}
puts $figures "  \"time_averaged_total\": [lindex $time_averaged 3], \"time_averaged_macro\": [lindex $time_averaged 19],"
puts $figures "  \"edge_pins\": $edge_pins, \"pins\": $pins, \"annotated_pct\": $annotated_pct, \"voltage_v\": $voltage,"
puts $figures "  \"spef\": \"[file tail $spef]\", \"libraries\": \"[join [lmap lib $libs {file rootname [file tail $lib]}] {, }]\""
puts $figures "\}"
close $figures

set table [open $out_dir/instances_${label}_$corner.tsv w]
puts $table "instance\tcell\tmacro\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    set macro [expr {[string match RM_IHPSG13_* $master] ? 1 : 0}]
    puts $table [join [list [get_full_name $inst] $master $macro {*}[sta::instance_power $inst $scene]] \t]
}
close $table
puts [format "power: %s at %s, total %.3f mW" $label $corner [expr {[lindex $values 3] * 1e3}]]
