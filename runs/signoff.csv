name,figure,value
cardoon_qrd,bench_merge_cycles,439
cardoon_qrd,cell_area_um2,4551.58
cardoon_qrd,core_area_um2,376256
cardoon_qrd,die_area_um2,379203
cardoon_qrd,die_aspect,2.52957
cardoon_qrd,excepted_endpoints,720
cardoon_qrd,exceptions,44
cardoon_qrd,hold_slack_ns,0.004906
cardoon_qrd,max_delays_ns,0.709
cardoon_qrd,period_ns,0.709
cardoon_qrd,power_mw,373.281
cardoon_qrd,setup_slack_ns,0.008716
cardoon_qrd,synth_cells,24246
cardoon_qrd,timed_endpoints,29624
cardoon_qrd,wire_length_um,308173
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
