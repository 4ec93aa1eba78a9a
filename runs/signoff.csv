name,figure,value
ekf_tile,bench_fit_latency_cycles,268
ekf_tile,bench_track_interval_cycles,9.7
ekf_tile,cell_area_um2,11433.6
ekf_tile,core_area_um2,18113.6
ekf_tile,die_area_um2,18712
ekf_tile,excepted_endpoints,0
ekf_tile,exceptions,2
ekf_tile,hold_slack_ns,0.00968
ekf_tile,period_ns,0.943
ekf_tile,power_mw,19.0634
ekf_tile,setup_slack_ns,0.017729
ekf_tile,synth_cells,82856
ekf_tile,timed_endpoints,40640
ekf_tile,wire_length_um,459056
norris_ekf,bench_fit_latency_cycles,268
norris_ekf,bench_track_interval_cycles,9.7
norris_ekf,cell_area_um2,5180.23
norris_ekf,core_area_um2,210333
norris_ekf,die_area_um2,212507
norris_ekf,excepted_endpoints,0
norris_ekf,exceptions,2
norris_ekf,hold_slack_ns,0.008016
norris_ekf,period_ns,0.943
norris_ekf,power_mw,220.06
norris_ekf,setup_slack_ns,0.008517
norris_ekf,synth_cells,22981
norris_ekf,timed_endpoints,29242
norris_ekf,wire_length_um,434346
