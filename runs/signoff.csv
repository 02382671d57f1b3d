name,figure,value
stcpm_chip,bench_acs_units,2
stcpm_chip,bench_symbol_cycles,40
stcpm_chip,cell_area_um2,2.99575e+06
stcpm_chip,core_area_um2,6.14881e+06
stcpm_chip,die_area_um2,1.02784e+07
stcpm_chip,excepted_endpoints,192
stcpm_chip,exceptions,15
stcpm_chip,hold_slack_ns,0.049528
stcpm_chip,max_delays_ns,8.68
stcpm_chip,multicycles,6
stcpm_chip,period_ns,8.68
stcpm_chip,power_mw,80.2036
stcpm_chip,setup_slack_ns,0.150054
stcpm_chip,symbol_cycles_over_plan,0
stcpm_chip,synth_cells,202452
stcpm_chip,throughput_mbps,5.76037
stcpm_chip,timed_endpoints,102056
stcpm_chip,wire_length_um,8.29936e+06
