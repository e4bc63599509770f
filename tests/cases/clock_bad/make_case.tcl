# Clock report bad case

source flow/corners.tcl
open_libraries tree
set block [ord::get_db_block]
set case_dir $::env(CLOCK_CASE_DIR)

# Find two leaf nets of the clock tree, each driving registers only
proc register_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match *dfrb* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk [$net getName]]} {
        continue
    }
    set loads [llength [register_loads $net]]
    if {$loads >= 6 && $loads == [$net getITermCount] - 1} {
        lappend leaves $net
    }
    if {[llength $leaves] == 2} {
        break
    }
}
if {[llength $leaves] < 2} {
    error "clock case: no two leaf nets of registers found"
}
lassign $leaves wide_net other_net

# Move registers onto the first leaf until it drives nine, one over the limit
set moved 0
foreach iterm [register_loads $other_net] {
    if {[llength [register_loads $wide_net]] >= 9} {
        break
    }
    $iterm disconnect
    $iterm connect $wide_net
    incr moved
}
puts "clock case: $moved clock pins moved onto [$wide_net getName]"

# Cut one register's clock pin off the tree
set cut [lindex [register_loads $other_net] 0]
$cut disconnect
puts "clock case: [[$cut getInst] getName] left without a clock"

write_db $case_dir/clock_bad.odb
