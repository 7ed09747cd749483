name,figure,value
anthurium_irb,bench_cycles,67125
anthurium_irb,bench_layer_cycles,65902
anthurium_irb,cell_area_um2,13775.1
anthurium_irb,core_area_um2,85566.2
anthurium_irb,die_area_um2,88182.6
anthurium_irb,excepted_endpoints,9370
anthurium_irb,exceptions,22
anthurium_irb,hold_slack_ns,0.007844
anthurium_irb,max_delays_ns,0.9375
anthurium_irb,period_ns,0.9375
anthurium_irb,power_mw,171.909
anthurium_irb,setup_slack_ns,0.071636
anthurium_irb,synth_cells,64757
anthurium_irb,timed_endpoints,134325
anthurium_irb,wire_length_um,840070
anthurium_irb_eco,bench_cycles,67125
anthurium_irb_eco,bench_layer_cycles,65902
anthurium_irb_eco,cell_area_um2,15003.6
anthurium_irb_eco,core_area_um2,85566.2
anthurium_irb_eco,die_area_um2,88182.6
anthurium_irb_eco,excepted_endpoints,9370
anthurium_irb_eco,exceptions,22
anthurium_irb_eco,hold_slack_ns,0.00454
anthurium_irb_eco,max_delays_ns,0.9375
anthurium_irb_eco,period_ns,0.9375
anthurium_irb_eco,power_mw,175.203
anthurium_irb_eco,setup_slack_ns,0.060996
anthurium_irb_eco,synth_cells,64757
anthurium_irb_eco,timed_endpoints,134325
anthurium_irb_eco,wire_length_um,873746
anthurium_irb_fast,bench_cycles,67350
anthurium_irb_fast,bench_layer_cycles,65924
anthurium_irb_fast,cell_area_um2,15729.4
anthurium_irb_fast,core_area_um2,88792.9
anthurium_irb_fast,die_area_um2,91457.9
anthurium_irb_fast,excepted_endpoints,9458
anthurium_irb_fast,exceptions,22
anthurium_irb_fast,hold_slack_ns,0.005672
anthurium_irb_fast,max_delays_ns,0.8
anthurium_irb_fast,period_ns,0.8
anthurium_irb_fast,power_mw,142.179
anthurium_irb_fast,setup_slack_ns,0.057154
anthurium_irb_fast,synth_cells,76629
anthurium_irb_fast,timed_endpoints,146757
anthurium_irb_fast,wire_length_um,882707
anthurium_irb_metal_eco,bench_cycles,67125
anthurium_irb_metal_eco,bench_layer_cycles,65902
anthurium_irb_metal_eco,cell_area_um2,15003.6
anthurium_irb_metal_eco,core_area_um2,85566.2
anthurium_irb_metal_eco,die_area_um2,88182.6
anthurium_irb_metal_eco,excepted_endpoints,9370
anthurium_irb_metal_eco,exceptions,22
anthurium_irb_metal_eco,hold_slack_ns,0.004538
anthurium_irb_metal_eco,max_delays_ns,0.9375
anthurium_irb_metal_eco,period_ns,0.9375
anthurium_irb_metal_eco,power_mw,175.204
anthurium_irb_metal_eco,setup_slack_ns,0.053769
anthurium_irb_metal_eco,synth_cells,64792
anthurium_irb_metal_eco,timed_endpoints,134325
anthurium_irb_metal_eco,wire_length_um,874226
