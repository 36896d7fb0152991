name,figure,value
sgm_face,bench_cube_cycles,262161
sgm_face,bench_cube_us,291.261
sgm_face,bench_latency_cycles,33
sgm_face,cell_area_um2,5838.94
sgm_face,core_area_um2,53637
sgm_face,die_area_um2,53784
sgm_face,excepted_endpoints,0
sgm_face,exceptions,4
sgm_face,hold_slack_ns,0.003392
sgm_face,period_ns,1.111
sgm_face,power_mw,75.3695
sgm_face,setup_slack_ns,0.006109
sgm_face,synth_cells,33536
sgm_face,timed_endpoints,23422
sgm_face,wire_length_um,427475
