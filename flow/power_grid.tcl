# Power grid

source flow/open.tcl
open_stage scan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Join every supply pin to its rail
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: ring, rails, TopMetal1 and TopMetal2 straps
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4}] -extend_to_core_ring

# Inner straps, where the settings give them: a narrower pair in each gap, over the core alone, so that a
# rail's run between its via stacks is at most 62.5 um in place of 100 um and the edge straps that carry the
# supply pins stay as they are
if {[info exists inner_strap_width]} {
    add_pdn_stripe -grid core_grid -layer TopMetal1 -width $inner_strap_width -pitch $strap_pitch \
        -offset $inner_strap_offset
}
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Strip macros: Metal5 straps across their upright Metal4 supply pins, up to TopMetal1
define_pdn_grid -macro -name strip_grid -cells $strip_master -starts_with POWER
add_pdn_stripe -grid strip_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid strip_grid -layers {Metal4 Metal5}
add_pdn_connect -grid strip_grid -layers {Metal5 TopMetal1}

# Decided-symbol macro: turned a quarter, so its Metal4 pins lie across and TopMetal1 straps cross them
define_pdn_grid -macro -name symbol_grid -cells $symbol_master -starts_with POWER
add_pdn_stripe -grid symbol_grid -layer TopMetal1 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid symbol_grid -layers {Metal4 TopMetal1}
add_pdn_connect -grid symbol_grid -layers {TopMetal1 TopMetal2}

pdngen

# Join a rail's TopMetal1 strap pieces in one column across a gap that no macro or halo lies in. pdngen draws a
# strap in a channel between macros only along the macros, so the rows between them are fed from one side, up to
# a strap pitch away; joined, every rail there has a via stack in the channel, the same stack as the pieces have.
proc join_channel_straps {net halo} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set columns [dict create]
    set vias [dict create]
    set rails {}
    set fills {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                lassign [$sbox getViaXY] x y
                dict lappend vias "$x $y" $sbox
            } elseif {[$sbox getWireShapeType] eq "DRCFILL"} {
                lappend fills $sbox
            } elseif {[[$sbox getTechLayer] getName] eq "TopMetal1" && [$sbox getWireShapeType] eq "STRIPE"} {
                dict lappend columns "[$sbox xMin] [$sbox xMax]" [list [$sbox yMin] [$sbox yMax] $swire]
            } elseif {[[$sbox getTechLayer] getName] eq "Metal1" && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails [list [$sbox xMin] [$sbox xMax] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
            }
        }
    }
    set joined 0
    dict for {column pieces} $columns {
        lassign $column x0 x1
        set centre [expr {($x0 + $x1) / 2}]
        set pieces [lsort -integer -index 0 $pieces]
        for {set index 1} {$index < [llength $pieces]} {incr index} {
            lassign [lindex $pieces [expr {$index - 1}]] below_y0 gap_y0 swire
            set gap_y1 [lindex $pieces $index 0]
            if {$gap_y1 <= $gap_y0} {
                continue
            }
            set blocked 0
            foreach box $macros {
                lassign $box mx0 my0 mx1 my1
                if {$mx0 < $x1 && $mx1 > $x0 && $my0 < $gap_y1 && $my1 > $gap_y0} {
                    set blocked 1
                }
            }
            if {$blocked} {
                continue
            }
            # The via stack of the piece below at its highest rail, with the fill that pdngen put between its vias
            set stack {}
            set stack_y {}
            dict for {point sboxes} $vias {
                lassign $point x y
                if {$x == $centre && $y >= $below_y0 && $y <= $gap_y0 && ($stack_y eq "" || $y > $stack_y)} {
                    set stack_y $y
                    set stack $sboxes
                }
            }
            if {$stack eq ""} {
                error "power grid: [$net getName]'s TopMetal1 piece at x [expr {$centre / 1000.0}] um has no via stack"
            }
            set stack_fills {}
            foreach sbox $fills {
                if {[$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 && [$sbox yMin] < $stack_y && [$sbox yMax] > $stack_y} {
                    lappend stack_fills $sbox
                }
            }
            odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer TopMetal1] $x0 $gap_y0 $x1 $gap_y1 STRIPE
            set stacks 0
            foreach rail $rails {
                lassign $rail rx0 rx1 ry
                if {$rx0 <= $x0 && $rx1 >= $x1 && $ry > $gap_y0 && $ry < $gap_y1} {
                    foreach sbox $stack {
                        set via [$sbox getTechVia]
                        if {$via eq "NULL" || $via eq ""} {
                            set via [$sbox getBlockVia]
                        }
                        odb::dbSBox_create $swire $via $centre $ry STRIPE
                    }
                    foreach sbox $stack_fills {
                        set dy [expr {$ry - $stack_y}]
                        odb::dbSBox_create $swire [$sbox getTechLayer] [$sbox xMin] [expr {[$sbox yMin] + $dy}] \
                            [$sbox xMax] [expr {[$sbox yMax] + $dy}] DRCFILL
                    }
                    incr stacks
                }
            }
            puts [format "power grid: %s's TopMetal1 pieces at x %.2f um joined from %.2f to %.2f um, %d via stacks" \
                [$net getName] [expr {$centre / 1000.0}] [expr {$gap_y0 / 1000.0}] [expr {$gap_y1 / 1000.0}] $stacks]
            incr joined
        }
    }
    return $joined
}
foreach net_name {VDD VSS} {
    join_channel_straps [$block findNet $net_name] [expr {round($macro_halo * $dbu)}]
}

