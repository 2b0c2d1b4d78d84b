name,figure,value
dcmb,bench_carriers_per_us,85.33
dcmb,cell_area_um2,15003
dcmb,core_area_um2,73094.8
dcmb,die_area_um2,75513.9
dcmb,excepted_endpoints,8
dcmb,exceptions,6
dcmb,hold_slack_ns,0.006614
dcmb,max_delays_ns,2.196
dcmb,period_ns,0.732422
dcmb,power_mw,101.225
dcmb,setup_slack_ns,0.010204
dcmb,synth_cells,70987
dcmb,timed_endpoints,88036
dcmb,wire_length_um,944043
dcmb8,bench_carriers_per_us,42.67
dcmb8,cell_area_um2,9376.54
dcmb8,core_area_um2,41562.8
dcmb8,die_area_um2,43391.8
dcmb8,excepted_endpoints,8
dcmb8,exceptions,6
dcmb8,hold_slack_ns,0.003646
dcmb8,max_delays_ns,2.196
dcmb8,period_ns,0.732422
dcmb8,power_mw,55.6519
dcmb8,setup_slack_ns,0.028445
dcmb8,synth_cells,45962
dcmb8,timed_endpoints,54846
dcmb8,wire_length_um,521074
dcmb_eco,bench_carriers_per_us,85.33
dcmb_eco,cell_area_um2,15021.5
dcmb_eco,core_area_um2,73094.8
dcmb_eco,die_area_um2,75513.9
dcmb_eco,excepted_endpoints,8
dcmb_eco,exceptions,6
dcmb_eco,hold_slack_ns,0.00661
dcmb_eco,max_delays_ns,2.196
dcmb_eco,period_ns,0.732422
dcmb_eco,power_mw,101.274
dcmb_eco,setup_slack_ns,0.010176
dcmb_eco,synth_cells,71176
dcmb_eco,timed_endpoints,88108
dcmb_eco,wire_length_um,947656
