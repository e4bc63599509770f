# Spare cell groups

# Cells of a group, by name suffix and master
set ::spare_cells {
    dff0  sg13g2_sdfrbpq_1
    nand0 sg13g2_nand2_1
    nor0  sg13g2_nor2_1
    aoi0  sg13g2_a22oi_1
    xor0  sg13g2_xor2_1
    mux0  sg13g2_mux2_1
    inv0  sg13g2_inv_1
    buf0  sg13g2_buf_2
    lo0   sg13g2_tielo
    lo1   sg13g2_tielo
    hi0   sg13g2_tiehi
}

# Tie nets of a group: net suffix, driving cell and pin, and the pins it holds. The 17 inputs take three tie
# cells, because the kit's fanout limit of 8 binds tie cells too.
set ::spare_ties {
    high0 {hi0 L_HI} {dff0 RESET_B nand0 A nand0 B aoi0 A1 aoi0 A2 aoi0 B1 aoi0 B2}
    low0  {lo0 L_LO} {dff0 D nor0 A nor0 B mux0 A0 mux0 A1 mux0 S}
    low1  {lo1 L_LO} {xor0 A xor0 B inv0 A buf0 A}
}

# The spare flop is a scan flop at the end of a chain, so scan tests it and the chains stay balanced. It hangs
# on the core clock tree. A spare clock gate with GATE tied low and SCE on scan_en would save about 2.8 uW at
# typ for each flop, but timing then sees the spare flops unclocked in the functional mode, which leaves their
# scan inputs and the scan outputs unconstrained there.
# Pins whose net shows that an ECO has used a cell. The spare flop's scan and clock pins are wired by the flow.
set ::spare_use_pins {dff0 {D RESET_B}}

# Every standard cell must lie within the reach of a group's centre. The grid aims 5 um inside it, since a
# group's centre shifts a little in placement.
set ::spare_reach 150.0
set ::spare_aim 145.0
set ::spare_sample_step 10.0

# No spare may lie farther than this from its group's point. The flop needs a gap of 27 sites, which the
# crowded channels beside the macros have only up to 50 um away.
set ::spare_drift 60.0

# Macros with their halos, and hard placement blockages, as boxes in database units
proc spare_obstacles {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set margins {0 0 0 0}
        if {$halo ne "NULL" && $halo ne ""} {
            set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
        }
        lassign $margins left bottom right top
        lappend boxes [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
            [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}] [$inst getName]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "placement blockage"]
    }
    return $boxes
}

# Take the spans of cuts out of a list of spans along a row
proc spare_subtract {spans cuts} {
    set cuts [lsort -integer -index 0 $cuts]
    set kept {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span a b
        foreach cut $cuts {
            lassign $cut c d
            if {$d <= $a} {
                continue
            }
            if {$c >= $b} {
                break
            }
            if {$c > $a} {
                lappend kept [list $a $c]
            }
            set a [expr {max($a, $d)}]
        }
        if {$a < $b} {
            lappend kept [list $a $b]
        }
    }
    return $kept
}

# Cut the rows into the pieces that lie clear of every obstacle: x0 y0 x1 y1 orientation
proc spare_free_rows {block} {
    set obstacles [spare_obstacles $block]
    set pieces {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set cuts {}
        foreach obstacle $obstacles {
            lassign $obstacle ox0 oy0 ox1 oy1
            if {$oy1 > $y0 && $oy0 < $y1} {
                lappend cuts [list $ox0 $ox1]
            }
        }
        set spans [spare_subtract [list [list [$box xMin] [$box xMax]]] $cuts]
        foreach span $spans {
            lappend pieces [list [lindex $span 0] $y0 [lindex $span 1] $y1 [$row getOrient]]
        }
    }
    return $pieces
}

# Smallest grid of nx by ny points over a box whose cells all lie within the reach of their centres
proc spare_box_grid {width height aim} {
    set best {}
    for {set nx 1} {$nx <= 100} {incr nx} {
        set half_width [expr {$width / $nx / 2.0}]
        if {$half_width >= $aim} {
            continue
        }
        set ny [expr {max(1, int(ceil($height / (2.0 * sqrt($aim * $aim - $half_width * $half_width)))))}]
        if {$best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1]} {
            set best [list $nx $ny]
        }
    }
    return $best
}

