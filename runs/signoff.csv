name,figure,value
dcmb,bench_carriers_per_us,85.33
dcmb,cell_area_um2,14813.1
dcmb,core_area_um2,73094.8
dcmb,die_area_um2,75513.9
dcmb,excepted_endpoints,8
dcmb,exceptions,6
dcmb,hold_slack_ns,0.006528
dcmb,max_delays_ns,2.196
dcmb,period_ns,0.732422
dcmb,power_mw,100.476
dcmb,setup_slack_ns,0.021008
dcmb,synth_cells,71057
dcmb,timed_endpoints,88036
dcmb,wire_length_um,952824
