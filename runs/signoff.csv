name,figure,value
jackdaw,bench_lanes,3
jackdaw,bench_rotation_cycles,185
jackdaw,bench_stress_from_ns,16364
jackdaw,bench_stress_to_ns,69563
jackdaw,cell_area_um2,1.03746e+06
jackdaw,core_area_um2,4.70565e+06
jackdaw,die_area_um2,8.39808e+06
jackdaw,excepted_endpoints,4402
jackdaw,exceptions,40
jackdaw,hold_slack_ns,0.095664
jackdaw,max_delays_ns,24.695
jackdaw,period_ns,8.695
jackdaw,power_mw,152.949
jackdaw,rotation_cycles_x_lanes,555
jackdaw,setup_slack_ns,0.440004
jackdaw,synth_cells,48795
jackdaw,timed_endpoints,33072
jackdaw,wire_length_um,4.24049e+06
jackdaw_eco,bench_lanes,3
jackdaw_eco,bench_rotation_cycles,227
jackdaw_eco,bench_stress_from_ns,16364
jackdaw_eco,bench_stress_to_ns,69563
jackdaw_eco,cell_area_um2,1.03821e+06
jackdaw_eco,core_area_um2,4.70565e+06
jackdaw_eco,die_area_um2,8.39808e+06
jackdaw_eco,excepted_endpoints,4402
jackdaw_eco,exceptions,40
jackdaw_eco,hold_slack_ns,0.095664
jackdaw_eco,max_delays_ns,24.695
jackdaw_eco,period_ns,8.695
jackdaw_eco,power_mw,152.953
jackdaw_eco,rotation_cycles_x_lanes,681
jackdaw_eco,setup_slack_ns,0.440004
jackdaw_eco,synth_cells,49040
jackdaw_eco,timed_endpoints,33072
jackdaw_eco,wire_length_um,4.25511e+06
