name,figure,value
vcat_deskew,bench_cycles,1.63762e+06
vcat_deskew,bench_payload_bytes_per_frame,8568
vcat_deskew,cell_area_um2,1.0904e+06
vcat_deskew,core_area_um2,1.17206e+07
vcat_deskew,die_area_um2,1.18383e+07
vcat_deskew,excepted_endpoints,11272
vcat_deskew,exceptions,12
vcat_deskew,hold_slack_ns,0.085743
vcat_deskew,max_delays_ns,71.69
vcat_deskew,period_ns,11.69
vcat_deskew,power_mw,47.2536
vcat_deskew,setup_slack_ns,1.45167
vcat_deskew,synth_cells,43832
vcat_deskew,timed_endpoints,50811
vcat_deskew,wire_length_um,5.08376e+06
