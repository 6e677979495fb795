name,figure,value
jackdaw,bench_lanes,3
jackdaw,bench_rotation_cycles,190
jackdaw,bench_stress_from_ns,16364
jackdaw,bench_stress_to_ns,69563
jackdaw,cell_area_um2,973718
jackdaw,core_area_um2,4.70565e+06
jackdaw,die_area_um2,8.39808e+06
jackdaw,excepted_endpoints,4314
jackdaw,exceptions,40
jackdaw,hold_slack_ns,0.083502
jackdaw,max_delays_ns,24.695
jackdaw,period_ns,8.695
jackdaw,power_mw,160.058
jackdaw,rotation_cycles_x_lanes,570
jackdaw,setup_slack_ns,1.2395
jackdaw,synth_cells,45545
jackdaw,timed_endpoints,31407
jackdaw,wire_length_um,3.79368e+06
