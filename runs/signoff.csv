name,figure,value
sgm_face-full,bench_cube_cycles,262161
sgm_face-full,bench_cube_us,291.261
sgm_face-full,bench_latency_cycles,33
sgm_face-full,cell_area_um2,5838.94
sgm_face-full,core_area_um2,53637
sgm_face-full,die_area_um2,53784
sgm_face-full,excepted_endpoints,0
sgm_face-full,exceptions,4
sgm_face-full,hold_slack_ns,0.003392
sgm_face-full,period_ns,1.111
sgm_face-full,power_mw,75.3695
sgm_face-full,setup_slack_ns,0.006109
sgm_face-full,synth_cells,33536
sgm_face-full,timed_endpoints,23422
sgm_face-full,wire_length_um,427475
sgm_face-short,bench_cube_cycles,262161
sgm_face-short,bench_cube_us,291.261
sgm_face-short,bench_latency_cycles,33
sgm_face-short,cell_area_um2,5809.91
sgm_face-short,core_area_um2,49102.4
sgm_face-short,die_area_um2,49248
sgm_face-short,excepted_endpoints,0
sgm_face-short,exceptions,4
sgm_face-short,hold_slack_ns,0.002361
sgm_face-short,period_ns,1.111
sgm_face-short,power_mw,75.2924
sgm_face-short,setup_slack_ns,0.001661
sgm_face-short,synth_cells,33536
sgm_face-short,timed_endpoints,23422
sgm_face-short,wire_length_um,407201
sgm_top-full,bench_cube_cycles,262161
sgm_top-full,bench_cube_us,291.261
sgm_top-full,bench_latency_cycles,33
sgm_top-full,cell_area_um2,4251.41
sgm_top-full,core_area_um2,355715
sgm_top-full,die_area_um2,356000
sgm_top-full,excepted_endpoints,112
sgm_top-full,exceptions,12
sgm_top-full,hold_slack_ns,0.003173
sgm_top-full,max_delays_ns,1.111
sgm_top-full,period_ns,1.111
sgm_top-full,power_mw,462.682
sgm_top-full,setup_slack_ns,0.12787
sgm_top-full,synth_cells,9406
sgm_top-full,timed_endpoints,23350
sgm_top-full,wire_length_um,759668
sgm_top-short,bench_cube_cycles,262161
sgm_top-short,bench_cube_us,291.261
sgm_top-short,bench_latency_cycles,33
sgm_top-short,cell_area_um2,4317.84
sgm_top-short,core_area_um2,327231
sgm_top-short,die_area_um2,327515
sgm_top-short,excepted_endpoints,112
sgm_top-short,exceptions,12
sgm_top-short,hold_slack_ns,0.005708
sgm_top-short,max_delays_ns,1.111
sgm_top-short,period_ns,1.111
sgm_top-short,power_mw,462.224
sgm_top-short,setup_slack_ns,0.033491
sgm_top-short,synth_cells,9406
sgm_top-short,timed_endpoints,23350
sgm_top-short,wire_length_um,716409
