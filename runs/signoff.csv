name,figure,value
barrow_vpu,bench_fft_cycles,2129
barrow_vpu,bench_store_ops_per_cycle,1
barrow_vpu,cell_area_um2,8112.52
barrow_vpu,core_area_um2,119779
barrow_vpu,die_area_um2,121353
barrow_vpu,excepted_endpoints,5576
barrow_vpu,exceptions,26
barrow_vpu,hold_slack_ns,0.006403
barrow_vpu,max_delays_ns,1.017
barrow_vpu,multicycles,3
barrow_vpu,period_ns,1.01725
barrow_vpu,power_mw,57.5883
barrow_vpu,setup_slack_ns,0.005592
barrow_vpu,synth_cells,37976
barrow_vpu,timed_endpoints,31904
barrow_vpu,wire_length_um,1.12728e+06
vpu_lane,bench_fft_cycles,2129
vpu_lane,bench_store_ops_per_cycle,1
vpu_lane,cell_area_um2,3966.5
vpu_lane,core_area_um2,9637.73
vpu_lane,die_area_um2,9850.95
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,2
vpu_lane,hold_slack_ns,0.003135
vpu_lane,period_ns,1.01725
vpu_lane,power_mw,6.20711
vpu_lane,setup_slack_ns,0.0184
vpu_lane,synth_cells,28780
vpu_lane,timed_endpoints,12906
vpu_lane,wire_length_um,152961
