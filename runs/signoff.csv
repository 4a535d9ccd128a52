name,figure,value
vcatrx,bench_destuffer_bytes_per_cycle,12
vcatrx,cell_area_um2,670684
vcatrx,core_area_um2,3.81033e+06
vcatrx,die_area_um2,1.33649e+07
vcatrx,excepted_endpoints,212
vcatrx,exceptions,12
vcatrx,hold_slack_ns,0.086094
vcatrx,max_delays_ns,9.6
vcatrx,period_ns,9.645
vcatrx,power_mw,107.702
vcatrx,setup_slack_ns,0.902947
vcatrx,synth_cells,24924
vcatrx,timed_endpoints,30564
vcatrx,wire_length_um,4.82273e+06
vcatrx_line,bench_destuffer_bytes_per_cycle,12
vcatrx_line,cell_area_um2,661911
vcatrx_line,core_area_um2,2.34142e+06
vcatrx_line,die_area_um2,2.35088e+06
vcatrx_line,excepted_endpoints,112
vcatrx_line,exceptions,12
vcatrx_line,hold_slack_ns,0.03078
vcatrx_line,max_delays_ns,9.6
vcatrx_line,period_ns,9.645
vcatrx_line,power_mw,20.9659
vcatrx_line,setup_slack_ns,0.536096
vcatrx_line,synth_cells,22922
vcatrx_line,timed_endpoints,32108
vcatrx_line,wire_length_um,3.22625e+06