# Keep signals off Metal5 over the strips, where it carries the macros' supply
set metal5 [$tech findLayer Metal5]
set strip_cells [list]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $strip_master} {
        lappend strip_cells $inst
    }
}
foreach inst $strip_cells {
    set box [$inst getBBox]
    set blockage [odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $blockage setExceptPGNetsObstruction
}

# Find a net's TopMetal1 straps that reach an edge of the die, as {x0 x1}
proc edge_straps {net edge} {
    set die [[ord::get_db_block] getDieArea]
    set straps {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            if {($edge eq "north" && [$sbox yMax] == [$die yMax]) || ($edge eq "south" && [$sbox yMin] == [$die yMin])} {
                lappend straps [list [$sbox xMin] [$sbox xMax]]
            }
        }
    }
    return [lsort -unique $straps]
}

# Put supply pins on TopMetal2 at the die edge over the straps nearest each share of the width,
# joined to the strap by a field of TopVia2 cuts
proc add_supply_pins {net edge count} {
    global supply_pin_width supply_pin_depth
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set metal [$tech findLayer TopMetal2]
    set via [$tech findVia TopVia2EWNS]
    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL" || $bterm eq ""} {
        set bterm [odb::dbBTerm_create $net [$net getName]]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        $bterm setSpecial
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set straps [edge_straps $net $edge]
    if {[llength $straps] < $count} {
        error "power grid: [$net getName] has [llength $straps] straps at the $edge edge, fewer than $count pins"
    }
    set half [expr {round($supply_pin_width * $dbu / 2)}]
    set depth [expr {round($supply_pin_depth * $dbu)}]
    set pitch [expr {round(1.96 * $dbu)}]
    set margin [expr {round(0.95 * $dbu)}]
    for {set index 1} {$index <= $count} {incr index} {
        set target [expr {[$die xMin] + ([$die xMax] - [$die xMin]) * $index / ($count + 1)}]
        set best {}
        foreach strap $straps {
            set centre [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
            if {$best eq "" || abs($centre - $target) < abs([lindex $best 0] - $target)} {
                set best [list $centre {*}$strap]
            }
        }
        lassign $best centre strap_x0 strap_x1
        if {$edge eq "north"} {
            set y0 [expr {[$die yMax] - $depth}]
            set y1 [$die yMax]
        } else {
            set y0 [$die yMin]
            set y1 [expr {[$die yMin] + $depth}]
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $metal [expr {$centre - $half}] $y0 [expr {$centre + $half}] $y1
        $bpin setPlacementStatus FIRM
        odb::dbSBox_create $swire $metal [expr {$centre - $half}] $y0 [expr {$centre + $half}] $y1 STRIPE
        for {set x [expr {$strap_x0 + $margin}]} {$x <= $strap_x1 - $margin} {incr x $pitch} {
            for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin} {incr y $pitch} {
                odb::dbSBox_create $swire $via $x $y STRIPE
            }
        }
    }
}

# Drop the pins that pdngen makes where straps meet the boundary, so that each rail has only its TopMetal2 pins
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm ne "NULL" && $bterm ne ""} {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    add_supply_pins $net north $supply_pins_north
    add_supply_pins $net south $supply_pins_south
}

save_stage grid 1
