name,figure,value
auth_port,bench_port_gbps,72.07
auth_port,bench_verdict_cycles,20
auth_port,cell_area_um2,5326.67
auth_port,core_area_um2,17296.7
auth_port,die_area_um2,17586.7
auth_port,excepted_endpoints,11220
auth_port,exceptions,5
auth_port,hold_slack_ns,0.009003
auth_port,max_delays_ns,0.595
auth_port,period_ns,0.888
auth_port,power_mw,42.1657
auth_port,setup_slack_ns,0.051731
auth_port,synth_cells,29677
auth_port,timed_endpoints,29936
auth_port,wire_length_um,255957
grebe_auth,bench_port_gbps,72.07
grebe_auth,bench_verdict_cycles,20
grebe_auth,cell_area_um2,2678.26
grebe_auth,core_area_um2,91469.8
grebe_auth,die_area_um2,92256
grebe_auth,excepted_endpoints,13876
grebe_auth,exceptions,18
grebe_auth,hold_slack_ns,0.008821
grebe_auth,max_delays_ns,1.504
grebe_auth,period_ns,0.888
grebe_auth,power_mw,194.6
grebe_auth,setup_slack_ns,0.03919
grebe_auth,synth_cells,10384
grebe_auth,timed_endpoints,20019
grebe_auth,wire_length_um,252598
