run,commit,P,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
trial_synthesis_p32,34f94c4,32,synthesis,-0.897,,,,,,trial_synthesis.rst
trial_synthesis_p64,34f94c4,64,synthesis,-0.699,-20.149,,,,,trial_synthesis.rst
placement_p64_design_repair,beb27da,64,placement,-3.370,-88.854,,,,426848.5,placement_p64.rst
placement_p64_timing_repair,beb27da,64,placement,0.608,0.000,,,,,placement_p64.rst
route_p32_open_die_cuts,4faa345,32,global route,,,,3215,,,route_p64.rst
route_p64_first_routed,d7709d1,64,routed,-1.834,,0.041,0,0,,route_p64.rst
route_p64_final,d7709d1,64,final,0.160,0.000,0.095,0,0,546226.9,route_p64.rst
route_p64_metal1_keep_off,d7709d1,64,final,0.187,0.000,0.090,0,0,545994.7,route_p64.rst
signoff_whole,68b92e7,64,signoff,0.413,0.000,0.105,0,0,545990,signoff_whole.rst
signoff_rtl_lane_fix,9667d47,64,signoff rtl,,,,,,,rtl_equivalence.rst
equivalence_two_steps,971907f,64,placed and final netlists,,,,,,,rtl_equivalence.rst
signoff_whole_frozen,ca1e107,64,signoff,0.413,0.000,0.105,0,0,545990,signoff_whole.rst
signoff_release,92402e5,64,signoff release,0.413,0.000,0.105,0,0,545990,signoff_whole.rst
signoff_whole_ring_6um,dce423e,64,signoff,0.355,0.000,0.119,0,0,546227,signoff_whole.rst
signoff_release_ring_6um,a2e2f0b,64,signoff release,0.355,0.000,0.119,0,0,546227,signoff_whole.rst
capture_first_try,dce423e,64,signoff timing,0.355,0.000,0.119,,,,capture_scan_enable.rst
capture_scan_en_free,ed42b18,64,signoff timing,0.217,0.000,0.124,0,0,,capture_scan_enable.rst
clock_skew_balanced,beee976,64,signoff timing,0.451,0.000,0.118,0,0,,clock_skew.rst
signoff_whole_release_1_0,ea59bdd,64,signoff,0.170,0.000,0.122,0,0,543540,signoff_release_1_0.rst
signoff_whole_release_1_0_recheck,ed12461,64,signoff,0.170,0.000,0.122,0,0,543540,signoff_release_1_0.rst
signoff_release_1_0,ed12461,64,signoff release,0.170,0.000,0.122,0,0,543540,signoff_release_1_0.rst
eco_1_1,9e33753,64,eco routed,0.395,0.000,0.095,0,0,555497,eco_1_1.rst
signoff_whole_release_1_1_record,89130d7,64,signoff,0.395,0.000,0.095,0,0,555497,signoff_release_1_1.rst
signoff_whole_release_1_1,04958cb,64,signoff,0.395,0.000,0.095,0,0,555497,signoff_release_1_1.rst
signoff_release_1_1,04958cb,64,signoff release,0.395,0.000,0.095,0,0,555497,signoff_release_1_1.rst
release_rebuild_1_1,3665daf,64,releases 1.0 and 1.1 rebuilt,,,,,,,release_rebuild.rst
eco_1_2,b30ecf9,64,metal-only eco routed,0.275,0.000,0.093,0,0,555497,eco_1_2.rst
signoff_whole_release_1_2_record,b30ecf9,64,signoff,0.395,0.000,0.095,0,0,555497,signoff_release_1_2.rst
release_export,168f8a6,64,releases 1.0 to 1.2 from git archive,,,,,,,release_rebuild.rst
signoff_whole_release_1_2,6fdc5e6,64,signoff,0.395,0.000,0.095,0,0,555497,signoff_release_1_2.rst
signoff_release_1_2,6fdc5e6,64,signoff release,0.395,0.000,0.095,0,0,555497,signoff_release_1_2.rst
power_trial_1,8f1d3eb,64,final and peak-power (bank gates on 1.2's flow),0.127,0.000,0.092,,,,power_recovery.rst
power_trial_2,f107632,64,final and peak-power (ring tree options spares),0.181,0.000,0.093,,,,power_recovery.rst
power_trial_3,6f7c6da,64,final and peak-power (eight locator copies),0.113,0.000,0.092,,,,power_recovery.rst
power_without_ring,0871f1a,64,final and peak-power (ring taken out),0.182,0.000,0.101,,,,power_recovery.rst
power_without_tree_options,0871f1a,64,final and peak-power (1.2 tree options),0.191,0.000,0.096,,,,power_recovery.rst
signoff_record_2_0,45b296f,64,signoff,0.281,0.000,0.098,0,0,506038,signoff_release_2_0.rst
signoff_whole_release_2_0,eb438ca,64,signoff,0.281,0.000,0.098,0,0,506038,signoff_release_2_0.rst
signoff_release_2_0,eb438ca,64,signoff release,0.281,0.000,0.098,0,0,506038,signoff_release_2_0.rst
study_2_0_at_6_25,eb438ca,64,signoff timing (2.0 layout; period 6.25 ns),-0.969,,0.098,,,,speed_grade_plan.rst
flow_6_25_2_0_rtl,91146bc,64,final (period 6.25 ns only),-0.513,-4.777,0.098,0,0,,speed_grade_plan.rst
trial_by_port_metal1,91146bc,64,global route (overflow 1 track on Metal1),,,,1,,,speed_grade_plan.rst
trial_by_port_metal2,91146bc,64,final and signoff timing and peak-power,0.149,0.000,0.097,0,0,,speed_grade_plan.rst
trial_by_port_clock_metal1,91146bc,64,final and signoff timing and peak-power,0.111,0.000,0.104,0,0,,speed_grade_plan.rst
signoff_whole_by_port,99152a1,64,signoff (goals failed: power 53.675 mW),0.217,0.000,0.081,0,0,519250,speed_grade.rst
steps_2_0_rtl_at_6_25,99152a1,64,final and signoff timing and peak-power (2.0 wrappers and tree),-0.129,,0.097,0,0,,speed_grade.rst
steps_read_registers_only,99152a1,64,final and signoff timing and peak-power (2.0 tree),0.014,0.000,0.101,0,0,,speed_grade.rst
trial_registers_at_pins,7d69b06,64,final and signoff timing and peak-power,0.226,0.000,0.090,0,0,,speed_grade.rst
signoff_record_3_0,570ae97,64,signoff,0.226,0.000,0.090,0,0,503338,signoff_release_3_0.rst
signoff_whole_release_3_0,1efb159,64,signoff,0.226,0.000,0.090,0,0,503338,signoff_release_3_0.rst
signoff_release_3_0,1efb159,64,signoff release,0.226,0.000,0.090,0,0,503338,signoff_release_3_0.rst
capture_at_6_25_on_release_3_0,1efb159,64,signoff timing (capture at 6.25 ns),-5.454,-307.8,0.090,0,0,503338,production_test.rst
first_layout_memory_test,886b2fc,64,final and signoff timing and peak-power,0.074,0.000,0.078,0,0,,production_test.rst
trial_gates_on_clk,886b2fc,64,final and peak-power,-0.262,-0.514,0.226,0,0,,production_test.rst
trial_one_gate_for_local_interfaces,886b2fc,64,final and peak-power,0.092,0.000,0.266,0,0,,production_test.rst
trial_fewer_local_flops,482c78b,64,final and signoff timing and peak-power,0.194,0.000,0.093,0,0,,production_test.rst
trial_skew_bound_0_15,a3b658e,64,final and peak-power,0.103,0.000,0.223,0,0,,production_test.rst
trial_skew_bound_0_25,a3b658e,64,final and signoff timing and peak-power,0.293,0.000,0.083,0,0,,production_test.rst
signoff_whole_first_release_4_0,3cf6f59,64,signoff (mutants failed),0.293,0.000,0.083,0,0,594218,signoff_release_4_0.rst
signoff_release_4_0,71ab550,64,signoff release,0.293,0.000,0.083,0,0,594218,signoff_release_4_0.rst
signoff_record_4_0,71ab550,64,signoff,0.293,0.000,0.083,0,0,594218,signoff_release_4_0.rst
compact_trial_1_block_route_stage,d5a94bc,64,final,0.047,0.000,0.096,0,0,,compact_outline.rst
compact_trial_2_incremental_route,d5a94bc+,64,final,0.174,0.000,0.091,0,0,,compact_outline.rst
compact_trial_3_repair_buffers,d5a94bc+,64,final,0.109,0.000,0.082,0,0,,compact_outline.rst
compact_trial_4_capacitance_margin_40,d5a94bc+,64,final,0.083,0.000,0.084,0,0,,compact_outline.rst
compact_trial_5_channels_40,b4f1321,64,final and signoff (hold failed),0.106,0.000,0.099,0,0,591140,compact_outline.rst
signoff_whole_compact_record,62e42e6,64,signoff,0.195,0.000,0.065,0,0,592966,signoff_release_5_0.rst
signoff_release_5_0_compact,8695b42,64,signoff release,0.195,0.000,0.065,0,0,592966,signoff_release_5_0.rst
signoff_release_5_0_main,8695b42,64,signoff release,0.293,0.000,0.083,0,0,594218,signoff_release_5_0.rst
signoff_record_5_0,8695b42,64,signoff,0.195,0.000,0.065,0,0,592966,signoff_release_5_0.rst
release_5_1_block_run_1,90c622c,64,final and signoff (timing model failed),0.275,0.000,0.096,0,0,595212,release_5_1.rst
release_5_1_compact_run_1,90c622c,64,global route (overflow),-3.507,,,1,,,release_5_1.rst
release_5_1_compact_run_3,a654ae4,64,final and signoff (current density failed),0.317,0.000,0.084,0,0,586160,release_5_1.rst
release_5_1_compact_run_4,48c5527,64,signoff,0.414,0.000,0.055,0,0,592545,signoff_release_5_1.rst
release_5_1_block_run_2,c7d2782,64,final,0.167,0.000,0.097,0,0,,release_5_1.rst
signoff_release_5_1_main,cb39659,64,signoff (clean clone),0.303,0.000,0.090,0,0,593706,signoff_release_5_1.rst
signoff_release_5_1_compact,cb39659,64,signoff (clean clone),0.414,0.000,0.055,0,0,592545,signoff_release_5_1.rst
release_5_2_block_run_1,eca7021,64,signoff and check-em (current density failed),0.226,0.000,0.108,0,0,595530,release_5_2.rst
release_5_2_block_run_2,c981fd8,64,signoff,0.311,0.000,0.110,0,0,596925,release_5_2.rst
signoff_release_5_2_main,8f75927,64,signoff with the release bars (clean clone),0.311,0.000,0.110,0,0,596925,signoff_release_5_2.rst
signoff_release_5_2_compact,8f75927,64,signoff with the release bars (clean clone),0.414,0.000,0.055,0,0,592545,signoff_release_5_2.rst
