name,figure,value
balonne_llr,bench_cycles,20992
balonne_llr,bench_rx_gbps,576
balonne_llr,bench_tx_gbps,576
balonne_llr,cell_area_um2,11244.4
balonne_llr,core_area_um2,58502.4
balonne_llr,die_area_um2,60629.5
balonne_llr,excepted_endpoints,2747
balonne_llr,exceptions,18
balonne_llr,hold_slack_ns,0.006875
balonne_llr,max_delays_ns,3.3889
balonne_llr,period_ns,0.8889
balonne_llr,power_mw,127.504
balonne_llr,setup_slack_ns,0.020981
balonne_llr,synth_cells,57619
balonne_llr,timed_endpoints,54188
balonne_llr,wire_length_um,1.17235e+06
