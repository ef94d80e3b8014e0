name,figure,value
chilaw_mtu,bench_down_mpps,600.2
chilaw_mtu,bench_mbist_cycles,2709
chilaw_mtu,bench_up_latency_cycles,16
chilaw_mtu,bench_up_mpps,600.2
chilaw_mtu,cell_area_um2,17670.3
chilaw_mtu,core_area_um2,58525.3
chilaw_mtu,die_area_um2,60652.8
chilaw_mtu,excepted_endpoints,6
chilaw_mtu,exceptions,8
chilaw_mtu,hold_slack_ns,0.00217
chilaw_mtu,max_delays_ns,0.416
chilaw_mtu,period_ns,0.833
chilaw_mtu,power_mw,200.038
chilaw_mtu,setup_slack_ns,0.014262
chilaw_mtu,synth_cells,94129
chilaw_mtu,timed_endpoints,182274
chilaw_mtu,wire_length_um,886319
