name,figure,value
cuero_rdo,bench_rate_latency_cycles,5
cuero_rdo,bench_sustained_pct,97.9
cuero_rdo,cell_area_um2,8417.3
cuero_rdo,core_area_um2,293927
cuero_rdo,die_area_um2,298989
cuero_rdo,excepted_endpoints,4
cuero_rdo,exceptions,5
cuero_rdo,hold_slack_ns,0.005546
cuero_rdo,period_ns,1.25
cuero_rdo,power_mw,451.144
cuero_rdo,setup_slack_ns,0.026233
cuero_rdo,synth_cells,30151
cuero_rdo,timed_endpoints,38894
cuero_rdo,wire_length_um,1.16449e+06
rdo_lane,bench_rate_latency_cycles,5
rdo_lane,bench_sustained_pct,97.9
rdo_lane,cell_area_um2,9491.8
rdo_lane,core_area_um2,27751.2
rdo_lane,die_area_um2,28478.4
rdo_lane,excepted_endpoints,0
rdo_lane,exceptions,4
rdo_lane,hold_slack_ns,0.005755
rdo_lane,period_ns,1.25
rdo_lane,power_mw,53.2187
rdo_lane,setup_slack_ns,0.056486
rdo_lane,synth_cells,64195
rdo_lane,timed_endpoints,50904
rdo_lane,wire_length_um,475287
