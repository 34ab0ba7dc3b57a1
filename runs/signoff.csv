name,figure,value
cardoon_qrd,bench_merge_cycles,439
cardoon_qrd,cell_area_um2,4406.03
cardoon_qrd,core_area_um2,359693
cardoon_qrd,die_area_um2,362650
cardoon_qrd,excepted_endpoints,700
cardoon_qrd,exceptions,36
cardoon_qrd,hold_slack_ns,0.008902
cardoon_qrd,max_delays_ns,0.709
cardoon_qrd,period_ns,0.709
cardoon_qrd,power_mw,57.9126
cardoon_qrd,setup_slack_ns,-0.019026
cardoon_qrd,synth_cells,23723
cardoon_qrd,timed_endpoints,29556
cardoon_qrd,wire_length_um,324946
