name,figure,value
anthurium_irb,bench_cycles,67125
anthurium_irb,bench_layer_cycles,65902
anthurium_irb,cell_area_um2,13747.8
anthurium_irb,core_area_um2,85566.2
anthurium_irb,die_area_um2,88182.6
anthurium_irb,excepted_endpoints,9338
anthurium_irb,exceptions,21
anthurium_irb,hold_slack_ns,0.000927
anthurium_irb,max_delays_ns,0.9375
anthurium_irb,period_ns,0.9375
anthurium_irb,power_mw,172.183
anthurium_irb,setup_slack_ns,0.052636
anthurium_irb,synth_cells,64625
anthurium_irb,timed_endpoints,155264
anthurium_irb,wire_length_um,841116
anthurium_irb_eco,bench_cycles,67125
anthurium_irb_eco,bench_layer_cycles,65902
anthurium_irb_eco,cell_area_um2,14974.1
anthurium_irb_eco,core_area_um2,85566.2
anthurium_irb_eco,die_area_um2,88182.6
anthurium_irb_eco,excepted_endpoints,9340
anthurium_irb_eco,exceptions,21
anthurium_irb_eco,hold_slack_ns,0.002741
anthurium_irb_eco,max_delays_ns,0.9375
anthurium_irb_eco,period_ns,0.9375
anthurium_irb_eco,power_mw,175.376
anthurium_irb_eco,setup_slack_ns,0.066302
anthurium_irb_eco,synth_cells,64625
anthurium_irb_eco,timed_endpoints,155265
anthurium_irb_eco,wire_length_um,873764
anthurium_irb_fast,bench_cycles,67350
anthurium_irb_fast,bench_layer_cycles,65924
anthurium_irb_fast,cell_area_um2,15754.4
anthurium_irb_fast,core_area_um2,88792.9
anthurium_irb_fast,die_area_um2,91457.9
anthurium_irb_fast,excepted_endpoints,9426
anthurium_irb_fast,exceptions,21
anthurium_irb_fast,hold_slack_ns,0.00547
anthurium_irb_fast,max_delays_ns,0.8
anthurium_irb_fast,period_ns,0.8
anthurium_irb_fast,power_mw,141.307
anthurium_irb_fast,setup_slack_ns,0.052221
anthurium_irb_fast,synth_cells,78094
anthurium_irb_fast,timed_endpoints,169798
anthurium_irb_fast,wire_length_um,890289
anthurium_irb_metal_eco,bench_cycles,67125
anthurium_irb_metal_eco,bench_layer_cycles,65902
anthurium_irb_metal_eco,cell_area_um2,15301.5
anthurium_irb_metal_eco,core_area_um2,85566.2
anthurium_irb_metal_eco,die_area_um2,88182.6
anthurium_irb_metal_eco,excepted_endpoints,9344
anthurium_irb_metal_eco,exceptions,21
anthurium_irb_metal_eco,hold_slack_ns,0.002141
anthurium_irb_metal_eco,max_delays_ns,0.9375
anthurium_irb_metal_eco,period_ns,0.9375
anthurium_irb_metal_eco,power_mw,174.919
anthurium_irb_metal_eco,setup_slack_ns,0.061126
anthurium_irb_metal_eco,synth_cells,64594
anthurium_irb_metal_eco,timed_endpoints,155267
anthurium_irb_metal_eco,wire_length_um,875641
