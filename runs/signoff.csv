name,figure,value
sines_dtm,bench_download_packet_cycles,9
sines_dtm,bench_idle_end_ns,45371
sines_dtm,bench_idle_start_ns,42545
sines_dtm,bench_sustained_end_ns,4465.6
sines_dtm,bench_sustained_start_ns,2360
sines_dtm,cell_area_um2,20096.3
sines_dtm,core_area_um2,37803.7
sines_dtm,die_area_um2,39604.4
sines_dtm,excepted_endpoints,2306
sines_dtm,exceptions,18
sines_dtm,hold_slack_ns,0.006264
sines_dtm,max_delays_ns,0.941
sines_dtm,period_ns,0.941
sines_dtm,power_mw,55.8644
sines_dtm,setup_slack_ns,0.017592
sines_dtm,synth_cells,113219
sines_dtm,timed_endpoints,103683
sines_dtm,wire_length_um,975231
