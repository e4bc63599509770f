# Spare cell edits on the 1.1 layout

source flow/settings.tcl
source eco/1_1/eco_common.tcl
read_db $build_dir/start.odb
set block [ord::get_db_block]
set before [net_pins]

# Instance and net lookups, trying the escaped form of bus brackets too
proc eco_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set found [$block find$kind $candidate]
        if {$found ne "NULL" && $found ne ""} {
            return $found
        }
    }
    return ""
}
proc eco_pin {inst_name pin} {
    set inst [eco_object Inst $inst_name]
    if {$inst eq ""} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "eco: $inst_name has no pin $pin"
    }
    return $iterm
}

# Edits of the plan. The dont_touch flags of the cell and its nets are lifted for the edit and set again after it.
proc eco_edit {iterm net script} {
    set objects [list [$iterm getInst]]
    foreach candidate [list [$iterm getNet] $net] {
        if {$candidate ne "NULL" && $candidate ne ""} {
            lappend objects $candidate
        }
    }
    set flags [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    uplevel 1 $script
    foreach object $objects flag $flags {
        $object setDoNotTouch $flag
    }
}
proc eco_disconnect {inst_name pin net_name} {
    set iterm [eco_pin $inst_name $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getName] ne [[eco_object Net $net_name] getName]} {
        error "eco: $inst_name/$pin is not on $net_name"
    }
    eco_edit $iterm "" {$iterm disconnect}
    incr ::edit_count
}
proc eco_connect {inst_name pin net_name} {
    set iterm [eco_pin $inst_name $pin]
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
        error "eco: $inst_name/$pin is already on [[$iterm getNet] getName]"
    }
    set net [eco_object Net $net_name]
    if {$net eq ""} {
        set net [odb::dbNet_create [ord::get_db_block] $net_name]
        puts "eco: new net $net_name"
    }
    eco_edit $iterm $net {$iterm connect $net}
    incr ::edit_count
}
set edit_count 0
set cells_before [llength [$block getInsts]]
source $::env(ECO_PLAN)
if {[llength [$block getInsts]] != $cells_before} {
    error "eco: the plan changed the cell count"
}
puts "eco: $edit_count edits of $::env(ECO_PLAN)"

# Take the wires off every net whose pins changed, and list those nets for the router
set changed [open $build_dir/changed_nets.txt w]
set count 0
dict for {name members} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $members} {
        continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
    puts $changed $name
    incr count
}
close $changed
puts "eco: $count nets changed pins, their wires removed"

# Keep the dont_touch cells and nets, which a DEF does not carry
set held [open $build_dir/dont_touch.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $held "inst [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $held "net [$net getName]"
    }
}
close $held

write_db $build_dir/patched.odb
write_def $build_dir/patched.def
