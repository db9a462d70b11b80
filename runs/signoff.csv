name,figure,value
rtg,bench_cycles,45000
rtg,bench_measure_end_ns,157225
rtg,bench_measure_start_ns,97225
rtg,bench_samples_per_cycle_pct,100
rtg,cell_area_um2,1.13724e+06
rtg,core_area_um2,6.18821e+06
rtg,die_area_um2,6.32611e+06
rtg,excepted_endpoints,7314
rtg,exceptions,23
rtg,hold_slack_ns,0.124608
rtg,max_delays_ns,70
rtg,period_ns,10
rtg,power_mw,169.121
rtg,setup_slack_ns,0.131622
rtg,synth_cells,90803
rtg,timed_endpoints,61460
rtg,wire_length_um,5.99082e+06
rtg_frame_lead,bench_cycles,45000
rtg_frame_lead,bench_measure_end_ns,157225
rtg_frame_lead,bench_measure_start_ns,97225
rtg_frame_lead,bench_samples_per_cycle_pct,100
rtg_frame_lead,cell_area_um2,1.1073e+06
rtg_frame_lead,core_area_um2,6.18821e+06
rtg_frame_lead,die_area_um2,6.32611e+06
rtg_frame_lead,excepted_endpoints,7020
rtg_frame_lead,exceptions,23
rtg_frame_lead,hold_slack_ns,0.132168
rtg_frame_lead,max_delays_ns,70
rtg_frame_lead,period_ns,10
rtg_frame_lead,power_mw,196.672
rtg_frame_lead,setup_slack_ns,0.100158
rtg_frame_lead,synth_cells,86902
rtg_frame_lead,timed_endpoints,60030
rtg_frame_lead,wire_length_um,5.73252e+06
