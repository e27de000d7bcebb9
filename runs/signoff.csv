name,figure,value
ldpc_decoder,bench_codeword_cycles,2478
ldpc_decoder,cell_area_um2,744799
ldpc_decoder,core_area_um2,6.46914e+06
ldpc_decoder,die_area_um2,6.57786e+06
ldpc_decoder,die_aspect,1.29998
ldpc_decoder,excepted_endpoints,302
ldpc_decoder,exceptions,16
ldpc_decoder,hold_slack_ns,0.100345
ldpc_decoder,max_delays_ns,12.82
ldpc_decoder,period_ns,12.82
ldpc_decoder,power_mw,185.892
ldpc_decoder,setup_slack_ns,0.108459
ldpc_decoder,synth_cells,53000
ldpc_decoder,timed_endpoints,51523
ldpc_decoder,wire_length_um,4.60095e+06
