name,figure,value
jackdaw,bench_lanes,3
jackdaw,bench_rotation_cycles,227
jackdaw,bench_stress_from_ns,16364
jackdaw,bench_stress_to_ns,69563
jackdaw,cell_area_um2,1.07926e+06
jackdaw,core_area_um2,4.70565e+06
jackdaw,die_area_um2,8.39808e+06
jackdaw,excepted_endpoints,4678
jackdaw,exceptions,40
jackdaw,hold_slack_ns,0.09053
jackdaw,max_delays_ns,24.695
jackdaw,period_ns,8.695
jackdaw,power_mw,153.046
jackdaw,rotation_cycles_x_lanes,681
jackdaw,setup_slack_ns,1.25266
jackdaw,synth_cells,49963
jackdaw,timed_endpoints,33611
jackdaw,wire_length_um,4.103e+06
