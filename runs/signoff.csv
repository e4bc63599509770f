name,figure,value
thornbill_ecc,bench_chien_positions,64
thornbill_ecc,bench_latency_cycles,2313
thornbill_ecc,bench_mbist_cycles,20509
thornbill_ecc,bench_page_cycles,2048
thornbill_ecc,bench_peak_from_ns,13116
thornbill_ecc,bench_peak_pages,15
thornbill_ecc,bench_peak_to_ns,205116
thornbill_ecc,cell_area_um2,596925
thornbill_ecc,core_area_um2,2.72108e+06
thornbill_ecc,die_area_um2,3.03624e+06
thornbill_ecc,excepted_endpoints,15577
thornbill_ecc,exceptions,16
thornbill_ecc,hold_slack_ns,0.11049
thornbill_ecc,latency_margin,67
thornbill_ecc,max_delays_ns,6.25
thornbill_ecc,multicycles,11
thornbill_ecc,page_cycles_margin,0
thornbill_ecc,period_ns,6.25
thornbill_ecc,power_mw,51.0447
thornbill_ecc,setup_slack_ns,0.310736
thornbill_ecc,synth_cells,28759
thornbill_ecc,timed_endpoints,40243
thornbill_ecc,wire_length_um,2.72703e+06
thornbill_ecc_compact,bench_chien_positions,64
thornbill_ecc_compact,bench_latency_cycles,2313
thornbill_ecc_compact,bench_mbist_cycles,20509
thornbill_ecc_compact,bench_page_cycles,2048
thornbill_ecc_compact,bench_peak_from_ns,13116
thornbill_ecc_compact,bench_peak_pages,15
thornbill_ecc_compact,bench_peak_to_ns,205116
thornbill_ecc_compact,cell_area_um2,592545
thornbill_ecc_compact,core_area_um2,2.30066e+06
thornbill_ecc_compact,die_area_um2,2.59116e+06
thornbill_ecc_compact,excepted_endpoints,15567
thornbill_ecc_compact,exceptions,16
thornbill_ecc_compact,hold_slack_ns,0.055161
thornbill_ecc_compact,latency_margin,67
thornbill_ecc_compact,max_delays_ns,6.25
thornbill_ecc_compact,multicycles,11
thornbill_ecc_compact,page_cycles_margin,0
thornbill_ecc_compact,period_ns,6.25
thornbill_ecc_compact,power_mw,51.2497
thornbill_ecc_compact,setup_slack_ns,0.413878
thornbill_ecc_compact,synth_cells,28759
thornbill_ecc_compact,timed_endpoints,40199
thornbill_ecc_compact,wire_length_um,2.56434e+06
