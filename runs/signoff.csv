name,figure,value
callao_nbic,bench_samples_per_cycle,1
callao_nbic,bench_suppression_narrow_db,58.08
callao_nbic,bench_suppression_wide_db,60.37
callao_nbic,cell_area_um2,935848
callao_nbic,core_area_um2,2.49093e+06
callao_nbic,die_area_um2,2.63239e+06
callao_nbic,excepted_endpoints,932
callao_nbic,exceptions,39
callao_nbic,hold_slack_ns,0.00396
callao_nbic,max_delays_ns,43.215
callao_nbic,period_ns,7.143
callao_nbic,power_mw,62.3901
callao_nbic,setup_slack_ns,0.198479
callao_nbic,synth_cells,108746
callao_nbic,timed_endpoints,39630
callao_nbic,wire_length_um,2.43301e+06
callao_nbic-saturation_count,bench_samples_per_cycle,1
callao_nbic-saturation_count,bench_suppression_narrow_db,58.08
callao_nbic-saturation_count,bench_suppression_wide_db,60.37
callao_nbic-saturation_count,cell_area_um2,929290
callao_nbic-saturation_count,core_area_um2,2.49093e+06
callao_nbic-saturation_count,die_area_um2,2.63239e+06
callao_nbic-saturation_count,excepted_endpoints,908
callao_nbic-saturation_count,exceptions,39
callao_nbic-saturation_count,hold_slack_ns,0.040654
callao_nbic-saturation_count,max_delays_ns,43.215
callao_nbic-saturation_count,period_ns,7.143
callao_nbic-saturation_count,power_mw,60.8881
callao_nbic-saturation_count,setup_slack_ns,0.054728
callao_nbic-saturation_count,synth_cells,107467
callao_nbic-saturation_count,timed_endpoints,39189
callao_nbic-saturation_count,wire_length_um,2.42042e+06
