name,figure,value
ldpc_decoder,bench_codeword_cycles,2478
ldpc_decoder,cell_area_um2,761440
ldpc_decoder,core_area_um2,6.48524e+06
ldpc_decoder,die_area_um2,6.5941e+06
ldpc_decoder,die_aspect,1.30004
ldpc_decoder,excepted_endpoints,304
ldpc_decoder,exceptions,16
ldpc_decoder,hold_slack_ns,0.097916
ldpc_decoder,max_delays_ns,12.82
ldpc_decoder,period_ns,12.82
ldpc_decoder,power_mw,192.041
ldpc_decoder,setup_slack_ns,-0.189736
ldpc_decoder,synth_cells,53498
ldpc_decoder,timed_endpoints,51711
ldpc_decoder,wire_length_um,4.70616e+06
