name,figure,value
gateway_engine,bench_burst_cycles,4178
gateway_engine,bench_single_handle_cycles,1036
gateway_engine,cell_area_um2,796395
gateway_engine,core_area_um2,5.78054e+06
gateway_engine,die_area_um2,5.88938e+06
gateway_engine,excepted_endpoints,200
gateway_engine,exceptions,12
gateway_engine,hold_slack_ns,0.029888
gateway_engine,max_delays_ns,12
gateway_engine,period_ns,12
gateway_engine,power_mw,127.859
gateway_engine,setup_slack_ns,0.018925
gateway_engine,synth_cells,47750
gateway_engine,timed_endpoints,54014
gateway_engine,wire_length_um,4.07105e+06
gateway_engine_fix,bench_burst_cycles,4178
gateway_engine_fix,bench_single_handle_cycles,1036
gateway_engine_fix,cell_area_um2,796390
gateway_engine_fix,core_area_um2,5.78054e+06
gateway_engine_fix,die_area_um2,5.88938e+06
gateway_engine_fix,excepted_endpoints,200
gateway_engine_fix,exceptions,12
gateway_engine_fix,hold_slack_ns,0.029888
gateway_engine_fix,max_delays_ns,12
gateway_engine_fix,period_ns,12
gateway_engine_fix,power_mw,127.859
gateway_engine_fix,setup_slack_ns,0.018924
gateway_engine_fix,synth_cells,47606
gateway_engine_fix,timed_endpoints,54013
gateway_engine_fix,wire_length_um,4.07105e+06
