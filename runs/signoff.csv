name,figure,value
vcat_deskew,bench_cycles,1.63763e+06
vcat_deskew,bench_payload_bytes_per_frame,8568
vcat_deskew,cell_area_um2,1.11847e+06
vcat_deskew,core_area_um2,1.1398e+07
vcat_deskew,die_area_um2,1.15141e+07
vcat_deskew,excepted_endpoints,12092
vcat_deskew,exceptions,12
vcat_deskew,hold_slack_ns,0.058267
vcat_deskew,max_delays_ns,71.69
vcat_deskew,period_ns,11.69
vcat_deskew,power_mw,47.7607
vcat_deskew,setup_slack_ns,0.348433
vcat_deskew,synth_cells,49234
vcat_deskew,timed_endpoints,53747
vcat_deskew,wire_length_um,5.62267e+06
vcat_deskew_eco,bench_cycles,1.63762e+06
vcat_deskew_eco,bench_payload_bytes_per_frame,8568
vcat_deskew_eco,cell_area_um2,1.07239e+06
vcat_deskew_eco,core_area_um2,1.1398e+07
vcat_deskew_eco,die_area_um2,1.15141e+07
vcat_deskew_eco,excepted_endpoints,11704
vcat_deskew_eco,exceptions,12
vcat_deskew_eco,hold_slack_ns,0.064469
vcat_deskew_eco,max_delays_ns,71.183
vcat_deskew_eco,period_ns,11.183
vcat_deskew_eco,power_mw,49.1632
vcat_deskew_eco,setup_slack_ns,0.95372
vcat_deskew_eco,synth_cells,46107
vcat_deskew_eco,timed_endpoints,52479
vcat_deskew_eco,wire_length_um,5.29725e+06
vcat_deskew_eco93,bench_cycles,1.63763e+06
vcat_deskew_eco93,bench_payload_bytes_per_frame,8568
vcat_deskew_eco93,cell_area_um2,1.11536e+06
vcat_deskew_eco93,core_area_um2,1.1398e+07
vcat_deskew_eco93,die_area_um2,1.15141e+07
vcat_deskew_eco93,excepted_endpoints,12048
vcat_deskew_eco93,exceptions,12
vcat_deskew_eco93,hold_slack_ns,0.055281
vcat_deskew_eco93,max_delays_ns,70.716
vcat_deskew_eco93,period_ns,10.716
vcat_deskew_eco93,power_mw,51.7484
vcat_deskew_eco93,setup_slack_ns,0.109784
vcat_deskew_eco93,synth_cells,48830
vcat_deskew_eco93,timed_endpoints,53605
vcat_deskew_eco93,wire_length_um,5.57737e+06