proc create_spare_groups {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set units [$block getDbUnitsPerMicron]
    set aim [expr {$::spare_aim * $units}]
    set step [expr {$::spare_sample_step * $units}]
    set core [$block getCoreArea]
    set pieces [spare_free_rows $block]
    if {$pieces eq ""} {
        error "spare cells: the block has no free rows"
    }
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set clock [[$block findBTerm clk] getNet]
    if {$scan_enable eq "NULL" || $clock eq "NULL"} {
        error "spare cells: scan_en or clk has no net"
    }

    # Keep the groups of a start layout that has them already
    set existing 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            incr existing
        }
    }
    if {$existing > 0} {
        puts "spare cells: the block holds $existing spare cells already, so no groups are added"
        return
    }

    # Sample every free row along its middle
    set samples {}
    foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        set count [expr {max(2, int(($x1 - $x0) / $step) + 1)}]
        for {set i 0} {$i < $count} {incr i} {
            lappend samples [expr {$x0 + ($x1 - $x0) * $i / double($count - 1)}] [expr {($y0 + $y1) / 2.0}]
        }
    }

    # Cut the free rows into columns at every row end, and join the rows of each column into regions
    set edges {}
    foreach piece $pieces {
        lappend edges [lindex $piece 0] [lindex $piece 2]
    }
    set edges [lsort -integer -unique $edges]
    set regions {}
    foreach xa [lrange $edges 0 end-1] xb [lrange $edges 1 end] {
        set spans {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$x0 <= $xa && $x1 >= $xb} {
                lappend spans [list $y0 $y1]
            }
        }
        set open {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$open ne "" && [lindex $open 1] == $y0} {
                lset open 1 $y1
                continue
            }
            if {$open ne ""} {
                lappend regions [list $xa [lindex $open 0] $xb [lindex $open 1]]
            }
            set open [list $y0 $y1]
        }
        if {$open ne ""} {
            lappend regions [list $xa [lindex $open 0] $xb [lindex $open 1]]
        }
    }
    set sized {}
    foreach region $regions {
        lassign $region x0 y0 x1 y1
        lappend sized [list {*}$region [expr {double($x1 - $x0) * ($y1 - $y0)}]]
    }

    # Grid the regions, largest first, over the parts that the groups so far leave out of reach. Parts of a
    # region that lie more than 20 um apart along it get grids of their own.
    set points {}
    set aim_squared [expr {$aim * $aim}]
    set gap [expr {20.0 * $units}]
    foreach region [lsort -real -decreasing -index 4 $sized] {
        lassign $region rx0 ry0 rx1 ry1
        set open {}
        foreach {x y} $samples {
            if {$x < $rx0 || $x > $rx1 || $y < $ry0 || $y > $ry1} {
                continue
            }
            set reached 0
            foreach point $points {
                lassign $point px py
                if {($x - $px) ** 2 + ($y - $py) ** 2 <= $aim_squared} {
                    set reached 1
                    break
                }
            }
            if {!$reached} {
                lappend open [list $x $y]
            }
        }
        if {$open eq ""} {
            continue
        }
        set axis [expr {$ry1 - $ry0 >= $rx1 - $rx0 ? 1 : 0}]
        set open [lsort -real -index $axis $open]
        set runs {}
        set run {}
        foreach sample $open {
            if {$run ne "" && [lindex $sample $axis] - [lindex $run end $axis] > $gap} {
                lappend runs $run
                set run {}
            }
            lappend run $sample
        }
        lappend runs $run
        foreach run $runs {
            set xs [lmap sample $run {lindex $sample 0}]
            set ys [lmap sample $run {lindex $sample 1}]
            set bx0 [tcl::mathfunc::min {*}$xs]
            set bx1 [tcl::mathfunc::max {*}$xs]
            set by0 [expr {max($ry0, [tcl::mathfunc::min {*}$ys] - $row_height / 2.0)}]
            set by1 [expr {min($ry1, [tcl::mathfunc::max {*}$ys] + $row_height / 2.0)}]
            lassign [spare_box_grid [expr {$bx1 - $bx0}] [expr {$by1 - $by0}] $aim] nx ny
            set pitch_x [expr {($bx1 - $bx0) / $nx}]
            set pitch_y [expr {($by1 - $by0) / $ny}]
            puts [format "spare cells: %d by %d groups over %.0f-%.0f by %.0f-%.0f um, pitch %.0f by %.0f um" \
                $nx $ny [expr {$bx0 / $units}] [expr {$bx1 / $units}] [expr {$by0 / $units}] \
                [expr {$by1 / $units}] [expr {$pitch_x / $units}] [expr {$pitch_y / $units}]]
            for {set i 0} {$i < $nx} {incr i} {
                for {set j 0} {$j < $ny} {incr j} {
                    lappend points [list [expr {$bx0 + ($i + 0.5) * $pitch_x}] [expr {$by0 + ($j + 0.5) * $pitch_y}]]
                }
            }
        }
    }

    # Masters of a group, widest first
    set masters [dict create]
    foreach {kind name} $::spare_cells {
        set master [$db findMaster $name]
        if {$master eq "NULL" || $master eq ""} {
            error "spare cells: no master $name in the libraries"
        }
        dict set masters $kind $master
    }
    set widest [lsort -integer -decreasing -index 1 [lmap {kind name} $::spare_cells {
        list $kind [[dict get $masters $kind] getWidth]}]]

    # Index the free row pieces and the placed cells by row
    set row_spans [dict create]
    set row_orients [dict create]
    foreach piece $pieces {
        lassign $piece x0 y0 x1 y1 orient
        set index [expr {($y0 - [$core yMin]) / $row_height}]
        dict lappend row_spans $index [list $x0 $x1]
        dict set row_orients $index $orient
    }
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend taken [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax]]
        }
    }
    set gaps [dict create]

    # Put the cells of each group, widest first, into the free sites nearest its point, so that the group
    # stays compact. They are left PLACED for the legalization that follows.
    set groups {}
    foreach point $points {
        lassign $point px py
        set row [expr {int(floor(($py - [$core yMin]) / $row_height))}]
        set column [expr {int(round(($px - [$core xMin]) / double($site_width)))}]
        set group spare_${row}_$column
        set site_x [expr {[$core xMin] + $column * $site_width}]
        set centre_y [expr {[$core yMin] + ($row + 0.5) * $row_height}]
        foreach entry $widest {
            lassign $entry kind width
            set best {}
            for {set offset 0} {$offset <= 100} {incr offset} {
                if {$best ne "" && $offset * $row_height > [lindex $best 0]} {
                    break
                }
                foreach index [lsort -unique [list [expr {$row - $offset}] [expr {$row + $offset}]]] {
                    if {![dict exists $row_spans $index]} {
                        continue
                    }
                    if {![dict exists $gaps $index]} {
                        set cuts {}
                        if {[dict exists $taken $index]} {
                            set cuts [dict get $taken $index]
                        }
                        dict set gaps $index [spare_subtract [dict get $row_spans $index] $cuts]
                    }
                    set y [expr {[$core yMin] + $index * $row_height}]
                    foreach gap [dict get $gaps $index] {
                        lassign $gap a b
                        if {$b - $a < $width} {
                            continue
                        }
                        set x [expr {max($a, min($site_x - $width / 2, $b - $width))}]
                        set x [expr {$a + ($x - $a) / $site_width * $site_width}]
                        set distance [expr {hypot($x + $width / 2.0 - $site_x, $y + $row_height / 2.0 - $centre_y)}]
                        if {$best eq "" || $distance < [lindex $best 0]} {
                            set best [list $distance $index $x $y]
                        }
                    }
                }
            }
            if {$best eq ""} {
                error "spare cells: no free sites for ${group}_$kind within 100 rows"
            }
            lassign $best distance index x y
            set inst [odb::dbInst_create $block [dict get $masters $kind] ${group}_$kind]
            $inst setOrient [dict get $row_orients $index]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set gaps $index [spare_subtract [dict get $gaps $index] [list [list $x [expr {$x + $width}]]]]
        }

        # Tie every input, and keep the group from repair. The flop stays free, since the tree builder must
        # reach its clock pin and hold repair its scan path.
        foreach {suffix driver loads} $::spare_ties {
            set net [odb::dbNet_create $block ${group}_$suffix]
            [[$block findInst ${group}_[lindex $driver 0]] findITerm [lindex $driver 1]] connect $net
            foreach {kind pin} $loads {
                [[$block findInst ${group}_$kind] findITerm $pin] connect $net
            }
            $net setDoNotTouch 1
        }
        foreach {kind name} $::spare_cells {
            if {$kind ne "dff0"} {
                [$block findInst ${group}_$kind] setDoNotTouch 1
            }
        }
        [[$block findInst ${group}_dff0] findITerm SCE] connect $scan_enable
        [[$block findInst ${group}_dff0] findITerm CLK] connect $clock
        lappend groups $group
    }

    set count [llength $groups]
    set size [expr {[llength $::spare_cells] / 2}]
    puts "spare cells: $count groups of $size cells, [expr {$count * $size}] in all, aimed at\
        [format %.0f $::spare_aim] um"
}

