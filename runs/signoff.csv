name,figure,value
cardoon_qrd,bench_merge_cycles,439
cardoon_qrd,cell_area_um2,4407.62
cardoon_qrd,core_area_um2,376846
cardoon_qrd,die_area_um2,379795
cardoon_qrd,die_aspect,2.52646
cardoon_qrd,excepted_endpoints,700
cardoon_qrd,exceptions,36
cardoon_qrd,hold_slack_ns,0.008867
cardoon_qrd,max_delays_ns,0.709
cardoon_qrd,period_ns,0.709
cardoon_qrd,power_mw,58.8248
cardoon_qrd,setup_slack_ns,0.01029
cardoon_qrd,synth_cells,24114
cardoon_qrd,timed_endpoints,29556
cardoon_qrd,wire_length_um,316530
qrd_tile,bench_merge_cycles,439
qrd_tile,cell_area_um2,17649.7
qrd_tile,core_area_um2,37847.3
qrd_tile,die_area_um2,38333.7
qrd_tile,excepted_endpoints,0
qrd_tile,exceptions,4
qrd_tile,hold_slack_ns,0.000869
qrd_tile,period_ns,0.709
qrd_tile,power_mw,39.2601
qrd_tile,setup_slack_ns,-0.043131
qrd_tile,synth_cells,80657
qrd_tile,timed_endpoints,76770
qrd_tile,wire_length_um,1.45938e+06
