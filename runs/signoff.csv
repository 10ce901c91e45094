name,figure,value
rdo_lane,bench_rate_latency_cycles,5
rdo_lane,bench_sustained_pct,97.9
rdo_lane,cell_area_um2,9900.3
rdo_lane,core_area_um2,27751.2
rdo_lane,die_area_um2,28478.4
rdo_lane,excepted_endpoints,0
rdo_lane,exceptions,4
rdo_lane,hold_slack_ns,0.006472
rdo_lane,period_ns,1.25
rdo_lane,power_mw,53.2152
rdo_lane,setup_slack_ns,0.074306
rdo_lane,synth_cells,64195
rdo_lane,timed_endpoints,50910
rdo_lane,wire_length_um,465549
