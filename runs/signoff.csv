name,figure,value
stcpm_chip,bench_acs_units,2
stcpm_chip,bench_pilot_change_closed_errors,0
stcpm_chip,bench_pilot_change_opened_errors,0
stcpm_chip,bench_symbol_cycles,40
stcpm_chip,cell_area_um2,3.04546e+06
stcpm_chip,core_area_um2,6.14881e+06
stcpm_chip,die_area_um2,1.02784e+07
stcpm_chip,excepted_endpoints,194
stcpm_chip,exceptions,15
stcpm_chip,hold_slack_ns,0.049516
stcpm_chip,max_delays_ns,8.68
stcpm_chip,multicycles,6
stcpm_chip,period_ns,8.68
stcpm_chip,power_mw,79.8699
stcpm_chip,setup_slack_ns,0.142575
stcpm_chip,symbol_cycles_over_plan,0
stcpm_chip,synth_cells,202313
stcpm_chip,throughput_mbps,5.76037
stcpm_chip,timed_endpoints,102229
stcpm_chip,wire_length_um,8.24574e+06
