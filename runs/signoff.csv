name,figure,value
auth_port,bench_port_gbps,72.07
auth_port,bench_verdict_cycles,20
auth_port,cell_area_um2,5202.86
auth_port,core_area_um2,17296.7
auth_port,die_area_um2,17586.7
auth_port,excepted_endpoints,11244
auth_port,exceptions,5
auth_port,hold_slack_ns,0.005976
auth_port,max_delays_ns,0.595
auth_port,period_ns,0.888
auth_port,power_mw,34.5199
auth_port,setup_slack_ns,0.099603
auth_port,synth_cells,29650
auth_port,timed_endpoints,29936
auth_port,wire_length_um,270095
auth_port_1250,bench_port_gbps,80
auth_port_1250,bench_verdict_cycles,20
auth_port_1250,cell_area_um2,5202.86
auth_port_1250,core_area_um2,17296.7
auth_port_1250,die_area_um2,17586.7
auth_port_1250,excepted_endpoints,11244
auth_port_1250,exceptions,5
auth_port_1250,hold_slack_ns,0.005976
auth_port_1250,max_delays_ns,0.595
auth_port_1250,period_ns,0.8
auth_port_1250,power_mw,38.2292
auth_port_1250,setup_slack_ns,0.011603
auth_port_1250,synth_cells,29650
auth_port_1250,timed_endpoints,29936
auth_port_1250,wire_length_um,270095
auth_port_narrow,bench_port_gbps,72.07
auth_port_narrow,bench_verdict_cycles,20
auth_port_narrow,cell_area_um2,5218.85
auth_port_narrow,core_area_um2,17339.2
auth_port_narrow,die_area_um2,17648.2
auth_port_narrow,excepted_endpoints,11244
auth_port_narrow,exceptions,5
auth_port_narrow,hold_slack_ns,0.009914
auth_port_narrow,max_delays_ns,0.595
auth_port_narrow,period_ns,0.888
auth_port_narrow,power_mw,35.0021
auth_port_narrow,setup_slack_ns,0.030985
auth_port_narrow,synth_cells,29650
auth_port_narrow,timed_endpoints,29936
auth_port_narrow,wire_length_um,322648
grebe_auth,bench_port_gbps,72.07
grebe_auth,bench_verdict_cycles,20
grebe_auth,cell_area_um2,2591.81
grebe_auth,core_area_um2,91469.8
grebe_auth,die_area_um2,92256
grebe_auth,excepted_endpoints,14192
grebe_auth,exceptions,18
grebe_auth,hold_slack_ns,0.008307
grebe_auth,max_delays_ns,1.5313
grebe_auth,period_ns,0.888
grebe_auth,power_mw,165.14
grebe_auth,setup_slack_ns,0.029025
grebe_auth,synth_cells,10699
grebe_auth,timed_endpoints,20366
grebe_auth,wire_length_um,248430
grebe_auth_1250,bench_port_gbps,80
grebe_auth_1250,bench_verdict_cycles,20
grebe_auth_1250,cell_area_um2,2591.81
grebe_auth_1250,core_area_um2,91469.8
grebe_auth_1250,die_area_um2,92256
grebe_auth_1250,excepted_endpoints,14192
grebe_auth_1250,exceptions,18
grebe_auth_1250,hold_slack_ns,0.008307
grebe_auth_1250,max_delays_ns,1.5313
grebe_auth_1250,period_ns,0.8
grebe_auth_1250,power_mw,182.829
grebe_auth_1250,setup_slack_ns,0.021891
grebe_auth_1250,synth_cells,10699
grebe_auth_1250,timed_endpoints,20366
grebe_auth_1250,wire_length_um,248430
grebe_auth_eco,bench_port_gbps,72.07
grebe_auth_eco,bench_verdict_cycles,20
grebe_auth_eco,cell_area_um2,2591.81
grebe_auth_eco,core_area_um2,91469.8
grebe_auth_eco,die_area_um2,92256
grebe_auth_eco,excepted_endpoints,14192
grebe_auth_eco,exceptions,18
grebe_auth_eco,hold_slack_ns,0.008307
grebe_auth_eco,max_delays_ns,1.5313
grebe_auth_eco,period_ns,0.888
grebe_auth_eco,power_mw,165.14
grebe_auth_eco,setup_slack_ns,0.029025
grebe_auth_eco,synth_cells,10699
grebe_auth_eco,timed_endpoints,20366
grebe_auth_eco,wire_length_um,248440
grebe_auth_eco_1250,bench_port_gbps,80
grebe_auth_eco_1250,bench_verdict_cycles,20
grebe_auth_eco_1250,cell_area_um2,2591.81
grebe_auth_eco_1250,core_area_um2,91469.8
grebe_auth_eco_1250,die_area_um2,92256
grebe_auth_eco_1250,excepted_endpoints,14192
grebe_auth_eco_1250,exceptions,18
grebe_auth_eco_1250,hold_slack_ns,0.008307
grebe_auth_eco_1250,max_delays_ns,1.5313
grebe_auth_eco_1250,period_ns,0.8
grebe_auth_eco_1250,power_mw,182.829
grebe_auth_eco_1250,setup_slack_ns,0.021891
grebe_auth_eco_1250,synth_cells,10699
grebe_auth_eco_1250,timed_endpoints,20366
grebe_auth_eco_1250,wire_length_um,248440
grebe_auth_narrow,bench_port_gbps,72.07
grebe_auth_narrow,bench_verdict_cycles,20
grebe_auth_narrow,cell_area_um2,3036.85
grebe_auth_narrow,core_area_um2,94187.1
grebe_auth_narrow,die_area_um2,95172
grebe_auth_narrow,excepted_endpoints,14192
grebe_auth_narrow,exceptions,18
grebe_auth_narrow,hold_slack_ns,0.01058
grebe_auth_narrow,max_delays_ns,1.5521
grebe_auth_narrow,period_ns,0.888
grebe_auth_narrow,power_mw,167.738
grebe_auth_narrow,setup_slack_ns,0.012236
grebe_auth_narrow,synth_cells,10699
grebe_auth_narrow,timed_endpoints,20366
grebe_auth_narrow,wire_length_um,321792