# List the groups, one a line, and check them and their reach once they are legalized
proc report_spare_groups {file} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set faults {}

    # Gather the spares by group
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_\d+_\d+)_[a-z]+\d+$} [$inst getName] -> group]} {
            dict lappend members $group $inst
        }
    }
    if {[dict size $members] == 0} {
        error "spare cells: no spare group in the block"
    }
    set kinds [lsort [dict keys [dict create {*}$::spare_cells]]]
    set obstacles [spare_obstacles $block]

    # Find each group's centre, and check its cells against the macros and its point
    set centres {}
    set lines {}
    set worst_drift 0.0
    set worst_shift 0.0
    foreach group [lsort -dictionary [dict keys $members]] {
        regexp {^spare_(\d+)_(\d+)$} $group -> row column
        set point_x [expr {[$core xMin] + $column * [$site getWidth]}]
        set point_y [expr {[$core yMin] + ($row + 0.5) * [$site getHeight]}]
        set own_nets [lmap {suffix driver loads} $::spare_ties {string cat ${group}_$suffix}]
        set cells {}
        set sum_x 0.0
        set sum_y 0.0
        set found {}
        foreach entry [lsort -index 0 [lmap inst [dict get $members $group] {list [$inst getName] $inst}]] {
            lassign $entry name inst
            lappend found [string range $name [string length $group]+1 end]
            if {![$inst isPlaced]} {
                lappend faults "FAIL $name is not placed"
                continue
            }
            set box [$inst getBBox]
            foreach obstacle $obstacles {
                lassign $obstacle ox0 oy0 ox1 oy1 owner
                if {[$box xMax] > $ox0 && [$box xMin] < $ox1 && [$box yMax] > $oy0 && [$box yMin] < $oy1} {
                    lappend faults "FAIL $name overlaps $owner"
                }
            }
            set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set drift [expr {hypot($centre_x - $point_x, $centre_y - $point_y) / $units}]
            set worst_drift [expr {max($worst_drift, $drift)}]
            if {$drift > $::spare_drift} {
                lappend faults [format "FAIL %s lies %.1f um from its group's point" $name $drift]
            }
            set sum_x [expr {$sum_x + $centre_x}]
            set sum_y [expr {$sum_y + $centre_y}]

            # Mark a cell used once any of its pins is on a net other than its group's ties
            set kind [string range $name [string length $group]+1 end]
            set state free
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                set pin [[$iterm getMTerm] getName]
                if {[dict exists $::spare_use_pins $kind] && $pin ni [dict get $::spare_use_pins $kind]} {
                    continue
                }
                if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $own_nets} {
                    set state used
                }
            }
            lassign [$inst getLocation] x y
            lappend cells [format "%s %s %.2f %.2f %s" $name [[$inst getMaster] getName] \
                [expr {$x / $units}] [expr {$y / $units}] $state]
        }
        if {[lsort $found] ne $kinds} {
            lappend faults "FAIL $group holds [lsort $found], not [join $kinds]"
        }
        if {$cells eq ""} {
            continue
        }
        set count [llength $cells]
        set centre_x [expr {$sum_x / $count}]
        set centre_y [expr {$sum_y / $count}]
        set worst_shift [expr {max($worst_shift, hypot($centre_x - $point_x, $centre_y - $point_y) / $units)}]
        lappend centres $centre_x $centre_y
        lappend lines [format "%s %.2f %.2f %s" $group [expr {$centre_x / $units}] [expr {$centre_y / $units}] \
            [join $cells " "]]
    }

    # Each spare flop must hang on the core clock
    set clock [[$block findBTerm clk] getNet]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_\d+_\d+_dff0$} [$inst getName]] && [[$inst findITerm CLK] getNet] ne $clock} {
            lappend faults "FAIL [$inst getName] is not clocked by clk"
        }
    }

    # Measure each other standard cell's distance to the nearest group centre
    set physical {}
    if {[info exists ::physical_cells]} {
        set physical $::physical_cells
    }
    set worst 0.0
    set worst_cell ""
    set checked 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$master isFiller] || [$master getName] in $physical
            || [string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest Inf
        foreach {cx cy} $centres {
            set nearest [expr {min($nearest, ($x - $cx) ** 2 + ($y - $cy) ** 2)}]
        }
        set nearest [expr {sqrt($nearest) / $units}]
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell [$inst getName]
        }
        incr checked
    }
    if {$checked == 0} {
        lappend faults "FAIL no standard cell to measure the reach of the groups against"
    }
    if {$worst > $::spare_reach} {
        lappend faults [format "FAIL %s lies %.1f um from the nearest group, over the reach of %.0f um" \
            $worst_cell $worst $::spare_reach]
    }

    # Write the listing, the figures and the faults
    set summary [list \
        [format "groups %d, cells %d" [llength $lines] [expr {[llength [join [dict values $members]]]}]] \
        [format "worst distance to a group centre %.1f um (%s), of %d cells, reach %.0f um" \
            $worst $worst_cell $checked $::spare_reach] \
        [format "farthest spare from its group's point %.1f um, largest centre shift %.1f um" \
            $worst_drift $worst_shift]]
    set output [open $file w]
    puts $output "# Spare cell groups, written by report_spare_groups"
    puts $output "# group, centre x y (um), then each cell: name, master, location x y (um), free or used"
    foreach line $lines {
        puts $output $line
    }
    foreach line [concat $summary $faults] {
        puts $output "# $line"
        puts "spare cells: $line"
    }
    close $output
    if {$faults ne ""} {
        error "spare cells: [llength $faults] faults, first: [lindex $faults 0]"
    }
}
