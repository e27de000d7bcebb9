name,figure,value
ldpc_decoder,bench_codeword_cycles,2478
ldpc_decoder,cell_area_um2,730260
ldpc_decoder,core_area_um2,6.46914e+06
ldpc_decoder,die_area_um2,6.57786e+06
ldpc_decoder,excepted_endpoints,298
ldpc_decoder,exceptions,16
ldpc_decoder,hold_slack_ns,0.090131
ldpc_decoder,max_delays_ns,12.82
ldpc_decoder,period_ns,12.82
ldpc_decoder,power_mw,183.408
ldpc_decoder,setup_slack_ns,0.024647
ldpc_decoder,synth_cells,52910
ldpc_decoder,timed_endpoints,51530
ldpc_decoder,wire_length_um,4.59026e+06
