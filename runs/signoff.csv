name,figure,value
balonne_llr,bench_cycles,25224
balonne_llr,bench_rx_gbps,576
balonne_llr,bench_tx_gbps,576
balonne_llr,cell_area_um2,11041.4
balonne_llr,core_area_um2,58393.6
balonne_llr,die_area_um2,60518.7
balonne_llr,excepted_endpoints,2759
balonne_llr,exceptions,18
balonne_llr,hold_slack_ns,0.005845
balonne_llr,max_delays_ns,3.3889
balonne_llr,period_ns,0.8889
balonne_llr,power_mw,117.935
balonne_llr,setup_slack_ns,0.097945
balonne_llr,synth_cells,58518
balonne_llr,timed_endpoints,54791
balonne_llr,wire_length_um,1.25337e+06
balonne_llr-eco,bench_cycles,20992
balonne_llr-eco,bench_rx_gbps,576
balonne_llr-eco,bench_tx_gbps,576
balonne_llr-eco,cell_area_um2,10936.7
balonne_llr-eco,core_area_um2,58393.6
balonne_llr-eco,die_area_um2,60518.7
balonne_llr-eco,excepted_endpoints,2751
balonne_llr-eco,exceptions,18
balonne_llr-eco,hold_slack_ns,0.007467
balonne_llr-eco,max_delays_ns,3.3889
balonne_llr-eco,period_ns,0.8889
balonne_llr-eco,power_mw,126.585
balonne_llr-eco,setup_slack_ns,0.101165
balonne_llr-eco,synth_cells,57958
balonne_llr-eco,timed_endpoints,54626
balonne_llr-eco,wire_length_um,1.19137e+06
balonne_llr-spares,bench_cycles,25224
balonne_llr-spares,bench_rx_gbps,576
balonne_llr-spares,bench_tx_gbps,576
balonne_llr-spares,cell_area_um2,11145
balonne_llr-spares,core_area_um2,58393.6
balonne_llr-spares,die_area_um2,60518.7
balonne_llr-spares,excepted_endpoints,2759
balonne_llr-spares,exceptions,18
balonne_llr-spares,hold_slack_ns,0.00568
balonne_llr-spares,max_delays_ns,3.3889
balonne_llr-spares,period_ns,0.8889
balonne_llr-spares,power_mw,118.029
balonne_llr-spares,setup_slack_ns,0.09716
balonne_llr-spares,synth_cells,58518
balonne_llr-spares,timed_endpoints,54907
balonne_llr-spares,wire_length_um,1.25536e+06
