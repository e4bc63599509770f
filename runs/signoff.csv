name,figure,value
thornbill_ecc,bench_chien_positions,64
thornbill_ecc,bench_latency_cycles,2313
thornbill_ecc,bench_page_cycles,2048
thornbill_ecc,bench_peak_from_ns,15701
thornbill_ecc,bench_peak_pages,15
thornbill_ecc,bench_peak_to_ns,246101
thornbill_ecc,cell_area_um2,506038
thornbill_ecc,core_area_um2,2.72108e+06
thornbill_ecc,die_area_um2,3.03624e+06
thornbill_ecc,excepted_endpoints,2510
thornbill_ecc,exceptions,11
thornbill_ecc,hold_slack_ns,0.098424
thornbill_ecc,latency_margin,67
thornbill_ecc,max_delays_ns,7.5
thornbill_ecc,page_cycles_margin,0
thornbill_ecc,period_ns,7.5
thornbill_ecc,power_mw,42.5974
thornbill_ecc,setup_slack_ns,0.281032
thornbill_ecc,synth_cells,25832
thornbill_ecc,timed_endpoints,28910
thornbill_ecc,wire_length_um,2.3562e+06
