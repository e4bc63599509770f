# Flow settings

set top thornbill_ecc
set sdc_file constraints/thornbill_ecc.sdc
set build_dir $::env(BUILD_DIR)

# Kit views
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_lefs [list \
    $kit_dir/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
    $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef]
set slow_libs [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

# Cells
# Clock gates come only from the clock_gate wrapper, and the kit bars the rest of this list from layout
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdfbbp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}
set latch_cells {sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set scan_flops {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set site CoreSite
set row_height 3.78
set site_width 0.48

# Floorplan. The outline is frozen with the RTL: the core of 4,347 sites by 345 rows (2,086.56 by
# 1,304.10 um) is what 53% utilization at 1.6:1 gave for the frozen netlist, and the floorplan only
# reports how far the current netlist's utilization and ratio lie from those targets.
set core_utilization 0.53
set aspect_ratio 1.6
set core_sites 4347
set core_rows 345
set core_margin 45.0
set macro_halo 10.0
set strip_channel 20.0
set strip_gap 4.0
set strip_east_gap 80.0
set symbol_memory_gap 50.0
set least_band_height 150.0
set least_west_column 300.0

# Strips from north to south: orientation, west macro, east macro
set strips {
    {R0 *u_buffer0_lo* *u_buffer0_hi*}
    {MX *u_buffer1_lo* *u_buffer1_hi*}
    {R0 *u_coset_memory_lo* *u_coset_memory_hi*}
    {MX *u_syndrome_memory0* *u_syndrome_memory1*}
    {R0 *u_buffer2_lo* *u_buffer2_hi*}
}
set strip_master RM_IHPSG13_2P_256x32_c2_bm_bist
set symbol_memory {R90 *u_symbol_memory*}
set symbol_master RM_IHPSG13_1P_256x32_c2_bm_bist

# Pins
set side_pin_layer Metal3
set edge_pin_layer Metal4

# Power grid
set ring_width 10.0
set ring_spacing 6.0
set ring_core_offset 5.0
set strap_width 6.0
set strap_pitch 100.0
set macro_strap_width 3.0
set macro_strap_pitch 25.0
set supply_pin_width 10.0
set supply_pin_depth 10.0
set supply_pins_north 3
set supply_pins_south 2

# Placement
set place_density 0.60

# Scan
set scan_chains 8

# Routing
# Signals route from Metal2 up, and Metal1 keeps the cells' pins and rails: signals on Metal1 overflow its
# pin-access share at the global route.
set min_routing_layer Metal2
set min_clock_layer Metal1
set max_routing_layer Metal5

# A derivative's own settings, over these
if {[info exists ::env(FLOW_CONFIG)] && $::env(FLOW_CONFIG) ne ""} {
    source flow/$::env(FLOW_CONFIG)/settings.tcl
}
