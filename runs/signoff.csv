name,figure,value
vcatrx,bench_destuffer_bytes_per_cycle,12
vcatrx,cell_area_um2,693172
vcatrx,core_area_um2,3.81033e+06
vcatrx,die_area_um2,1.33649e+07
vcatrx,excepted_endpoints,214
vcatrx,exceptions,12
vcatrx,hold_slack_ns,0.088561
vcatrx,max_delays_ns,9.6
vcatrx,period_ns,9.645
vcatrx,power_mw,106.871
vcatrx,setup_slack_ns,0.462162
vcatrx,synth_cells,25657
vcatrx,timed_endpoints,30829
vcatrx,wire_length_um,6.65091e+06
vcatrx_line,bench_destuffer_bytes_per_cycle,12
vcatrx_line,cell_area_um2,651459
vcatrx_line,core_area_um2,2.34142e+06
vcatrx_line,die_area_um2,2.35088e+06
vcatrx_line,excepted_endpoints,112
vcatrx_line,exceptions,12
vcatrx_line,hold_slack_ns,0.03581
vcatrx_line,max_delays_ns,9.6
vcatrx_line,period_ns,9.645
vcatrx_line,power_mw,20.2434
vcatrx_line,setup_slack_ns,0.422289
vcatrx_line,synth_cells,22926
vcatrx_line,timed_endpoints,32108
vcatrx_line,wire_length_um,3.23664e+06
vcatrx_line_spares,bench_destuffer_bytes_per_cycle,12
vcatrx_line_spares,cell_area_um2,663927
vcatrx_line_spares,core_area_um2,2.34142e+06
vcatrx_line_spares,die_area_um2,2.35088e+06
vcatrx_line_spares,excepted_endpoints,112
vcatrx_line_spares,exceptions,12
vcatrx_line_spares,hold_slack_ns,0.061181
vcatrx_line_spares,max_delays_ns,9.6
vcatrx_line_spares,period_ns,9.645
vcatrx_line_spares,power_mw,20.3825
vcatrx_line_spares,setup_slack_ns,0.690707
vcatrx_line_spares,synth_cells,22922
vcatrx_line_spares,timed_endpoints,32108
vcatrx_line_spares,wire_length_um,3.12895e+06
vcatrx_octets_good,bench_destuffer_bytes_per_cycle,12
vcatrx_octets_good,cell_area_um2,676980
vcatrx_octets_good,core_area_um2,3.81033e+06
vcatrx_octets_good,die_area_um2,1.33649e+07
vcatrx_octets_good,excepted_endpoints,212
vcatrx_octets_good,exceptions,12
vcatrx_octets_good,hold_slack_ns,0.092794
vcatrx_octets_good,max_delays_ns,9.6
vcatrx_octets_good,period_ns,9.645
vcatrx_octets_good,power_mw,105.319
vcatrx_octets_good,setup_slack_ns,0.367314
vcatrx_octets_good,synth_cells,25601
vcatrx_octets_good,timed_endpoints,30990
vcatrx_octets_good,wire_length_um,4.79127e+06
vcatrx_spares,bench_destuffer_bytes_per_cycle,12
vcatrx_spares,cell_area_um2,694779
vcatrx_spares,core_area_um2,3.81033e+06
vcatrx_spares,die_area_um2,1.33649e+07
vcatrx_spares,excepted_endpoints,212
vcatrx_spares,exceptions,12
vcatrx_spares,hold_slack_ns,0.094014
vcatrx_spares,max_delays_ns,9.6
vcatrx_spares,period_ns,9.645
vcatrx_spares,power_mw,105.345
vcatrx_spares,setup_slack_ns,0.365965
vcatrx_spares,synth_cells,35181
vcatrx_spares,timed_endpoints,30990
vcatrx_spares,wire_length_um,4.80846e+06
