name,figure,value
fantail_kva,bench_switch_cycles,287
fantail_kva,bench_token_cycles_x100,950
fantail_kva,cell_area_um2,17530.5
fantail_kva,core_area_um2,153697
fantail_kva,die_area_um2,158584
fantail_kva,excepted_endpoints,288
fantail_kva,exceptions,6
fantail_kva,hold_slack_ns,0.013406
fantail_kva,max_delays_ns,12.811
fantail_kva,period_ns,0.937
fantail_kva,power_mw,259.288
fantail_kva,setup_slack_ns,0.038224
fantail_kva,synth_cells,70588
fantail_kva,timed_endpoints,129104
fantail_kva,wire_length_um,1.53199e+06
fantail_kva_header_error,bench_switch_cycles,287
fantail_kva_header_error,bench_token_cycles_x100,950
fantail_kva_header_error,cell_area_um2,17551.3
fantail_kva_header_error,core_area_um2,153697
fantail_kva_header_error,die_area_um2,158584
fantail_kva_header_error,excepted_endpoints,322
fantail_kva_header_error,exceptions,6
fantail_kva_header_error,hold_slack_ns,0.013406
fantail_kva_header_error,max_delays_ns,12.811
fantail_kva_header_error,period_ns,0.937
fantail_kva_header_error,power_mw,259.32
fantail_kva_header_error,setup_slack_ns,0.038224
fantail_kva_header_error,synth_cells,70897
fantail_kva_header_error,timed_endpoints,129236
fantail_kva_header_error,wire_length_um,1.53359e+06
kva_tile,bench_chain_latency_cycles,5
kva_tile,cell_area_um2,3307.74
kva_tile,core_area_um2,5945.29
kva_tile,die_area_um2,6287.62
kva_tile,excepted_endpoints,0
kva_tile,exceptions,1
kva_tile,hold_slack_ns,0.014766
kva_tile,period_ns,0.937
kva_tile,power_mw,9.41792
kva_tile,setup_slack_ns,0.030236
kva_tile,synth_cells,17572
kva_tile,timed_endpoints,17966
kva_tile,wire_length_um,139073
