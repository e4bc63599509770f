# Global placement

source flow/open.tcl
open_stage grid

global_placement -density $place_density

# Put each SRAM read register just outside its macro, at the read data pin that it takes. Placed for its readers,
# a register had stood up to 1 mm from its pin, and the 5.6 ns access then drove the wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_offset [expr {round(($macro_halo + $row_height) * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match {[AB]_DOUT*} [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            continue
        }
        set side_y [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ?
            [$box yMin] - $pin_offset : [$box yMax] + $pin_offset}]
        set side_x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ?
            [$box xMin] - $pin_offset : [$box xMax] + $pin_offset}]
        set on_side [expr {min(abs($y - [$box yMin]), abs($y - [$box yMax])) <= min(abs($x - [$box xMin]), abs($x - [$box xMax]))}]
        foreach sink [$net getITerms] {
            set register [$sink getInst]
            if {$register eq $macro || ![[$register getMaster] isSequential]} {
                continue
            }
            if {$on_side} {
                $register setLocation $x $side_y
            } else {
                $register setLocation $side_x $y
            }
            incr moved
        }
    }
}
puts "global place: $moved SRAM read registers moved beside their read data pins"

save_stage global_place
