name,figure,value
thornbill_ecc,bench_chien_positions,64
thornbill_ecc,bench_latency_cycles,2313
thornbill_ecc,bench_page_cycles,2048
thornbill_ecc,cell_area_um2,546227
thornbill_ecc,core_area_um2,2.72108e+06
thornbill_ecc,die_area_um2,3.03624e+06
thornbill_ecc,excepted_endpoints,1282
thornbill_ecc,exceptions,10
thornbill_ecc,hold_slack_ns,0.119195
thornbill_ecc,latency_margin,67
thornbill_ecc,max_delays_ns,7.5
thornbill_ecc,page_cycles_margin,0
thornbill_ecc,period_ns,7.5
thornbill_ecc,power_mw,33.6818
thornbill_ecc,setup_slack_ns,0.355138
thornbill_ecc,synth_cells,26107
thornbill_ecc,timed_endpoints,19480
thornbill_ecc,wire_length_um,2.37954e+06
