name,figure,value
bulbul_hr,bench_latency_cycles,32
bulbul_hr,bench_pixels_per_cycle,1
bulbul_hr,cell_area_um2,1.84863e+06
bulbul_hr,core_area_um2,6.64247e+06
bulbul_hr,die_area_um2,6.96251e+06
bulbul_hr,excepted_endpoints,247
bulbul_hr,exceptions,11
bulbul_hr,hold_slack_ns,0.102274
bulbul_hr,latency_spread_cycles,0
bulbul_hr,max_delays_ns,18.45
bulbul_hr,period_ns,6.45
bulbul_hr,power_mw,154.766
bulbul_hr,setup_slack_ns,0.443976
bulbul_hr,synth_cells,61049
bulbul_hr,timed_endpoints,80281
bulbul_hr,wire_length_um,7.91082e+06
bulbul_hr_base_eco,bench_latency_cycles,32
bulbul_hr_base_eco,bench_pixels_per_cycle,1
bulbul_hr_base_eco,cell_area_um2,1.84864e+06
bulbul_hr_base_eco,core_area_um2,6.64247e+06
bulbul_hr_base_eco,die_area_um2,6.96251e+06
bulbul_hr_base_eco,excepted_endpoints,247
bulbul_hr_base_eco,exceptions,11
bulbul_hr_base_eco,hold_slack_ns,0.102274
bulbul_hr_base_eco,latency_spread_cycles,0
bulbul_hr_base_eco,max_delays_ns,18.45
bulbul_hr_base_eco,period_ns,6.45
bulbul_hr_base_eco,power_mw,154.766
bulbul_hr_base_eco,setup_slack_ns,0.443976
bulbul_hr_base_eco,synth_cells,61068
bulbul_hr_base_eco,timed_endpoints,80281
bulbul_hr_base_eco,wire_length_um,7.91093e+06
bulbul_hr_final,bench_latency_cycles,32
bulbul_hr_final,bench_pixels_per_cycle,1
bulbul_hr_final,cell_area_um2,1.96849e+06
bulbul_hr_final,core_area_um2,6.64247e+06
bulbul_hr_final,die_area_um2,6.96251e+06
bulbul_hr_final,excepted_endpoints,255
bulbul_hr_final,exceptions,11
bulbul_hr_final,hold_slack_ns,0.036941
bulbul_hr_final,latency_spread_cycles,0
bulbul_hr_final,max_delays_ns,18.45
bulbul_hr_final,period_ns,6.45
bulbul_hr_final,power_mw,184.645
bulbul_hr_final,setup_slack_ns,0.092553
bulbul_hr_final,synth_cells,71052
bulbul_hr_final,timed_endpoints,84573
bulbul_hr_final,wire_length_um,9.51099e+06
bulbul_hr_metal,bench_latency_cycles,32
bulbul_hr_metal,bench_pixels_per_cycle,1
bulbul_hr_metal,cell_area_um2,1.96849e+06
bulbul_hr_metal,core_area_um2,6.64247e+06
bulbul_hr_metal,die_area_um2,6.96251e+06
bulbul_hr_metal,excepted_endpoints,255
bulbul_hr_metal,exceptions,11
bulbul_hr_metal,hold_slack_ns,0.036941
bulbul_hr_metal,latency_spread_cycles,0
bulbul_hr_metal,max_delays_ns,18.45
bulbul_hr_metal,period_ns,6.45
bulbul_hr_metal,power_mw,184.647
bulbul_hr_metal,setup_slack_ns,0.092443
bulbul_hr_metal,synth_cells,71099
bulbul_hr_metal,timed_endpoints,84573
bulbul_hr_metal,wire_length_um,9.51212e+06
