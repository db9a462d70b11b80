name,figure,value
rtg,bench_cycles,45000
rtg,bench_measure_end_ns,157225
rtg,bench_measure_start_ns,97225
rtg,bench_samples_per_cycle_pct,100
rtg,cell_area_um2,1.14204e+06
rtg,core_area_um2,6.18821e+06
rtg,die_area_um2,6.32611e+06
rtg,excepted_endpoints,7314
rtg,exceptions,23
rtg,hold_slack_ns,0.117942
rtg,max_delays_ns,70
rtg,period_ns,10
rtg,power_mw,168.649
rtg,setup_slack_ns,0.132841
rtg,synth_cells,90803
rtg,timed_endpoints,61460
rtg,wire_length_um,5.96101e+06
rtg_110,bench_cycles,45000
rtg_110,bench_measure_end_ns,157225
rtg_110,bench_measure_start_ns,97225
rtg_110,bench_samples_per_cycle_pct,100
rtg_110,cell_area_um2,1.14204e+06
rtg_110,core_area_um2,6.18821e+06
rtg_110,die_area_um2,6.32611e+06
rtg_110,excepted_endpoints,7314
rtg_110,exceptions,23
rtg_110,hold_slack_ns,0.117942
rtg_110,max_delays_ns,69.09
rtg_110,period_ns,9.09
rtg_110,power_mw,181.634
rtg_110,setup_slack_ns,-0.18716
rtg_110,synth_cells,90803
rtg_110,timed_endpoints,61460
rtg_110,wire_length_um,5.96101e+06
rtg_110_slip,bench_cycles,45000
rtg_110_slip,bench_measure_end_ns,157225
rtg_110_slip,bench_measure_start_ns,97225
rtg_110_slip,bench_samples_per_cycle_pct,100
rtg_110_slip,cell_area_um2,1.155e+06
rtg_110_slip,core_area_um2,6.18821e+06
rtg_110_slip,die_area_um2,6.32611e+06
rtg_110_slip,excepted_endpoints,7318
rtg_110_slip,exceptions,23
rtg_110_slip,hold_slack_ns,0.118058
rtg_110_slip,max_delays_ns,69.09
rtg_110_slip,period_ns,9.09
rtg_110_slip,power_mw,181.681
rtg_110_slip,setup_slack_ns,-0.18716
rtg_110_slip,synth_cells,90824
rtg_110_slip,timed_endpoints,61470
rtg_110_slip,wire_length_um,5.97548e+06
rtg_110_status,bench_cycles,45000
rtg_110_status,bench_measure_end_ns,157225
rtg_110_status,bench_measure_start_ns,97225
rtg_110_status,bench_samples_per_cycle_pct,100
rtg_110_status,cell_area_um2,1.155e+06
rtg_110_status,core_area_um2,6.18821e+06
rtg_110_status,die_area_um2,6.32611e+06
rtg_110_status,excepted_endpoints,7316
rtg_110_status,exceptions,23
rtg_110_status,hold_slack_ns,0.117994
rtg_110_status,max_delays_ns,69.09
rtg_110_status,period_ns,9.09
rtg_110_status,power_mw,181.663
rtg_110_status,setup_slack_ns,-0.18716
rtg_110_status,synth_cells,90806
rtg_110_status,timed_endpoints,61466
rtg_110_status,wire_length_um,5.97305e+06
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
rtg_slip,bench_cycles,45000
rtg_slip,bench_measure_end_ns,157225
rtg_slip,bench_measure_start_ns,97225
rtg_slip,bench_samples_per_cycle_pct,100
rtg_slip,cell_area_um2,1.155e+06
rtg_slip,core_area_um2,6.18821e+06
rtg_slip,die_area_um2,6.32611e+06
rtg_slip,excepted_endpoints,7318
rtg_slip,exceptions,23
rtg_slip,hold_slack_ns,0.118058
rtg_slip,max_delays_ns,70
rtg_slip,period_ns,10
rtg_slip,power_mw,168.692
rtg_slip,setup_slack_ns,0.132841
rtg_slip,synth_cells,90824
rtg_slip,timed_endpoints,61470
rtg_slip,wire_length_um,5.97548e+06
rtg_status,bench_cycles,45000
rtg_status,bench_measure_end_ns,157225
rtg_status,bench_measure_start_ns,97225
rtg_status,bench_samples_per_cycle_pct,100
rtg_status,cell_area_um2,1.155e+06
rtg_status,core_area_um2,6.18821e+06
rtg_status,die_area_um2,6.32611e+06
rtg_status,excepted_endpoints,7316
rtg_status,exceptions,23
rtg_status,hold_slack_ns,0.117994
rtg_status,max_delays_ns,70
rtg_status,period_ns,10
rtg_status,power_mw,168.676
rtg_status,setup_slack_ns,0.132841
rtg_status,synth_cells,90806
rtg_status,timed_endpoints,61466
rtg_status,wire_length_um,5.97305e+06
