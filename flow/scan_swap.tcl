# Scan flop swap

source flow/open.tcl
open_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL" || $scan_enable eq ""} {
    error "scan swap: port scan_en has no net"
}

# Replace each flop by its scan twin under the same name, keeping every connection.
# odb has no in-place swap between masters with different pins, so the instance is rebuilt.
set swapped [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_flops $master_name]} {
        continue
    }
    set scan_master [$db findMaster [dict get $scan_flops $master_name]]
    if {$scan_master eq "NULL"} {
        error "scan swap: no master [dict get $scan_flops $master_name]"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne ""} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        set iterm [$scan_inst findITerm $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            error "scan swap: [$scan_master getName] has no pin $pin for $name"
        }
        $iterm connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    dict incr swapped [$scan_master getName]
}

# Report the swap
set total 0
dict for {master count} $swapped {
    puts "scan swap: $count $master"
    incr total $count
}
if {$total == 0} {
    error "scan swap: no flip-flop found"
}
foreach inst [$block getInsts] {
    if {[dict exists $scan_flops [[$inst getMaster] getName]]} {
        error "scan swap: [$inst getName] is still a plain flop"
    }
}

save_stage scan
