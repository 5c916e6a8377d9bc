name,figure,value
fcb_port,bench_frame_cycles,7.49
fcb_port,bench_line_rate_pct,100
fcb_port,cell_area_um2,5192.6
fcb_port,core_area_um2,8155.5
fcb_port,die_area_um2,8570.2
fcb_port,excepted_endpoints,507
fcb_port,exceptions,17
fcb_port,hold_slack_ns,0.005226
fcb_port,max_delays_ns,1.25
fcb_port,period_ns,1.25
fcb_port,power_mw,10.395
fcb_port,setup_slack_ns,0.070814
fcb_port,synth_cells,31998
fcb_port,timed_endpoints,22589
fcb_port,wire_length_um,222150
scupper_fcb,bench_frame_cycles,7.49
scupper_fcb,bench_line_rate_pct,100
scupper_fcb,cell_area_um2,8457.95
scupper_fcb,core_area_um2,199449
scupper_fcb,die_area_um2,201501
scupper_fcb,excepted_endpoints,108
scupper_fcb,exceptions,9
scupper_fcb,hold_slack_ns,0.00067
scupper_fcb,max_delays_ns,1.25
scupper_fcb,period_ns,1.25
scupper_fcb,power_mw,223.863
scupper_fcb,setup_slack_ns,0.032408
scupper_fcb,synth_cells,30298
scupper_fcb,timed_endpoints,56820
scupper_fcb,wire_length_um,2.34956e+06
