name,figure,value
isiro_vse,bench_passthrough_latency,2
isiro_vse,bench_vector_cycles,4
isiro_vse,cell_area_um2,8719.07
isiro_vse,core_area_um2,19959.4
isiro_vse,die_area_um2,20612.6
isiro_vse,excepted_endpoints,688
isiro_vse,exceptions,18
isiro_vse,hold_slack_ns,0.009093
isiro_vse,max_delays_ns,14.9375
isiro_vse,period_ns,0.9375
isiro_vse,power_mw,66.5666
isiro_vse,setup_slack_ns,0.012758
isiro_vse,synth_cells,50096
isiro_vse,timed_endpoints,41654
isiro_vse,wire_length_um,375987
isiro_vse_eco,bench_passthrough_latency,2
isiro_vse_eco,bench_vector_cycles,4
isiro_vse_eco,cell_area_um2,8719.07
isiro_vse_eco,core_area_um2,19959.4
isiro_vse_eco,die_area_um2,20612.6
isiro_vse_eco,excepted_endpoints,688
isiro_vse_eco,exceptions,18
isiro_vse_eco,hold_slack_ns,0.009093
isiro_vse_eco,max_delays_ns,14.9375
isiro_vse_eco,period_ns,0.9375
isiro_vse_eco,power_mw,66.5684
isiro_vse_eco,setup_slack_ns,0.013094
isiro_vse_eco,synth_cells,50060
isiro_vse_eco,timed_endpoints,41658
isiro_vse_eco,wire_length_um,376057
