# Clock tree

source flow/corners.tcl
open_libraries placed
read_modes func
estimate_parasitics -placement

set block [ord::get_db_block]

# Options of the tree builder that only the layout tool's own hook names
set clock_tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# Find the SRAM clock pins, each behind its port's clock gate
set sram_clock_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[[[$block findInst [get_name [get_property $pin instance]]] getMaster] isBlock]} {
        lappend sram_clock_pins $pin
    }
}
puts "clock tree: [llength $sram_clock_pins] SRAM clock pins"
if {[llength $sram_clock_pins] == 0} {
    error "clock tree: no SRAM clock pin found"
}

# Clock the SRAMs ahead of the registers. The earlier edge adds to the read margin of the 5.3 ns access and
# takes up most of the 0.95 to 1.05 ns hold at the SRAM inputs, and is paid for in setup at the SRAM inputs,
# where the row update writes back within the cycle of its reads.
set sram_clock_advance 0.7
set_clock_latency -[expr {$sram_clock_advance}] $sram_clock_pins

# Build one tree for clk, and one for pclk behind the APB clock multiplexer, within the fanout limit of 8.
# A bound on skew keeps the tree from spending it on data paths.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 {*}$clock_tree_options
unset_clock_latency $sram_clock_pins

# Count the tree
set tree_cells 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr tree_cells
    }
}
puts "clock tree: $tree_cells tree cells"

save_stage tree
